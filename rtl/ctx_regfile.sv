// ============================================================================
// ctx_regfile.sv: one query context macro
// ============================================================================

module ctx_regfile (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  logic read_clk;
  logic write_clk;

  // Read and write clocks gated by their own enables
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  fakeregfile_128x64 u_ram (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (rd_en),
    .wen_in    (wr_en),
    .raddr_in  (rd_addr),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rd_data)
  );

endmodule
