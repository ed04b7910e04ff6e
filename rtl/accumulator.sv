// ============================================================================
// accumulator.sv: one port's lanes, channel sums and head rounding
// ============================================================================

module accumulator #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // corner registers
  input  logic             word_valid,
  input  logic [3:0][63:0] word_data,
  input  logic [3:0][7:0]  word_weight,
  input  logic [1:0]       word_group,
  input  logic [2:0]       word_head,
  input  logic             word_head_end,
  input  logic             word_empty,
  input  logic [2:0]       word_hits,
  output logic             lane_hold,

  // head results
  output logic             head_valid,
  output logic [511:0]     head_data,
  output logic [2:0]       head_num,
  output logic [2:0]       head_hits,
  input  logic             head_ready
);

  localparam int STEPS = (8 + LANES - 1) / LANES;

  // Words that can still arrive within ten cycles of lane_hold rising
  localparam int IN_FLIGHT   = 10 / STEPS + 1;
  localparam int TOKEN_DEPTH = 8;
  localparam int HOLD_TOKENS = TOKEN_DEPTH - IN_FLIGHT;

  // A head with samples is at least 64 words long, so a result that is still
  // waiting 40 words into the next head stops the port before that head ends.
  localparam int HOLD_WORDS  = 40;

  // ==========================================================================
  // Word steps
  // ==========================================================================

  logic       word_take;
  logic       step_busy;
  logic [2:0] step_count;
  logic       step_valid;
  logic [2:0] step_index;
  logic       step_last;
  logic [1:0] step_group;
  logic       step_first;
  logic       step_end;
  logic [1:0] held_group;
  logic       held_first;
  logic       held_end;
  logic [3:0] fresh;

  assign word_take  = word_valid & ~word_empty;
  assign step_valid = word_take | step_busy;
  assign step_index = word_take ? 3'd0 : step_count;
  assign step_last  = (step_index == 3'(STEPS - 1));
  assign step_group = word_take ? word_group : held_group;
  assign step_first = word_take ? fresh[word_group] : held_first;
  assign step_end   = word_take ? word_head_end : held_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_busy  <= 1'b0;
      step_count <= 3'd0;
    end else if (step_valid) begin
      step_busy  <= ~step_last;
      step_count <= step_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_take) begin
      held_group <= word_group;
      held_first <= fresh[word_group];
      held_end   <= word_head_end;
    end
  end

  // Groups not yet written in this head start from zero.
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= 4'b1111;
    end else if (word_valid & word_head_end) begin
      fresh <= 4'b1111;
    end else if (word_take) begin
      fresh[word_group] <= 1'b0;
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [3:0][7:0][7:0]       corner_byte;
  logic [LANES-1:0][3:0][7:0] lane_feature;
  logic signed [17:0]         lane_sum [LANES];
  logic                       product_valid;

  assign corner_byte = word_data;

  // Lane k takes byte LANES * step + k of every corner.
  always_comb begin
    lane_feature = '0;
    for (int k = 0; k < LANES; k++) begin
      for (int p = 0; p < STEPS; p++) begin
        if (p * LANES + k < 8) begin
          for (int j = 0; j < 4; j++) begin
            lane_feature[k][j] |= corner_byte[j][(p * LANES + k) % 8] & {8{step_index == 3'(p)}};
          end
        end
      end
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    bilinear_lane u_lane (
      .clk           (clk),
      .scan_en       (scan_en),
      .step_valid    (step_valid),
      .product_valid (product_valid),
      .feature       (lane_feature[k]),
      .weight        (word_weight),
      .sum           (lane_sum[k])
    );
  end

  // Step tags beside the product and sum registers
  logic [1:0] product_group;
  logic [2:0] product_step;
  logic       product_first;
  logic       product_end;
  logic       sum_valid;
  logic [1:0] sum_group;
  logic [2:0] sum_step;
  logic       sum_first;
  logic       sum_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      product_valid <= step_valid;
      sum_valid     <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      product_group <= step_group;
      product_step  <= step_index;
      product_first <= step_first;
      product_end   <= step_end & step_last;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_group <= product_group;
      sum_step  <= product_step;
      sum_first <= product_first;
      sum_end   <= product_end;
    end
  end

  // ==========================================================================
  // Channel accumulators
  // ==========================================================================

  logic [23:0] channel [4][8];
  logic [23:0] lane_base [LANES];
  logic [23:0] lane_total [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_base[k] = '0;
      for (int g = 0; g < 4; g++) begin
        for (int p = 0; p < STEPS; p++) begin
          if (p * LANES + k < 8) begin
            lane_base[k] |= channel[g][(p * LANES + k) % 8] &
                            {24{(sum_group == 2'(g)) & (sum_step == 3'(p)) & ~sum_first}};
          end
        end
      end
      lane_total[k] = lane_base[k] + 24'(lane_sum[k]);
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_group
    for (genvar p = 0; p < STEPS; p++) begin : g_step
      logic step_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (sum_valid & (sum_group == 2'(g)) & (sum_step == 3'(p))),
        .test_enable (scan_en),
        .gclk        (step_clk)
      );

      for (genvar k = 0; k < LANES; k++) begin : g_channel
        if (p * LANES + k < 8) begin : g_register
          logic [23:0] value;

          always_ff @(posedge step_clk) begin
            value <= lane_total[k];
          end

          assign channel[g][p * LANES + k] = value;
        end
      end
    end
  end

  // ==========================================================================
  // Head tokens
  // ==========================================================================

  logic                   token_push;
  logic                   token_pop;
  logic [2:0]             token_write;
  logic [2:0]             token_read;
  logic [3:0]             token_count;
  logic [3:0]             token_count_next;
  logic [TOKEN_DEPTH-1:0] token_empty;
  logic [2:0]             token_head [TOKEN_DEPTH];
  logic [2:0]             token_hits [TOKEN_DEPTH];

  assign token_push       = word_valid & word_head_end;
  assign token_pop        = head_valid & head_ready;
  assign token_count_next = token_count + 4'(token_push) - 4'(token_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      token_write <= 3'd0;
      token_read  <= 3'd0;
      token_count <= 4'd0;
    end else begin
      token_write <= token_write + 3'(token_push);
      token_read  <= token_read + 3'(token_pop);
      token_count <= token_count_next;
    end
  end

  for (genvar i = 0; i < TOKEN_DEPTH; i++) begin : g_token
    always_ff @(posedge clk) begin
      if (token_push & (token_write == 3'(i))) begin
        token_empty[i] <= word_empty;
        token_head[i]  <= word_head;
        token_hits[i]  <= word_hits;
      end
    end
  end

  assign head_num  = token_head[token_read];
  assign head_hits = token_hits[token_read];

  // Port hold
  logic [5:0] words_since_end;
  logic [5:0] words_since_end_next;

  always_comb begin
    words_since_end_next = words_since_end;
    if (word_valid & word_head_end) begin
      words_since_end_next = 6'd0;
    end else if (word_valid & (words_since_end != 6'(HOLD_WORDS))) begin
      words_since_end_next = words_since_end + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      words_since_end <= 6'd0;
      lane_hold       <= 1'b0;
    end else begin
      words_since_end <= words_since_end_next;
      lane_hold       <= (token_count_next >= 4'(HOLD_TOKENS)) |
                         ((token_count_next != 4'd0) & (words_since_end_next == 6'(HOLD_WORDS)));
    end
  end

  // ==========================================================================
  // Rounding and holding register
  // ==========================================================================

  // Groups are read in order from the cycle after the head's last lane step,
  // each before the next head's first write to it.
  typedef enum logic [1:0] {
    HOLD_FREE,
    HOLD_ROUND,
    HOLD_FULL
  } hold_state_t;

  hold_state_t      hold_state;
  logic [1:0]       round_group;
  logic [3:0]       head_seen;
  logic             round_start;
  logic             zero_fill;
  logic [3:0]       round_select;
  logic [7:0][23:0] round_input;
  logic [7:0][15:0] round_output;
  logic [3:0]       slice_load;

  assign round_start = sum_valid & sum_end;
  assign zero_fill   = (hold_state == HOLD_FREE) & ~round_start &
                       (token_count != 4'd0) & token_empty[token_read];

  always_ff @(posedge clk) begin
    if (word_take & word_head_end) begin
      head_seen <= ~fresh | (4'b0001 << word_group);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_state  <= HOLD_FREE;
      round_group <= 2'd0;
    end else begin
      case (hold_state)
        HOLD_FREE: begin
          if (round_start) begin
            hold_state  <= HOLD_ROUND;
            round_group <= 2'd0;
          end else if (zero_fill) begin
            hold_state <= HOLD_FULL;
          end
        end
        HOLD_ROUND: begin
          round_group <= round_group + 2'd1;
          if (round_group == 2'd3) begin
            hold_state <= HOLD_FULL;
          end
        end
        HOLD_FULL: begin
          if (head_ready) begin
            hold_state <= HOLD_FREE;
          end
        end
        default: begin
          hold_state <= HOLD_FREE;
        end
      endcase
    end
  end

  assign head_valid = (hold_state == HOLD_FULL);

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      round_select[g] = (hold_state == HOLD_ROUND) & (round_group == 2'(g)) & head_seen[g];
      slice_load[g]   = ((hold_state == HOLD_ROUND) & (round_group == 2'(g))) | zero_fill;
    end
  end

  // An unselected group reads zero, which also fills an empty head.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      round_input[i] = '0;
      for (int g = 0; g < 4; g++) begin
        round_input[i] |= channel[g][i] & {24{round_select[g]}};
      end
    end
  end

  // out = sat16(rhe(acc / 2))
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [23:0] quotient;
      logic        increment;
      logic [23:0] rounded;

      quotient  = {round_input[i][23], round_input[i][23:1]};
      increment = round_input[i][0] & round_input[i][1];
      rounded   = quotient + 24'(increment);

      if (~rounded[23] & (|rounded[22:15])) begin
        round_output[i] = 16'h7fff;
      end else if (rounded[23] & ~(&rounded[22:15])) begin
        round_output[i] = 16'h8000;
      end else begin
        round_output[i] = rounded[15:0];
      end
    end
  end

  logic [127:0] holding [4];

  for (genvar g = 0; g < 4; g++) begin : g_slice
    logic         slice_clk;
    logic [127:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_load[g]),
      .test_enable (scan_en),
      .gclk        (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      value <= round_output;
    end

    assign holding[g] = value;
  end

  assign head_data = {holding[3], holding[2], holding[1], holding[0]};

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(word_valid & step_busy))
        else $error("word_valid within a word's steps");
      assert (!(word_take & word_head_end & (token_count != 4'(token_pop))))
        else $error("head with samples ended while an earlier head was not handed over");
      assert (!(token_push & ~token_pop & (token_count == 4'(TOKEN_DEPTH))))
        else $error("head token queue overflow");
      assert (!(round_start & (hold_state != HOLD_FREE)))
        else $error("rounding started while the holding register was in use");
      assert (!(sum_valid & (hold_state == HOLD_ROUND) & (sum_group > round_group)))
        else $error("channel group written before it was rounded");
    end
  end

endmodule
