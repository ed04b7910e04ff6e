// ============================================================================
// feature_column.sv: north and south bank of one column
// ============================================================================

module feature_column (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // sample reads, [port][half]
  input  logic [1:0][1:0]      read_bank,
  input  logic [1:0]           port_grant,
  input  logic [1:0][7:0]      port_row,

  // fill write
  input  logic                 fill_write,
  input  logic                 fill_half,
  input  logic [7:0]           fill_row,
  input  logic [63:0]          fill_data,
`ifdef DSA_PARITY
  input  logic [3:0]           fill_inject,

  // parity check registers, by port
  output logic [1:0][3:0]      check_groups,
  output logic [1:0]           check_half,
`endif

  // corner registers, by port
  output logic [1:0][63:0]     corner_word
);

  logic [1:0]       access;
  logic [1:0]       write;
  logic [1:0][7:0]  address_next;
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [63:0]      write_data;
  logic [1:0][63:0] read_data;
  logic             address_clk;
  logic             write_clk;

  // Bank access, half 0 north and half 1 south
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      write[h]        = fill_write & (fill_half == h[0]);
      access[h]       = read_bank[0][h] | read_bank[1][h] | write[h];
      address_next[h] = write[h] ? fill_row : (read_bank[1][h] ? port_row[1] : port_row[0]);
    end
  end

  // Address and write registers
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable <= '0;
      bank_write  <= '0;
    end else begin
      bank_enable <= access;
      bank_write  <= write;
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (|access),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  always_ff @(posedge address_clk) begin
    bank_address <= address_next;
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (fill_write),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= fill_data;
  end
`ifdef DSA_PARITY

  // Write parity, inverted in the groups that the load plants errors in
  logic [3:0]       write_parity;
  logic [1:0][3:0]  read_parity;

  always_ff @(posedge write_clk) begin
    for (int g = 0; g < 4; g++) begin
      write_parity[g] <= (^fill_data[16 * g +: 16]) ^ fill_inject[g];
    end
  end
`endif

  // Banks
  bank_ram u_bank_n (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data),
`ifdef DSA_PARITY
    .write_parity (write_parity),
    .read_parity  (read_parity[0]),
`endif
    .read_data  (read_data[0])
  );

  bank_ram u_bank_s (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data),
`ifdef DSA_PARITY
    .write_parity (write_parity),
    .read_parity  (read_parity[1]),
`endif
    .read_data  (read_data[1])
  );

  // Corner select, two cycles behind the grant
  logic [1:0] take_bank;
  logic [1:0] take_corner;
  logic [1:0] valid_bank;
  logic [1:0] valid_corner;
  logic [1:0] half_bank;
  logic [1:0] half_corner;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_bank   <= '0;
      take_corner <= '0;
    end else begin
      take_bank   <= port_grant;
      take_corner <= take_bank;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      valid_bank[p] <= read_bank[p][0] | read_bank[p][1];
      half_bank[p]  <= read_bank[p][1];
    end
    valid_corner <= valid_bank;
    half_corner  <= half_bank;
  end

  // Corner registers
  // Only the bank read and one AND-OR gate sit in front of these flops,
  // because the macro access takes most of the cycle.
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic        corner_clk;
    logic [63:0] corner;

    clock_gate u_corner_gate (
      .clk         (clk),
      .enable      (take_corner[p]),
      .test_enable (scan_en),
      .gclk        (corner_clk)
    );

    always_ff @(posedge corner_clk) begin
      corner <= ({64{valid_corner[p] & ~half_corner[p]}} & read_data[0])
              | ({64{valid_corner[p] &  half_corner[p]}} & read_data[1]);
    end

    assign corner_word[p] = corner;
  end
`ifdef DSA_PARITY

  // Parity check
  // The syndromes are taken from the macro outputs beside the corner select,
  // so the one-cycle path into the corner registers keeps its logic.
  logic [1:0][3:0] syndrome;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int g = 0; g < 4; g++) begin
        syndrome[h][g] = (^read_data[h][16 * g +: 16]) ^ read_parity[h][g];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      check_groups[p] <= {4{valid_corner[p]}} & syndrome[half_corner[p]];
      check_half[p]   <= half_corner[p];
    end
  end
`endif

endmodule
