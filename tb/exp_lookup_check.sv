// ============================================================================
// exp_lookup_check.sv: exp table looked up only for sum and weights
// ============================================================================

module exp_lookup_check (
  input logic clk,
  input logic rst,
  input logic lookup,
  input logic sum_phase,
  input logic weight_phase
);

  logic reset_seen = 1'b0;

  // A start that the reset has not yet acted on is not judged.
  always_ff @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  a_lookup_in_phase: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !lookup || sum_phase || weight_phase)
    else $error("exp table looked up outside the sum and weight phases");

endmodule

bind softmax_unit exp_lookup_check u_exp_lookup_check (
  .clk          (clk),
  .rst          (rst),
  .lookup       (lookup_issue),
  .sum_phase    (state == STEP_SUM),
  .weight_phase (state == STEP_WEIGHT)
);
