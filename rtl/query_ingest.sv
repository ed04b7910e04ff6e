// ============================================================================
// query_ingest.sv: query framing and context writes
// ============================================================================

module query_ingest
  import dsa_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // query stream
  input  logic         q_valid,
  output logic         q_ready,
  input  logic         q_last,
  input  logic [255:0] q_data,

  // acceptance conditions
  input  logic         copy_valid,
  input  logic         ctx_free,

  // context write port
  output logic         wr_req,
  output logic [6:0]   wr_addr,
  output logic [63:0]  wr_data,
  input  logic         wr_grant,

  // query events
  output logic         query_start,
  output logic         query_drop,
  output logic         header_written,
  output logic         query_written,

  // header fields of the beat register
  output logic [15:0]  ref_x,
  output logic [15:0]  ref_y,
  output logic [63:0]  anchor_z
);

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_BODY,
    FRAME_DISCARD
  } frame_t;

  frame_t       frame;
  frame_t       frame_next;
  logic         beat_full;
  logic         beat_full_next;
  logic [4:0]   beat_index;
  logic [1:0]   word_index;
  logic [255:0] beat_data;

  logic         take;
  logic         header_ok;
  logic         final_beat;
  logic         load;
  logic         drop;
  logic         word_done;
  logic         beat_done;

  // Beat decisions
  assign take       = q_valid && q_ready;
  assign header_ok  = (q_data[255:248] == START_CODE) && !q_last;
  assign final_beat = (beat_index == 5'(QUERY_BEATS - 2));

  always_comb begin
    frame_next = frame;
    load       = 1'b0;
    drop       = 1'b0;
    if (take) begin
      unique case (frame)
        FRAME_IDLE: begin
          if (header_ok) begin
            load       = 1'b1;
            frame_next = FRAME_BODY;
          end else if (!q_last) begin
            frame_next = FRAME_DISCARD;
          end
        end
        FRAME_BODY: begin
          if (q_last == final_beat) begin
            load = 1'b1;
            if (q_last) begin
              frame_next = FRAME_IDLE;
            end
          end else begin
            drop       = 1'b1;
            frame_next = q_last ? FRAME_IDLE : FRAME_DISCARD;
          end
        end
        FRAME_DISCARD: begin
          if (q_last) begin
            frame_next = FRAME_IDLE;
          end
        end
        default: begin
          frame_next = FRAME_IDLE;
        end
      endcase
    end
  end

  // Context writes
  assign word_done      = wr_req && wr_grant;
  assign beat_done      = word_done && (word_index == 2'd3);
  assign beat_full_next = load || (beat_full && !beat_done);

  assign wr_req  = beat_full;
  assign wr_addr = 7'(CTX_HEADER) + {beat_index, word_index};
  assign wr_data = beat_data[64*word_index +: 64];

  assign query_start    = take && (frame == FRAME_IDLE) && header_ok;
  assign query_drop     = drop;
  assign header_written = beat_done && (beat_index == 5'd0);
  assign query_written  = beat_done && (beat_index == 5'(QUERY_BEATS - 1));

  // Framing state
  always_ff @(posedge clk) begin
    if (rst) begin
      frame      <= FRAME_IDLE;
      beat_full  <= 1'b0;
      beat_index <= 5'd0;
      word_index <= 2'd0;
    end else begin
      frame     <= frame_next;
      beat_full <= beat_full_next;
      if (load) begin
        beat_index <= (frame == FRAME_IDLE) ? 5'd0 : beat_index + 5'd1;
      end
      if (word_done) begin
        word_index <= word_index + 2'd1;
      end
    end
  end

  // Ready, registered
  // A new header also needs a free context. In the body and while
  // discarding, only the beat register has to be empty.
  always_ff @(posedge clk) begin
    if (rst) begin
      q_ready <= 1'b0;
    end else begin
      q_ready <= copy_valid && !beat_full_next &&
                 ((frame_next != FRAME_IDLE) || ctx_free);
    end
  end

  // Beat register
  logic beat_clk;

  clock_gate u_cg_beat (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= q_data;
  end

  // Header fields
  assign ref_x    = beat_data[15:0];
  assign ref_y    = beat_data[31:16];
  assign anchor_z = beat_data[95:32];

  // Invariants
  a_load_when_empty: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    load |-> !beat_full);

endmodule
