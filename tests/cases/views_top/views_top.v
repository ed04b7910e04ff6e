// ============================================================================
// views_top.v: test top around the block's hand-off views
// ============================================================================

// The registers have only an inverted output, so the two registered ports
// are active low at the top.
module views_top (
  input          clk,
  input          rst_n,
  input          ring_clk,
  input          ring_rst_n,

  input          q_valid_n,
  output         q_ready,
  input          q_last,
  input  [255:0] q_data,

  input          fill_valid,
  output         fill_ready,
  input          fill_desc,
  input          fill_last,
  input  [8:0]   fill_addr,
  input  [255:0] fill_data,

  output         out_valid_n,
  input          out_ready,
  output         out_last,
  output [2:0]   out_hits,
  output [255:0] out_data,

  input  [263:0] act_w_data,
  output [263:0] act_e_data,

  input          ring_in_valid,
  input  [31:0]  ring_in_data,
  output         ring_out_valid,
  output [31:0]  ring_out_data,

  input          scan_en,
  input          test_mode,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  wire q_valid;
  wire out_valid;

  // Register before the block
  DFFHQNx1_ASAP7_75t_L u_q_valid_reg (
    .CLK (clk),
    .D   (q_valid_n),
    .QN  (q_valid)
  );

  // Register after the block
  DFFHQNx1_ASAP7_75t_L u_out_valid_reg (
    .CLK (clk),
    .D   (out_valid),
    .QN  (out_valid_n)
  );

  taranto_dsa u_block (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .q_valid        (q_valid),
    .q_ready        (q_ready),
    .q_last         (q_last),
    .q_data         (q_data),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_desc      (fill_desc),
    .fill_last      (fill_last),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_last       (out_last),
    .out_hits       (out_hits),
    .out_data       (out_data),
    .act_w_data     (act_w_data),
    .act_e_data     (act_e_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
