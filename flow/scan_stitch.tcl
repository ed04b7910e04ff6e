# ============================================================================
# scan_stitch.tcl: eight scan chains by location after global placement
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

# The clock port behind a clock pin, through buffers and clock gates
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    set cell [$driver getInst]
    set iterm [expr {[$cell findITerm CLK] ne "NULL" ? [$cell findITerm CLK] : [$cell findITerm A]}]
  }
}

set compute {}
set ring {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set place [$inst getLocation]
  switch [clock_root [$inst findITerm CLK]] {
    clk      { lappend compute [list $inst {*}$place] }
    ring_clk { lappend ring    [list $inst {*}$place] }
    default  { error "[$inst getName] is on neither clk nor ring_clk" }
  }
}
puts "Scan flops: [llength $compute] on clk, [llength $ring] on ring_clk"

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Flops sorted into vertical strips of equal count, each walked up and down
# in an even number of columns, so every chain starts and ends at the south
# edge where the scan pins are.
proc strips {flops count} {
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    set strip [lrange $flops $first $last]
    set lx [lindex $strip 0 1]
    set ux [lindex $strip end 1]
    set columns [expr {2 * max(1, round(($ux - $lx) / [ord::microns_to_dbu 20.0] / 2.0))}]
    set width [expr {max(1, ($ux - $lx + 1) / double($columns))}]
    set walk {}
    foreach flop $strip {
      set column [expr {min($columns - 1, int(([lindex $flop 1] - $lx) / $width))}]
      set y [lindex $flop 2]
      lappend walk [list [lindex $flop 0] $column [expr {$column % 2 ? -$y : $y}]]
    }
    lappend chains [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $walk]] { lindex $flop 0 }]
  }
  return $chains
}

set chains [strips $compute 7]
lappend chains {*}[strips $ring 1]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Each flop's QN feeds the next SI, so the chains invert at every stage.
set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order "# chain scan_in scan_out flops, then the flops from scan_in to scan_out"
foreach chain $chains index {0 1 2 3 4 5 6 7} {
  set port_in  [$block findBTerm "scan_in\[$index\]"]
  set port_out [$block findBTerm "scan_out\[$index\]"]

  set net [$port_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low; the tie and its buffer give way to the last
  # flop of the chain.
  set tied [$port_out getNet]
  $port_out disconnect
  set driver [$tied getFirstOutput]
  if {$driver ne "NULL" && [llength [$tied getITerms]] == 1} {
    set cell [$driver getInst]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $tied
  }
  $port_out connect $net

  puts $order "chain $index [llength $chain]"
  foreach inst $chain {
    puts $order [$inst getName]
  }
  puts "Chain $index: [llength $chain] flops"
}
close $order

# Ties left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
