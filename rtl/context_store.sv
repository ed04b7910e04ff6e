// ============================================================================
// context_store.sv: ping-pong query contexts and their ports
// ============================================================================

module context_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // preparing side, writes in priority order
  input  logic        projection_wr_en,
  input  logic [6:0]  projection_wr_addr,
  input  logic [63:0] projection_wr_data,
  input  logic        softmax_wr_req,
  input  logic [6:0]  softmax_wr_addr,
  input  logic [63:0] softmax_wr_data,
  output logic        softmax_wr_grant,
  input  logic        ingest_wr_req,
  input  logic [6:0]  ingest_wr_addr,
  input  logic [63:0] ingest_wr_data,
  output logic        ingest_wr_grant,

  // preparing side, softmax reads
  input  logic        softmax_rd_en,
  input  logic [6:0]  softmax_rd_addr,
  output logic [63:0] softmax_rd_data,

  // preparation events
  input  logic        query_start,
  input  logic        query_drop,
  input  logic        projection_done,
  input  logic        softmax_done,
  output logic        ctx_free,

  // sampling side
  output logic [1:0]  ctx_ready,
  input  logic        ctx_done,
  input  logic        ctx_done_sel,
  input  logic        smp_ctx_sel,
  input  logic        smp_rd_en,
  input  logic [6:0]  smp_rd_addr,
  output logic [63:0] smp_rd_data
);

  logic prep_sel;
  logic busy;
  logic projection_seen;
  logic softmax_seen;
  logic complete;

  // Preparation bookkeeping
  assign complete = busy && projection_seen && softmax_seen;
  assign ctx_free = !busy && !ctx_ready[prep_sel];

  always_ff @(posedge clk) begin
    if (rst) begin
      prep_sel        <= 1'b0;
      busy            <= 1'b0;
      projection_seen <= 1'b0;
      softmax_seen    <= 1'b0;
    end else if (query_drop || complete) begin
      busy            <= 1'b0;
      projection_seen <= 1'b0;
      softmax_seen    <= 1'b0;
      if (complete) begin
        prep_sel <= !prep_sel;
      end
    end else begin
      if (query_start) begin
        busy <= 1'b1;
      end
      if (projection_done) begin
        projection_seen <= 1'b1;
      end
      if (softmax_done) begin
        softmax_seen <= 1'b1;
      end
    end
  end

  // Ready flags
  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_ready <= 2'b00;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (complete && (prep_sel == 1'(i))) begin
          ctx_ready[i] <= 1'b1;
        end else if (ctx_done && (ctx_done_sel == 1'(i))) begin
          ctx_ready[i] <= 1'b0;
        end
      end
    end
  end

  // Write port of the preparing context
  logic        wr_en;
  logic [6:0]  wr_addr;
  logic [63:0] wr_data;

  assign softmax_wr_grant   = !projection_wr_en;
  assign ingest_wr_grant = !projection_wr_en && !softmax_wr_req;
  assign wr_en           = projection_wr_en || softmax_wr_req || ingest_wr_req;

  always_comb begin
    if (projection_wr_en) begin
      wr_addr = projection_wr_addr;
      wr_data = projection_wr_data;
    end else if (softmax_wr_req) begin
      wr_addr = softmax_wr_addr;
      wr_data = softmax_wr_data;
    end else begin
      wr_addr = ingest_wr_addr;
      wr_data = ingest_wr_data;
    end
  end

  // Read ports, sampling side first
  logic [1:0]  rd_en;
  logic [6:0]  rd_addr [2];
  logic [63:0] rd_data [2];
  logic [1:0]  smp_hit;
  logic        smp_sel_read;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      smp_hit[i] = smp_rd_en && (smp_ctx_sel == 1'(i));
      rd_en[i]   = smp_hit[i] || (softmax_rd_en && (prep_sel == 1'(i)));
      rd_addr[i] = smp_hit[i] ? smp_rd_addr : softmax_rd_addr;
    end
  end

  always_ff @(posedge clk) begin
    smp_sel_read <= smp_ctx_sel;
  end

  assign smp_rd_data  = rd_data[smp_sel_read];
  assign softmax_rd_data = rd_data[prep_sel];

  // Context macros
  ctx_regfile u_ctx0 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (rd_en[0]),
    .rd_addr (rd_addr[0]),
    .rd_data (rd_data[0]),
    .wr_en   (wr_en && !prep_sel),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  ctx_regfile u_ctx1 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (rd_en[1]),
    .rd_addr (rd_addr[1]),
    .rd_data (rd_data[1]),
    .wr_en   (wr_en && prep_sel),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  // Invariants
  a_write_owned: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    wr_en |-> busy && !ctx_ready[prep_sel]);

  a_sample_reads_ready: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    smp_rd_en |-> ctx_ready[smp_ctx_sel]);

  a_read_ports_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(smp_rd_en && softmax_rd_en && (smp_ctx_sel == prep_sel)));

  a_one_preparation: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    query_start |-> !busy);

endmodule
