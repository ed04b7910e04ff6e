// ============================================================================
// taranto_dsa.sv: deformable sampling attention unit, top level
// ============================================================================

module taranto_dsa #(
  parameter int LANES = 3
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // query stream
  input  logic         q_valid,
  output logic         q_ready,
  input  logic         q_last,
  input  logic [255:0] q_data,

  // fill stream
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic         fill_desc,
  input  logic         fill_last,
  input  logic [8:0]   fill_addr,
  input  logic [255:0] fill_data,

  // output stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic [2:0]   out_hits,
  output logic [255:0] out_data,

  // pass-through bus
  input  logic [263:0] act_w_data,
  output logic [263:0] act_e_data,

  // ring
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // scan and test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import dsa_pkg::*;

  // Resets
  logic rst;
  logic rst_handshake;
  logic ring_rst;
  logic ring_rst_handshake;

  reset_sync u_rst_sync (
    .clk           (clk),
    .rst_n_in      (rst_n),
    .test_mode     (test_mode),
    .rst_handshake (rst_handshake),
    .rst           (rst)
  );

  reset_sync u_ring_rst_sync (
    .clk           (ring_clk),
    .rst_n_in      (ring_rst_n),
    .test_mode     (test_mode),
    .rst_handshake (ring_rst_handshake),
    .rst           (ring_rst)
  );

  // Configuration crossing
  logic                cfg_req;
  logic [CFG_BITS-1:0] cfg_data;
  logic                cfg_ack;
  logic                cfg_ask;
  logic                copy_valid;

  // Preparation to sampling
  logic [1:0]  ctx_ready;
  logic        ctx_done;
  logic        ctx_done_sel;
  logic        smp_ctx_sel;
  logic        smp_rd_en;
  logic [6:0]  smp_rd_addr;
  logic [63:0] smp_rd_data;
  logic [15:0] window_base_x;
  logic [15:0] window_base_y;
`ifdef DSA_PARITY

  // Bank parity
  logic [3:0]  parity_inject;
  logic        parity_snapshot_req;
  logic [39:0] parity_snapshot_data;
  logic        parity_snapshot_ack;
  logic        parity_clear_req;
  logic        parity_clear_ack;
`endif

  // Handshake outputs
  logic q_ready_unit;
  logic fill_ready_unit;
  logic out_valid_unit;

  logic fill_valid_unit;

  assign q_ready    = q_ready_unit & ~rst_handshake;
  assign out_valid  = out_valid_unit & ~rst_handshake;

  // Descriptors need the window base, so fills wait for a valid copy.
  assign fill_valid_unit = fill_valid & copy_valid;
  assign fill_ready      = fill_ready_unit & ~rst_handshake & copy_valid;

  prepare_path u_prep (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .q_valid        (q_valid),
    .q_ready        (q_ready_unit),
    .q_last         (q_last),
    .q_data         (q_data),
    .cfg_req        (cfg_req),
    .cfg_data       (cfg_data),
    .cfg_ack        (cfg_ack),
    .cfg_ask        (cfg_ask),
    .copy_valid     (copy_valid),
    .ctx_ready      (ctx_ready),
    .ctx_done       (ctx_done),
    .ctx_done_sel   (ctx_done_sel),
    .smp_ctx_sel    (smp_ctx_sel),
    .smp_rd_en      (smp_rd_en),
    .smp_rd_addr    (smp_rd_addr),
    .smp_rd_data    (smp_rd_data),
    .window_base_x  (window_base_x),
`ifdef DSA_PARITY
    .parity_inject  (parity_inject),
`endif
    .window_base_y  (window_base_y)
  );

  sample_path #(
    .LANES (LANES)
  ) u_smp (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .fill_valid     (fill_valid_unit),
    .fill_ready     (fill_ready_unit),
    .fill_desc      (fill_desc),
    .fill_last      (fill_last),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .out_valid      (out_valid_unit),
    .out_ready      (out_ready),
    .out_last       (out_last),
    .out_hits       (out_hits),
    .out_data       (out_data),
    .ctx_ready      (ctx_ready),
    .ctx_done       (ctx_done),
    .ctx_done_sel   (ctx_done_sel),
    .smp_ctx_sel    (smp_ctx_sel),
    .smp_rd_en      (smp_rd_en),
    .smp_rd_addr    (smp_rd_addr),
    .smp_rd_data    (smp_rd_data),
    .window_base_x  (window_base_x),
`ifdef DSA_PARITY
    .parity_inject        (parity_inject),
    .parity_snapshot_req  (parity_snapshot_req),
    .parity_snapshot_data (parity_snapshot_data),
    .parity_snapshot_ack  (parity_snapshot_ack),
    .parity_clear_req     (parity_clear_req),
    .parity_clear_ack     (parity_clear_ack),
`endif
    .window_base_y  (window_base_y)
  );

  logic ring_out_valid_unit;

  assign ring_out_valid = ring_out_valid_unit & ~ring_rst_handshake;

  ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid_unit),
    .ring_out_data  (ring_out_data),
`ifdef DSA_PARITY
    .parity_snapshot_req  (parity_snapshot_req),
    .parity_snapshot_data (parity_snapshot_data),
    .parity_snapshot_ack  (parity_snapshot_ack),
    .parity_clear_req     (parity_clear_req),
    .parity_clear_ack     (parity_clear_ack),
`endif
    .cfg_req        (cfg_req),
    .cfg_data       (cfg_data),
    .cfg_ack        (cfg_ack),
    .cfg_ask        (cfg_ask),
    .copy_valid     (copy_valid)
  );

  pass_through u_pass (
    .clk      (clk),
    .in_data  (act_w_data),
    .out_data (act_e_data)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = 8'b0;

endmodule
