// ============================================================================
// prepare_path.sv: query ingest, context store, projection and softmax
// ============================================================================

module prepare_path
  import dsa_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // query stream
  input  logic                q_valid,
  output logic                q_ready,
  input  logic                q_last,
  input  logic [255:0]        q_data,

  // configuration crossing
  input  logic                cfg_req,
  input  logic [CFG_BITS-1:0] cfg_data,
  output logic                cfg_ack,
  output logic                cfg_ask,
  output logic                copy_valid,

  // sampling side
  output logic [1:0]          ctx_ready,
  input  logic                ctx_done,
  input  logic                ctx_done_sel,
  input  logic                smp_ctx_sel,
  input  logic                smp_rd_en,
  input  logic [6:0]          smp_rd_addr,
  output logic [63:0]         smp_rd_data,
  output logic [15:0]         window_base_x,
`ifdef DSA_PARITY
  output logic [3:0]          parity_inject,
`endif
  output logic [15:0]         window_base_y
);

  // Configuration copy, replaced only between two projections
  logic [CFG_BITS-1:0] config_data;
  logic                projection_active;
  logic                header_written;

  config_copy u_config (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cfg_req      (cfg_req),
    .cfg_data     (cfg_data),
    .cfg_ack      (cfg_ack),
    .cfg_ask      (cfg_ask),
    .copy_valid   (copy_valid),
    .load_allowed (!projection_active && !header_written),
    .config_data  (config_data)
  );

  assign window_base_x = config_data[CFG_BASE_LSB +: 16];
  assign window_base_y = config_data[CFG_BASE_LSB + 16 +: 16];
`ifdef DSA_PARITY
  assign parity_inject = config_data[CFG_INJECT_LSB +: 4];
`endif

  // Query ingest
  logic        ctx_free;
  logic        ingest_wr_req;
  logic [6:0]  ingest_wr_addr;
  logic [63:0] ingest_wr_data;
  logic        ingest_wr_grant;
  logic        query_start;
  logic        query_drop;
  logic        query_written;
  logic [15:0] ref_x;
  logic [15:0] ref_y;
  logic [63:0] anchor_z;

  query_ingest u_ingest (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .q_valid        (q_valid),
    .q_ready        (q_ready),
    .q_last         (q_last),
    .q_data         (q_data),
    .copy_valid     (copy_valid),
    .ctx_free       (ctx_free),
    .wr_req         (ingest_wr_req),
    .wr_addr        (ingest_wr_addr),
    .wr_data        (ingest_wr_data),
    .wr_grant       (ingest_wr_grant),
    .query_start    (query_start),
    .query_drop     (query_drop),
    .header_written (header_written),
    .query_written  (query_written),
    .ref_x          (ref_x),
    .ref_y          (ref_y),
    .anchor_z       (anchor_z)
  );

  // Projection
  logic        projection_wr_en;
  logic [6:0]  projection_wr_addr;
  logic [63:0] projection_wr_data;
  logic        projection_done;

  projection_unit u_projection (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (header_written),
    .abort       (query_drop),
    .ref_x       (ref_x),
    .ref_y       (ref_y),
    .anchor_z    (anchor_z),
    .config_data (config_data),
    .wr_en       (projection_wr_en),
    .wr_addr     (projection_wr_addr),
    .wr_data     (projection_wr_data),
    .active      (projection_active),
    .done        (projection_done)
  );

  // Softmax
  logic        softmax_rd_en;
  logic [6:0]  softmax_rd_addr;
  logic [63:0] softmax_rd_data;
  logic        softmax_wr_req;
  logic [6:0]  softmax_wr_addr;
  logic [63:0] softmax_wr_data;
  logic        softmax_wr_grant;
  logic        softmax_done;

  softmax_unit u_softmax (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .start    (query_written),
    .rd_en    (softmax_rd_en),
    .rd_addr  (softmax_rd_addr),
    .rd_data  (softmax_rd_data),
    .wr_req   (softmax_wr_req),
    .wr_addr  (softmax_wr_addr),
    .wr_data  (softmax_wr_data),
    .wr_grant (softmax_wr_grant),
    .done     (softmax_done)
  );

  // Context store
  context_store u_ctx (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .projection_wr_en   (projection_wr_en),
    .projection_wr_addr (projection_wr_addr),
    .projection_wr_data (projection_wr_data),
    .softmax_wr_req     (softmax_wr_req),
    .softmax_wr_addr    (softmax_wr_addr),
    .softmax_wr_data    (softmax_wr_data),
    .softmax_wr_grant   (softmax_wr_grant),
    .ingest_wr_req      (ingest_wr_req),
    .ingest_wr_addr     (ingest_wr_addr),
    .ingest_wr_data     (ingest_wr_data),
    .ingest_wr_grant    (ingest_wr_grant),
    .softmax_rd_en      (softmax_rd_en),
    .softmax_rd_addr    (softmax_rd_addr),
    .softmax_rd_data    (softmax_rd_data),
    .query_start        (query_start),
    .query_drop         (query_drop),
    .projection_done    (projection_done),
    .softmax_done       (softmax_done),
    .ctx_free           (ctx_free),
    .ctx_ready          (ctx_ready),
    .ctx_done           (ctx_done),
    .ctx_done_sel       (ctx_done_sel),
    .smp_ctx_sel        (smp_ctx_sel),
    .smp_rd_en          (smp_rd_en),
    .smp_rd_addr        (smp_rd_addr),
    .smp_rd_data        (smp_rd_data)
  );

endmodule
