// ============================================================================
// x_watch.sv: unknown-value count and trace signature of one signal
// ============================================================================

`timescale 1ns/1ps

module x_watch #(
  parameter string NAME  = "",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             enable,
  input logic [WIDTH-1:0] value,
  input logic             report
);

  int              cycles         = 0;
  int              unknown_cycles = 0;
  realtime         first_unknown  = 0.0;
  longint unsigned signature      = 64'hcbf29ce484222325;

  // Sampled on the clock edge, before the edge's own updates
  always @(posedge clk) begin
    if (enable) begin
      cycles = cycles + 1;
      if ($isunknown(value)) begin
        if (unknown_cycles == 0) begin
          first_unknown = $realtime;
        end
        unknown_cycles = unknown_cycles + 1;
        signature      = (signature ^ 64'hffff) * 64'h100000001b3;
      end else begin
        signature = (signature ^ 64'(value)) * 64'h100000001b3;
      end
    end
  end

  always @(posedge report) begin
    $display("watch %s cycles %0d unknown %0d first %0.1f signature %016h",
             NAME, cycles, unknown_cycles, first_unknown, signature);
  end

endmodule
