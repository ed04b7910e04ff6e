// ============================================================================
// scan_shift_tb.sv: shifts a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 8192;

  // Shift clocks at 100 MHz
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always #5 clk = ~clk;

  // ring_clk runs 2.5 ns behind clk, so that both domains shift between
  // the falling edges of clk where the pattern changes.
  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  // Ports
  logic         scan_en   = 1'b1;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  logic         q_ready;
  logic         fill_ready;
  logic         out_valid;
  logic         out_last;
  logic [2:0]   out_hits;
  logic [255:0] out_data;
  logic [263:0] act_e_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;

  taranto_dsa dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .q_valid        (1'b0),
    .q_ready        (q_ready),
    .q_last         (1'b0),
    .q_data         (256'b0),
    .fill_valid     (1'b0),
    .fill_ready     (fill_ready),
    .fill_desc      (1'b0),
    .fill_last      (1'b0),
    .fill_addr      (9'b0),
    .fill_data      (256'b0),
    .out_valid      (out_valid),
    .out_ready      (1'b0),
    .out_last       (out_last),
    .out_hits       (out_hits),
    .out_data       (out_data),
    .act_w_data     (264'b0),
    .act_e_data     (act_e_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift
  logic [7:0] pattern [MAX_CYCLES];
  string      pattern_file;
  int         cycles;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)
        || cycles > MAX_CYCLES) begin
      $display("shift error: give +patterns=FILE and +cycles=N up to %0d", MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);

    // Each falling edge of clk records scan_out, then applies the next
    // scan_in word, which the following rising edges take.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $display("shift %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("shift done");
    $finish;
  end

endmodule
