// ============================================================================
// softmax_unit.sv: head weights from the attention logits
// ============================================================================

module softmax_unit
  import dsa_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,

  // preparing context
  output logic        rd_en,
  output logic [6:0]  rd_addr,
  input  logic [63:0] rd_data,
  output logic        wr_req,
  output logic [6:0]  wr_addr,
  output logic [63:0] wr_data,
  input  logic        wr_grant,

  output logic        done
);

  `include "exp_table.svh"

  localparam int HEADS       = 8;
  localparam int LOGITS      = 16;
  localparam int RECIP_STEPS = 17;

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_READ_LO,
    STEP_READ_HI,
    STEP_CAPTURE,
    STEP_MAX_GROUP,
    STEP_MAX_FINAL,
    STEP_SUM,
    STEP_DIVIDE,
    STEP_WEIGHT,
    STEP_WRITE_LO,
    STEP_WRITE_HI
  } state_t;

  state_t     state;
  logic [2:0] head;
  logic [4:0] lookup_index;
  logic [4:0] step_count;
  logic       lookup_issue;
  logic       distance_valid;
  logic       exp_valid;
  logic       partial_valid;
  logic       product_valid;
  logic       last_head;

  assign lookup_issue = ((state == STEP_SUM) || (state == STEP_WEIGHT)) && !lookup_index[4];
  assign last_head    = (head == 3'(HEADS - 1));

  // ==========================================================================
  // Context ports
  // ==========================================================================

  assign rd_en   = (state == STEP_READ_LO) || (state == STEP_READ_HI);
  assign rd_addr = 7'(CTX_LOGIT) + {3'b000, head, state == STEP_READ_HI};
  assign wr_req  = (state == STEP_WRITE_LO) || (state == STEP_WRITE_HI);
  assign wr_addr = 7'(CTX_WEIGHT) + {3'b000, head, state == STEP_WRITE_HI};

  // ==========================================================================
  // Logits and their maximum
  // ==========================================================================

  logic        logit_lo_clk;
  logic        logit_hi_clk;
  logic [63:0] logit_lo;
  logic [63:0] logit_hi;
  logic [7:0]  logit [LOGITS];

  clock_gate u_cg_logit_lo (
    .clk         (clk),
    .enable      (state == STEP_READ_HI),
    .test_enable (scan_en),
    .gclk        (logit_lo_clk)
  );

  clock_gate u_cg_logit_hi (
    .clk         (clk),
    .enable      (state == STEP_CAPTURE),
    .test_enable (scan_en),
    .gclk        (logit_hi_clk)
  );

  always_ff @(posedge logit_lo_clk) begin
    logit_lo <= rd_data;
  end

  always_ff @(posedge logit_hi_clk) begin
    logit_hi <= rd_data;
  end

  always_comb begin
    for (int i = 0; i < LOGITS / 2; i++) begin
      logit[i]     = logit_lo[8*i +: 8];
      logit[i + 8] = logit_hi[8*i +: 8];
    end
  end

  function automatic logic [7:0] larger(input logic [7:0] a, input logic [7:0] b);
    return (signed'(a) > signed'(b)) ? a : b;
  endfunction

  logic       group_clk;
  logic [7:0] group_max [4];
  logic [7:0] maximum;

  clock_gate u_cg_group (
    .clk         (clk),
    .enable      (state == STEP_MAX_GROUP),
    .test_enable (scan_en),
    .gclk        (group_clk)
  );

  always_ff @(posedge group_clk) begin
    for (int g = 0; g < 4; g++) begin
      group_max[g] <= larger(larger(logit[4*g], logit[4*g + 1]),
                             larger(logit[4*g + 2], logit[4*g + 3]));
    end
  end

  always_ff @(posedge clk) begin
    if (state == STEP_MAX_FINAL) begin
      maximum <= larger(larger(group_max[0], group_max[1]),
                        larger(group_max[2], group_max[3]));
    end
  end

  // ==========================================================================
  // Exp lookup, shared by the sum and the weights
  // ==========================================================================

  // The maximum is never below a logit, so the 8-bit difference is exact.
  logic [7:0]  distance;
  logic [15:0] exp_value;

  always_ff @(posedge clk) begin
    distance  <= maximum - logit[lookup_index[3:0]];
    exp_value <= distance[7] ? 16'd0 : EXP_TABLE[distance[6:0]];
  end

  // ==========================================================================
  // Sum and its reciprocal R = floor(2^32 / S)
  // ==========================================================================

  logic        sum_clk;
  logic [19:0] sum;

  clock_gate u_cg_sum (
    .clk         (clk),
    .enable      ((state == STEP_MAX_FINAL) || ((state == STEP_SUM) && exp_valid)),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= (state == STEP_MAX_FINAL) ? 20'd0 : sum + 20'(exp_value);
  end

  // S is at least 65535, above the starting remainder 2^32 / 2^17, so the
  // quotient has 17 bits.
  logic        recip_clk;
  logic        recip_load;
  logic [19:0] remainder;
  logic [20:0] remainder_shifted;
  logic [19:0] remainder_less;
  logic        remainder_borrow;
  logic        remainder_fits;
  logic [16:0] recip;

  assign recip_load        = (state == STEP_SUM) && lookup_index[4] && !distance_valid && !exp_valid;
  assign remainder_shifted = {remainder, 1'b0};
  assign remainder_fits    = remainder_shifted[20] || !remainder_borrow;

  assign {remainder_borrow, remainder_less} = {1'b0, remainder_shifted[19:0]} - {1'b0, sum};

  clock_gate u_cg_recip (
    .clk         (clk),
    .enable      (recip_load || (state == STEP_DIVIDE)),
    .test_enable (scan_en),
    .gclk        (recip_clk)
  );

  always_ff @(posedge recip_clk) begin
    if (recip_load) begin
      remainder <= 20'(2 ** 15);
      recip     <= 17'd0;
    end else if (remainder_fits) begin
      remainder <= remainder_less;
      recip     <= {recip[15:0], 1'b1};
    end else begin
      remainder <= remainder_shifted[19:0];
      recip     <= {recip[15:0], 1'b0};
    end
  end

  // ==========================================================================
  // Weights w = min(255, rhe(e * R / 2^24))
  // ==========================================================================

  logic [24:0] partial_lo;
  logic [23:0] partial_hi;
  logic [32:0] weight_product;
  logic        round_up;
  logic [8:0]  rounded;
  logic [7:0]  weight;
  logic        weight_clk;
  logic [127:0] weights;

  always_ff @(posedge clk) begin
    partial_lo     <= exp_value * recip[8:0];
    partial_hi     <= exp_value * recip[16:9];
    weight_product <= 33'(partial_lo) + (33'(partial_hi) << 9);
  end

  assign round_up = weight_product[23] && ((weight_product[22:0] != 23'd0) || weight_product[24]);
  assign rounded  = 9'(weight_product[32:24]) + 9'(round_up);
  assign weight   = (rounded > 9'd255) ? 8'd255 : rounded[7:0];

  clock_gate u_cg_weights (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gclk        (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weights <= {weight, weights[127:8]};
  end

  assign wr_data = (state == STEP_WRITE_HI) ? weights[127:64] : weights[63:0];

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      distance_valid <= 1'b0;
      exp_valid  <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      distance_valid <= lookup_issue;
      exp_valid  <= distance_valid;
      partial_valid <= exp_valid && (state == STEP_WEIGHT);
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= STEP_IDLE;
      head         <= 3'd0;
      lookup_index <= 5'd0;
      step_count   <= 5'd0;
      done         <= 1'b0;
    end else begin
      done <= 1'b0;
      if (lookup_issue) begin
        lookup_index <= lookup_index + 5'd1;
      end
      unique case (state)
        STEP_IDLE: begin
          head <= 3'd0;
          if (start) begin
            state <= STEP_READ_LO;
          end
        end
        STEP_READ_LO: begin
          state <= STEP_READ_HI;
        end
        STEP_READ_HI: begin
          state <= STEP_CAPTURE;
        end
        STEP_CAPTURE: begin
          state <= STEP_MAX_GROUP;
        end
        STEP_MAX_GROUP: begin
          state <= STEP_MAX_FINAL;
        end
        STEP_MAX_FINAL: begin
          state        <= STEP_SUM;
          lookup_index <= 5'd0;
        end
        STEP_SUM: begin
          if (recip_load) begin
            state      <= STEP_DIVIDE;
            step_count <= 5'd0;
          end
        end
        STEP_DIVIDE: begin
          step_count <= step_count + 5'd1;
          if (step_count == 5'(RECIP_STEPS - 1)) begin
            state        <= STEP_WEIGHT;
            lookup_index <= 5'd0;
            step_count   <= 5'd0;
          end
        end
        STEP_WEIGHT: begin
          if (product_valid) begin
            step_count <= step_count + 5'd1;
            if (step_count == 5'(LOGITS - 1)) begin
              state <= STEP_WRITE_LO;
            end
          end
        end
        STEP_WRITE_LO: begin
          if (wr_grant) begin
            state <= STEP_WRITE_HI;
          end
        end
        STEP_WRITE_HI: begin
          if (wr_grant) begin
            if (last_head) begin
              state <= STEP_IDLE;
              done  <= 1'b1;
            end else begin
              state <= STEP_READ_LO;
              head  <= head + 3'd1;
            end
          end
        end
        default: begin
          state <= STEP_IDLE;
        end
      endcase
    end
  end

  // Invariants
  a_sum_range: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (state == STEP_DIVIDE) |-> (sum >= 20'd65535) && (sum <= 20'd1048560));

  a_start_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    start |-> (state == STEP_IDLE));

endmodule
