# ============================================================================
# shift.sdc: scan shift mode constraints, ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# Shift runs at 100 MHz in both grades, but the delay bounds on crossings
# and asynchronous inputs are one functional compute period. That period in
# ps is CLK_PERIOD_PS from the environment, which the 1.1 GHz grade's flow
# and sign-off modes set to 909, else the 1.0 GHz grade's 1000.
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
} else {
  set clk_period 1000
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The tester holds scan_en and test_mode high for the whole shift, so every
# scan flop takes its chain input and each reset follows its port.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports by interface
# ----------------------------------------------------------------------------

set query_in      [get_ports {q_valid q_last q_data[*]}]
set query_out     [get_ports q_ready]
set fill_in       [get_ports {fill_valid fill_desc fill_last fill_addr[*] fill_data[*]}]
set fill_out      [get_ports fill_ready]
set output_in     [get_ports out_ready]
set output_out    [get_ports {out_valid out_last out_hits[*] out_data[*]}]
set pass_in       [get_ports act_w_data[*]]
set pass_out      [get_ports act_e_data[*]]
set ring_in       [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out      [get_ports {ring_out_valid ring_out_data[*]}]
set clock_reset   [get_ports {clk rst_n ring_clk ring_rst_n}]
set scan_in       [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_out      [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_scan_in  [get_ports scan_in[7]]
set ring_scan_out [get_ports scan_out[7]]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

foreach ports [list $clock_reset $query_in $fill_in $output_in $pass_in $ring_in $scan_in $ring_scan_in] {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $ports
}
foreach ports [list $query_out $fill_out $output_out $pass_out $ring_out $scan_out $ring_scan_out] {
  set_load 5 $ports
}

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they carry twice the derate.
# The pattern takes whichever masters the configuration loads (the bank
# parity derivative's banks are fakeram7_256x34).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fake*]

# ----------------------------------------------------------------------------
# clk interfaces, budgets from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

# The functional ports keep their budgets, which the 10 ns period meets with
# room to spare.

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]

# query stream
set_input_delay  {*}$compute -max 400 $query_in
set_input_delay  {*}$compute -min 0   $query_in
set_output_delay {*}$compute -max 400 $query_out
set_output_delay {*}$compute -min 0   $query_out

# fill stream
set_input_delay  {*}$compute -max 450 $fill_in
set_input_delay  {*}$compute -min 0   $fill_in
set_output_delay {*}$compute -max 450 $fill_out
set_output_delay {*}$compute -min 0   $fill_out

# output stream
set_input_delay  {*}$compute -max 400 $output_in
set_input_delay  {*}$compute -min 0   $output_in
set_output_delay {*}$compute -max 400 $output_out
set_output_delay {*}$compute -min 0   $output_out

# pass-through bus, west in and east out
set_input_delay  {*}$compute -max 550 $pass_in
set_input_delay  {*}$compute -min 0   $pass_in
set_output_delay {*}$compute -max 550 $pass_out
set_output_delay {*}$compute -min 0   $pass_out

# scan chains 0 to 6
set_input_delay  {*}$compute -max 4000 $scan_in
set_input_delay  {*}$compute -min 0    $scan_in
set_output_delay {*}$compute -max 4000 $scan_out
set_output_delay {*}$compute -min 0    $scan_out

# ----------------------------------------------------------------------------
# ring_clk interface
# ----------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set_input_delay  {*}$ring -max 4000 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# scan chain 7
set_input_delay  {*}$ring -max 4000 $ring_scan_in
set_input_delay  {*}$ring -min 0    $ring_scan_in
set_output_delay {*}$ring -max 4000 $ring_scan_out
set_output_delay {*}$ring -min 0    $ring_scan_out

# ----------------------------------------------------------------------------
# Crossings and asynchronous resets
# ----------------------------------------------------------------------------

# The configuration handshake (cfg_req, cfg_ack, cfg_ask, copy_valid) enters
# two-flop bit_sync stages, and cfg_data is held stable while cfg_req is high,
# so each crossing needs only a bound on its delay.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Held data and synchronized levels have no hold relation across the clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Both resets are asserted asynchronously at their ports and reach the
# registers through reset_sync, so they get a bound and no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to [all_registers -data_pins]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
