// ============================================================================
// parity_monitor.sv: bank parity error count, record and crossings
// ============================================================================

module parity_monitor (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // check registers, by column and port
  input  logic [3:0][1:0][3:0] check_groups,
  input  logic [3:0][1:0]      check_half,

  // rows and queries of the sample ports
  input  logic [1:0]           port_request,
  input  logic [1:0][3:0][7:0] port_row,
  input  logic [1:0]           word_land,
  input  logic [1:0][1:0]      word_group,
  input  logic                 query_pop,
  input  logic [1:0][1:0]      query_landed,

  // snapshot to the ring domain
  output logic                 snapshot_req,
  output logic [39:0]          snapshot_data,
  input  logic                 snapshot_ack,

  // clear from the ring domain
  input  logic                 clear_req,
  output logic                 clear_ack
);

  // ==========================================================================
  // Rows and queries of the checked reads
  // ==========================================================================

  // The row is taken at every request rather than at the grant, to keep
  // the grant's load down. It holds until the grant, and the next request
  // comes two or more cycles later, so it still holds when the word lands.
  logic [1:0][3:0]      land_upper;
  logic [1:0][3:0][1:0] land_x;

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic            request_clk;
    logic            land_clk;
    logic [3:0]      request_upper;
    logic [3:0][1:0] request_x;
    logic [3:0]      upper;
    logic [3:0][1:0] x;

    clock_gate u_request_gate (
      .clk         (clk),
      .enable      (port_request[p]),
      .test_enable (scan_en),
      .gclk        (request_clk)
    );

    always_ff @(posedge request_clk) begin
      request_upper <= port_row[p][0][7:4];
      for (int j = 0; j < 4; j++) begin
        request_x[j] <= port_row[p][j][1:0];
      end
    end

    clock_gate u_land_gate (
      .clk         (clk),
      .enable      (word_land[p]),
      .test_enable (scan_en),
      .gclk        (land_clk)
    );

    always_ff @(posedge land_clk) begin
      upper <= request_upper;
      x     <= request_x;
    end

    assign land_upper[p] = upper;
    assign land_x[p]     = x;
  end

  // Query number of a checked read: the queries that both ports have
  // landed, plus those that its own port has landed ahead of the other
  logic [15:0] queries_popped;

  always_ff @(posedge clk) begin
    if (rst) begin
      queries_popped <= 16'd0;
    end else if (query_pop) begin
      queries_popped <= queries_popped + 16'd1;
    end
  end

  // ==========================================================================
  // Errors of one cycle
  // ==========================================================================

  // Count, and the record of the lowest port and within it the lowest bank
  logic [3:0]  read_errors;
  logic [31:0] read_record;
  logic        read_port;

  always_comb begin
    read_errors = 4'd0;
    read_record = '0;
    read_port   = 1'b0;
    for (int p = 1; p >= 0; p--) begin
      for (int j = 3; j >= 0; j--) begin
        if (|check_groups[j][p]) begin
          read_errors        = read_errors + 4'd1;
          read_port          = 1'(p);
          read_record[7:0]   = {land_upper[p], word_group[p], land_x[p][j]};
          read_record[10:8]  = {2'(j), check_half[j][p]};
          read_record[11]    = 1'(p);
          read_record[15:12] = check_groups[j][p];
        end
      end
    end
    read_record[31:16] = queries_popped + {14'd0, query_landed[read_port]};
  end

  logic        step_clk;
  logic [3:0]  step_errors;
  logic [31:0] step_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_errors <= 4'd0;
    end else begin
      step_errors <= read_errors;
    end
  end

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (read_errors != 4'd0),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_record <= read_record;
  end

  // ==========================================================================
  // Error state
  // ==========================================================================

  // The error flag is the count above zero and has no register of its own.
  logic        clear_seen;
  logic        clear_take;
  logic        step_any;
  logic [8:0]  count_sum;
  logic [7:0]  count_next;
  logic [7:0]  error_count;
  logic [31:0] error_record;

  bit_sync u_clear_sync (
    .clk (clk),
    .d   (clear_req),
    .q   (clear_seen)
  );

  // The acknowledge is held high through reset, so a clear in flight
  // completes while the state is held clear.
  assign clear_take = !rst && !clear_ack && clear_seen;

  always_ff @(posedge clk) begin
    clear_ack <= rst || clear_take || (clear_ack && clear_seen);
  end

  // Errors that land with a clear count from zero.
  assign step_any   = (step_errors != 4'd0);
  assign count_sum  = {1'b0, error_count} + {5'd0, step_errors};
  assign count_next = clear_take ? {4'd0, step_errors} : (count_sum[8] ? 8'hFF : count_sum[7:0]);

  logic count_clk;
  logic record_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (rst || clear_take || step_any),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk) begin
    error_count <= rst ? 8'd0 : count_next;
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (rst || clear_take || (step_any && (error_count == 8'd0))),
    .test_enable (scan_en),
    .gclk        (record_clk)
  );

  always_ff @(posedge record_clk) begin
    error_record <= (rst || !step_any) ? 32'd0 : step_record;
  end

  // ==========================================================================
  // Snapshot
  // ==========================================================================

  // The request has no reset and follows the inverted acknowledge, so the
  // snapshot is refreshed every round, also during a compute reset, and the
  // ring sees the cleared state within its bound. The ring reset holds the
  // acknowledge high, which makes the request known after power-on.
  logic snapshot_ack_seen;
  logic snapshot_take;
  logic snapshot_clk;

  bit_sync u_snapshot_sync (
    .clk (clk),
    .d   (snapshot_ack),
    .q   (snapshot_ack_seen)
  );

  assign snapshot_take = !snapshot_req && !snapshot_ack_seen;

  always_ff @(posedge clk) begin
    snapshot_req <= !snapshot_ack_seen;
  end

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_take),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_data <= {error_count, error_record};
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_snapshot_held: assert property (@(posedge clk)
    disable iff ($isunknown(snapshot_req))
    snapshot_req |=> $stable(snapshot_data));

  a_flag_record: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (error_count != 8'd0) || (error_record == 32'd0));

endmodule
