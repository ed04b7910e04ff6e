// ============================================================================
// bank_read_check.sv: feature bank reads no word three cycles running
// ============================================================================

// A bank read serves one granted word of one port. A port moves to the next
// channel group, which is part of the row, at every word, and its words are
// at least two cycles apart at every LANES. So two ports can read one word in
// two cycles running, but never in three.

module bank_read_check (
  input logic       clk,
  input logic       enable,
  input logic       write,
  input logic [7:0] address
);

  logic       read;
  logic [1:0] read_before    = 2'b00;
  logic [7:0] address_before [2];
  logic [1:0] idle_count     = 2'd0;
  logic       armed          = 1'b0;

  assign read = enable && !write;

  // Read history
  always_ff @(posedge clk) begin
    read_before       <= {read_before[0], read};
    address_before[1] <= address_before[0];
    address_before[0] <= address;
  end

  // A reset holds the bank disabled for several cycles, so judging starts
  // after two idle cycles and a random start is never judged.
  always_ff @(posedge clk) begin
    if (enable) begin
      idle_count <= 2'd0;
    end else if (idle_count != 2'd2) begin
      idle_count <= idle_count + 2'd1;
    end
    if (idle_count == 2'd2) begin
      armed <= 1'b1;
    end
  end

  a_bank_word_rate: assert property (@(posedge clk)
    !(armed && read && (read_before == 2'b11)
      && (address == address_before[0]) && (address == address_before[1])))
    else $error("row %0d read in three cycles running", $sampled(address));

endmodule

// Bound to the wrapper, whose clk is the ungated clock, because the macro's
// own clock stops with its enable and would never arm the check.
bind bank_ram bank_read_check u_bank_read_check (
  .clk     (clk),
  .enable  (enable),
  .write   (write),
  .address (address)
);

// The macros are bound too, because a flattened netlist keeps the macros but
// not their wrappers. Their clock pins are gated, so these instances take the
// bench's clock by name. In the RTL every bank is therefore checked twice, and
// in the parity derivative, whose bank is two 256x34 macros, three times.
bind fakeram_256x64 bank_read_check u_bank_read_check (
  .clk     (taranto_dsa_tb.clk),
  .enable  (ce_in),
  .write   (we_in),
  .address (addr_in)
);

bind fakeram7_256x34 bank_read_check u_bank_read_check (
  .clk     (taranto_dsa_tb.clk),
  .enable  (ce_in),
  .write   (we_in),
  .address (addr_in)
);
