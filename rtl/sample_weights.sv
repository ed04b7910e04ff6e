// ============================================================================
// sample_weights.sv: four rounded corner weights of one port
// ============================================================================

module sample_weights (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // sample entering the request stage
  input  logic            load,
  input  logic [3:0]      frac_x,
  input  logic [3:0]      frac_y,
  input  logic            odd_x,
  input  logic            odd_y,
  input  logic [7:0]      head_weight,

  // word landing in the corner registers
  input  logic            word_land,
  output logic [3:0][7:0] word_weight
);

  logic [1:0][4:0] factor_x;
  logic [1:0][4:0] factor_y;
  logic [3:0][8:0] bilinear_next;

  // Bilinear factors by column
  // Column j holds corner x0 + (j[0] ^ odd_x), where odd_x is the window
  // parity of x0, and likewise in y with j[1].
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      factor_x[c] = (c[0] ^ odd_x) ? {1'b0, frac_x} : 5'd16 - {1'b0, frac_x};
      factor_y[c] = (c[0] ^ odd_y) ? {1'b0, frac_y} : 5'd16 - {1'b0, frac_y};
    end
    for (int j = 0; j < 4; j++) begin
      bilinear_next[j] = 9'(factor_x[j % 2] * factor_y[j / 2]);
    end
  end

  // Sample stage
  logic            sample_clk;
  logic [3:0][8:0] bilinear;
  logic [7:0]      weight;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    bilinear <= bilinear_next;
    weight   <= head_weight;
  end

  // Stage strobes
  logic product_load;
  logic round_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_load <= 1'b0;
      round_load   <= 1'b0;
    end else begin
      product_load <= load;
      round_load   <= product_load;
    end
  end

  // Products
  logic             product_clk;
  logic [3:0][15:0] product;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int j = 0; j < 4; j++) begin
      product[j] <= 16'(weight * bilinear[j]);
    end
  end

  // Round half to even
  // w * b is at most 255 * 256, so the rounded value fits in 8 bits.
  logic            round_clk;
  logic [3:0][7:0] rounded_next;
  logic [3:0][7:0] rounded;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      rounded_next[j] = product[j][15:8]
                      + {7'd0, product[j][7] & ((product[j][6:0] != 7'd0) | product[j][8])};
    end
  end

  clock_gate u_round_gate (
    .clk         (clk),
    .enable      (round_load),
    .test_enable (scan_en),
    .gclk        (round_clk)
  );

  always_ff @(posedge round_clk) begin
    rounded <= rounded_next;
  end

  // Word weights
  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_land),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_weight <= rounded;
  end

endmodule
