// ============================================================================
// reset_sync.sv: reset synchronizer with handshake stage and test bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_handshake,
  output logic rst
);

  logic meta;
  logic held;
  logic logic_reset;

  // Assertion is synchronized as well as release, so that every output and
  // every synchronous reset changes only on a clock edge.
  always_ff @(posedge clk) begin
    meta        <= ~rst_n_in;
    held        <= meta;
    logic_reset <= held;
  end

  // The handshake outputs are blocked one cycle before the logic behind
  // them enters reset, so no transfer is taken by logic in reset.
  assign rst_handshake = test_mode ? ~rst_n_in : held;
  assign rst           = test_mode ? ~rst_n_in : logic_reset;

endmodule
