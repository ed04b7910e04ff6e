# ============================================================================
# report.tcl: DEF, timing and cell figures of a saved stage
# ============================================================================

set stage   $::env(STAGE)
set results $::env(RESULTS_DIR)
set out     $::env(OUT)

# ----------------------------------------------------------------------------
# Design at both corners
# ----------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $results/$::env(ODB)
read_sdc $results/$::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

write_def $out/$stage.def

# ----------------------------------------------------------------------------
# Parasitics of the stage
# ----------------------------------------------------------------------------

# Both corners share the one set of extraction rules that the kit has.
switch $stage {
  floorplan {}
  place {
    estimate_parasitics -placement
  }
  cts {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  route {
    # The timer's first reading straight after extraction is stale, so the
    # parasitics go through a SPEF file.
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/reports/route.spef
    foreach corner {slow fast} {
      read_spef -corner $corner $out/reports/route.spef
    }
  }
  final {
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
      read_spef -corner $corner $results/6_final.spef
    }
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set cells 0
set slvt 0
set flops 0
set area 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $size}]
    continue
  }
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  if {[string match TAPCELL* $name]} {
    set area [expr {$area + $size}]
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[string match *_SL $name]} { incr slvt }
  if {[regexp {^(SDF|DFF)} $name]} { incr flops }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set report [open $out/reports/$stage.txt w]
puts $report "stage        $stage"
puts $report "cells        $cells"
puts $report "flops        $flops"
puts $report "slvt_pct     [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts $report "cell_area    [format %.1f $area]"
puts $report "macro_area   [format %.1f $macros]"
puts $report "core_area    [format %.1f $core_area]"
puts $report "utilization  [format %.3f [expr {($area + $macros) / $core_area}]]"
foreach corner {slow fast} {
  puts $report "wns_$corner     [format %.1f [worst_slack -max -corner $corner]]"
  puts $report "tns_$corner     [format %.1f [total_negative_slack -max -corner $corner]]"
  puts $report "hold_$corner    [format %.1f [worst_slack -min -corner $corner]]"
}
close $report

report_checks -path_delay max -corner slow -group_path_count 20 -format end > $out/reports/$stage.ends.txt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew input_pin} -digits 1 > $out/reports/$stage.paths.txt
