// ============================================================================
// four_state_tb.sv: control outputs known after the minimum resets
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // Clocks at speed
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // Data inputs stay unknown, since no control output may depend on them
  // while their valid is low.
  logic         rst_n         = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic         q_valid       = 1'b0;
  logic         q_last        = 1'bx;
  logic [255:0] q_data        = 'x;
  logic         fill_valid    = 1'b0;
  logic         fill_desc     = 1'bx;
  logic         fill_last     = 1'bx;
  logic [8:0]   fill_addr     = 'x;
  logic [255:0] fill_data     = 'x;
  logic         out_ready     = 1'b1;
  logic [263:0] act_w_data    = 'x;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data  = 'x;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [7:0]   scan_in       = 'x;

  logic         q_ready;
  logic         fill_ready;
  logic         out_valid;
  logic         out_last;
  logic [2:0]   out_hits;
  logic [255:0] out_data;
  logic [263:0] act_e_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [7:0]   scan_out;

  taranto_dsa dut (.*);

  // Reset sequence
  // Both resets are asserted from power-on for the minimum width of four
  // cycles of their clock, and ring_rst_n is released first, as the
  // power-on order requires. +compute_first releases rst_n at its own
  // minimum width instead, ahead of ring_rst_n.
  int   reset_cycles  = 4;
  int   settle_cycles = 4;
  int   run_cycles    = 3000;
  logic compute_first = 1'b0;
  logic check_compute = 1'b0;
  logic check_ring    = 1'b0;
  logic report        = 1'b0;
  event ring_released;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    compute_first = $test$plusargs("compute_first");
    $display("four_state reset %0d settle %0d run %0d order %s", reset_cycles, settle_cycles, run_cycles,
             compute_first ? "compute_first" : "ring_first");
    fork
      begin
        repeat (reset_cycles) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
        -> ring_released;
        repeat (settle_cycles) @(posedge ring_clk);
        check_ring <= 1'b1;
      end
      begin
        repeat (reset_cycles) @(posedge clk);
        if (!compute_first) begin
          @(ring_released);
          @(posedge clk);
        end
        rst_n <= 1'b1;
        repeat (settle_cycles) @(posedge clk);
        check_compute <= 1'b1;
      end
    join
    repeat (run_cycles) @(posedge clk);
    report = 1'b1;
    #1;
    $display("four_state done");
    $finish;
  end

  // The copy of the configuration must arrive and open the query port
  logic q_ready_seen = 1'b0;

  always @(posedge clk) begin
    if (check_compute && q_ready === 1'b1 && !q_ready_seen) begin
      $display("four_state q_ready high at %0.1f ns", $realtime);
      q_ready_seen = 1'b1;
    end
  end

  // Compute domain: ports, resets, crossing and unit handshakes
  x_watch #(.NAME("q_ready"))                       w_q_ready          (clk, check_compute, q_ready, report);
  x_watch #(.NAME("fill_ready"))                    w_fill_ready       (clk, check_compute, fill_ready, report);
  x_watch #(.NAME("out_valid"))                     w_out_valid        (clk, check_compute, out_valid, report);
  x_watch #(.NAME("out_last"))                      w_out_last         (clk, check_compute, out_last, report);
  x_watch #(.NAME("rst"))                           w_rst              (clk, check_compute, dut.rst, report);
  x_watch #(.NAME("rst_handshake"))                 w_rst_handshake    (clk, check_compute, dut.rst_handshake, report);
  x_watch #(.NAME("copy_valid"))                    w_copy_valid       (clk, check_compute, dut.copy_valid, report);
  x_watch #(.NAME("cfg_ack"))                       w_cfg_ack          (clk, check_compute, dut.cfg_ack, report);
  x_watch #(.NAME("cfg_ask"))                       w_cfg_ask          (clk, check_compute, dut.cfg_ask, report);
  x_watch #(.NAME("q_ready_unit"))                  w_q_ready_unit     (clk, check_compute, dut.q_ready_unit, report);
  x_watch #(.NAME("fill_ready_unit"))               w_fill_ready_unit  (clk, check_compute, dut.fill_ready_unit, report);
  x_watch #(.NAME("out_valid_unit"))                w_out_valid_unit   (clk, check_compute, dut.out_valid_unit, report);
  x_watch #(.NAME("ctx_ready"), .WIDTH(2))          w_ctx_ready        (clk, check_compute, dut.ctx_ready, report);
  x_watch #(.NAME("ctx_done"))                      w_ctx_done         (clk, check_compute, dut.ctx_done, report);
  x_watch #(.NAME("ctx_done_sel"))                  w_ctx_done_sel     (clk, check_compute, dut.ctx_done_sel, report);
  x_watch #(.NAME("smp_ctx_sel"))                   w_smp_ctx_sel      (clk, check_compute, dut.smp_ctx_sel, report);
  x_watch #(.NAME("smp_rd_en"))                     w_smp_rd_en        (clk, check_compute, dut.smp_rd_en, report);
  x_watch #(.NAME("u_prep.ctx_free"))               w_ctx_free         (clk, check_compute, dut.u_prep.ctx_free, report);
  x_watch #(.NAME("u_prep.query_start"))            w_query_start      (clk, check_compute, dut.u_prep.query_start, report);
  x_watch #(.NAME("u_prep.query_drop"))             w_query_drop       (clk, check_compute, dut.u_prep.query_drop, report);
  x_watch #(.NAME("u_prep.header_written"))         w_header_written   (clk, check_compute, dut.u_prep.header_written, report);
  x_watch #(.NAME("u_prep.query_written"))          w_query_written    (clk, check_compute, dut.u_prep.query_written, report);
  x_watch #(.NAME("u_prep.ingest_wr_req"))          w_ingest_wr_req    (clk, check_compute, dut.u_prep.ingest_wr_req, report);
  x_watch #(.NAME("u_prep.projection_active"))      w_projection_active(clk, check_compute, dut.u_prep.projection_active, report);
  x_watch #(.NAME("u_prep.projection_wr_en"))       w_projection_wr_en (clk, check_compute, dut.u_prep.projection_wr_en, report);
  x_watch #(.NAME("u_prep.projection_done"))        w_projection_done  (clk, check_compute, dut.u_prep.projection_done, report);
  x_watch #(.NAME("u_prep.softmax_wr_req"))         w_softmax_wr_req   (clk, check_compute, dut.u_prep.softmax_wr_req, report);
  x_watch #(.NAME("u_prep.softmax_done"))           w_softmax_done     (clk, check_compute, dut.u_prep.softmax_done, report);
  x_watch #(.NAME("u_smp.query_state"), .WIDTH(2))  w_query_state      (clk, check_compute, dut.u_smp.query_state, report);
  x_watch #(.NAME("u_smp.buf_complete"), .WIDTH(2)) w_buf_complete     (clk, check_compute, dut.u_smp.buf_complete, report);
  x_watch #(.NAME("u_smp.buf_release"), .WIDTH(2))  w_buf_release      (clk, check_compute, dut.u_smp.buf_release, report);
  x_watch #(.NAME("u_smp.fw_valid"))                w_fw_valid         (clk, check_compute, dut.u_smp.fw_valid, report);
  x_watch #(.NAME("u_smp.port_request"), .WIDTH(2)) w_port_request     (clk, check_compute, dut.u_smp.port_request, report);
  x_watch #(.NAME("u_smp.port_grant"), .WIDTH(2))   w_port_grant       (clk, check_compute, dut.u_smp.port_grant, report);
  x_watch #(.NAME("u_smp.word_valid"), .WIDTH(2))   w_word_valid       (clk, check_compute, dut.u_smp.word_valid, report);
  x_watch #(.NAME("u_smp.lane_hold"), .WIDTH(2))    w_lane_hold        (clk, check_compute, dut.u_smp.lane_hold, report);
  x_watch #(.NAME("u_smp.head_valid"), .WIDTH(2))   w_head_valid       (clk, check_compute, dut.u_smp.head_valid, report);
  x_watch #(.NAME("u_smp.head_ready"), .WIDTH(2))   w_head_ready       (clk, check_compute, dut.u_smp.head_ready, report);

  // Ring domain
  x_watch #(.NAME("ring_out_valid"))                w_ring_out_valid   (ring_clk, check_ring, ring_out_valid, report);
  x_watch #(.NAME("ring_rst"))                      w_ring_rst         (ring_clk, check_ring, dut.ring_rst, report);
  x_watch #(.NAME("ring_rst_handshake"))            w_ring_rst_handshake(ring_clk, check_ring, dut.ring_rst_handshake, report);
  x_watch #(.NAME("ring_out_valid_unit"))           w_ring_out_valid_unit(ring_clk, check_ring, dut.ring_out_valid_unit, report);
  x_watch #(.NAME("cfg_req"))                       w_cfg_req          (ring_clk, check_ring, dut.cfg_req, report);

endmodule
