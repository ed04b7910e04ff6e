// ============================================================================
// fakeram7_256x34.sv: simulation model of the 256x34 half-bank macro
// ============================================================================

module fakeram7_256x34 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);

  logic [33:0] memory [256];

  // A write replaces the word. rd_out takes the old word of the written
  // address in a write cycle, and holds while ce_in is low.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
