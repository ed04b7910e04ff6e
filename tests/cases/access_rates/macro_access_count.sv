// ============================================================================
// macro_access_count.sv: clock edges and accesses at one macro wrapper
// ============================================================================

`timescale 1ns/1ps

// Names that the bind target lacks must fail the build, not become
// undriven implicit nets.
`default_nettype none

module macro_access_count (
  input logic clk,
  input logic reset_n,
  input logic read_enable,
  input logic write_enable,
  input logic read_clock,
  input logic write_clock
);

  logic in_run       = 1'b0;
  int   total_cycles = 0;
  int   run_cycles   = 0;
  int   reads        = 0;
  int   writes       = 0;
  int   accesses     = 0;
  int   read_pulses  = 0;
  int   write_pulses = 0;
  real  start_ns     = 0.0;

  // Run window
  // The window opens at the first rising edge after the power-on reset is
  // released and stays open to the end, so a later reset inside a run is
  // counted as run time.
  always @(posedge clk) begin
    total_cycles = total_cycles + 1;
    if (!in_run && reset_n === 1'b1) begin
      in_run   = 1'b1;
      start_ns = $realtime;
    end
    if (in_run) begin
      run_cycles = run_cycles + 1;
      reads      = reads + (read_enable === 1'b1);
      writes     = writes + (write_enable === 1'b1);
      accesses   = accesses + (read_enable === 1'b1 || write_enable === 1'b1);
    end
  end

  // Pulses at the macro clock pins
  always @(posedge read_clock) begin
    read_pulses = read_pulses + 1;
  end

  always @(posedge write_clock) begin
    write_pulses = write_pulses + 1;
  end

  final begin
    $display("ACCESS %m total_cycles %0d run_cycles %0d reads %0d writes %0d accesses %0d read_pulses %0d write_pulses %0d start_ns %0.3f end_ns %0.3f",
             total_cycles, run_cycles, reads, writes, accesses, read_pulses, write_pulses, start_ns, $realtime);
  end

endmodule

// A feature bank has one clock pin, so both pulse counts come from it.
bind bank_ram macro_access_count u_access_count (
  .clk          (clk),
  .reset_n      ($root.taranto_dsa_tb.rst_n),
  .read_enable  (enable && !write),
  .write_enable (enable && write),
  .read_clock   (ram_clk),
  .write_clock  (ram_clk)
);

bind ctx_regfile macro_access_count u_access_count (
  .clk          (clk),
  .reset_n      ($root.taranto_dsa_tb.rst_n),
  .read_enable  (rd_en),
  .write_enable (wr_en),
  .read_clock   (read_clk),
  .write_clock  (write_clk)
);

`default_nettype wire
