// ============================================================================
// ring_drop_check.sv: packet-dropped flag against drops, clears and reset
// ============================================================================

// A STATUS read reaches the flag at least three cycles after a drop, so the
// ports cannot show a flag that is set late or a drop decided twice. The
// check watches the input stages and the flag itself.

module ring_drop_check (
  input logic        ring_clk,
  input logic        ring_rst,
  input logic        ring_in_valid,
  input logic        first_stage_valid,
  input logic        second_stage_valid,
  input logic [31:0] second_stage_word,
  input logic        run_dropped,
  input logic        packet_dropped
);

  logic reset_seen = 1'b0;

  // Framing of the word in the second stage
  logic valid_before;
  logic run_start;
  logic whole_packet;
  logic drop;

  assign run_start    = second_stage_valid && !valid_before;
  assign whole_packet = run_start && first_stage_valid && !ring_in_valid;
  assign drop         = run_start && !whole_packet;

  // Clearing write
  logic status_write_header;
  logic status_write;
  logic status_clear;

  assign status_write_header = (second_stage_word[31:24] == 8'd0) && !second_stage_word[22] &&
                               second_stage_word[23] && (second_stage_word[11:0] == 12'h001);
  assign status_clear        = status_write && second_stage_word[4];

  // History
  logic flag_before;
  logic drop_before;
  logic reset_before;
  logic write_clear_before;
  logic dropped_in_run;

  // A start that the reset has not yet acted on is not judged.
  always_ff @(posedge ring_clk) begin
    if (ring_rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    valid_before       <= second_stage_valid;
    flag_before        <= packet_dropped;
    reset_before       <= ring_rst;
    drop_before        <= drop && !ring_rst;
    write_clear_before <= status_clear && !drop && !ring_rst;
    if (ring_rst) begin
      status_write   <= 1'b0;
      dropped_in_run <= 1'b0;
    end else begin
      status_write   <= whole_packet && status_write_header;
      dropped_in_run <= second_stage_valid && (dropped_in_run || run_dropped);
    end
  end

  // Setting
  a_drop_sets_flag: assert property (@(posedge ring_clk) disable iff (!reset_seen)
    !drop_before || packet_dropped)
    else $error("packet-dropped flag not set in the cycle after a dropped run's first word");

  a_flag_rises_on_drop: assert property (@(posedge ring_clk) disable iff (!reset_seen)
    !packet_dropped || flag_before || drop_before)
    else $error("packet-dropped flag rose without a dropped run's first word in the cycle before");

  a_drop_once_per_run: assert property (@(posedge ring_clk) disable iff (!reset_seen)
    !(run_dropped && dropped_in_run))
    else $error("run dropped a second time, word %h in the second stage", $sampled(second_stage_word));

  // Clearing
  a_flag_falls_on_clear: assert property (@(posedge ring_clk) disable iff (!reset_seen)
    packet_dropped || !flag_before || reset_before || write_clear_before)
    else $error("packet-dropped flag fell without a ring reset or a clearing STATUS write");

  a_write_clears_flag: assert property (@(posedge ring_clk) disable iff (!reset_seen)
    !write_clear_before || !packet_dropped)
    else $error("packet-dropped flag still set after a clearing STATUS write");

  a_reset_clears_flag: assert property (@(posedge ring_clk) disable iff (!reset_seen)
    !reset_before || !packet_dropped)
    else $error("packet-dropped flag set after a ring reset cycle");

endmodule

bind ring_node ring_drop_check u_ring_drop_check (
  .ring_clk           (ring_clk),
  .ring_rst           (ring_rst),
  .ring_in_valid      (ring_in_valid),
  .first_stage_valid  (stage_valid[0]),
  .second_stage_valid (stage_valid[1]),
  .second_stage_word  (stage_data[1]),
  .run_dropped        (run_dropped),
  .packet_dropped     (packet_dropped)
);
