// ============================================================================
// output_stage.sv: head ordering, beat framing and output skid buffer
// ============================================================================

module output_stage (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // head results by port
  input  logic [1:0]            head_valid,
  input  logic [1:0][511:0]     head_data,
  input  logic [1:0][2:0]       head_num,
  input  logic [1:0][2:0]       head_hits,
  output logic [1:0]            head_ready,

  // output stream
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic                  out_last,
  output logic [2:0]            out_hits,
  output logic [255:0]          out_data
);

  // ==========================================================================
  // Beat source
  // ==========================================================================

  logic [2:0]   next_head;
  logic         next_beat;
  logic         source_port;
  logic         skid_valid;
  logic         push;
  logic [255:0] beat_data;
  logic         beat_last;
  logic [2:0]   beat_hits;

  // Head h comes from port h % 2, low channels first.
  assign source_port = next_head[0];
  assign push        = head_valid[source_port] & ~skid_valid;
  assign beat_last   = (next_head == 3'd7) & next_beat;
  assign beat_hits   = head_hits[source_port];

  always_comb begin
    beat_data = '0;
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 2; b++) begin
        beat_data |= head_data[p][256 * b +: 256] &
                     {256{(source_port == 1'(p)) & (next_beat == 1'(b))}};
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      head_ready[p] = push & next_beat & (source_port == 1'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_head <= 3'd0;
      next_beat <= 1'b0;
    end else if (push) begin
      next_beat <= ~next_beat;
      if (next_beat) begin
        next_head <= next_head + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  // Only the output and skid registers see out_ready. The beat source stops on
  // the registered skid_valid, one cycle after a refused beat.
  logic         out_free;
  logic         out_load;
  logic         skid_load;
  logic         skid_last;
  logic [2:0]   skid_hits;
  logic [255:0] skid_data;

  assign out_free  = ~out_valid | out_ready;
  assign out_load  = out_free & (skid_valid | push);
  assign skid_load = push & ~out_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      out_last   <= 1'b0;
      out_hits   <= 3'd0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | push;
      end
      if (skid_valid) begin
        skid_valid <= ~out_free;
      end else begin
        skid_valid <= skid_load;
      end
      if (out_load) begin
        out_last <= skid_valid ? skid_last : beat_last;
        out_hits <= skid_valid ? skid_hits : beat_hits;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_last <= beat_last;
      skid_hits <= beat_hits;
    end
  end

  logic out_clk;
  logic skid_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : beat_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push & (head_num[source_port] != next_head)))
        else $error("head %0d offered where head %0d was due", head_num[source_port], next_head);
    end
  end

endmodule
