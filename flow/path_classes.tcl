# ============================================================================
# path_classes.tcl: worst setup slack at SS by class of path
# ============================================================================

set stage   $::env(STAGE)
set results $::env(RESULTS_DIR)
set report  $::env(CLASS_REPORT)
set started [clock milliseconds]
file delete -force $report

# ----------------------------------------------------------------------------
# Design at the slow corner
# ----------------------------------------------------------------------------

set stage_files {place 3_place cts 4_cts route 5_route final 6_final}
if {![dict exists $stage_files $stage]} {
  error "unknown stage '$stage', expected one of [dict keys $stage_files]"
}
set database    $results/[dict get $stage_files $stage].odb
set constraints $results/[dict get $stage_files $stage].sdc
foreach file [list $database $constraints] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $database
read_sdc $constraints
source $::env(PLATFORM_DIR)/setRC.tcl

# The layout flow leaves scan_en and test_mode free for shift hold repair,
# so they are held at 0 again as the func mode has them.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Parasitics of the stage
# ----------------------------------------------------------------------------

switch $stage {
  place {
    estimate_parasitics -placement
  }
  cts {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  route {
    # The stage report's extraction is taken when it is newer than the
    # routed database, else the design is extracted into a file of its own.
    set_propagated_clock [all_clocks]
    set spef $::env(OUT)/reports/route.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
      set spef $::env(OUT)/reports/route.classes.spef
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      write_spef $spef
    }
    read_spef -corner slow $spef
  }
  final {
    set_propagated_clock [all_clocks]
    read_spef -corner slow $results/6_final.spef
  }
}

# ----------------------------------------------------------------------------
# Worst path of every endpoint
# ----------------------------------------------------------------------------

# Func mode only, so shift mode is not in this report.
set path_limit [sta::endpoint_count]
set end_clock  [dict create]
set end_slack  [dict create]
set worst_path [dict create]
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count $path_limit -endpoint_path_count 1] {
  set name  [get_full_name [$end pin]]
  set slack [get_property $end slack]
  if {[dict exists $end_slack $name] && [dict get $end_slack $name] <= $slack} {
    continue
  }
  set clock [$end target_clk]
  dict set end_clock $name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
  dict set end_slack $name $slack
  dict set worst_path $name $end
}

set clk_ends  [dict create]
set ring_ends [dict create]
dict for {name clock} $end_clock {
  switch $clock {
    clk      { dict set clk_ends $name 1 }
    ring_clk { dict set ring_ends $name 1 }
    default  { error "endpoint $name is captured by '$clock', neither clk nor ring_clk" }
  }
}

# ----------------------------------------------------------------------------
# Endpoint sets
# ----------------------------------------------------------------------------

proc clk_names {names} {
  global clk_ends
  set found {}
  foreach name $names {
    if {[dict exists $clk_ends $name]} {
      lappend found $name
    }
  }
  return $found
}

proc names_matching {args} {
  global clk_ends
  set found {}
  foreach name [dict keys $clk_ends] {
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

# A class of paths from a start set times each endpoint by its worst path
# from that set, so that its row shows the class's own paths.
set class_from [dict create]
set class_path [dict create]

proc paths_from {objects} {
  global path_limit clk_ends
  set paths [dict create]
  foreach end [find_timing_paths -from $objects -path_delay max -corner slow -group_path_count $path_limit -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    if {[dict exists $clk_ends $name]} {
      dict set paths $name $end
    }
  }
  return $paths
}

proc timed_from {label objects} {
  global class_from class_path
  set paths [paths_from $objects]
  dict set class_from $label $objects
  dict set class_path $label $paths
  return [dict keys $paths]
}

proc pin_names {cells} {
  set names {}
  foreach pin [get_pins -of_objects $cells] {
    lappend names [get_full_name $pin]
  }
  return [clk_names $names]
}

proc macros {master hierarchy} {
  set found {}
  foreach cell [get_cells -hierarchical * -filter "ref_name =~ $master"] {
    if {[string match $hierarchy [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {$found eq ""} {
    error "no $master in $hierarchy"
  }
  return $found
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Rows in the order of the table, each with its endpoint set. An endpoint
# goes to the first row that holds it, but the scan row is served first.
set classes [list]

# u_smp.g_port[*].u_acc.g_lane[*].u_lane.product*
lappend classes "lane select and multiply" \
  [names_matching {u_smp.g_port\[*\].u_acc.g_lane\[*\].u_lane.product*}]

# u_smp.g_port[*].u_acc.*
lappend classes "lane accumulate" \
  [names_matching {u_smp.g_port\[*\].u_acc.*}]

# u_smp.g_port[*].u_weights*
lappend classes "corner weights" \
  [names_matching {u_smp.g_port\[*\].u_weights*}]

# u_smp.u_col[*].u_bank_*.u_clock_gate*/ENA, u_prep.u_ctx.u_ctx*.u_*_gate*/ENA
# The macro clock gates are checked at their own clock pins, which the tree
# clocks ahead of the macro clock pins.
lappend classes "macro gate enables" \
  [names_matching {u_smp.u_col\[*\].u_bank_*.u_clock_gate*/ENA} {u_prep.u_ctx.u_ctx*.u_*_gate*/ENA}]

# from u_prep.u_ctx fakeregfile_128x64, and into their pins
set context_macros [macros fakeregfile_128x64 u_prep.u_ctx.*]
lappend classes "context read" \
  [concat [timed_from "context read" $context_macros] [pin_names $context_macros]]

# from the u_smp.* fan-in of u_smp.u_arb.* to the reach of u_smp.u_arb.*
# The grant is a function of the priority register, so the endpoints that
# this register reaches in one cycle are the grant's. The paths start at the
# register's own fan-in in u_smp (requests, bank masks, priority), which
# leaves out the reset synchronizer.
set arbiter_cells [get_cells {u_smp.u_arb.*}]
if {$arbiter_cells eq ""} {
  error "no register in u_smp.u_arb"
}
set arbiter_ends [names_matching {u_smp.u_arb.*}]
set arbiter_data {}
foreach name $arbiter_ends {
  if {![string match */SI $name]} {
    lappend arbiter_data [[dict get $worst_path $name] pin]
  }
}
set grant_inputs {}
foreach pin [get_fanin -to $arbiter_data -startpoints_only] {
  if {[string match u_smp.* [get_full_name $pin]]} {
    lappend grant_inputs $pin
  }
}
set grant_reach [dict keys [paths_from $arbiter_cells]]
timed_from "arbiter grant and stall" $grant_inputs
lappend classes "arbiter grant and stall" \
  [concat $grant_reach $arbiter_ends]

# from u_smp.u_col[*] bank macros
set bank_macros [macros fakeram* u_smp.u_col*]
lappend classes "bank read to corners" \
  [timed_from "bank read to corners" $bank_macros]

# into u_smp.u_col[*] bank macro pins
lappend classes "bank inputs" \
  [pin_names $bank_macros]

# u_pass.*
lappend classes "pass-through" \
  [names_matching {u_pass.*}]

# from all_inputs -no_clocks, and into all_outputs
set outputs {}
foreach port [all_outputs] {
  lappend outputs [get_full_name $port]
}
lappend classes "port paths" \
  [concat [timed_from "port paths" [all_inputs -no_clocks]] [clk_names $outputs]]

# */SI
# The SE pins are held at 0, so these setup checks are not sensitized in func.
lappend classes "scan data in" \
  [names_matching */SI]

lappend classes "other" \
  [dict keys $clk_ends]

set labels [dict keys $classes]
set order  [linsert [lsearch -all -inline -not -exact $labels "scan data in"] 0 "scan data in"]

# ----------------------------------------------------------------------------
# Endpoints by class
# ----------------------------------------------------------------------------

set members [dict create]
set owner   [dict create]
foreach label $order {
  set names [dict get $classes $label]
  if {$names eq "" && $label ne "other"} {
    error "class '$label' matches no clk endpoint"
  }
  dict set members $label {}
  foreach name $names {
    if {![dict exists $owner $name]} {
      dict set owner $name $label
      dict lappend members $label $name
    }
  }
  if {[dict get $members $label] eq "" && $label ne "other"} {
    error "class '$label' keeps no endpoint: every match is in an earlier class"
  }
}

set total [dict size $clk_ends]
set sum 0
dict for {label names} $members {
  incr sum [llength $names]
}
if {$sum != $total} {
  error "class rows hold $sum endpoints, but clk has $total"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

proc end_path {label name} {
  global class_path worst_path
  if {[dict exists $class_path $label $name]} {
    return [dict get $class_path $label $name]
  }
  return [dict get $worst_path $name]
}

proc summary {label names} {
  set worst ""
  set worst_slack 0.0
  set below 0
  foreach name $names {
    set slack [get_property [end_path $label $name] slack]
    if {$slack < 10.0} {
      incr below
    }
    if {$worst eq "" || $slack < $worst_slack} {
      set worst $name
      set worst_slack $slack
    }
  }
  return [list [llength $names] $worst $worst_slack $below]
}

proc row {channel label names} {
  lassign [summary $label $names] count worst worst_slack below
  set start [get_full_name [[end_path $label $worst] startpoint]]
  puts $channel [format "%-24s %9d %9.1f %10d  %s  %s" $label $count $worst_slack $below $start $worst]
}

set table [open $report w]
puts $table [format "%-12s %s" stage $stage]
puts $table [format "%-12s %s" database [file tail $database]]
puts $table [format "%-12s %s" corner slow]
puts $table [format "%-12s %s" mode func]
puts $table [format "%-12s %.0f ps" clk [get_property [get_clocks clk] period]]
puts $table [format "%-12s %.0f ps" ring_clk [get_property [get_clocks ring_clk] period]]
puts $table ""
puts $table [format "%-24s %9s %9s %10s  %s  %s" class endpoints worst_ps below_10ps startpoint endpoint]
foreach label $labels {
  row $table $label [dict get $members $label]
}
row $table "clk total" [dict keys $clk_ends]
puts $table ""
row $table "ring_clk" [dict keys $ring_ends]
close $table

# ----------------------------------------------------------------------------
# Worst path of each class
# ----------------------------------------------------------------------------

set rule [string repeat - 76]
dict set members ring_clk [dict keys $ring_ends]
foreach label [concat $labels ring_clk] {
  lassign [summary $label [dict get $members $label]] count worst
  set pin [[end_path $label $worst] pin]
  set table [open $report a]
  puts $table "\n$rule\n$label\n$rule"
  close $table
  if {[dict exists $class_path $label $worst]} {
    report_checks -path_delay max -corner slow -from [dict get $class_from $label] -to $pin \
      -fields {fanout capacitance slew} -digits 1 >> $report
  } else {
    report_checks -path_delay max -corner slow -to $pin -fields {fanout capacitance slew} -digits 1 >> $report
  }
}

puts "path classes: $total clk endpoints, [dict size $ring_ends] ring_clk endpoints, [expr {[clock milliseconds] - $started}] ms"
