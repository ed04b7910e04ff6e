# ============================================================================
# flow_checks.tcl: stop the flow on unsafe placed results
# ============================================================================

set results $::env(RESULTS_DIR)
set out     $::env(OUT)

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db [file join $results $::env(ODB)]

# A constraint that matches nothing only warns, so the mode's SDC is read
# with its messages kept, and such a warning stops the flow. The mode is
# then checked for unconstrained endpoints and unclocked registers. Each
# mode needs a session of its own, since exceptions add up across reads.
set failures {}
foreach sdc [list $::env(CHECK_SDC)] {
  set mode [file rootname [file tail $sdc]]
  set log $out/reports/flow_checks_$mode.log
  tee -file $log -quiet "read_sdc $sdc"
  tee -file $log -append -quiet "check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks"
  set handle [open $log]
  set listing ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {not found|no matching|matches nothing|Error} $line]} {
      lappend failures "$mode: $line"
    } elseif {[regexp {unconstrained|unclocked|no clock|loop} $line]} {
      set listing $line
    } elseif {$listing ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
      # Spare flops have their clock pins tied low on purpose.
      if {[regexp {^(spare_c\d+)_flop\d+/CLK$} $pin -> cluster]
          && [get_full_name [get_nets -of_objects [get_pins $pin]]] eq "${cluster}_low"} {
        continue
      }
      # An endpoint whose only bound is a set_max_delay with no hold check
      # (the asynchronous resets) is listed too, so it passes when a
      # setup path with a slack reaches it.
      set endpoint [get_pins $pin]
      tee -variable path -quiet [list report_checks -path_delay max -to $endpoint]
      if {![string match "*slack*" $path]} {
        lappend failures "$mode: $listing $pin"
      }
    } elseif {[string trim $line] ne ""} {
      set listing ""
    }
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Macros inside the core, on the grid, apart
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![string match *PLACED* [$inst getPlacementStatus]] && [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro: [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: [$inst getName] leaves the core"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macro: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
source $::env(FLOORPLAN_PLAN)
set planned [llength [dict get $plan macros]]
if {[llength $macros] != $planned} {
  lappend failures "macro: [llength $macros] macros placed, $planned expected"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} {
    lappend failures "supply: no net $net"
    continue
  }
  foreach term [$db_net getITerms] {
    incr connected($net)
  }
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply: $net $message"
  }
}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$term getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$term getMTerm] getName] unconnected"
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "FLOW CHECK FAIL $failure"
}
puts "flow checks: [llength $failures] failures"
if {[llength $failures] > 0} {
  exit 1
}
