// ============================================================================
// ring_node.sv: ring packets, configuration registers and commit
// ============================================================================

module ring_node
  import dsa_pkg::*;
(
  input  logic                ring_clk,
  input  logic                ring_rst,
  input  logic                scan_en,

  // ring
  input  logic                ring_in_valid,
  input  logic [31:0]         ring_in_data,
  output logic                ring_out_valid,
  output logic [31:0]         ring_out_data,

`ifdef DSA_PARITY
  // parity status crossings
  input  logic                parity_snapshot_req,
  input  logic [39:0]         parity_snapshot_data,
  output logic                parity_snapshot_ack,
  output logic                parity_clear_req,
  input  logic                parity_clear_ack,

`endif
  // configuration crossing
  output logic                cfg_req,
  output logic [CFG_BITS-1:0] cfg_data,
  input  logic                cfg_ack,
  input  logic                cfg_ask,
  input  logic                copy_valid
);

`ifdef DSA_PARITY
  localparam logic [31:0] ID_VALUE  = 32'h7D5A_0201;  // [7:0] metal revision
`else
  localparam logic [31:0] ID_VALUE  = 32'h7D5A_0101;  // [7:0] metal revision
`endif
  localparam int          LEVELS    = 4;
  localparam int          M_ENTRIES = 72;

  // Register addresses
  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_COMMIT = 12'h002;
  localparam logic [11:0] ADDR_BASE   = 12'h004;
  localparam logic [11:0] ADDR_LEVEL  = 12'h008;
  localparam logic [11:0] ADDR_M      = 12'h040;
`ifdef DSA_PARITY
  localparam logic [11:0] ADDR_INJECT = 12'h00C;
  localparam logic [11:0] ADDR_COUNT  = 12'h010;
  localparam logic [11:0] ADDR_FIRST  = 12'h011;
`endif

  // Packet header fields
  localparam int HDR_DONE  = 22;
  localparam int HDR_WRITE = 23;

  // ==========================================================================
  // Crossing synchronizers
  // ==========================================================================

  logic ack_seen;
  logic ask_seen;
  logic copy_valid_seen;

  bit_sync u_ack_sync (
    .clk (ring_clk),
    .d   (cfg_ack),
    .q   (ack_seen)
  );

  bit_sync u_ask_sync (
    .clk (ring_clk),
    .d   (cfg_ask),
    .q   (ask_seen)
  );

  bit_sync u_valid_sync (
    .clk (ring_clk),
    .d   (copy_valid),
    .q   (copy_valid_seen)
  );

  // ==========================================================================
  // Input pipeline and packet framing
  // ==========================================================================

  // Each word carries its position in its run of valid words (0, 1, or 2
  // for any later word). A packet is kept only when its header reaches the
  // second stage with the data word behind it and an idle cycle on the input,
  // so that the header leaves three cycles after it arrived.
  logic        discard;
  logic        stage_valid [2];
  logic [1:0]  stage_pos   [2];
  logic [31:0] stage_data  [2];

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      discard        <= 1'b1;
      stage_valid[0] <= 1'b0;
      stage_valid[1] <= 1'b0;
      stage_pos[0]   <= 2'd0;
      stage_pos[1]   <= 2'd0;
    end else begin
      discard        <= discard && ring_in_valid;
      stage_valid[0] <= ring_in_valid && !discard;
      stage_valid[1] <= stage_valid[0];
      stage_pos[0]   <= !stage_valid[0] ? 2'd0 :
                        (stage_pos[0] == 2'd2) ? 2'd2 : stage_pos[0] + 2'd1;
      stage_pos[1]   <= stage_pos[0];
    end
  end

  always_ff @(posedge ring_clk) begin
    stage_data[0] <= ring_in_data;
    stage_data[1] <= stage_data[0];
  end

  logic        header_here;
  logic        packet_whole;
  logic        header_exec;
  logic [31:0] header_out;
  logic        data_here;
  logic        keep_data;
  logic        exec_read;
  logic        exec_write;
  logic [11:0] exec_addr;

  assign header_here  = stage_valid[1] && (stage_pos[1] == 2'd0);
  assign packet_whole = header_here && stage_valid[0] && !ring_in_valid;
  assign header_exec  = packet_whole && (stage_data[1][31:24] == 8'd0) &&
                        !stage_data[1][HDR_DONE];
  assign data_here    = stage_valid[1] && (stage_pos[1] == 2'd1) && keep_data;

  // A run whose first word reaches the second stage without making a whole
  // packet is dropped here, once per run. Runs ignored during and after the
  // reset never reach the second stage.
  logic run_dropped;

  assign run_dropped  = header_here && !packet_whole;

  // A packet for a node further on passes with its hop count decreased.
  logic pass_on;

  assign pass_on = (stage_data[1][31:24] != 8'd0) && !stage_data[1][HDR_DONE];

  always_comb begin
    header_out           = stage_data[1];
    header_out[HDR_DONE] = stage_data[1][HDR_DONE] || header_exec;
    if (pass_on) begin
      header_out[31:24] = stage_data[1][31:24] - 8'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      keep_data  <= 1'b0;
      exec_read  <= 1'b0;
      exec_write <= 1'b0;
    end else begin
      keep_data  <= packet_whole;
      exec_read  <= header_exec && !stage_data[1][HDR_WRITE];
      exec_write <= header_exec && stage_data[1][HDR_WRITE];
    end
  end

  logic address_clk;

  clock_gate u_cg_address (
    .clk         (ring_clk),
    .enable      (header_here),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  always_ff @(posedge address_clk) begin
    exec_addr <= stage_data[1][11:0];
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic        write_strobe;
  logic [31:0] write_value;
  logic        config_addr;
  logic        config_write;
  logic        write_blocked;
  logic [31:0] read_value;
  logic        commit_pending;
  logic        write_dropped;
  logic        written;
  logic        packet_dropped;
  logic        default_hold;
  logic        load_defaults;

  logic [31:0] window_base;
  logic [15:0] level_size [LEVELS];
  logic [15:0] matrix     [M_ENTRIES];
`ifdef DSA_PARITY
  logic [3:0]  parity_inject;
  logic [7:0]  parity_count;
  logic [31:0] parity_first;
`endif

  logic       matrix_hit;
  logic [2:0] matrix_camera;
  logic [6:0] matrix_index;

  // Matrix entries sit at 0x040 + 16c + 4r + k for r up to 2 only.
  assign matrix_camera = 3'(exec_addr[7:4] - 4'd4);
  assign matrix_index  = 7'(12 * matrix_camera) + 7'(exec_addr[3:0]);
  assign matrix_hit    = (exec_addr[11:8] == 4'd0) && (exec_addr[7:4] >= 4'd4) &&
                         (exec_addr[7:4] <= 4'd9) && (exec_addr[3:2] != 2'd3);

  assign write_strobe  = data_here && exec_write;
  assign write_value   = stage_data[1];
`ifdef DSA_PARITY
  assign config_addr   = (exec_addr == ADDR_BASE) ||
                         (exec_addr[11:2] == ADDR_LEVEL[11:2]) ||
                         (exec_addr == ADDR_INJECT) ||
                         matrix_hit;
`else
  assign config_addr   = (exec_addr == ADDR_BASE) ||
                         (exec_addr[11:2] == ADDR_LEVEL[11:2]) ||
                         matrix_hit;
`endif
  assign write_blocked = cfg_req || commit_pending;
  assign config_write  = write_strobe && config_addr && !write_blocked;

  always_comb begin
    read_value = 32'd0;
    if (exec_addr == ADDR_ID) begin
      read_value = ID_VALUE;
    end else if (exec_addr == ADDR_STATUS) begin
`ifdef DSA_PARITY
      read_value = {26'd0, parity_count != 8'd0, packet_dropped, copy_valid_seen, written,
                    write_dropped, commit_pending};
`else
      read_value = {27'd0, packet_dropped, copy_valid_seen, written, write_dropped,
                    commit_pending};
`endif
    end else if (exec_addr == ADDR_BASE) begin
      read_value = window_base;
    end else if (exec_addr[11:2] == ADDR_LEVEL[11:2]) begin
      read_value = {16'd0, level_size[exec_addr[1:0]]};
    end else if (matrix_hit) begin
      read_value = {16'd0, matrix[matrix_index]};
`ifdef DSA_PARITY
    end else if (exec_addr == ADDR_INJECT) begin
      read_value = {28'd0, parity_inject};
    end else if (exec_addr == ADDR_COUNT) begin
      read_value = {24'd0, parity_count};
    end else if (exec_addr == ADDR_FIRST) begin
      read_value = parity_first;
`endif
    end
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= packet_whole || data_here;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_here) begin
      ring_out_data <= header_out;
    end else if (exec_read) begin
      ring_out_data <= read_value;
    end else begin
      ring_out_data <= stage_data[1];
    end
  end

  // ==========================================================================
  // Status, commit and request
  // ==========================================================================

  // A request in flight survives the ring reset until its acknowledge is
  // seen, so the compute side never copies registers that are changing.
  // No request rises in a write cycle, so a write that lands with it is
  // never copied without a commit.
  logic request_rise;

  assign request_rise = !ring_rst && !ack_seen && !write_strobe &&
                        (commit_pending || (ask_seen && !written));

  always_ff @(posedge ring_clk) begin
    cfg_req <= cfg_req ? !ack_seen : request_rise;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      commit_pending <= 1'b0;
      write_dropped  <= 1'b0;
      written        <= 1'b0;
      default_hold   <= 1'b1;
    end else begin
      default_hold <= default_hold && cfg_req;
      if (write_strobe && (exec_addr == ADDR_COMMIT)) begin
        commit_pending <= 1'b1;
        written        <= 1'b0;
      end else begin
        if (cfg_req && ack_seen) begin
          commit_pending <= 1'b0;
        end
        if (config_write) begin
          written <= 1'b1;
        end
      end
      if (write_strobe && config_addr && write_blocked) begin
        write_dropped <= 1'b1;
      end else if (write_strobe && (exec_addr == ADDR_STATUS) && write_value[1]) begin
        write_dropped <= 1'b0;
      end
    end
  end

  // Packet-dropped flag: sticky, write 1 to clear. A drop and a clearing
  // write never fall in one cycle (the drop is decided on a run's first
  // word, the write on a packet's second), but where they would, the drop
  // wins and the flag stays set.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      packet_dropped <= 1'b0;
    end else if (run_dropped) begin
      packet_dropped <= 1'b1;
    end else if (write_strobe && (exec_addr == ADDR_STATUS) && write_value[4]) begin
      packet_dropped <= 1'b0;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  // Defaults load as soon as no transfer is in progress, which can be after
  // the ring reset has ended.
  assign load_defaults = (ring_rst || default_hold) && !cfg_req;

  logic base_clk;

  clock_gate u_cg_base (
    .clk         (ring_clk),
    .enable      (load_defaults || (config_write && (exec_addr == ADDR_BASE))),
    .test_enable (scan_en),
    .gclk        (base_clk)
  );

  always_ff @(posedge base_clk) begin
    window_base <= load_defaults ? 32'd0 : write_value;
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    logic        level_clk;
    logic [15:0] value;

    clock_gate u_cg_level (
      .clk         (ring_clk),
      .enable      (load_defaults || (config_write && (exec_addr == ADDR_LEVEL + 12'(l)))),
      .test_enable (scan_en),
      .gclk        (level_clk)
    );

    always_ff @(posedge level_clk) begin
      value <= load_defaults ? 16'd0 : write_value[15:0];
    end

    assign level_size[l] = value;
  end

  for (genvar c = 0; c < 6; c++) begin : g_camera
    for (genvar t = 0; t < 12; t++) begin : g_term
      localparam logic [11:0] ENTRY_ADDR = ADDR_M + 12'(16 * c + t);

      logic        entry_clk;
      logic [15:0] value;

      clock_gate u_cg_entry (
        .clk         (ring_clk),
        .enable      (load_defaults || (config_write && (exec_addr == ENTRY_ADDR))),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= load_defaults ? 16'd0 : write_value[15:0];
      end

      assign matrix[12*c + t] = value;
    end
  end
`ifdef DSA_PARITY

  logic inject_clk;

  clock_gate u_cg_inject (
    .clk         (ring_clk),
    .enable      (load_defaults || (config_write && (exec_addr == ADDR_INJECT))),
    .test_enable (scan_en),
    .gclk        (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    parity_inject <= load_defaults ? 4'd0 : write_value[3:0];
  end
`endif

  // Configuration bundle
  always_comb begin
    cfg_data[CFG_BASE_LSB +: 32] = window_base;
    for (int l = 0; l < LEVELS; l++) begin
      cfg_data[CFG_LEVEL_LSB + 16*l +: 16] = level_size[l];
    end
    for (int i = 0; i < M_ENTRIES; i++) begin
      cfg_data[CFG_M_LSB + 16*i +: 16] = matrix[i];
    end
`ifdef DSA_PARITY
    cfg_data[CFG_INJECT_LSB +: 4] = parity_inject;
`endif
  end

`ifdef DSA_PARITY
  // ==========================================================================
  // Parity status
  // ==========================================================================

  parity_status u_parity (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .scan_en       (scan_en),
    .clear_write   (write_strobe && (exec_addr == ADDR_STATUS) && write_value[5]),
    .clear_req     (parity_clear_req),
    .clear_ack     (parity_clear_ack),
    .snapshot_req  (parity_snapshot_req),
    .snapshot_data (parity_snapshot_data),
    .snapshot_ack  (parity_snapshot_ack),
    .error_count   (parity_count),
    .error_record  (parity_first)
  );

`endif
  // Invariants
  a_held_while_request: assert property (@(posedge ring_clk)
    disable iff ($isunknown(cfg_req))
    $changed(cfg_data) |-> !cfg_req);

endmodule
