// ============================================================================
// sample_path.sv: sample ports, feature banks and output stream
// ============================================================================

module sample_path #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // fill stream
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic         fill_desc,
  input  logic         fill_last,
  input  logic [8:0]   fill_addr,
  input  logic [255:0] fill_data,

  // output stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic [2:0]   out_hits,
  output logic [255:0] out_data,

  // context store
  input  logic [1:0]   ctx_ready,
  output logic         ctx_done,
  output logic         ctx_done_sel,
  output logic         smp_ctx_sel,
  output logic         smp_rd_en,
  output logic [6:0]   smp_rd_addr,
  input  logic [63:0]  smp_rd_data,

  // configuration
  input  logic [15:0]  window_base_x,
`ifdef DSA_PARITY
  input  logic [3:0]   parity_inject,

  // parity status crossings
  output logic         parity_snapshot_req,
  output logic [39:0]  parity_snapshot_data,
  input  logic         parity_snapshot_ack,
  input  logic         parity_clear_req,
  output logic         parity_clear_ack,
`endif
  input  logic [15:0]  window_base_y
);

  // ==========================================================================
  // Window buffers and fill writes
  // ==========================================================================

  logic [1:0]                  buf_complete;
  logic [1:0][3:0]             buf_load;
  logic [1:0][1:0]             slot_valid;
  logic [1:0][1:0][2:0]        slot_camera;
  logic [1:0][1:0][3:0][15:0]  slot_ox;
  logic [1:0][1:0][3:0][15:0]  slot_oy;
  logic [1:0]                  buf_release;
  logic                        fw_valid;
  logic                        fw_half;
  logic [7:0]                  fw_row;
  logic [3:0][63:0]            fw_data;
  logic [3:0]                  fw_pending;
  logic [3:0]                  fw_written;
`ifdef DSA_PARITY
  logic [3:0]                  fw_inject;
`endif

  fill_ingest u_fill (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_desc     (fill_desc),
    .fill_last     (fill_last),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data),
    .window_base_x (window_base_x),
    .window_base_y (window_base_y),
`ifdef DSA_PARITY
    .inject_mask   (parity_inject),
    .fw_inject     (fw_inject),
`endif
    .buf_complete  (buf_complete),
    .buf_load      (buf_load),
    .slot_valid    (slot_valid),
    .slot_camera   (slot_camera),
    .slot_ox       (slot_ox),
    .slot_oy       (slot_oy),
    .buf_release   (buf_release),
    .fw_valid      (fw_valid),
    .fw_half       (fw_half),
    .fw_row        (fw_row),
    .fw_data       (fw_data),
    .fw_pending    (fw_pending),
    .fw_written    (fw_written)
  );

  // ==========================================================================
  // Query control
  // ==========================================================================

  typedef enum logic [1:0] {
    QUERY_IDLE,
    QUERY_READ,
    QUERY_WAIT,
    QUERY_RUN
  } query_state_t;

  typedef enum logic [1:0] {
    CONTROL_NONE,
    CONTROL_HEADER,
    CONTROL_HITS,
    CONTROL_LEVELS
  } control_read_t;

  query_state_t    query_state;
  logic            current;
  logic [1:0]      control_issued;
  control_read_t   control_read;
  control_read_t   control_data;
  logic            control_request;
  logic [6:0]      control_address;
  logic            query_start;
  logic            buffer_ready;
  logic [1:0]      buffer_leaving;
  logic [1:0]      reads_seen;
  logic [1:0]      address_seen;
  logic            context_released;
  logic [1:0]      reads_done;
  logic [1:0]      address_done;
  logic [1:0]      bank_done;
  logic            drain_full;
  logic [1:0]      port_read_request;

  // Query registers
  logic            query_buffer;
  logic [3:0]      query_load;
  logic            query_last_use;
  logic [23:0]     query_wvalid;
  logic [5:0]      query_kept;
  logic [2:0]      query_hits;
  logic [3:0][7:0] level_width;
  logic [3:0][7:0] level_height;

  // Header, hit and level words
  control_read_t control_next;

  assign control_request = (query_state == QUERY_READ) & (control_issued != 2'd3)
                         & ~(|port_read_request);

  always_comb begin
    case (control_issued)
      2'd0: begin
        control_next    = CONTROL_HEADER;
        control_address = 7'(dsa_pkg::CTX_HEADER + 1);
      end
      2'd1: begin
        control_next    = CONTROL_HITS;
        control_address = 7'(dsa_pkg::CTX_HITS);
      end
      default: begin
        control_next    = CONTROL_LEVELS;
        control_address = 7'(dsa_pkg::CTX_LEVELS);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      control_read <= CONTROL_NONE;
      control_data <= CONTROL_NONE;
    end else begin
      control_read <= control_request ? control_next : CONTROL_NONE;
      control_data <= control_read;
    end
  end

  logic header_clk;
  logic hits_clk;
  logic levels_clk;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (control_data == CONTROL_HEADER),
    .test_enable (scan_en),
    .gclk        (header_clk)
  );

  always_ff @(posedge header_clk) begin
    query_buffer   <= smp_rd_data[32];
    query_load     <= smp_rd_data[36:33];
    query_last_use <= smp_rd_data[37];
  end

  clock_gate u_hits_gate (
    .clk         (clk),
    .enable      (control_data == CONTROL_HITS),
    .test_enable (scan_en),
    .gclk        (hits_clk)
  );

  always_ff @(posedge hits_clk) begin
    query_wvalid <= smp_rd_data[23:0];
    query_kept   <= smp_rd_data[29:24];
    query_hits   <= smp_rd_data[34:32];
  end

  clock_gate u_levels_gate (
    .clk         (clk),
    .enable      (control_data == CONTROL_LEVELS),
    .test_enable (scan_en),
    .gclk        (levels_clk)
  );

  always_ff @(posedge levels_clk) begin
    for (int l = 0; l < 4; l++) begin
      level_width[l]  <= smp_rd_data[16 * l +: 8];
      level_height[l] <= smp_rd_data[16 * l + 8 +: 8];
    end
  end

  // Query sequence
  // A query starts once its buffer holds the named load. Its context is
  // handed back when both ports have read their last offset, and the next
  // query's words are read once both ports have left address generation.
  // A buffer whose last-use query is still in flight no longer counts as
  // holding its load, since its release will empty it.
  assign buffer_ready     = buf_complete[query_buffer] & (buf_load[query_buffer] == query_load) &
                            ~buffer_leaving[query_buffer];
  assign query_start      = (query_state == QUERY_WAIT) & buffer_ready & ~drain_full;
  assign context_released = &(reads_seen | reads_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      query_state    <= QUERY_IDLE;
      current        <= 1'b0;
      control_issued <= 2'd0;
      reads_seen     <= 2'b00;
      address_seen   <= 2'b00;
      ctx_done       <= 1'b0;
      ctx_done_sel   <= 1'b0;
    end else begin
      ctx_done <= 1'b0;

      case (query_state)
        QUERY_IDLE: begin
          control_issued <= 2'd0;
          if (ctx_ready[current]) begin
            query_state <= QUERY_READ;
          end
        end

        QUERY_READ: begin
          if (control_request) begin
            control_issued <= control_issued + 2'd1;
          end
          if (control_data == CONTROL_LEVELS) begin
            query_state <= QUERY_WAIT;
          end
        end

        QUERY_WAIT: begin
          reads_seen   <= 2'b00;
          address_seen <= 2'b00;
          if (query_start) begin
            query_state <= QUERY_RUN;
          end
        end

        QUERY_RUN: begin
          reads_seen   <= reads_seen | reads_done;
          address_seen <= address_seen | address_done;
          if (context_released && (reads_seen != 2'b11)) begin
            ctx_done     <= 1'b1;
            ctx_done_sel <= current;
          end
          if ((&(address_seen | address_done)) && (reads_seen == 2'b11)) begin
            query_state <= QUERY_IDLE;
            current     <= ~current;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Buffer release
  // ==========================================================================

  // Queries whose bank reads are still in flight, oldest first. A last-use
  // query releases its buffer when both ports have landed its last word.
  logic [1:0]      drain_valid;
  logic [1:0]      drain_buffer;
  logic [1:0]      drain_last_use;
  logic [1:0][1:0] drain_count;
  logic            drain_pop;

  assign drain_full = drain_valid[1];
  assign drain_pop  = drain_valid[0] & (drain_count[0] != 2'd0) & (drain_count[1] != 2'd0);

  // Buffers named by a last-use query in the queue or by a release pulse
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_leaving[b] = buf_release[b];
      for (int e = 0; e < 2; e++) begin
        buffer_leaving[b] |= drain_valid[e] & drain_last_use[e] & (drain_buffer[e] == 1'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid    <= 2'b00;
      drain_buffer   <= 2'b00;
      drain_last_use <= 2'b00;
      drain_count    <= '0;
      buf_release    <= 2'b00;
    end else begin
      // Queue
      // A query starts only while the queue has room, so a pop and a start
      // in one cycle leave one entry.
      if (drain_pop) begin
        drain_valid[0]    <= drain_valid[1] | query_start;
        drain_buffer[0]   <= drain_valid[1] ? drain_buffer[1]   : query_buffer;
        drain_last_use[0] <= drain_valid[1] ? drain_last_use[1] : query_last_use;
        drain_valid[1]    <= 1'b0;
      end else if (query_start) begin
        drain_valid[drain_valid[0]]    <= 1'b1;
        drain_buffer[drain_valid[0]]   <= query_buffer;
        drain_last_use[drain_valid[0]] <= query_last_use;
      end

      // Landed queries per port
      for (int p = 0; p < 2; p++) begin
        drain_count[p] <= drain_count[p] + {1'b0, bank_done[p]} - {1'b0, drain_pop};
      end

      // Release
      buf_release <= 2'b00;
      if (drain_pop && drain_last_use[0]) begin
        buf_release[drain_buffer[0]] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Context read port
  // ==========================================================================

  // The ports take alternate cycles. Query control reads only between
  // queries, in a cycle that neither port uses.
  logic             read_slot;
  logic [1:0][6:0]  port_read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= 1'b0;
      smp_rd_en <= 1'b0;
    end else begin
      read_slot <= ~read_slot;
      smp_rd_en <= (|port_read_request) | control_request;
    end
  end

  always_ff @(posedge clk) begin
    if (port_read_request[0]) begin
      smp_rd_addr <= port_read_address[0];
    end else if (port_read_request[1]) begin
      smp_rd_addr <= port_read_address[1];
    end else if (control_request) begin
      smp_rd_addr <= control_address;
    end
  end

  assign smp_ctx_sel = current;

  // ==========================================================================
  // Sample ports
  // ==========================================================================

  logic [1:0]                 port_request;
  logic [1:0][1:0][3:0]       port_mask;
  logic [1:0][3:0][7:0]       port_row;
  logic [1:0]                 port_grant;
  logic [1:0]                 weight_load;
  logic [1:0][3:0]            frac_x;
  logic [1:0][3:0]            frac_y;
  logic [1:0]                 odd_x;
  logic [1:0]                 odd_y;
  logic [1:0][7:0]            head_weight;
  logic [1:0]                 word_land;
  logic [1:0]                 word_valid;
  logic [1:0][3:0][63:0]      word_data;
  logic [1:0][3:0][7:0]       word_weight;
  logic [1:0][1:0]            word_group;
  logic [1:0][2:0]            word_head;
  logic [1:0]                 word_head_end;
  logic [1:0]                 word_empty;
  logic [1:0][2:0]            word_hits;
  logic [1:0]                 lane_hold;
  logic [1:0]                 head_valid;
  logic [1:0][511:0]          head_data;
  logic [1:0][2:0]            head_num;
  logic [1:0][2:0]            head_hits;
  logic [1:0]                 head_ready;

  for (genvar p = 0; p < 2; p++) begin : g_port
    sample_sequencer #(
      .LANES (LANES),
      .PORT  (p)
    ) u_seq (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .query_start   (query_start),
      .query_buffer  (query_buffer),
      .query_wvalid  (query_wvalid),
      .query_kept    (query_kept),
      .query_hits    (query_hits),
      .level_width   (level_width),
      .level_height  (level_height),
      .reads_done    (reads_done[p]),
      .address_done  (address_done[p]),
      .bank_done     (bank_done[p]),
      .read_turn     (read_slot == 1'(p)),
      .read_request  (port_read_request[p]),
      .read_address  (port_read_address[p]),
      .read_data     (smp_rd_data),
      .slot_valid    (slot_valid[query_buffer]),
      .slot_camera   (slot_camera[query_buffer]),
      .slot_ox       (slot_ox[query_buffer]),
      .slot_oy       (slot_oy[query_buffer]),
      .bank_request  (port_request[p]),
      .bank_mask     (port_mask[p]),
      .bank_row      (port_row[p]),
      .bank_grant    (port_grant[p]),
      .weight_load   (weight_load[p]),
      .frac_x        (frac_x[p]),
      .frac_y        (frac_y[p]),
      .odd_x         (odd_x[p]),
      .odd_y         (odd_y[p]),
      .head_weight   (head_weight[p]),
      .word_land     (word_land[p]),
      .word_valid    (word_valid[p]),
      .word_group    (word_group[p]),
      .word_head     (word_head[p]),
      .word_head_end (word_head_end[p]),
      .word_empty    (word_empty[p]),
      .word_hits     (word_hits[p]),
      .lane_hold     (lane_hold[p])
    );

    sample_weights u_weights (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .load        (weight_load[p]),
      .frac_x      (frac_x[p]),
      .frac_y      (frac_y[p]),
      .odd_x       (odd_x[p]),
      .odd_y       (odd_y[p]),
      .head_weight (head_weight[p]),
      .word_land   (word_land[p]),
      .word_weight (word_weight[p])
    );

    accumulator #(
      .LANES (LANES)
    ) u_acc (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .word_valid    (word_valid[p]),
      .word_data     (word_data[p]),
      .word_weight   (word_weight[p]),
      .word_group    (word_group[p]),
      .word_head     (word_head[p]),
      .word_head_end (word_head_end[p]),
      .word_empty    (word_empty[p]),
      .word_hits     (word_hits[p]),
      .lane_hold     (lane_hold[p]),
      .head_valid    (head_valid[p]),
      .head_data     (head_data[p]),
      .head_num      (head_num[p]),
      .head_hits     (head_hits[p]),
      .head_ready    (head_ready[p])
    );
  end

  // ==========================================================================
  // Bank arbiter and feature columns
  // ==========================================================================

  logic [3:0][1:0][1:0] read_bank;

  bank_arbiter u_arb (
    .clk          (clk),
    .rst          (rst),
    .port_request (port_request),
    .port_mask    (port_mask),
    .port_grant   (port_grant),
    .read_bank    (read_bank),
    .fw_valid     (fw_valid),
    .fw_half      (fw_half),
    .fw_pending   (fw_pending),
    .fw_written   (fw_written)
  );

  // The columns are an instance array, so that the banks are named
  // u_col[j].u_bank_n.u_ram and u_col[j].u_bank_s.u_ram.
  logic [3:0][1:0][7:0]  column_row;
  logic [3:0][1:0][63:0] corner_word;
`ifdef DSA_PARITY
  logic [3:0][1:0][3:0]  check_groups;
  logic [3:0][1:0]       check_half;
`endif

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int p = 0; p < 2; p++) begin
        column_row[j][p] = port_row[p][j];
        word_data[p][j]  = corner_word[j][p];
      end
    end
  end

  feature_column u_col [3:0] (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .read_bank   (read_bank),
    .port_grant  (port_grant),
    .port_row    (column_row),
    .fill_write  (fw_written),
    .fill_half   (fw_half),
    .fill_row    (fw_row),
    .fill_data   (fw_data),
`ifdef DSA_PARITY
    .fill_inject  (fw_inject),
    .check_groups (check_groups),
    .check_half   (check_half),
`endif
    .corner_word (corner_word)
  );
`ifdef DSA_PARITY

  // ==========================================================================
  // Bank parity
  // ==========================================================================

  parity_monitor u_parity (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .check_groups  (check_groups),
    .check_half    (check_half),
    .port_request  (port_request),
    .port_row      (port_row),
    .word_land     (word_land),
    .word_group    (word_group),
    .query_pop     (drain_pop),
    .query_landed  (drain_count),
    .snapshot_req  (parity_snapshot_req),
    .snapshot_data (parity_snapshot_data),
    .snapshot_ack  (parity_snapshot_ack),
    .clear_req     (parity_clear_req),
    .clear_ack     (parity_clear_ack)
  );
`endif

  // ==========================================================================
  // Output stream
  // ==========================================================================

  output_stage u_out (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_num   (head_num),
    .head_hits  (head_hits),
    .head_ready (head_ready),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_last   (out_last),
    .out_hits   (out_hits),
    .out_data   (out_data)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_one_reader: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(port_read_request[0] && port_read_request[1]));

  a_ready_context: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !smp_rd_en || ctx_ready[smp_ctx_sel]);

  a_landed_query_known: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(|bank_done) || drain_valid[0]);

endmodule
