# ============================================================================
# compact_plan_ir.tcl: static drop of a saved layout at given power
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(DEF)

# The layer resistances are given in the units of the flow's first library.
read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
source $platform/setRC.tcl
source $::env(ROOT_DIR)/flow/final_prepare.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Power of every instance
# ----------------------------------------------------------------------------

# Every instance gets a figure, zero where the file names none, so that no
# power comes from the timer's default activity.
set power [dict create]
set file [open $::env(POWER)]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] name watts
  dict set power $name $watts
}
close $file

set total 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  set watts [expr {[dict exists $power $plain] ? [dict get $power $plain] : 0.0}]
  set_pdnsim_inst_power -inst $name -power $watts
  set total [expr {$total + $watts}]
}
puts [format "Instance power: %.3f mW" [expr {$total * 1e3}]]

# ----------------------------------------------------------------------------
# Each rail from its pads
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(OUT)/$net.sources.csv \
    -voltage_file $::env(OUT)/$net.voltage.csv
}
