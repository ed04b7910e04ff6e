# ============================================================================
# compact_plan_spares.tcl: spare clusters of a placement at given pitches
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# The placement's own clusters are taken out, and the flow's spare plan is
# run again at the pitches given in SPARE_PITCH_X and SPARE_PITCH_Y.
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
puts "Spares removed: $removed"

if {[catch {source $::env(ROOT_DIR)/flow/spares.tcl} message]} {
  puts "Spare plan stopped: $message"
}

foreach inst [$block getInsts] {
  if {[string match spare_c*_tie [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts [format "Cluster %s %.2f %.2f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
