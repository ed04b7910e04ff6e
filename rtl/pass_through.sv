// ============================================================================
// pass_through.sv: two-stage activation return bus
// ============================================================================

module pass_through #(
  parameter int WIDTH = 264
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] west_stage;
  logic [WIDTH-1:0] east_stage;

  always_ff @(posedge clk) begin
    west_stage <= in_data;
    east_stage <= west_stage;
  end

  assign out_data = east_stage;

endmodule
