# ============================================================================
# eco_paths.tcl: timing of the paths that the metal patch made
# ============================================================================

set corner $::env(CORNER)
set mode   $::env(MODE)
set out [open $::env(REPORT) a]

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(ODB)
read_spef $::env(SPEF)

# The SDC places its port budgets against the mean clock arrival, which it
# measures only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Ends and starts
# ----------------------------------------------------------------------------

# Every pin that the plan connects on a flop is an end, and the new flop
# is also a start.
set ends {}
set starts {}
set file [open $::env(ECO_PLAN)]
while {[gets $file line] >= 0} {
  if {[llength $line] != 3 || [string index $line 0] eq "#"} continue
  lassign $line name pin net
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
  if {$pin in {D SI}} {
    lappend ends "[$inst getName]/$pin"
  }
  if {$pin eq "QN" && [lsearch -exact $starts [$inst getName]] < 0} {
    lappend starts [$inst getName]
  }
}
close $file

proc slack_of {paths} {
  if {![llength $paths]} {
    return "unconstrained"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc start_of {paths} {
  if {![llength $paths]} {
    return "-"
  }
  return [get_full_name [get_property [lindex $paths 0] startpoint]]
}

foreach end $ends {
  set pin [get_pins $end]
  set setup [find_timing_paths -to $pin -path_delay max]
  set hold  [find_timing_paths -to $pin -path_delay min]
  puts $out [format "%-5s %-5s into  %-40s setup %8s  hold %8s  from %s" $corner $mode \
    [string map {\\ {}} $end] [slack_of $setup] [slack_of $hold] [string map {\\ {}} [start_of $hold]]]
}

foreach start $starts {
  set clock_pin [get_pins $start/CLK]
  foreach path_delay {max min} kind {setup hold} {
    foreach path [find_timing_paths -from $clock_pin -path_delay $path_delay -group_path_count 50 -endpoint_path_count 1] {
      puts $out [format "%-5s %-5s out   %-40s %s %8.1f" $corner $mode \
        [string map {\\ {}} [get_full_name [get_property $path endpoint]]] $kind [get_property $path slack]]
    }
  }
}
close $out
