// ============================================================================
// config_copy.sv: compute-side configuration copy and handshake
// ============================================================================

module config_copy
  import dsa_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // ring-domain handshake
  input  logic                cfg_req,
  input  logic [CFG_BITS-1:0] cfg_data,
  output logic                cfg_ack,
  output logic                cfg_ask,
  output logic                copy_valid,

  // compute side
  input  logic                load_allowed,
  output logic [CFG_BITS-1:0] config_data
);

  logic req_seen;
  logic take;

  bit_sync u_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (req_seen)
  );

  // Handshake
  // The acknowledge is held high through reset, so a request in flight
  // completes and no copy is taken before the reset has ended.
  assign take = !rst && !cfg_ack && req_seen && load_allowed;

  // Written as expressions so that an unknown request after power-on
  // resolves as soon as the request is known.
  always_ff @(posedge clk) begin
    cfg_ack    <= rst || take || (cfg_ack && req_seen);
    cfg_ask    <= rst || (cfg_ask && !take);
    copy_valid <= !rst && (copy_valid || take);
  end

  // Copy registers
  logic copy_clk;

  clock_gate u_cg_copy (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    config_data <= cfg_data;
  end

endmodule
