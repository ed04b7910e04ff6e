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
`ifdef DSA_PARITY
  input  logic [3:0]  write_parity,
  output logic [3:0]  read_parity,
`endif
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

`ifdef DSA_PARITY
  // Low and high halves of the word, each with the parity of its two groups
  fakeram7_256x34 u_ram_lo (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({write_parity[1:0], write_data[31:0]}),
    .rd_out  ({read_parity[1:0], read_data[31:0]})
  );

  fakeram7_256x34 u_ram_hi (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({write_parity[3:2], write_data[63:32]}),
    .rd_out  ({read_parity[3:2], read_data[63:32]})
  );
`else
  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );
`endif

endmodule
