// ============================================================================
// head_weight_check.sv: head weight taken before the next head's word
// ============================================================================

// After a head change the first reread of a weight word can land five cycles
// after the head's last offset read, so the head's last sample must take its
// weight within four cycles of its read.

module head_weight_check (
  input logic clk,
  input logic rst,
  input logic sample_issue,
  input logic sample_head_end,
  input logic weight_load
);

  // Age of the head's last sample
  logic       last_pending;
  logic [2:0] last_age;

  always_ff @(posedge clk) begin
    if (rst !== 1'b0) begin
      last_pending <= 1'b0;
      last_age     <= 3'd0;
    end else if (sample_issue && sample_head_end) begin
      last_pending <= 1'b1;
      last_age     <= 3'd1;
    end else if (weight_load) begin
      last_pending <= 1'b0;
    end else if (last_pending) begin
      last_age <= last_age + 3'd1;
    end
  end

  a_head_weight_in_time: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !last_pending || weight_load || (last_age < 3'd4))
    else $error("last sample of a head has not taken its weight four cycles after its read");

endmodule

bind sample_sequencer head_weight_check u_head_weight_check (
  .clk             (clk),
  .rst             (rst),
  .sample_issue    (sample_issue),
  .sample_head_end (sample_head_end),
  .weight_load     (weight_load)
);
