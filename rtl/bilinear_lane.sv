// ============================================================================
// bilinear_lane.sv: one channel, four corner products summed
// ============================================================================

module bilinear_lane (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               step_valid,
  input  logic               product_valid,
  input  logic [3:0][7:0]    feature,
  input  logic [3:0][7:0]    weight,
  output logic signed [17:0] sum
);

  // Corner products
  logic               product_clk;
  logic signed [15:0] product_next [4];
  logic signed [15:0] product [4];

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (step_valid),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  // INT8 feature times UQ0.8 weight fits 16 bits signed.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      product_next[j] = $signed(feature[j]) * $signed({1'b0, weight[j]});
    end
  end

  always_ff @(posedge product_clk) begin
    product <= product_next;
  end

  // Sum of the four corners
  logic               sum_clk;
  logic signed [17:0] sum_next;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_comb begin
    sum_next = 18'(product[0]) + 18'(product[1]) + 18'(product[2]) + 18'(product[3]);
  end

  always_ff @(posedge sum_clk) begin
    sum <= sum_next;
  end

endmodule
