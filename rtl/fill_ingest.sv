// ============================================================================
// fill_ingest.sv: fill queue, window descriptors and buffer state
// ============================================================================

module fill_ingest (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // fill stream
  input  logic                         fill_valid,
  output logic                         fill_ready,
  input  logic                         fill_desc,
  input  logic                         fill_last,
  input  logic [8:0]                   fill_addr,
  input  logic [255:0]                 fill_data,

  // configuration copy
  input  logic [15:0]                  window_base_x,
  input  logic [15:0]                  window_base_y,
`ifdef DSA_PARITY
  input  logic [3:0]                   inject_mask,
`endif

  // window state, [buffer][slot][level]
  output logic [1:0]                   buf_complete,
  output logic [1:0][3:0]              buf_load,
  output logic [1:0][1:0]              slot_valid,
  output logic [1:0][1:0][2:0]         slot_camera,
  output logic [1:0][1:0][3:0][15:0]   slot_ox,
  output logic [1:0][1:0][3:0][15:0]   slot_oy,
  input  logic [1:0]                   buf_release,

  // bank writes
  output logic                         fw_valid,
  output logic                         fw_half,
  output logic [7:0]                   fw_row,
  output logic [3:0][63:0]             fw_data,
`ifdef DSA_PARITY
  output logic [3:0]                   fw_inject,
`endif
  output logic [3:0]                   fw_pending,
  input  logic [3:0]                   fw_written
);

  // ==========================================================================
  // Beat queue
  // ==========================================================================

  // Entry 0 is the head and is refilled from entry 1 or from the port.
  localparam int BEAT_BITS = 1 + 1 + 9 + 256;

  logic                 push;
  logic                 pop;
  logic                 head_load;
  logic                 head_valid;
  logic                 tail_valid;
  logic                 head_valid_next;
  logic                 tail_valid_next;
  logic [BEAT_BITS-1:0] port_beat;
  logic [BEAT_BITS-1:0] head_beat;
  logic [BEAT_BITS-1:0] tail_beat;
  logic [BEAT_BITS-1:0] head_beat_next;
  logic                 head_desc;
  logic                 head_last;
  logic [8:0]           head_addr;
  logic [255:0]         head_data;

  assign push      = fill_valid & fill_ready;
  assign head_load = ~head_valid | pop;
  assign port_beat = {fill_desc, fill_last, fill_addr, fill_data};

  assign {head_desc, head_last, head_addr, head_data} = head_beat;

  assign head_beat_next  = tail_valid ? tail_beat : port_beat;
  assign head_valid_next = head_load ? (tail_valid | push) : 1'b1;
  assign tail_valid_next = head_load ? (tail_valid & push) : (tail_valid | push);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  logic head_clk;
  logic tail_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load & (tail_valid | push)),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (push & (tail_valid | ~head_load)),
    .test_enable (scan_en),
    .gclk        (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_beat <= head_beat_next;
  end

  always_ff @(posedge tail_clk) begin
    tail_beat <= port_beat;
  end

  // ==========================================================================
  // Buffer state
  // ==========================================================================

  logic       load_open;
  logic       open_buffer;
  logic       desc_active;
  logic [1:0] desc_level;
  logic [1:0] released;
  logic       desc_ready;
  logic       desc_abandon;
  logic       desc_accept;
  logic       desc_done;
  logic       data_ready;
  logic       data_discard;
  logic       data_done;
  logic       load_end;
  logic [3:0] pending;

  // A descriptor that reaches the head while a load is open first abandons
  // that load. The abandoned buffer is released again, because no query can
  // have sampled it and its reload must not wait for a release.
  assign desc_ready   = head_valid & head_desc & ~desc_active;
  assign desc_abandon = desc_ready & load_open;
  assign desc_accept  = desc_ready & ~load_open & released[head_addr[8]];
  assign desc_done    = desc_active & (desc_level == 2'd3);

  assign data_ready   = head_valid & ~head_desc;
  assign data_discard = data_ready & ~load_open;
  assign fw_valid     = data_ready & load_open;
  assign data_done    = fw_valid & ((pending & ~fw_written) == 4'd0);

  assign load_end = (desc_done & head_last) | (data_done & head_last);
  assign pop      = desc_done | data_discard | data_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_open    <= 1'b0;
      desc_active  <= 1'b0;
      desc_level   <= 2'd0;
      released     <= 2'b11;
      buf_complete <= 2'b00;
    end else begin
      if (desc_accept) begin
        load_open   <= 1'b1;
        desc_active <= 1'b1;
        desc_level  <= 2'd0;
      end else if (desc_abandon | load_end) begin
        load_open <= 1'b0;
      end

      if (desc_active) begin
        desc_level <= desc_level + 2'd1;
        if (desc_done) begin
          desc_active <= 1'b0;
        end
      end

      for (int b = 0; b < 2; b++) begin
        if (desc_accept & (head_addr[8] == 1'(b))) begin
          released[b]     <= 1'b0;
          buf_complete[b] <= 1'b0;
        end else begin
          if (buf_release[b] | (desc_abandon & (open_buffer == 1'(b)))) begin
            released[b] <= 1'b1;
          end
          // A released buffer is empty, so a later query with the same
          // load number waits for the new load.
          if (buf_release[b]) begin
            buf_complete[b] <= 1'b0;
          end
          if (load_end & (open_buffer == 1'(b))) begin
            buf_complete[b] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_accept) begin
      open_buffer            <= head_addr[8];
      buf_load[head_addr[8]] <= head_addr[3:0];
    end
  end

  // Column words still to be written
  always_ff @(posedge clk) begin
    if (rst | head_load) begin
      pending <= 4'b1111;
    end else if (fw_valid) begin
      pending <= pending & ~fw_written;
    end
  end

  // Port ready
  // fill_ready is registered and also falls while a descriptor at the head
  // waits for its buffer's release.
  logic       head_desc_next;
  logic       head_buffer_next;
  logic       load_open_next;
  logic       desc_active_next;
  logic [1:0] released_next;
  logic       desc_wait_next;

  always_comb begin
    head_desc_next   = head_load ? head_beat_next[BEAT_BITS-1] : head_desc;
    head_buffer_next = head_load ? head_beat_next[264] : head_addr[8];
    load_open_next   = (load_open | desc_accept) & ~(desc_abandon | load_end);
    desc_active_next = (desc_active & ~desc_done) | desc_accept;
    released_next    = released;
    for (int b = 0; b < 2; b++) begin
      if (desc_accept & (head_addr[8] == 1'(b))) begin
        released_next[b] = 1'b0;
      end else if (buf_release[b] | (desc_abandon & (open_buffer == 1'(b)))) begin
        released_next[b] = 1'b1;
      end
    end
    desc_wait_next = head_valid_next & head_desc_next & ~desc_active_next &
                     ~load_open_next & ~released_next[head_buffer_next];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= ~tail_valid_next & ~desc_wait_next;
    end
  end

  // ==========================================================================
  // Window descriptor
  // ==========================================================================

  // One level a cycle, with the base held from the accepting cycle.
  logic        base_clk;
  logic [15:0] base_x;
  logic [15:0] base_y;

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (desc_accept),
    .test_enable (scan_en),
    .gclk        (base_clk)
  );

  always_ff @(posedge base_clk) begin
    base_x <= window_base_x;
    base_y <= window_base_y;
  end
`ifdef DSA_PARITY

  // Injection mask of the load, for all its words
  always_ff @(posedge base_clk) begin
    fw_inject <= inject_mask;
  end
`endif

  logic [15:0] level_base_x;
  logic [15:0] level_base_y;
  logic [1:0][15:0] level_ox;
  logic [1:0][15:0] level_oy;

  always_comb begin
    level_base_x = $signed(base_x) >>> desc_level;
    level_base_y = $signed(base_y) >>> desc_level;
    for (int s = 0; s < 2; s++) begin
      logic [11:0] origin_x;
      logic [11:0] origin_y;

      origin_x = '0;
      origin_y = '0;
      for (int l = 0; l < 4; l++) begin
        origin_x |= head_data[128 * s + 24 * l + 16 +: 12] & {12{desc_level == 2'(l)}};
        origin_y |= head_data[128 * s + 24 * l + 28 +: 12] & {12{desc_level == 2'(l)}};
      end
      level_ox[s] = 16'($signed(origin_x)) + level_base_x;
      level_oy[s] = 16'($signed(origin_y)) + level_base_y;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar l = 0; l < 4; l++) begin : g_level
      logic level_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (desc_active & (open_buffer == 1'(b)) & (desc_level == 2'(l))),
        .test_enable (scan_en),
        .gclk        (level_clk)
      );

      for (genvar s = 0; s < 2; s++) begin : g_slot
        logic [15:0] origin_x;
        logic [15:0] origin_y;

        always_ff @(posedge level_clk) begin
          origin_x <= level_ox[s];
          origin_y <= level_oy[s];
        end

        assign slot_ox[b][s][l] = origin_x;
        assign slot_oy[b][s][l] = origin_y;

        if (l == 0) begin : g_binding
          logic [2:0] camera;
          logic       bound;

          always_ff @(posedge level_clk) begin
            camera <= head_data[128 * s +: 3];
            bound  <= head_data[128 * s + 3];
          end

          assign slot_camera[b][s] = camera;
          assign slot_valid[b][s]  = bound;
        end
      end
    end
  end

  // ==========================================================================
  // Bank writes
  // ==========================================================================

  // Data beat address {buffer, slot, level, group, qy, qx}
  assign fw_half    = head_addr[7] ^ head_addr[6] ^ head_addr[5] ^ head_addr[2] ^ head_addr[0];
  assign fw_row     = {open_buffer, head_addr[7:3], head_addr[1:0]};
  assign fw_data    = head_data;
  assign fw_pending = pending & {4{fw_valid}};

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(|(fw_written & ~fw_pending)))
        else $error("fill word written that was not pending");
    end
  end

endmodule
