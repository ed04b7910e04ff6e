// ============================================================================
// taranto_dsa_tb.sv: self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module taranto_dsa_tb;

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  localparam int QUERY_MAX  = 2048;
  localparam int FILL_MAX   = 8192;
  localparam int EXPECT_MAX = 1024;
  localparam int RING_MAX   = 4096;
  localparam int SCRIPT_MAX = 1024;

  // script operations
  localparam logic [7:0] OP_END         = 8'h00;
  localparam logic [7:0] OP_QGO         = 8'h01;
  localparam logic [7:0] OP_FGO         = 8'h02;
  localparam logic [7:0] OP_RGO         = 8'h03;
  localparam logic [7:0] OP_WAIT_Q      = 8'h10;
  localparam logic [7:0] OP_WAIT_F      = 8'h11;
  localparam logic [7:0] OP_WAIT_OUT    = 8'h12;
  localparam logic [7:0] OP_WAIT_RING   = 8'h13;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h14;
  localparam logic [7:0] OP_RST         = 8'h20;
  localparam logic [7:0] OP_OUT_MODE    = 8'h21;
  localparam logic [7:0] OP_GAPS        = 8'h22;
  localparam logic [7:0] OP_EXP_SET     = 8'h23;
  localparam logic [7:0] OP_CLK_STOP    = 8'h24;
  localparam logic [7:0] OP_CHECK_Q     = 8'h30;
  localparam logic [7:0] OP_CHECK_F_MAX = 8'h31;
  localparam logic [7:0] OP_CHECK_OUT   = 8'h32;
  localparam logic [7:0] OP_SIZES       = 8'h40;
  localparam logic [7:0] OP_FIGURE_CF   = 8'h41;
  localparam logic [7:0] OP_MAX_CYCLES  = 8'h42;
  localparam logic [7:0] OP_MARK        = 8'h43;

  // ring program entries
  localparam logic [3:0] RING_CYCLE   = 4'd0;
  localparam logic [3:0] RING_POLL    = 4'd1;
  localparam int         FLAG_VALID    = 0;
  localparam int         FLAG_RST_N    = 1;
  localparam int         FLAG_EXPECT   = 2;
  localparam int         FLAG_DONTCARE = 3;

  localparam logic [31:0] DONE_BIT     = 32'h0040_0000;
  localparam int          RING_LATENCY = 3;

  // output modes
  localparam int OUT_READY  = 0;
  localparam int OUT_RANDOM = 1;
  localparam int OUT_LOW    = 2;

  logic [95:0]  script_mem [SCRIPT_MAX];
  logic [256:0] query_mem  [QUERY_MAX];
  logic [266:0] fill_mem   [FILL_MAX];
  logic [260:0] expect_mem [EXPECT_MAX];
  logic [260:0] alt_mem    [EXPECT_MAX];
  logic [103:0] ring_mem   [RING_MAX];
`ifdef DSA_PARITY
  localparam int PARITY_MAX = 4096;

  logic [64:0]  parity_mem [PARITY_MAX];
`endif

  localparam real RING_HALF_NS  = 5.001;
  localparam real RING_PHASE_NS = 3.37;

  string test      = "workload";
  string cases;
  int    seed      = 1;
  real   period_ns = 1.0;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk            = 1'b0;
  logic ring_clk       = 1'b0;
  real  clk_stop_until = 0.0;

  // A script can hold clk low for a while; it starts again on its own grid.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (clk || $realtime >= clk_stop_until)
        clk = ~clk;
    end
  end

  // The ring clock is a little off 10 ns, so its edges sweep across the
  // compute clock's phase during a run.
  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         rst_n          = 1'b0;
  logic         ring_rst_n     = 1'b0;
  logic         q_valid        = 1'b0;
  logic         q_ready;
  logic         q_last         = 1'b0;
  logic [255:0] q_data         = '0;
  logic         fill_valid     = 1'b0;
  logic         fill_ready;
  logic         fill_desc      = 1'b0;
  logic         fill_last      = 1'b0;
  logic [8:0]   fill_addr      = '0;
  logic [255:0] fill_data      = '0;
  logic         out_valid;
  logic         out_ready      = 1'b0;
  logic         out_last;
  logic [2:0]   out_hits;
  logic [255:0] out_data;
  logic [263:0] act_w_data     = '0;
  logic [263:0] act_e_data;
  logic         ring_in_valid  = 1'b0;
  logic [31:0]  ring_in_data   = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_en        = 1'b0;
  logic         test_mode      = 1'b0;
  logic [7:0]   scan_in        = '0;
  logic [7:0]   scan_out;

  taranto_dsa dut (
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

  // --------------------------------------------------------------------------
  // Common state and helpers
  // --------------------------------------------------------------------------

  int          cycle         = 0;
  int          max_cycles    = 200000;
  int          last_progress = 0;
  int unsigned random_state  = 32'h2545_F491;
  bit          failed        = 1'b0;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (%0.3f ns, cycle %0d)", test, message, $realtime, cycle);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    cases = {"tests/cases/", test};
`ifdef DSA_PARITY
    // The derivative has another ID and maps PARITY_INJECT, so the runs whose
    // ring program meets either read copies made for it.
    if (test == "ring" || test == "ring_drop" || test == "reset_ring" || test == "passthrough")
      cases = {"tests/cases/parity_copies/", test};
    if (test == "parity")
      $readmemh({cases, "/parity.memh"}, parity_mem);
`endif
    $readmemh({cases, "/script.memh"}, script_mem);
    $readmemh({cases, "/query.memh"},  query_mem);
    $readmemh({cases, "/fill.memh"},   fill_mem);
    $readmemh({cases, "/expect.memh"}, expect_mem);
    $readmemh({cases, "/alt.memh"},    alt_mem);
    $readmemh({cases, "/ring.memh"},   ring_mem);
    if (script_mem[0][95:88] !== OP_SIZES)
      fail("case files missing or unreadable");
    $display("bench: test %s seed %0d clk %0.3f ns", test, seed, period_ns);
  end

  // --------------------------------------------------------------------------
  // Compute-clock side: streams, script, checks
  // --------------------------------------------------------------------------

`ifdef DSA_PARITY
  // closing read of the error state, after every run
  localparam int CLOSING_NONE  = 0;
  localparam int CLOSING_ASKED = 1;
  localparam int CLOSING_READS = 2;
  localparam int CLOSING_DONE  = 3;

  int closing       = CLOSING_NONE;
  int closing_cycle = 0;

  // parity read-backs
  int readbacks       = 0;
  int readbacks_equal = 0;
  int readback_misses = 0;
`endif

  // script
  int  pc            = 0;
  bit  script_on     = 1'b0;
  bit  ending        = 1'b0;
  int  end_cycle     = 0;
  bit  waiting       = 1'b0;
  int  wait_until    = 0;
  int  q_total       = 0;
  int  f_total       = 0;
  int  e_total       = 0;
  int  cf_cycles     = 0;

  // query stream
  int  q_idx         = 0;
  int  q_limit       = 0;
  int  q_gap         = 0;
  bit  q_fire        = 1'b0;
  int  first_q_cycle = -1;

  // fill stream
  int  f_idx         = 0;
  int  f_limit       = 0;
  int  f_gap         = 0;
  bit  f_fire        = 1'b0;

  // output stream
  int           exp_idx       = 0;
  int           out_mode      = OUT_READY;
  int           out_pct       = 100;
  int           last_out_cycle = 0;
  bit           cand_main     = 1'b1;
  bit           cand_alt      = 1'b0;
  bit           held          = 1'b0;
  logic [259:0] held_beat     = '0;

  // resets
  int  rst_edges     = 0;
  real release_time  = 0.0;

  // pass-through
  logic [263:0] pass_prev [2];
  int           pass_count = 0;

  function automatic logic [263:0] random_bus();
    logic [287:0] value;
    for (int i = 0; i < 9; i++)
      value[32 * i +: 32] = next_random();
    return value[263:0];
  endfunction

  task automatic check_pass_through();
    if (pass_count >= 2 && act_e_data !== pass_prev[1])
      fail($sformatf("act_e_data %h, expected %h from two cycles earlier", act_e_data, pass_prev[1]));
    pass_prev[1] = pass_prev[0];
    pass_prev[0] = random_bus();
    act_w_data   = pass_prev[0];
    pass_count   = pass_count + 1;
  endtask

  // The ready outputs follow rst_n within three edges, one edge before the
  // logic behind them enters reset, so no transfer may be offered from then on.
  task automatic check_reset();
    if (rst_n == 1'b0)
      rst_edges = rst_edges + 1;
    else
      rst_edges = 0;
    if (rst_edges >= 3 && (q_ready !== 1'b0 || fill_ready !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("q_ready %b fill_ready %b out_valid %b while rst_n is asserted",
                     q_ready, fill_ready, out_valid));
    if (script_on && rst_n && $realtime - release_time < 15.0 && (q_ready === 1'b1 || fill_ready === 1'b1))
      fail($sformatf("q_ready %b fill_ready %b before a configuration copy can have arrived after rst_n",
                     q_ready, fill_ready));
  endtask

  // Transfers that happened at the rising edge just past
  task automatic account_transfers();
    if (q_fire) begin
      if (first_q_cycle < 0)
        first_q_cycle = cycle;
      q_idx         = q_idx + 1;
      q_valid       = 1'b0;
      last_progress = cycle;
    end
    if (f_fire) begin
      f_idx         = f_idx + 1;
      fill_valid    = 1'b0;
      last_progress = cycle;
    end
  endtask

  task automatic check_beat();
    logic [260:0] expected;
    logic [260:0] other;
    bit           main_ok;
    bit           alt_ok;
    if (exp_idx >= e_total)
      fail($sformatf("unexpected output beat %h hits %0d last %b", out_data, out_hits, out_last));
    expected = expect_mem[exp_idx];
    other    = alt_mem[exp_idx];
    if (exp_idx % 16 == 0) begin
      cand_main = 1'b1;
      cand_alt  = expected[260];
    end
    main_ok = {out_last, out_hits, out_data} === expected[259:0];
    alt_ok  = expected[260] && {out_last, out_hits, out_data} === other[259:0];
    cand_main = cand_main && main_ok;
    cand_alt  = cand_alt && alt_ok;
    if (!cand_main && !cand_alt) begin
      $display("bench: query %0d beat %0d", exp_idx / 16, exp_idx % 16);
      $display("  seen      hits %0d last %b data %h", out_hits, out_last, out_data);
      $display("  expected  hits %0d last %b data %h", expected[258:256], expected[259], expected[255:0]);
      if (expected[260])
        $display("  or        hits %0d last %b data %h", other[258:256], other[259], other[255:0]);
      fail($sformatf("output beat %0d of query %0d differs from the model", exp_idx % 16, exp_idx / 16));
    end
    if (exp_idx % 16 == 15 && expected[260] && cand_main)
      $display("bench: query %0d matches the configuration before the commit", exp_idx / 16);
    if (exp_idx % 16 == 15 && expected[260] && !cand_main)
      $display("bench: query %0d matches the configuration after the commit", exp_idx / 16);
    exp_idx        = exp_idx + 1;
    last_out_cycle = cycle;
    last_progress  = cycle;
  endtask

  task automatic monitor_output();
    if (held && rst_n && rst_edges == 0) begin
      if (out_valid !== 1'b1 || {out_last, out_hits, out_data} !== held_beat)
        fail("output beat changed or withdrawn before out_ready");
    end
    case (out_mode)
      OUT_READY:  out_ready = 1'b1;
      OUT_RANDOM: out_ready = chance(out_pct);
      default:    out_ready = 1'b0;
    endcase
    held = 1'b0;
    if (out_valid === 1'b1 && script_on) begin
      if (out_ready)
        check_beat();
      else begin
        held      = 1'b1;
        held_beat = {out_last, out_hits, out_data};
      end
    end
  endtask

  task automatic drive_streams();
    logic [256:0] q_beat;
    logic [266:0] f_beat;
    if (!q_valid && q_idx < q_limit && !chance(q_gap)) begin
      q_beat  = query_mem[q_idx];
      q_valid = 1'b1;
      q_last  = q_beat[256];
      q_data  = q_beat[255:0];
    end
    if (!fill_valid && f_idx < f_limit && !chance(f_gap)) begin
      f_beat     = fill_mem[f_idx];
      fill_valid = 1'b1;
      fill_desc  = f_beat[266];
      fill_last  = f_beat[265];
      fill_addr  = f_beat[264:256];
      fill_data  = f_beat[255:0];
    end
    q_fire = q_valid && q_ready === 1'b1;
    f_fire = fill_valid && fill_ready === 1'b1;
    if ((q_fire || f_fire) && rst_edges >= 3)
      fail("a stream transfer was accepted while rst_n is asserted");
  endtask

  // ring side state read by the script
  int ring_idx     = 0;
  int ring_limit   = 0;
  int ring_cycle   = 0;
  int ring_quiet   = 0;
  bit poll_active  = 1'b0;

  task automatic run_script();
    logic [95:0] entry;
    logic [7:0]  op;
    logic [23:0] arg;
    logic [31:0] a;
    logic [31:0] b;
    bit          blocked;
    blocked = 1'b0;
    while (!blocked && !ending) begin
      entry = script_mem[pc];
      op    = entry[95:88];
      arg   = entry[87:64];
      a     = entry[63:32];
      b     = entry[31:0];
      case (op)
        OP_QGO:         q_limit = a;
        OP_FGO:         f_limit = a;
        OP_RGO:         ring_limit = a;
        OP_WAIT_Q:      blocked = q_idx < a;
        OP_WAIT_F:      blocked = f_idx < a;
        OP_WAIT_OUT:    blocked = exp_idx < a;
        OP_WAIT_RING:   blocked = ring_idx < a || poll_active || ring_cycle < ring_quiet;
        OP_WAIT_CYCLES: begin
          if (!waiting) begin
            waiting    = 1'b1;
            wait_until = cycle + a;
          end
          blocked = cycle < wait_until;
          if (!blocked)
            waiting = 1'b0;
        end
        OP_RST: begin
          if (a[0] && !rst_n && rst_edges < 4)
            fail("case asks for a reset pulse shorter than four cycles");
          rst_n = a[0];
          if (a[0])
            release_time = $realtime;
        end
        OP_OUT_MODE: begin
          out_mode = a;
          out_pct  = b;
        end
        OP_GAPS: begin
          q_gap = a;
          f_gap = b;
        end
        OP_EXP_SET:     exp_idx = a;
        OP_CLK_STOP:    clk_stop_until = $realtime + a;
        OP_CHECK_Q:     if (q_idx != a) fail($sformatf("%0d query beats accepted, expected %0d", q_idx, a));
        OP_CHECK_F_MAX: if (f_idx > a) fail($sformatf("%0d fill beats accepted, at most %0d expected", f_idx, a));
        OP_CHECK_OUT:   if (exp_idx != a) fail($sformatf("%0d output beats seen, expected %0d", exp_idx, a));
        OP_SIZES: begin
          e_total = arg;
          q_total = a;
          f_total = b;
        end
        OP_FIGURE_CF:   cf_cycles = a;
        OP_MAX_CYCLES:  max_cycles = a;
        OP_MARK:        $display("bench: step %0d at cycle %0d", a, cycle);
        OP_END: begin
          ending    = 1'b1;
          end_cycle = cycle + 300;
          blocked   = 1'b1;
        end
        default:        fail($sformatf("unknown script operation %h", op));
      endcase
      if (!blocked) begin
        pc            = pc + 1;
        last_progress = cycle;
      end
    end
  endtask

  task automatic finish_run();
    real percent;
`ifdef DSA_PARITY
    if (closing == CLOSING_DONE) begin
      $display("BENCH PASS");
      $finish;
    end
    if (closing != CLOSING_NONE)
      return;
`endif
    if (q_idx != q_total || f_idx != f_total)
      fail($sformatf("streams not drained: query %0d of %0d, fill %0d of %0d", q_idx, q_total, f_idx, f_total));
    if (exp_idx != e_total)
      fail($sformatf("%0d output beats seen, expected %0d", exp_idx, e_total));
    if (cf_cycles > 0) begin
      percent = 100.0 * cf_cycles / (last_out_cycle - first_q_cycle);
      $display("bench: conflict-free %0d cycles, measured %0d", cf_cycles, last_out_cycle - first_q_cycle);
      $display("FIGURE cycles %0d", last_out_cycle - first_q_cycle);
      $display("FIGURE sustained_pct %0.1f", percent);
    end
`ifdef DSA_PARITY
    if (test == "parity") begin
      if (readbacks == 0)
        fail("no parity read-back was judged");
      $display("bench: parity read-backs %0d, equal to the model %0d", readbacks, readbacks_equal);
      $display("FIGURE parity_detected_pct %0.1f", 100.0 * readbacks_equal / readbacks);
      if (readback_misses > 0)
        fail($sformatf("%0d parity read-backs differ from the model", readback_misses));
    end

    // The closing read of the error state comes after the figures, so that it
    // moves no cycle count.
    closing       = CLOSING_ASKED;
    closing_cycle = cycle;
    return;
`endif
    $display("BENCH PASS");
    $finish;
  endtask

  always @(negedge clk) begin
    cycle = cycle + 1;
    check_pass_through();
    check_reset();
    account_transfers();

    // At power-on rst_n stays asserted until the ring reset has been in effect
    // for several ring cycles, and it is released after ring_rst_n.
    if (!script_on && ring_rst_n && ring_cycle >= 10) begin
      rst_n        = 1'b1;
      release_time = $realtime;
      script_on    = 1'b1;
    end

    monitor_output();
    if (script_on)
      run_script();
    if (ending && cycle >= end_cycle)
      finish_run();
    drive_streams();

    if (cycle > max_cycles)
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
    if (cycle - last_progress > 60000)
      fail($sformatf("watchdog: no progress for 60000 cycles at script step %0d", pc));
`ifdef DSA_PARITY
    if (closing != CLOSING_NONE && cycle - closing_cycle > 5000)
      fail("watchdog: the closing read of the error state did not return");
`endif
  end

  // --------------------------------------------------------------------------
  // Ring-clock side: program driver and output check
  // --------------------------------------------------------------------------

  // expectation of ring_out for each of the next cycles: 0 idle, 1 word, 2 don't care
  int          exp_kind  [8] = '{2, 2, 2, 2, 2, 2, 2, 2};
  logic [31:0] exp_word  [8];
  logic [31:0] exp_mask  [8];
  bit          exp_cap   [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  bit          ring_on      = 1'b0;
  int          poll_phase   = 0;
  int          poll_tries   = 0;
  logic [31:0] poll_header  = '0;
  logic [31:0] poll_value   = '0;
  logic [31:0] poll_mask    = '0;
  logic [31:0] poll_seen    = '0;
`ifdef DSA_PARITY
  localparam logic [3:0]  RING_CAPTURE  = 4'd2;
  localparam logic [3:0]  RING_JUDGE    = 4'd3;
  localparam int          STATUS_PARITY = 5;
  localparam logic [11:0] ADDR_STATUS   = 12'h001;
  localparam logic [11:0] ADDR_COUNT    = 12'h010;

  // captured words: 0 STATUS, 1 PARITY_COUNT, 2 PARITY_FIRST
  int          exp_slot      [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  logic [31:0] parity_seen   [3];
  bit   [2:0]  parity_fresh  = '0;
  int          closing_phase = 0;
`endif

  task automatic expect_ring(input int kind, input logic [31:0] word, input logic [31:0] mask, input bit capture);
    int slot;
    slot           = (ring_cycle + RING_LATENCY) % 8;
    exp_kind[slot] = ring_on ? kind : 2;
    exp_word[slot] = word;
    exp_mask[slot] = mask;
    exp_cap[slot]  = capture;
  endtask

  task automatic check_ring_out();
    int slot;
    slot = ring_cycle % 8;
    if (exp_kind[slot] == 0 && ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid high with word %h where the ring should be idle", ring_out_data));
    if (exp_kind[slot] == 1) begin
      if (ring_out_valid !== 1'b1)
        fail($sformatf("ring word %h expected %0d ring cycles after its input, none seen", exp_word[slot], RING_LATENCY));
      if ((ring_out_data & exp_mask[slot]) !== (exp_word[slot] & exp_mask[slot]))
        fail($sformatf("ring word %h, expected %h under mask %h", ring_out_data, exp_word[slot], exp_mask[slot]));
      if (exp_cap[slot])
        poll_seen = ring_out_data;
    end
`ifdef DSA_PARITY
    if (exp_slot[slot] >= 0) begin
      if (exp_kind[slot] == 1) begin
        parity_seen[exp_slot[slot]]  = ring_out_data;
        parity_fresh[exp_slot[slot]] = 1'b1;
      end
      exp_slot[slot] = -1;
    end
`endif
  endtask

  task automatic drive_ring();
    logic [103:0] item;
    logic [3:0]   flags;
    bit           drove;
    drove = 1'b0;

    // poll result: the data word of the read left the ring in this cycle
    if (poll_active && poll_phase == RING_LATENCY + 1) begin
      if ((poll_seen & poll_mask) === poll_value) begin
        poll_active = 1'b0;
        ring_idx    = ring_idx + 1;
      end else begin
        poll_phase = 0;
        poll_tries = poll_tries + 1;
        if (poll_tries > 3000)
          fail($sformatf("ring poll of %h never read %h under mask %h (last %h)",
                         poll_header, poll_value, poll_mask, poll_seen));
      end
    end

    if (!poll_active && ring_on && ring_idx < ring_limit) begin
      item = ring_mem[ring_idx];
      if (item[103:100] == RING_POLL) begin
        poll_active = 1'b1;
        poll_phase  = 0;
        poll_tries  = 0;
        poll_header = item[95:64];
        poll_value  = item[63:32];
        poll_mask   = item[31:0];
`ifdef DSA_PARITY
      end else if (item[103:100] == RING_JUDGE) begin
        judge_parity(item[63:32], item[31:0]);
        ring_in_valid = 1'b0;
        expect_ring(0, '0, '0, 1'b0);
        ring_idx   = ring_idx + 1;
        ring_quiet = ring_cycle + RING_LATENCY + 1;
        drove      = 1'b1;
`endif
      end else begin
        flags         = item[99:96];
        ring_in_valid = flags[FLAG_VALID];
        ring_in_data  = item[95:64];
        ring_rst_n    = flags[FLAG_RST_N];
        if (flags[FLAG_DONTCARE])
          expect_ring(2, '0, '0, 1'b0);
        else if (flags[FLAG_EXPECT])
          expect_ring(1, item[63:32], item[31:0], 1'b0);
        else
          expect_ring(0, '0, '0, 1'b0);
`ifdef DSA_PARITY
        if (item[103:100] == RING_CAPTURE)
          exp_slot[(ring_cycle + RING_LATENCY) % 8] = item[63:32];
`endif
        ring_idx   = ring_idx + 1;
        ring_quiet = ring_cycle + RING_LATENCY + 1;
        drove      = 1'b1;
      end
    end

    if (poll_active) begin
      case (poll_phase)
        0: begin
          ring_in_valid = 1'b1;
          ring_in_data  = poll_header;
          expect_ring(1, poll_header | DONE_BIT, 32'hFFFF_FFFF, 1'b0);
        end
        1: begin
          ring_in_valid = 1'b1;
          ring_in_data  = next_random();
          expect_ring(1, '0, '0, 1'b1);
        end
        default: begin
          ring_in_valid = 1'b0;
          expect_ring(0, '0, '0, 1'b0);
        end
      endcase
      poll_phase = poll_phase + 1;
      ring_quiet = ring_cycle + RING_LATENCY + 1;
      drove      = 1'b1;
    end

    if (!drove) begin
      ring_in_valid = 1'b0;
      expect_ring(0, '0, '0, 1'b0);
    end
  endtask

`ifdef DSA_PARITY
  // The error state is read as a whole and judged against every state that the
  // model allows there; rows holds one state unless the order is left open.
  task automatic judge_parity(input int first, input int rows);
    logic [64:0] row;
    int          agree;
    int          best;
    int          matched;
    best    = 0;
    matched = -1;
    if (parity_fresh != 3'b111)
      fail("parity read-back judged before its three reads returned");
    for (int r = 0; r < rows; r++) begin
      row   = parity_mem[first + r];
      agree = int'(parity_seen[0][STATUS_PARITY] === row[64]) + int'(parity_seen[1] === row[63:32])
              + int'(parity_seen[2] === row[31:0]);
      if (agree == 3 && matched < 0)
        matched = r;
      if (agree > best)
        best = agree;
    end
    parity_fresh    = '0;
    readbacks       = readbacks + 3;
    readbacks_equal = readbacks_equal + best;
    if (matched < 0) begin
      row = parity_mem[first];
      readback_misses = readback_misses + 1;
      $display("bench: parity read-back %0d differs from the model", readbacks / 3);
      $display("  seen      flag %b count %0d first %h", parity_seen[0][STATUS_PARITY], parity_seen[1], parity_seen[2]);
      $display("  expected  flag %b count %0d first %h%s", row[64], row[63:32], row[31:0],
               rows > 1 ? $sformatf(", or one of %0d other states", rows - 1) : "");
    end else if (rows > 1) begin
      $display("bench: parity read-back %0d is state %0d of the %0d allowed", readbacks / 3, matched, rows);
    end
  endtask

  // STATUS and PARITY_COUNT read once the ring program has ended and the ring
  // has been idle long enough for a packet to be executed.
  task automatic drive_closing();
    case (closing_phase)
      0, 3: begin
        ring_in_valid = 1'b1;
        ring_in_data  = {20'h0, closing_phase == 0 ? ADDR_STATUS : ADDR_COUNT};
        expect_ring(1, ring_in_data | DONE_BIT, 32'hFFFF_FFFF, 1'b0);
      end
      1, 4: begin
        ring_in_valid = 1'b1;
        ring_in_data  = next_random();
        expect_ring(1, '0, '0, 1'b0);
        exp_slot[(ring_cycle + RING_LATENCY) % 8] = closing_phase / 3;
      end
      default: begin
        ring_in_valid = 1'b0;
        expect_ring(0, '0, '0, 1'b0);
      end
    endcase
    if (closing_phase == 9) begin
      if (parity_seen[0][STATUS_PARITY] !== 1'b0 || parity_seen[1] !== 32'h0)
        fail($sformatf("parity error recorded: STATUS %h PARITY_COUNT %h", parity_seen[0], parity_seen[1]));
      $display("bench: no parity error recorded (STATUS %h, PARITY_COUNT %0d)", parity_seen[0], parity_seen[1]);
      closing = CLOSING_DONE;
    end
    closing_phase = closing_phase + 1;
  endtask
`endif

  int ring_rst_edges = 0;

  always @(negedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (ring_rst_n == 1'b0)
      ring_rst_edges = ring_rst_edges + 1;
    else
      ring_rst_edges = 0;
    if (ring_rst_edges >= 4 && ring_out_valid !== 1'b0)
      fail("ring_out_valid high while ring_rst_n is asserted");

    // initial reset of the ring side
    if (ring_cycle == 6)
      ring_rst_n = 1'b1;
    if (ring_cycle == 14)
      ring_on = 1'b1;

    check_ring_out();
`ifdef DSA_PARITY
    if (closing == CLOSING_ASKED && !poll_active && ring_idx >= ring_limit && ring_cycle >= ring_quiet
        && ring_on && ring_rst_edges == 0)
      closing = CLOSING_READS;
    if (closing == CLOSING_READS)
      drive_closing();
    else
      drive_ring();
`else
    drive_ring();
`endif
  end

endmodule
