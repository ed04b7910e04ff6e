# ============================================================================
# macro_branch.tcl: macro clock gates re-tapped high in the built clk tree
# ============================================================================

# Built as skew by the tree builder, the macro clock lead made it delay
# every register through chains of single-load buffers. The tree is built
# without the lead, and each group of macro clock gates then gets a branch
# buffer of its own, tapped from the trunk where its macro pins arrive
# MACRO_BRANCH_LEAD ps ahead of the mean register arrival. Buffers left
# without loads are removed, and timing repair follows.

set lead           $::env(MACRO_BRANCH_LEAD)
set tolerance      5.0
set tries          16
set tap_delay      25.0
set group_reach    40.0
set branch_cell    BUFx4_ASAP7_75t_L
set chain_cells    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set branch_limit   3
set branch_buffers 0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set compute_clock [[$block findBTerm clk] getNet]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Latest arrival over the loaded corners (the slow one), in ps
proc arrival {iterm} {
  set value [get_property [sta_pin $iterm] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [expr {double($value)}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# The clk tree above the clock gates, and its registers
# ----------------------------------------------------------------------------

# Taps are the nets driven by the port or by a tree buffer above the gates,
# each with the arrival at its driver and the depth it gives a gate.
set taps {}
set register_arrivals {}
set queue [list [list $compute_clock 0]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net depth
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set at 0.0
    set box [[$block findBTerm clk] getBBox]
    set where [list [$box xCenter] [$box yCenter]]
  } else {
    set at [arrival $driver]
    set box [[$driver getInst] getBBox]
    set where [list [$box xCenter] [$box yCenter]]
  }
  dict set taps [$net getName] [list $net $at $depth $where]
  foreach load [loads_of $net] {
    set inst [$load getInst]
    if {[is_buffer $inst]} {
      lappend queue [list [[$inst getFirstOutput] getNet] [expr {$depth + 1}]]
    } elseif {[is_gate $inst]} {
      # registers behind a gate
      set below [list [[$inst findITerm GCLK] getNet]]
      while {[llength $below]} {
        set below [lassign $below gated]
        foreach sink [loads_of $gated] {
          set sink_inst [$sink getInst]
          if {[is_buffer $sink_inst]} {
            lappend below [[$sink_inst getFirstOutput] getNet]
          } elseif {[[$sink_inst getMaster] isSequential] && ![[$sink_inst getMaster] isBlock]} {
            lappend register_arrivals [arrival $sink]
          }
        }
      }
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend register_arrivals [arrival $load]
    }
  }
}
if {[llength $register_arrivals] == 0} {
  error "no register on the clk tree"
}
set register_mean [mean $register_arrivals]
set target [expr {$register_mean - $lead}]

# ----------------------------------------------------------------------------
# Macro clock gates: the gate above each macro clock pin
# ----------------------------------------------------------------------------

set source_file $::env(FLOORPLAN_PLAN)
source $source_file
set planned [llength [dict get $plan macros]]
set gates {}
set macro_pins 0
foreach inst [get_cells -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [[$block findInst [get_full_name $inst]] findITerm [lindex [split [get_full_name $pin] /] end]]
    incr macro_pins
    set driver [driver_of [$iterm getNet]]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "NULL" || ![is_gate [$driver getInst]]} {
      error "macro clock pin [get_full_name $pin] has no clock gate above it"
    }
    dict lappend gates [[$driver getInst] getName] $iterm
  }
}
if {[dict size $gates] == 0 || [llength [get_cells -filter "ref_name =~ fake*" *]] != $planned} {
  error "expected $planned macros with clock gates, found [dict size $gates] gates"
}

# A gate is moved only if everything behind it is a macro clock pin.
dict for {name pins} $gates {
  set below [list [[[$block findInst $name] findITerm GCLK] getNet]]
  while {[llength $below]} {
    set below [lassign $below net]
    foreach sink [loads_of $net] {
      set sink_inst [$sink getInst]
      if {[is_buffer $sink_inst]} {
        lappend below [[$sink_inst getFirstOutput] getNet]
      } elseif {![[$sink_inst getMaster] isBlock]} {
        error "macro clock gate $name also clocks [$sink_inst getName]"
      }
    }
  }
}

puts [format "Macro branch: %d clk registers at a mean %.1f ps, macro pins due at %.1f ps (lead %s ps)" \
  [llength $register_arrivals] $register_mean $target $lead]

# ----------------------------------------------------------------------------
# Re-tap each gate
# ----------------------------------------------------------------------------

proc pins_mean {pins} {
  set values {}
  foreach iterm $pins {
    lappend values [arrival $iterm]
  }
  return [mean $values]
}

proc gate_depth {gate} {
  set depth 0
  set driver [driver_of [[$gate findITerm CLK] getNet]]
  while {$driver ne "NULL"} {
    incr depth
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  return $depth
}

# A net left without loads loses its driving buffer, up the branch.
set removed 0
proc prune {net} {
  upvar 1 taps taps removed removed
  while {[llength [loads_of $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    set above [[$inst findITerm A] getNet]
    dict unset taps [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
}

# Pin places of each tap net, so that a branch starts next to the net
proc pin_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend places [list [$box xCenter] [$box yCenter]]
  }
  return $places
}

proc nearest {places x y} {
  set best {}
  foreach place $places {
    lassign $place px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return $best
}

proc remove_buffer {buffer} {
  set feed [[$buffer findITerm A] getNet]
  set branch [[$buffer getFirstOutput] getNet]
  foreach load [loads_of $branch] {
    $load disconnect
    $load connect $feed
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $branch
}

proc cluster_miss {clusters index target} {
  set pins {}
  foreach name [dict get [lindex $clusters $index] gates] {
    lappend pins {*}[dict get $::macro_branch_pins $name]
  }
  return [expr {[pins_mean $pins] - $target}]
}

# Gates within group_reach of a group's first gate share its branch.
set ::macro_branch_pins $gates
set clusters {}
dict for {name pins} $gates {
  set box [[$block findInst $name] getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set joined 0
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    set cluster [lindex $clusters $index]
    lassign [dict get $cluster seed] sx sy
    if {(abs($x - $sx) + abs($y - $sy)) / double($dbu) <= $group_reach} {
      dict lappend cluster gates $name
      lset clusters $index $cluster
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend clusters [dict create seed [list $x $y] gates [list $name]]
  }
}

set depths_before {}
foreach name [dict keys $gates] {
  dict set depths_before $name [gate_depth [$block findInst $name]]
}

set errors {}
for {set index 0} {$index < [llength $clusters]} {incr index} {
  set members [dict get [lindex $clusters $index] gates]
  set clock_pins {}
  set sta_pins {}
  set old_nets {}
  set wanted {}
  set xs {}
  set ys {}
  foreach name $members {
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    lappend clock_pins $clock_pin
    lappend sta_pins [sta_pin $clock_pin]
    lappend old_nets [[$clock_pin getNet] getName]
    lappend wanted [expr {[arrival $clock_pin] - ([pins_mean [dict get $gates $name]] - $target)}]
    set box [$gate getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set old_miss [cluster_miss $clusters $index $target]
  set wanted [mean $wanted]
  set cx [expr {round([mean $xs])}]
  set cy [expr {round([mean $ys])}]

  # Candidate taps, each timed with the branch buffer beside the tap's
  # nearest pin, so the trunk carries one more input and no long wire
  set ranked {}
  dict for {tap_name tap} $taps {
    lassign $tap net at depth where
    if {$at > $wanted + $tolerance} {
      continue
    }
    lassign [nearest [pin_places $net] $cx $cy] distance px py
    set distance [expr {double($distance) / $dbu}]
    lappend ranked [list [expr {abs($wanted - $at - $tap_delay) + 0.05 * $distance}] $tap_name $distance $px $py]
  }
  set ranked [lsort -real -index 0 $ranked]
  if {[llength $ranked] == 0} {
    error "macro clock gates $members: no tap arrives by $wanted ps"
  }
  set first_net [[lindex $clock_pins 0] getNet]
  foreach clock_pin [lrange $clock_pins 1 end] {
    $clock_pin disconnect
    $clock_pin connect $first_net
  }
  set buffer [insert_buffer -buffer_cell $branch_cell -load_pins $sta_pins \
    -location [list [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]] \
    -buffer_name macro_branch -net_name macro_branch]
  set branch [$block findInst [get_full_name $buffer]]
  set branch_input [$branch findITerm A]
  incr branch_buffers

  # The closest candidate that is not late wins, and a branch still early
  # gets another buffer at its gates.
  set best {}
  set tried 0
  foreach candidate $ranked {
    if {$tried >= $tries && $best ne ""} {
      break
    }
    incr tried
    lassign $candidate cost tap_name distance px py
    $branch_input disconnect
    $branch_input connect [lindex [dict get $taps $tap_name] 0]
    $branch setLocation $px $py
    estimate_parasitics -placement
    set miss [cluster_miss $clusters $index $target]
    if {$miss > $tolerance} {
      continue
    }
    set score [expr {$miss > -$tolerance ? abs($miss) : 1000 - $miss}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $tap_name $distance $px $py]
    }
  }
  if {$best eq ""} {
    error "macro clock gates $members: every tap is late"
  }
  lassign $best score tap_name distance px py
  $branch_input disconnect
  $branch_input connect [lindex [dict get $taps $tap_name] 0]
  $branch setLocation $px $py
  estimate_parasitics -placement
  set miss [cluster_miss $clusters $index $target]
  set added 1
  while {$miss < -$tolerance && $added < $branch_limit} {
    set choice {}
    foreach cell $chain_cells {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $sta_pins \
        -location [list [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]] \
        -buffer_name macro_branch -net_name macro_branch]
      estimate_parasitics -placement
      set next [cluster_miss $clusters $index $target]
      remove_buffer [$block findInst [get_full_name $buffer]]
      if {abs($next) < abs($miss) && ($choice eq "" || abs($next) < abs([lindex $choice 1]))} {
        set choice [list $cell $next]
      }
    }
    if {$choice eq ""} {
      estimate_parasitics -placement
      break
    }
    insert_buffer -buffer_cell [lindex $choice 0] -load_pins $sta_pins \
      -location [list [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]] \
      -buffer_name macro_branch -net_name macro_branch
    estimate_parasitics -placement
    set miss [cluster_miss $clusters $index $target]
    incr added
    incr branch_buffers
  }
  foreach net_name [lsort -unique $old_nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      prune $net
    }
  }
  estimate_parasitics -placement
  lappend errors [cluster_miss $clusters $index $target]
  puts [format "  %d gates, %s: macro pins %+.1f -> %+.1f ps from the target, tap %s, branch %.1f um, %d buffers" \
    [llength $members] [lindex $members 0] $old_miss [lindex $errors end] $tap_name $distance $added]
}

set depths_after {}
foreach name [dict keys $gates] {
  dict set depths_after $name [gate_depth [$block findInst $name]]
}
set depths_before [dict values $depths_before]
set depths_after [dict values $depths_after]

detailed_placement
check_placement
estimate_parasitics -placement

puts [format "Macro branch: %d gates moved, mean depth %.2f -> %.2f, macro pins off the target by %.1f to %.1f ps, %d branch buffers added, %d tree buffers removed" \
  [dict size $gates] [mean $depths_before] [mean $depths_after] \
  [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors] $branch_buffers $removed]
foreach miss $errors {
  if {abs($miss) > 2 * $tolerance} {
    puts "Warning: a macro clock gate's pins miss the target by [format %.1f $miss] ps"
  }
}

source [file join [file dirname [info script]] clock_repair.tcl]
