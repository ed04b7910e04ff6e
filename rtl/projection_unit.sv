// ============================================================================
// projection_unit.sv: anchor projection into the six cameras
// ============================================================================

module projection_unit
  import dsa_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // query events
  input  logic                start,
  input  logic                abort,
  input  logic [15:0]         ref_x,
  input  logic [15:0]         ref_y,
  input  logic [63:0]         anchor_z,

  // configuration copy
  input  logic [CFG_BITS-1:0] config_data,

  // context writes, never refused
  output logic                wr_en,
  output logic [6:0]          wr_addr,
  output logic [63:0]         wr_data,

  output logic                active,
  output logic                done
);

  localparam int CAMERAS     = 6;
  localparam int ANCHORS     = 4;
  localparam int TERMS       = 12;
  localparam int RECIP_STEPS = 28;

  logic clear;

  assign clear = rst || abort;

  // ==========================================================================
  // Header and configuration fields
  // ==========================================================================

  logic        header_clk;
  logic [15:0] point_x;
  logic [15:0] point_y;
  logic [15:0] point_z [ANCHORS];

  clock_gate u_cg_header (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (header_clk)
  );

  always_ff @(posedge header_clk) begin
    point_x <= ref_x;
    point_y <= ref_y;
    for (int a = 0; a < ANCHORS; a++) begin
      point_z[a] <= anchor_z[16*a +: 16];
    end
  end

  logic [15:0] matrix [CAMERAS][TERMS];
  logic [7:0]  width_0;
  logic [7:0]  height_0;
  logic [63:0] level_sizes;

  always_comb begin
    for (int c = 0; c < CAMERAS; c++) begin
      for (int t = 0; t < TERMS; t++) begin
        matrix[c][t] = config_data[CFG_M_LSB + 16*(TERMS*c + t) +: 16];
      end
    end
  end

  assign width_0     = config_data[CFG_LEVEL_LSB +: 8];
  assign height_0    = config_data[CFG_LEVEL_LSB + 8 +: 8];
  assign level_sizes = config_data[CFG_LEVEL_LSB +: 64];

  // ==========================================================================
  // Multiply-accumulate issue
  // ==========================================================================

  // Tags of the multiplier pipeline. Scale products carry their pair,
  // because the next pair can issue before their results return.
  typedef struct packed {
    logic       scale;
    logic [1:0] row;
    logic       first;
    logic       last;
    logic [2:0] camera;
    logic [1:0] anchor;
    logic       wvalid;
  } mac_tag_t;

  typedef enum logic [1:0] {
    DOT_IDLE,
    DOT_ISSUE,
    DOT_WAIT,
    DOT_FULL
  } dot_state_t;

  typedef enum logic [1:0] {
    DIV_IDLE,
    DIV_RUN,
    DIV_ISSUE_U,
    DIV_ISSUE_V
  } div_state_t;

  dot_state_t dot_state;
  logic [2:0] dot_camera;
  logic [1:0] dot_anchor;
  logic [3:0] dot_term;
  logic       dot_last_pair;

  div_state_t div_state;
  logic [4:0]  div_count;
  logic [32:0] div_remainder;
  logic [27:0] div_quotient;
  logic [32:0] div_w;
  logic [33:0] div_x;
  logic [33:0] div_y;
  logic        div_wvalid;
  logic [2:0]  div_camera;
  logic [1:0]  div_anchor;
  logic        div_take;

  logic        scale_issue;
  logic        dot_issue;
  logic        issue;
  logic [34:0] issue_a;
  logic [28:0] issue_b;
  mac_tag_t    issue_tag;
  logic [15:0] dot_factor;

  assign scale_issue = (div_state == DIV_ISSUE_U) || (div_state == DIV_ISSUE_V);
  assign dot_issue   = (dot_state == DOT_ISSUE) && !scale_issue;
  assign issue       = scale_issue || dot_issue;

  always_comb begin
    unique case (dot_term[1:0])
      2'd0:    dot_factor = point_x;
      2'd1:    dot_factor = point_y;
      2'd2:    dot_factor = point_z[dot_anchor];
      default: dot_factor = 16'd256;
    endcase
  end

  // Scale products take the multiplier ahead of the dot products.
  always_comb begin
    if (scale_issue) begin
      issue_a          = (div_state == DIV_ISSUE_U) ? 35'(signed'(div_x)) : 35'(signed'(div_y));
      issue_b          = {1'b0, div_quotient};
      issue_tag.scale  = 1'b1;
      issue_tag.row    = (div_state == DIV_ISSUE_U) ? 2'd0 : 2'd1;
      issue_tag.first  = 1'b0;
      issue_tag.last   = 1'b0;
      issue_tag.camera = div_camera;
      issue_tag.anchor = div_anchor;
      issue_tag.wvalid = div_wvalid;
    end else begin
      issue_a          = 35'(signed'(dot_factor));
      issue_b          = 29'(signed'(matrix[dot_camera][dot_term]));
      issue_tag.scale  = 1'b0;
      issue_tag.row    = dot_term[3:2];
      issue_tag.first  = (dot_term[1:0] == 2'd0);
      issue_tag.last   = (dot_term == 4'(TERMS - 1));
      issue_tag.camera = dot_camera;
      issue_tag.anchor = dot_anchor;
      issue_tag.wvalid = 1'b0;
    end
  end

  // ==========================================================================
  // Multiplier, 35 x 29 signed in three stages
  // ==========================================================================

  // Operand stage
  logic        operand_clk;
  logic        operand_valid;
  logic [34:0] operand_a;
  logic [28:0] operand_b;
  mac_tag_t    operand_tag;

  clock_gate u_cg_operand (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a   <= issue_a;
    operand_b   <= issue_b;
    operand_tag <= issue_tag;
  end

  // Partial product stage, the multiplier split into 8-bit slices
  logic        partial_clk;
  logic        partial_valid;
  logic [43:0] partial_0;
  logic [43:0] partial_1;
  logic [43:0] partial_2;
  logic [39:0] partial_3;
  mac_tag_t    partial_tag;

  clock_gate u_cg_partial (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gclk        (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_0   <= signed'(operand_a) * signed'({1'b0, operand_b[7:0]});
    partial_1   <= signed'(operand_a) * signed'({1'b0, operand_b[15:8]});
    partial_2   <= signed'(operand_a) * signed'({1'b0, operand_b[23:16]});
    partial_3   <= signed'(operand_a) * signed'(operand_b[28:24]);
    partial_tag <= operand_tag;
  end

  // Product stage, two carry-save levels and one adder
  logic        product_clk;
  logic        product_valid;
  logic [63:0] product;
  mac_tag_t    product_tag;
  logic [63:0] term_0;
  logic [63:0] term_1;
  logic [63:0] term_2;
  logic [63:0] term_3;
  logic [63:0] save_sum_0;
  logic [63:0] save_carry_0;
  logic [63:0] save_sum_1;
  logic [63:0] save_carry_1;

  assign term_0 = 64'(signed'(partial_0));
  assign term_1 = 64'(signed'(partial_1)) << 8;
  assign term_2 = 64'(signed'(partial_2)) << 16;
  assign term_3 = 64'(signed'(partial_3)) << 24;

  assign save_sum_0   = term_0 ^ term_1 ^ term_2;
  assign save_carry_0 = ((term_0 & term_1) | (term_0 & term_2) | (term_1 & term_2)) << 1;
  assign save_sum_1   = save_sum_0 ^ save_carry_0 ^ term_3;
  assign save_carry_1 = ((save_sum_0 & save_carry_0) | (save_sum_0 & term_3) | (save_carry_0 & term_3)) << 1;

  clock_gate u_cg_product (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product     <= save_sum_1 + save_carry_1;
    product_tag <= partial_tag;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      operand_valid   <= 1'b0;
      partial_valid   <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid   <= issue;
      partial_valid   <= operand_valid;
      product_valid <= partial_valid;
    end
  end

  // ==========================================================================
  // Dot products X, Y and W of one anchor-camera pair
  // ==========================================================================

  logic        dot_result;
  logic        dot_done;
  logic [33:0] accum [3];

  assign dot_result    = product_valid && !product_tag.scale;
  assign dot_done      = dot_result && product_tag.last;
  assign dot_last_pair = (dot_camera == 3'(CAMERAS - 1)) && (dot_anchor == 2'(ANCHORS - 1));

  for (genvar r = 0; r < 3; r++) begin : g_accum
    logic        accum_clk;
    logic [33:0] value;

    clock_gate u_cg_accum (
      .clk         (clk),
      .enable      (dot_result && (product_tag.row == 2'(r))),
      .test_enable (scan_en),
      .gclk        (accum_clk)
    );

    always_ff @(posedge accum_clk) begin
      value <= (product_tag.first ? 34'd0 : value) + product[33:0];
    end

    assign accum[r] = value;
  end

  // Bits 35 and 34 of the product feed neither result.
  logic [1:0] unused_product;

  assign unused_product = product[35:34];

  always_ff @(posedge clk) begin
    if (clear) begin
      dot_state  <= DOT_IDLE;
      dot_camera <= 3'd0;
      dot_anchor <= 2'd0;
      dot_term   <= 4'd0;
    end else begin
      unique case (dot_state)
        DOT_IDLE: begin
          if (start) begin
            dot_state  <= DOT_ISSUE;
            dot_camera <= 3'd0;
            dot_anchor <= 2'd0;
            dot_term   <= 4'd0;
          end
        end
        DOT_ISSUE: begin
          if (dot_issue) begin
            dot_term <= dot_term + 4'd1;
            if (dot_term == 4'(TERMS - 1)) begin
              dot_state <= DOT_WAIT;
            end
          end
        end
        DOT_WAIT: begin
          if (dot_done) begin
            dot_state <= DOT_FULL;
          end
        end
        DOT_FULL: begin
          if (div_take) begin
            dot_term <= 4'd0;
            if (dot_last_pair) begin
              dot_state <= DOT_IDLE;
            end else begin
              dot_state  <= DOT_ISSUE;
              dot_anchor <= dot_anchor + 2'd1;
              if (dot_anchor == 2'(ANCHORS - 1)) begin
                dot_camera <= dot_camera + 3'd1;
              end
            end
          end
        end
        default: begin
          dot_state <= DOT_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Reciprocal R = floor(2^40 / W), one quotient bit a cycle
  // ==========================================================================

  // The partial remainder starts at 2^40 / 2^28, which is below every W
  // above the threshold, so only the low 28 quotient bits are computed.
  logic        w_above;
  logic [33:0] remainder_shifted;
  logic [32:0] remainder_less;
  logic        remainder_borrow;
  logic        remainder_fits;
  logic        div_step;
  logic        div_data_clk;
  logic        div_remainder_clk;

  assign w_above           = !accum[2][33] && (accum[2][32:0] > 33'(W_THRESHOLD));
  assign div_take          = (dot_state == DOT_FULL) &&
                             ((div_state == DIV_IDLE) || (div_state == DIV_ISSUE_V));
  assign div_step          = (div_state == DIV_RUN);
  assign remainder_shifted = {div_remainder, 1'b0};
  assign remainder_fits    = remainder_shifted[33] || !remainder_borrow;

  assign {remainder_borrow, remainder_less} = {1'b0, remainder_shifted[32:0]} - {1'b0, div_w};

  clock_gate u_cg_div_data (
    .clk         (clk),
    .enable      (div_take),
    .test_enable (scan_en),
    .gclk        (div_data_clk)
  );

  always_ff @(posedge div_data_clk) begin
    div_w      <= accum[2][32:0];
    div_x      <= accum[0];
    div_y      <= accum[1];
    div_wvalid <= w_above;
    div_camera <= dot_camera;
    div_anchor <= dot_anchor;
  end

  clock_gate u_cg_div_remainder (
    .clk         (clk),
    .enable      (div_take || div_step),
    .test_enable (scan_en),
    .gclk        (div_remainder_clk)
  );

  always_ff @(posedge div_remainder_clk) begin
    if (div_take) begin
      div_remainder <= 33'(2 ** 12);
      div_quotient  <= 28'd0;
    end else if (remainder_fits) begin
      div_remainder <= remainder_less;
      div_quotient  <= {div_quotient[26:0], 1'b1};
    end else begin
      div_remainder <= remainder_shifted[32:0];
      div_quotient  <= {div_quotient[26:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      div_state <= DIV_IDLE;
      div_count <= 5'd0;
    end else begin
      unique case (div_state)
        DIV_IDLE: begin
          if (div_take) begin
            div_state <= w_above ? DIV_RUN : DIV_ISSUE_U;
            div_count <= 5'd0;
          end
        end
        DIV_RUN: begin
          div_count <= div_count + 5'd1;
          if (div_count == 5'(RECIP_STEPS - 1)) begin
            div_state <= DIV_ISSUE_U;
          end
        end
        DIV_ISSUE_U: begin
          div_state <= DIV_ISSUE_V;
        end
        DIV_ISSUE_V: begin
          if (div_take) begin
            div_state <= w_above ? DIV_RUN : DIV_ISSUE_U;
            div_count <= 5'd0;
          end else begin
            div_state <= DIV_IDLE;
          end
        end
        default: begin
          div_state <= DIV_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Image position u, v and hit test
  // ==========================================================================

  logic        scale_u;
  logic        scale_v;
  logic [15:0] position;
  logic        fits;
  logic [2:0]  result_camera;
  logic [1:0]  result_anchor;
  logic        result_wvalid;
  logic        u_clk;
  logic [15:0] u_value;
  logic        u_inside;
  logic        v_inside;
  logic        hit;
  logic        half_clk;
  logic [31:0] half_word;
  logic        camera_hit;
  logic        summary_clk;
  logic [23:0] wvalid_mask;
  logic [5:0]  kept_mask;
  logic        pair_last;

  assign scale_u = product_valid && product_tag.scale && (product_tag.row == 2'd0);
  assign scale_v = product_valid && product_tag.scale && (product_tag.row == 2'd1);

  // floor(product / 2^36) saturated to 16 bits
  assign fits     = (product[63:51] == {13{product[51]}});
  assign position = fits ? product[51:36] : (product[63] ? 16'h8000 : 16'h7fff);

  assign result_camera = product_tag.camera;
  assign result_anchor = product_tag.anchor;
  assign result_wvalid = product_tag.wvalid;

  clock_gate u_cg_u (
    .clk         (clk),
    .enable      (scale_u),
    .test_enable (scan_en),
    .gclk        (u_clk)
  );

  always_ff @(posedge u_clk) begin
    u_value <= position;
  end

  assign u_inside = !u_value[15] && (u_value[14:0] < {3'b000, width_0, 4'b0000});
  assign v_inside = !position[15] && (position[14:0] < {3'b000, height_0, 4'b0000});
  assign hit      = result_wvalid && u_inside && v_inside;

  // Even anchors wait in the half word for their odd partner.
  clock_gate u_cg_half (
    .clk         (clk),
    .enable      (scale_v && !result_anchor[0]),
    .test_enable (scan_en),
    .gclk        (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_word <= {position, u_value};
  end

  // Per-query summary
  clock_gate u_cg_summary (
    .clk         (clk),
    .enable      (scale_v),
    .test_enable (scan_en),
    .gclk        (summary_clk)
  );

  always_ff @(posedge summary_clk) begin
    wvalid_mask[4*result_camera + 5'(result_anchor)] <= result_wvalid;
    camera_hit <= (result_anchor == 2'd0) ? hit : (camera_hit || hit);
    if (result_anchor == 2'(ANCHORS - 1)) begin
      kept_mask[result_camera] <= camera_hit || hit;
    end
  end

  assign pair_last = (result_camera == 3'(CAMERAS - 1)) && (result_anchor == 2'(ANCHORS - 1));

  // ==========================================================================
  // Context writes and completion
  // ==========================================================================

  typedef enum logic [1:0] {
    FINISH_NONE,
    FINISH_HITS,
    FINISH_LEVELS,
    FINISH_DONE
  } finish_t;

  finish_t     finish;
  logic [2:0]  hit_count;
  logic        write_anchor;
  logic        write_load;
  logic        write_clk;
  logic [6:0]  write_addr_next;
  logic [63:0] write_data_next;

  always_comb begin
    hit_count = 3'd0;
    for (int c = 0; c < CAMERAS; c++) begin
      hit_count = hit_count + 3'(kept_mask[c]);
    end
  end

  assign write_anchor = scale_v && result_anchor[0];
  assign write_load   = write_anchor || (finish == FINISH_HITS) || (finish == FINISH_LEVELS);

  always_comb begin
    if (write_anchor) begin
      write_addr_next = 7'(CTX_ANCHOR) + {3'b000, result_camera, result_anchor[1]};
      write_data_next = {position, u_value, half_word};
    end else if (finish == FINISH_HITS) begin
      write_addr_next = 7'(CTX_HITS);
      write_data_next = {29'd0, hit_count, 2'b00, kept_mask, wvalid_mask};
    end else begin
      write_addr_next = 7'(CTX_LEVELS);
      write_data_next = level_sizes;
    end
  end

  clock_gate u_cg_write (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_addr <= write_addr_next;
    wr_data <= write_data_next;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      wr_en  <= 1'b0;
      finish <= FINISH_NONE;
      active <= 1'b0;
      done   <= 1'b0;
    end else begin
      wr_en <= write_load;
      done  <= (finish == FINISH_DONE);
      if (start) begin
        active <= 1'b1;
      end else if (finish == FINISH_DONE) begin
        active <= 1'b0;
      end
      unique case (finish)
        FINISH_NONE: begin
          if (scale_v && pair_last) begin
            finish <= FINISH_HITS;
          end
        end
        FINISH_HITS: begin
          finish <= FINISH_LEVELS;
        end
        FINISH_LEVELS: begin
          finish <= FINISH_DONE;
        end
        FINISH_DONE: begin
          finish <= FINISH_NONE;
        end
        default: begin
          finish <= FINISH_NONE;
        end
      endcase
    end
  end

  // Invariants
  a_start_idle: assert property (@(posedge clk) disable iff (clear !== 1'b0)
    start |-> !active);

  a_divisor_above: assert property (@(posedge clk) disable iff (clear !== 1'b0)
    div_step |-> div_w > 33'(W_THRESHOLD));

endmodule
