# ============================================================================
# synth.tcl: gatesyn synthesis of taranto_dsa at the SS corner
# ============================================================================

set platform $::env(PLATFORM_DIR)
set libs     $platform/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries: LVT first (flops, clock buffers), then SLVT, then the SRAMs
# ----------------------------------------------------------------------------

foreach vt {LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO OA SIMPLE} {
    read_liberty $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $libs/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(SYNTH_MACROS) {
  read_lef $platform/lef/$macro.lef
}

# The layout swaps every flop for its SDFH twin, so flops without one are
# barred (DFFHQx4 has Q only), as are latches and set/reset flops. The scan
# flops and clock gates come only from the layout and the RTL wrappers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set defines {}
foreach define $::env(SYNTH_DEFINES) {
  lappend defines -define $define
}
read_rtl -top taranto_dsa -include $::env(RTL_DIR) {*}$defines {*}$::env(SYNTH_SOURCES)

# Registers keep their names, values and polarity, so that the sign-off
# equivalence and crossing checks pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The clock gates come from the clock_gate wrappers; some are held open
# during reset, so they are kept as placed.
set_dont_touch [get_cells -hierarchical *u_icg]

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -effort high
report_results
report_estimate > $::env(SYNTH_REPORTS)/estimate.txt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/cells.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/paths.txt
write_register_record -flat $::env(SYNTH_REPORTS)/registers.txt
write_netlist -flat $::env(SYNTH_NETLIST)
