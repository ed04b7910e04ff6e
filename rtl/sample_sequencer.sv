// ============================================================================
// sample_sequencer.sv: sample walk and address generation of one port
// ============================================================================

module sample_sequencer #(
  parameter int LANES = 2,
  parameter int PORT  = 0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // query
  input  logic                  query_start,
  input  logic                  query_buffer,
  input  logic [23:0]           query_wvalid,
  input  logic [5:0]            query_kept,
  input  logic [2:0]            query_hits,
  input  logic [3:0][7:0]       level_width,
  input  logic [3:0][7:0]       level_height,
  output logic                  reads_done,
  output logic                  address_done,
  output logic                  bank_done,

  // context read port
  input  logic                  read_turn,
  output logic                  read_request,
  output logic [6:0]            read_address,
  input  logic [63:0]           read_data,

  // slots of the query's window buffer
  input  logic [1:0]            slot_valid,
  input  logic [1:0][2:0]       slot_camera,
  input  logic [1:0][3:0][15:0] slot_ox,
  input  logic [1:0][3:0][15:0] slot_oy,

  // bank request, mask by [half][column]
  output logic                  bank_request,
  output logic [1:0][3:0]       bank_mask,
  output logic [3:0][7:0]       bank_row,
  input  logic                  bank_grant,

  // corner weights
  output logic                  weight_load,
  output logic [3:0]            frac_x,
  output logic [3:0]            frac_y,
  output logic                  odd_x,
  output logic                  odd_y,
  output logic [7:0]            head_weight,

  // lanes
  output logic                  word_land,
  output logic                  word_valid,
  output logic [1:0]            word_group,
  output logic [2:0]            word_head,
  output logic                  word_head_end,
  output logic                  word_empty,
  output logic [2:0]            word_hits,
  input  logic                  lane_hold
);

  localparam int WORD_CYCLES = (8 + LANES - 1) / LANES;

  // A sample read in cycle t makes its first request in cycle t + 4.
  localparam int READ_LEAD   = 5;

  typedef enum logic [2:0] {
    STAGE_IDLE,
    STAGE_SAMPLE,
    STAGE_EMPTY,
    STAGE_ANCHOR_LOW,
    STAGE_ANCHOR_HIGH,
    STAGE_WEIGHT_LOW,
    STAGE_WEIGHT_HIGH
  } stage_kind_t;

  function automatic logic [2:0] lowest_camera(input logic [5:0] mask);
    lowest_camera = 3'd0;
    for (int c = 5; c >= 0; c--) begin
      if (mask[c]) begin
        lowest_camera = 3'(c);
      end
    end
  endfunction

  // ==========================================================================
  // Walk
  // ==========================================================================

  logic       active;
  logic       empty_mode;
  logic [1:0] walk_head;
  logic [2:0] walk_camera;
  logic [1:0] walk_level;
  logic [1:0] walk_point;
  logic [1:0] anchor_job;
  logic [1:0] weight_job;
  logic [2:0] job_camera;
  logic [1:0] job_head;

  logic [2:0] first_camera;
  logic [5:0] later_cameras;
  logic [2:0] next_camera;
  logic       last_camera;
  logic       sample_head_end;
  logic       sample_query_last;

  // Camera order
  assign first_camera      = lowest_camera(query_kept);
  assign later_cameras     = query_kept & ~(6'((7'd2 << walk_camera) - 7'd1));
  assign next_camera       = lowest_camera(later_cameras);
  assign last_camera       = (later_cameras == 6'd0);
  assign sample_head_end   = last_camera & (walk_level == 2'd3) & (walk_point == 2'd3);
  assign sample_query_last = empty_mode ? (walk_head == 2'd3) : (sample_head_end & (walk_head == 2'd3));

  // Issue timing
  stage_kind_t a_kind;
  stage_kind_t b_kind;
  logic        c_valid;
  logic        d_valid;
  logic        e_valid;
  logic [1:0]  e_group;
  logic [2:0]  cadence;
  logic [5:0]  ready_in;
  logic        pipeline_empty;
  logic        issue_time;
  logic        sample_issue;
  logic        empty_issue;
  logic        side_issue;
  logic [1:0]  side_anchor;
  logic [1:0]  side_weight;

  // Cycles until the request stage can take a new sample's first request
  logic [2:0] groups_left;

  assign groups_left    = 3'd4 - {1'b0, e_group};
  assign ready_in       = {3'd0, cadence} + (e_valid ? 6'({3'd0, groups_left} * 6'(WORD_CYCLES)) : 6'd0);
  assign issue_time     = (ready_in <= 6'(READ_LEAD));
  assign pipeline_empty = (a_kind != STAGE_SAMPLE) & (a_kind != STAGE_EMPTY)
                        & (b_kind != STAGE_SAMPLE) & (b_kind != STAGE_EMPTY)
                        & ~c_valid & ~d_valid;

  // Read choice
  // An offset read goes at the first turn at which its sample can reach the
  // request stage without waiting, so the path from the read to the corner
  // registers stays at 7 cycles. Anchor and weight reads take other turns.
  assign sample_issue = active & ~empty_mode & pipeline_empty & issue_time & read_turn
                      & ~anchor_job[walk_point[1]] & ~weight_job[walk_level[1]];
  assign empty_issue  = active & empty_mode & pipeline_empty & issue_time;
  assign side_issue   = active & ~empty_mode & read_turn & ~sample_issue
                      & ((|anchor_job) | (|weight_job));

  always_comb begin
    side_anchor = 2'b00;
    side_weight = 2'b00;
    if (anchor_job[0]) begin
      side_anchor[0] = 1'b1;
    end else if (weight_job[0]) begin
      side_weight[0] = 1'b1;
    end else if (anchor_job[1]) begin
      side_anchor[1] = 1'b1;
    end else begin
      side_weight[1] = 1'b1;
    end
  end

  // Read address
  logic [2:0] job_head_number;
  logic [2:0] walk_head_number;

  assign walk_head_number = {walk_head, PORT[0]};
  assign job_head_number  = {job_head, PORT[0]};

  always_comb begin
    read_request = sample_issue | side_issue;
    if (sample_issue) begin
      read_address = 7'(dsa_pkg::CTX_OFFSET) + {walk_head_number, walk_level, walk_point[1]};
    end else if (side_anchor[0]) begin
      read_address = 7'(dsa_pkg::CTX_ANCHOR) + {3'd0, job_camera, 1'b0};
    end else if (side_anchor[1]) begin
      read_address = 7'(dsa_pkg::CTX_ANCHOR) + {3'd0, walk_camera, 1'b1};
    end else if (side_weight[0]) begin
      read_address = 7'(dsa_pkg::CTX_WEIGHT) + {3'd0, job_head_number, 1'b0};
    end else begin
      read_address = 7'(dsa_pkg::CTX_WEIGHT) + {3'd0, walk_head_number, 1'b1};
    end
  end

  // Walk state
  logic walk_clk;
  logic walk_step;

  assign walk_step = query_start | sample_issue | empty_issue | side_issue;

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_step | rst),
    .test_enable (scan_en),
    .gclk        (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (rst) begin
      active      <= 1'b0;
      empty_mode  <= 1'b0;
      walk_head   <= 2'd0;
      walk_camera <= 3'd0;
      walk_level  <= 2'd0;
      walk_point  <= 2'd0;
      anchor_job  <= 2'b00;
      weight_job  <= 2'b00;
      job_camera  <= 3'd0;
      job_head    <= 2'd0;
    end else if (query_start) begin
      active      <= 1'b1;
      empty_mode  <= (query_kept == 6'd0);
      walk_head   <= 2'd0;
      walk_camera <= first_camera;
      walk_level  <= 2'd0;
      walk_point  <= 2'd0;
      anchor_job  <= {1'b0, query_kept != 6'd0};
      weight_job  <= {1'b0, query_kept != 6'd0};
      job_camera  <= first_camera;
      job_head    <= 2'd0;
    end else if (empty_issue) begin
      walk_head <= walk_head + 2'd1;
      if (walk_head == 2'd3) begin
        active <= 1'b0;
      end
    end else if (side_issue) begin
      anchor_job <= anchor_job & ~side_anchor;
      weight_job <= weight_job & ~side_weight;
    end else if (sample_issue) begin
      // Position
      walk_point <= walk_point + 2'd1;
      if (walk_point == 2'd3) begin
        walk_level <= walk_level + 2'd1;
        if (walk_level == 2'd3) begin
          if (!last_camera) begin
            walk_camera <= next_camera;
          end else begin
            walk_camera <= first_camera;
            walk_head   <= walk_head + 2'd1;
            if (walk_head == 2'd3) begin
              active <= 1'b0;
            end
          end
        end
      end

      // Anchor prefetch
      // Anchors 0 and 1 of the next camera are read once points 0 and 1 of
      // this camera's last level have been added, and anchors 2 and 3 once
      // the next camera has started.
      if ((walk_level == 2'd3) && (walk_point == 2'd2) && !(last_camera && (walk_head == 2'd3))) begin
        anchor_job[0] <= 1'b1;
        job_camera    <= last_camera ? first_camera : next_camera;
      end
      if ((walk_level == 2'd0) && (walk_point == 2'd0)) begin
        anchor_job[1] <= 1'b1;
      end

      // Weight prefetch
      if ((walk_level == 2'd2) && (walk_point == 2'd0) && last_camera && (walk_head != 2'd3)) begin
        weight_job[0] <= 1'b1;
        job_head      <= walk_head + 2'd1;
      end
      if ((walk_level == 2'd0) && (walk_point == 2'd0) && (walk_camera == first_camera)) begin
        weight_job[1] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Stage A: context read
  // ==========================================================================

  logic       a_clk;
  logic [2:0] a_head;
  logic [2:0] a_camera;
  logic [1:0] a_level;
  logic [1:0] a_point;
  logic       a_head_end;
  logic       a_query_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_kind <= STAGE_IDLE;
    end else if (sample_issue) begin
      a_kind <= STAGE_SAMPLE;
    end else if (empty_issue) begin
      a_kind <= STAGE_EMPTY;
    end else if (side_issue) begin
      a_kind <= side_anchor[0] ? STAGE_ANCHOR_LOW
              : side_weight[0] ? STAGE_WEIGHT_LOW
              : side_anchor[1] ? STAGE_ANCHOR_HIGH
              :                  STAGE_WEIGHT_HIGH;
    end else begin
      a_kind <= STAGE_IDLE;
    end
  end

  clock_gate u_a_gate (
    .clk         (clk),
    .enable      (sample_issue | empty_issue),
    .test_enable (scan_en),
    .gclk        (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_head       <= walk_head_number;
    a_camera     <= walk_camera;
    a_level      <= walk_level;
    a_point      <= walk_point;
    a_head_end   <= empty_mode | sample_head_end;
    a_query_last <= sample_query_last;
  end

  // ==========================================================================
  // Stage B: offset add
  // ==========================================================================

  logic       b_clk;
  logic       b_entry;
  logic [2:0] b_head;
  logic [2:0] b_camera;
  logic [1:0] b_level;
  logic [1:0] b_point;
  logic       b_head_end;
  logic       b_query_last;
  logic       a_entry;

  assign a_entry = (a_kind == STAGE_SAMPLE) | (a_kind == STAGE_EMPTY);
  assign b_entry = (b_kind == STAGE_SAMPLE) | (b_kind == STAGE_EMPTY);

  always_ff @(posedge clk) begin
    if (rst) begin
      b_kind <= STAGE_IDLE;
    end else begin
      b_kind <= a_kind;
    end
  end

  clock_gate u_b_gate (
    .clk         (clk),
    .enable      (a_entry),
    .test_enable (scan_en),
    .gclk        (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_head       <= a_head;
    b_camera     <= a_camera;
    b_level      <= a_level;
    b_point      <= a_point;
    b_head_end   <= a_head_end;
    b_query_last <= a_query_last;
  end

  // Anchor and weight registers
  logic [1:0][63:0] anchor_word;
  logic [1:0][63:0] weight_word;

  for (genvar i = 0; i < 2; i++) begin : g_pair
    logic        anchor_clk;
    logic        weight_clk;
    logic [63:0] anchor;
    logic [63:0] weight;

    clock_gate u_anchor_gate (
      .clk         (clk),
      .enable      (b_kind == ((i == 0) ? STAGE_ANCHOR_LOW : STAGE_ANCHOR_HIGH)),
      .test_enable (scan_en),
      .gclk        (anchor_clk)
    );

    always_ff @(posedge anchor_clk) begin
      anchor <= read_data;
    end

    clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (b_kind == ((i == 0) ? STAGE_WEIGHT_LOW : STAGE_WEIGHT_HIGH)),
      .test_enable (scan_en),
      .gclk        (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      weight <= read_data;
    end

    assign anchor_word[i] = anchor;
    assign weight_word[i] = weight;
  end

  // Sample position
  logic [31:0] offset_pair;
  logic [31:0] anchor_pair;
  logic [16:0] px_next;
  logic [16:0] py_next;

  assign offset_pair = b_point[0] ? read_data[63:32] : read_data[31:0];
  assign anchor_pair = b_point[0] ? anchor_word[b_point[1]][63:32] : anchor_word[b_point[1]][31:0];
  assign px_next     = {anchor_pair[15], anchor_pair[15:0]} + {offset_pair[15], offset_pair[15:0]};
  assign py_next     = {anchor_pair[31], anchor_pair[31:16]} + {offset_pair[31], offset_pair[31:16]};

  // Slot of the camera
  logic [1:0]  slot_match;
  logic        slot_index;
  logic [31:0] wvalid_bits;
  logic        anchor_valid;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_match[s] = slot_valid[s] & (slot_camera[s] == b_camera);
    end
  end

  assign slot_index   = ~slot_match[0];
  assign wvalid_bits  = {8'd0, query_wvalid};
  assign anchor_valid = wvalid_bits[{b_camera, b_point}];

  // ==========================================================================
  // Stage C: level scale and floor
  // ==========================================================================

  logic        c_clk;
  logic [16:0] c_px;
  logic [16:0] c_py;
  logic [15:0] c_ox;
  logic [15:0] c_oy;
  logic        c_slot;
  logic        c_live;
  logic        c_empty;
  logic [2:0]  c_head;
  logic [1:0]  c_level;
  logic [1:0]  c_point;
  logic        c_head_end;
  logic        c_query_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_entry;
    end
  end

  clock_gate u_c_gate (
    .clk         (clk),
    .enable      (b_entry),
    .test_enable (scan_en),
    .gclk        (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_px         <= px_next;
    c_py         <= py_next;
    c_ox         <= slot_ox[slot_index][b_level];
    c_oy         <= slot_oy[slot_index][b_level];
    c_slot       <= slot_index;
    c_live       <= (b_kind == STAGE_SAMPLE) & anchor_valid & (|slot_match);
    c_empty      <= (b_kind == STAGE_EMPTY);
    c_head       <= b_head;
    c_level      <= b_level;
    c_point      <= b_point;
    c_head_end   <= b_head_end;
    c_query_last <= b_query_last;
  end

  // Scaled position and first corner
  logic signed [16:0] sx;
  logic signed [16:0] sy;
  logic [12:0]        x0;
  logic [12:0]        y0;
  logic [13:0]        x1;
  logic [13:0]        y1;
  logic [7:0]         width;
  logic [7:0]         height;
  logic [16:0]        wx0;
  logic [16:0]        wy0;
  logic [1:0]         in_image_x_next;
  logic [1:0]         in_image_y_next;
  logic [1:0]         in_window_x_next;
  logic [1:0]         in_window_y_next;

  assign sx     = $signed(c_px) >>> c_level;
  assign sy     = $signed(c_py) >>> c_level;
  assign x0     = sx[16:4];
  assign y0     = sy[16:4];
  assign x1     = {x0[12], x0} + 14'd1;
  assign y1     = {y0[12], y0} + 14'd1;
  assign width  = level_width[c_level];
  assign height = level_height[c_level];

  // Image bounds
  assign in_image_x_next[0] = ~x0[12] & (x0[11:8] == 4'd0) & (x0[7:0] < width);
  assign in_image_x_next[1] = ~x1[13] & (x1[12:8] == 5'd0) & (x1[7:0] < width);
  assign in_image_y_next[0] = ~y0[12] & (y0[11:8] == 4'd0) & (y0[7:0] < height);
  assign in_image_y_next[1] = ~y1[13] & (y1[12:8] == 5'd0) & (y1[7:0] < height);

  // Window bounds, 8 pixels in x and 4 in y
  assign wx0 = {{4{x0[12]}}, x0} - {c_ox[15], c_ox};
  assign wy0 = {{4{y0[12]}}, y0} - {c_oy[15], c_oy};

  assign in_window_x_next[0] = (wx0[16:3] == 14'd0);
  assign in_window_x_next[1] = ((wx0[16:3] == 14'd0) & (wx0[2:0] != 3'd7)) | (&wx0);
  assign in_window_y_next[0] = (wy0[16:2] == 15'd0);
  assign in_window_y_next[1] = ((wy0[16:2] == 15'd0) & (wy0[1:0] != 2'd3)) | (&wy0);

  // ==========================================================================
  // Stage D: window check, bank and row
  // ==========================================================================

  logic       d_clk;
  logic [1:0] d_in_image_x;
  logic [1:0] d_in_image_y;
  logic [1:0] d_in_window_x;
  logic [1:0] d_in_window_y;
  logic [2:0] d_wx0;
  logic [1:0] d_wy0;
  logic [3:0] d_frac_x;
  logic [3:0] d_frac_y;
  logic       d_slot;
  logic       d_live;
  logic       d_empty;
  logic [2:0] d_head;
  logic [1:0] d_level;
  logic [1:0] d_point;
  logic       d_head_end;
  logic       d_query_last;
  logic       e_free;
  logic       d_to_e;

  assign d_to_e = d_valid & e_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else if (c_valid) begin
      d_valid <= 1'b1;
    end else if (d_to_e) begin
      d_valid <= 1'b0;
    end
  end

  // The walk keeps one entry in stages A to D, so D is free when C moves.
  clock_gate u_d_gate (
    .clk         (clk),
    .enable      (c_valid),
    .test_enable (scan_en),
    .gclk        (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_in_image_x  <= in_image_x_next;
    d_in_image_y  <= in_image_y_next;
    d_in_window_x <= in_window_x_next;
    d_in_window_y <= in_window_y_next;
    d_wx0         <= wx0[2:0];
    d_wy0         <= wy0[1:0];
    d_frac_x      <= sx[3:0];
    d_frac_y      <= sy[3:0];
    d_slot        <= c_slot;
    d_live        <= c_live;
    d_empty       <= c_empty;
    d_head        <= c_head;
    d_level       <= c_level;
    d_point       <= c_point;
    d_head_end    <= c_head_end;
    d_query_last  <= c_query_last;
  end

  // Corners by column
  // Column j holds the corner whose window x parity is j[0] and y parity is
  // j[1]. Corner (x0 + ex, y0 + ey) lands there with ex = j[0] ^ wx0[0].
  logic [1:0][3:0] mask_next;
  logic [3:0][1:0] row_x_next;

  always_comb begin
    mask_next = '0;
    for (int j = 0; j < 4; j++) begin
      logic       step_x;
      logic       step_y;
      logic       corner_valid;
      logic [1:0] wx_upper;
      logic       wy_upper;
      logic       half;

      step_x       = j[0] ^ d_wx0[0];
      step_y       = j[1] ^ d_wy0[0];
      corner_valid = d_live & d_in_image_x[step_x] & d_in_image_y[step_y]
                   & d_in_window_x[step_x] & d_in_window_y[step_y];
      wx_upper     = d_wx0[2:1] + {1'b0, d_wx0[0] & step_x};
      wy_upper     = d_wy0[1] ^ (d_wy0[0] & step_y);
      half         = d_slot ^ d_level[0] ^ d_level[1] ^ wx_upper[0] ^ wy_upper;

      mask_next[half][j] = corner_valid;
      row_x_next[j]      = wx_upper;
    end
  end

  // Corner weight inputs
  logic [63:0] weight_pair;

  assign weight_pair = weight_word[d_level[1]];
  assign weight_load = d_to_e;
  assign frac_x      = d_frac_x;
  assign frac_y      = d_frac_y;
  assign odd_x       = d_wx0[0];
  assign odd_y       = d_wy0[0];
  assign head_weight = weight_pair[{d_level[0], d_point, 3'd0} +: 8];

  // ==========================================================================
  // Stage E: bank request
  // ==========================================================================

  logic            e_clk;
  logic [1:0][3:0] e_mask;
  logic [3:0][1:0] e_row_x;
  logic            e_buffer;
  logic            e_slot;
  logic [1:0]      e_level;
  logic [2:0]      e_head;
  logic            e_head_end;
  logic            e_query_last;
  logic            e_empty;
  logic [2:0]      e_hits;
  logic            e_last;

  assign e_last       = (e_group == 2'd3);
  assign e_free       = ~e_valid | (bank_grant & e_last);
  assign bank_request = e_valid & (cadence == 3'd0) & ~lane_hold;
  assign bank_mask    = e_mask;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      bank_row[j] = {e_buffer, e_slot, e_level, e_group, e_row_x[j]};
    end
  end

  // Request state
  always_ff @(posedge clk) begin
    if (rst) begin
      e_valid <= 1'b0;
      e_group <= 2'd0;
      cadence <= 3'd0;
    end else begin
      if (d_to_e) begin
        e_valid <= 1'b1;
        e_group <= d_empty ? 2'd3 : 2'd0;
      end else if (bank_grant) begin
        e_valid <= ~e_last;
        e_group <= e_group + 2'd1;
      end

      if (bank_grant) begin
        cadence <= 3'(WORD_CYCLES - 1);
      end else if (cadence != 3'd0) begin
        cadence <= cadence - 3'd1;
      end
    end
  end

  clock_gate u_e_gate (
    .clk         (clk),
    .enable      (d_to_e),
    .test_enable (scan_en),
    .gclk        (e_clk)
  );

  always_ff @(posedge e_clk) begin
    e_mask       <= mask_next;
    e_row_x      <= row_x_next;
    e_buffer     <= query_buffer;
    e_slot       <= d_slot;
    e_level      <= d_level;
    e_head       <= d_head;
    e_head_end   <= d_head_end;
    e_query_last <= d_query_last;
    e_empty      <= d_empty;
    e_hits       <= query_hits;
  end

  // ==========================================================================
  // Stages F and G: bank read and corner select
  // ==========================================================================

  logic       f_valid;
  logic [1:0] f_group;
  logic [2:0] f_head;
  logic       f_head_end;
  logic       f_query_last;
  logic       f_empty;
  logic [2:0] f_hits;
  logic       g_valid;
  logic [1:0] g_group;
  logic [2:0] g_head;
  logic       g_head_end;
  logic       g_query_last;
  logic       g_empty;
  logic [2:0] g_hits;

  always_ff @(posedge clk) begin
    if (rst) begin
      f_valid <= 1'b0;
      g_valid <= 1'b0;
    end else begin
      f_valid <= bank_grant;
      g_valid <= f_valid;
    end
  end

  always_ff @(posedge clk) begin
    f_group      <= e_group;
    f_head       <= e_head;
    f_head_end   <= e_head_end & e_last;
    f_query_last <= e_query_last & e_last;
    f_empty      <= e_empty;
    f_hits       <= e_hits;
    g_group      <= f_group;
    g_head       <= f_head;
    g_head_end   <= f_head_end;
    g_query_last <= f_query_last;
    g_empty      <= f_empty;
    g_hits       <= f_hits;
  end

  assign word_land = g_valid;

  // Word to the lanes
  logic word_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= g_valid;
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (g_valid),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_group    <= g_group;
    word_head     <= g_head;
    word_head_end <= g_head_end;
    word_empty    <= g_empty;
    word_hits     <= g_hits;
  end

  // ==========================================================================
  // Query progress
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_done   <= 1'b0;
      address_done <= 1'b0;
      bank_done    <= 1'b0;
    end else begin
      reads_done   <= (query_start & (query_kept == 6'd0)) | (sample_issue & sample_query_last);
      address_done <= d_to_e & d_query_last;
      bank_done    <= g_valid & g_query_last;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Read to corner registers
  // Counts the cycles from a sample's offset read to the landing of its first
  // word. The bound holds for samples that the lanes do not hold from the
  // read decision to the landing, since back-pressure stalls a port for as
  // long as it lasts.
  logic       first_pending;
  logic       first_held;
  logic [3:0] first_age;
  logic       first_land;
  logic       hold_before;

  assign first_land = g_valid & (g_group == 2'd0) & ~g_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_pending <= 1'b0;
      first_held    <= 1'b0;
      first_age     <= 4'd0;
      hold_before   <= 1'b0;
    end else begin
      hold_before <= lane_hold;
      if (a_kind == STAGE_SAMPLE) begin
        first_pending <= 1'b1;
        first_held    <= lane_hold | hold_before;
        first_age     <= 4'd1;
      end else if (first_land) begin
        first_pending <= 1'b0;
      end else if (first_pending) begin
        first_held <= first_held | lane_hold;
        first_age  <= first_age + 4'd1;
      end
    end
  end

  a_read_to_corner: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(first_pending && !first_held && !lane_hold) || (first_age <= 4'd7));

  a_one_sample_pending: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (a_kind != STAGE_SAMPLE) || !first_pending || first_land);

  c_read_to_corner_7: cover property (@(posedge clk) disable iff (rst !== 1'b0)
    first_land && !first_held && (first_age == 4'd6));

  c_read_to_corner_8: cover property (@(posedge clk) disable iff (rst !== 1'b0)
    first_land && !first_held && (first_age == 4'd7));

  a_jobs_done: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    active || ((anchor_job == 2'b00) && (weight_job == 2'b00)));

  a_start_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !query_start || (!active && pipeline_empty));

  a_grant_requested: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !bank_grant || bank_request);

endmodule
