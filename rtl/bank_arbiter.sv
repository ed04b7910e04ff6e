// ============================================================================
// bank_arbiter.sv: bank grants for two sample ports and fills
// ============================================================================

module bank_arbiter (
  input  logic                 clk,
  input  logic                 rst,

  // sample ports, masks by [port][half][column]
  input  logic [1:0]           port_request,
  input  logic [1:0][1:0][3:0] port_mask,
  output logic [1:0]           port_grant,
  output logic [3:0][1:0][1:0] read_bank,

  // fill words
  input  logic                 fw_valid,
  input  logic                 fw_half,
  input  logic [3:0]           fw_pending,
  output logic [3:0]           fw_written
);

  logic       collision;
  logic       last_loser;
  logic [1:0] priority_port;

  // Collision and priority
  assign collision        = port_request[0] & port_request[1] & (|(port_mask[0] & port_mask[1]));
  assign priority_port[0] = ~last_loser;
  assign priority_port[1] = last_loser;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_grant[p] = port_request[p] & (~collision | priority_port[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_loser <= 1'b0;
    end else if (collision) begin
      last_loser <= ~last_loser;
    end
  end

  // Bank reads
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int p = 0; p < 2; p++) begin
        for (int h = 0; h < 2; h++) begin
          read_bank[j][p][h] = port_grant[p] & port_mask[p][h][j];
        end
      end
    end
  end

  // Fill words take banks that no port requests, granted or not, so that
  // the write decision does not wait for the grant.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      fw_written[j] = fw_valid & fw_pending[j]
                    & ~(port_request[0] & port_mask[0][fw_half][j])
                    & ~(port_request[1] & port_mask[1][fw_half][j]);
    end
  end

  a_grants_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(port_grant[0] && port_grant[1] && (|(port_mask[0] & port_mask[1]))));

endmodule
