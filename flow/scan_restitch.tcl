# ============================================================================
# scan_restitch.tcl: scan chains reordered by clock leaf after the tree
# ============================================================================

# Shift paths run from QN straight to SI, so a step between two branches of
# the tree holds only if the launching branch is not the earlier one. Each
# chain keeps its flops, and its first and last flop stay in place, since
# the wiring between those and the scan ports may be shared with logic. The
# flops between them are walked leaf net by leaf net, the latest leaf
# first, and within a leaf from flop to nearest flop, so every step but the
# two at the ends goes to a leaf that is reached no later than the one it
# leaves.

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

# ----------------------------------------------------------------------------
# Stitch again
# ----------------------------------------------------------------------------

set listing [open $::env(RESULTS_DIR)/scan_chains_tree.txt w]
puts $listing "# chain scan_in scan_out flops, then the flops from scan_in to scan_out"
dict for {index flops} $members {
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set order [leaf_order [lrange $flops 1 end-1]]
  set order [list $first {*}$order $last]

  set previous $first
  foreach inst [lrange $order 1 end] {
    [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
    set previous $inst
  }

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
