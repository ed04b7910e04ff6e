# ============================================================================
# scan_restitch.tcl: scan chains reordered by clock leaf after the tree
# ============================================================================

# Shift paths run from QN straight to SI, so a step between two branches of
# the tree holds only if the launching branch is not the earlier one. Each
# chain keeps its flops and its ends, and is walked leaf net by leaf net,
# the latest leaf first, and within a leaf from flop to nearest flop. Every
# step then goes to a leaf that is reached no later than the one it leaves.

set block [ord::get_db_block]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

# Members of each chain, from the listing that the stitch after global
# placement wrote
set members {}
set listing [open $::env(RESULTS_DIR)/scan_chains.txt]
while {[gets $listing line] >= 0} {
  if {[string match "#*" $line]} continue
  if {[lindex $line 0] eq "chain"} {
    set index [lindex $line 1]
    dict set members $index {}
    continue
  }
  set inst [$block findInst $line]
  if {$inst eq "NULL"} {
    error "scan flop $line of chain $index is not in the design"
  }
  dict lappend members $index $inst
}
close $listing

# The pin that takes the chain's last bit towards its scan output: the port
# itself, or the input of the first buffer or inverter that repair put
# before it
proc chain_tail {port_out} {
  set net [$port_out getNet]
  set tail $port_out
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "[$port_out getName] has no driver"
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return $tail
    }
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      error "[$port_out getName] is driven through [$inst getName] ($master)"
    }
    set tail [$inst findITerm A]
    set net [$tail getNet]
  }
}

proc location {inst} {
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  return [list $x $y]
}

# ----------------------------------------------------------------------------
# Order by leaf arrival
# ----------------------------------------------------------------------------

proc leaf_order {flops} {
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }

  set ranked {}
  dict for {net members} $leaves {
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    }
    lappend ranked [list [expr {$sum / [llength $members]}] $members]
  }

  set order {}
  set here ""
  foreach leaf [lsort -real -decreasing -index 0 $ranked] {
    set left [lindex $leaf 1]
    if {$here eq ""} {
      set here [location [lindex $left 0]]
    }
    while {[llength $left]} {
      set best 0
      set best_distance Inf
      set index 0
      foreach inst $left {
        lassign [location $inst] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $left $best]
      lappend order $inst
      set here [location $inst]
      set left [lreplace $left $best $best]
    }
  }
  return $order
}

# A chain may not end on the first stage of a synchronizer, whose output is
# metastable in capture.
proc first_stage {inst} {
  return [regexp {_sync\.meta} [$inst getName]]
}

# ----------------------------------------------------------------------------
# Stitch again
# ----------------------------------------------------------------------------

set listing [open $::env(RESULTS_DIR)/scan_chains_tree.txt w]
puts $listing "# chain scan_in scan_out flops, then the flops from scan_in to scan_out"
dict for {index flops} $members {
  set port_out [$block findBTerm "scan_out\[$index\]"]
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set tail [chain_tail $port_out]
  set order [leaf_order $flops]
  if {[first_stage [lindex $order end]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  set net $head
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $tail connect $net

  puts $listing "chain $index [llength $order]"
  foreach inst $order {
    puts $listing [$inst getName]
  }
  puts [format "Chain %d: %d flops restitched" $index [llength $order]]
}
close $listing

# Buffers that only fed the old shift nets
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set found 1
  }
}
puts "Buffers taken off the shift nets: $removed"
