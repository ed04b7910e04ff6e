// ============================================================================
// bank_ram.sv: one feature bank, 256 words of 64 bits
// ============================================================================

module bank_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic ram_clk;

  // The macro holds its read data while disabled, so its clock is gated by
  // the enable, which is a register output.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
