# ============================================================================
# ring_leaves.tcl: one leaf buffer under each compact ring clock gate
# ============================================================================

# Left to itself, the tree builder often splits the 16 registers of each
# ring configuration gate into two levels of small leaves, and small changes
# anywhere in the placement decide whether it does (ring_clk trees of 117 to
# 475 buffers on the same placements). Each gate whose registers one leaf
# can reach gets that leaf at their centre before the tree is built, and
# both nets of the branch are kept out of the tree, so the builder balances
# only the trunk above the gates. Gates with wider registers are built by
# the tree as before.
set block [ord::get_db_block]
set units [$block getDefUnits]
set leaf_cell  BUFx12_ASAP7_75t_L
set leaf_reach 60.0
set leaf_loads 64

set kept_out {}
foreach clock_pin [[[$block findBTerm ring_clk] getNet] getITerms] {
  set gate [$clock_pin getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach load [$gated getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set box [[$load getInst] getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
  if {$span > $leaf_reach || [llength $xs] > $leaf_loads} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs] * $units)}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys] * $units)}]
  set leaf [insert_buffer -buffer_cell $leaf_cell -net [get_nets [$gated getName]] \
    -location [list $x $y] -buffer_name ring_leaf]
  set leaf_net [[[$block findInst [get_full_name $leaf]] getFirstOutput] getNet]
  lappend kept_out [get_nets [$gated getName]] [get_nets [$leaf_net getName]]
}
if {[llength $kept_out] == 0} {
  error "no ring_clk gate within reach of one leaf"
}
set_cts_config -skip_nets $kept_out
puts "Ring clock gates given one leaf: [expr {[llength $kept_out] / 2}]"

detailed_placement
check_placement
