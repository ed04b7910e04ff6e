// ============================================================================
// reset_sync.sv: two-flop reset synchronizer with test bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic meta;
  logic held;

  // Assertion is synchronized as well as release, so that every output and
  // every synchronous reset changes only on a clock edge.
  always_ff @(posedge clk) begin
    meta <= ~rst_n_in;
    held <= meta;
  end

  // Test patterns drive the reset port directly.
  assign rst = test_mode ? ~rst_n_in : held;

endmodule
