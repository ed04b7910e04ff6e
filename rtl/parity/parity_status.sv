// ============================================================================
// parity_status.sv: ring-domain parity snapshot and clear request
// ============================================================================

module parity_status (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,

  // clearing write to STATUS
  input  logic        clear_write,

  // crossings to and from the compute domain
  output logic        clear_req,
  input  logic        clear_ack,
  input  logic        snapshot_req,
  input  logic [39:0] snapshot_data,
  output logic        snapshot_ack,

  // snapshot as read
  output logic [7:0]  error_count,
  output logic [31:0] error_record
);

  logic clear_ack_seen;
  logic snapshot_seen;

  bit_sync u_clear_sync (
    .clk (ring_clk),
    .d   (clear_ack),
    .q   (clear_ack_seen)
  );

  bit_sync u_snapshot_sync (
    .clk (ring_clk),
    .d   (snapshot_req),
    .q   (snapshot_seen)
  );

  // ==========================================================================
  // Clear request
  // ==========================================================================

  // A clearing write while a clear is in flight waits, and raises a second
  // request after it. A raised request survives the ring reset until its
  // acknowledge is seen, and a waiting one is dropped.
  logic clear_pending;
  logic clear_rise;

  assign clear_rise = !ring_rst && !clear_req && !clear_ack_seen && (clear_write || clear_pending);

  always_ff @(posedge ring_clk) begin
    clear_req <= clear_req ? !clear_ack_seen : clear_rise;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= (clear_pending || clear_write) && !clear_rise;
    end
  end

  // ==========================================================================
  // Snapshot copy
  // ==========================================================================

  // The acknowledge is held high through the ring reset, so the snapshot
  // is reloaded after it.
  logic snapshot_take;
  logic copy_clk;

  assign snapshot_take = !ring_rst && !snapshot_ack && snapshot_seen;

  always_ff @(posedge ring_clk) begin
    snapshot_ack <= ring_rst || snapshot_take || (snapshot_ack && snapshot_seen);
  end

  clock_gate u_cg_copy (
    .clk         (ring_clk),
    .enable      (snapshot_take),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    error_count  <= snapshot_data[39:32];
    error_record <= snapshot_data[31:0];
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_clear_held: assert property (@(posedge ring_clk)
    disable iff ($isunknown(clear_req))
    clear_req && !clear_ack_seen |=> clear_req);

  a_clear_apart: assert property (@(posedge ring_clk)
    disable iff ($isunknown(clear_req))
    $rose(clear_req) |-> !$past(clear_ack_seen));

endmodule
