// ============================================================================
// reset_handshake_check.sv: no handshake while compute logic is in reset
// ============================================================================

// The ports cannot show when the logic behind them enters reset, so the check
// watches the synchronized reset itself.

module reset_handshake_check (
  input logic clk,
  input logic rst,
  input logic q_ready,
  input logic fill_ready,
  input logic out_valid
);

  a_ready_low_in_reset: assert property (@(posedge clk)
    (rst !== 1'b1) || ((q_ready === 1'b0) && (fill_ready === 1'b0) && (out_valid === 1'b0)))
    else $error("q_ready %b fill_ready %b out_valid %b at an edge at which the compute logic is in reset",
                $sampled(q_ready), $sampled(fill_ready), $sampled(out_valid));

endmodule

bind taranto_dsa reset_handshake_check u_reset_handshake_check (
  .clk        (clk),
  .rst        (rst),
  .q_ready    (q_ready),
  .fill_ready (fill_ready),
  .out_valid  (out_valid)
);
