# ============================================================================
# eco.tcl: metal-only patch of the routed layout
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Routing settings of the flow
# ----------------------------------------------------------------------------

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# ----------------------------------------------------------------------------
# Patch plan
# ----------------------------------------------------------------------------

proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

set rows {}
set file [open $::env(ECO_PLAN)]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 3} {
    error "ECO plan: cannot read '$line'"
  }
  lappend rows $line
}
close $file
puts "ECO plan: [llength $rows] connections"

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# The pass-through nets' layer range (set_net_routing) is lifted while the
# patch is routed and set again after. Most of those nets reach a pin just
# off their layers, and the detailed router otherwise routes some of them
# again, anywhere on the die.
set routing_report $::env(REPORTS_DIR)/6_0_eco_net_routing.txt
report_net_routing > $routing_report
set ranges [dict create]
set file [open $routing_report]
gets $file
while {[gets $file line] >= 0} {
  if {[llength $line] == 8} {
    dict lappend ranges [lindex $line 1] [lindex $line 0]
  }
}
close $file
dict for {layers names} $ranges {
  set_net_routing -reset [get_nets $names]
}

# Nets that gain or lose a pin lose their wires and are routed again. The
# spares' tie nets are among them.
set touched [dict create]
set held [dict create]
global_route -start_incremental

foreach row $rows {
  lassign $row name pin net_name
  set inst [find_instance $block $name]
  if {$inst eq "NULL"} {
    error "ECO plan: no instance $name"
  }
  # Spare gates and their tie nets are dont_touch, which also bars new
  # connections, and are made so again once connected.
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    dict set held [$inst getName] $inst
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO plan: $name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "ECO plan: R12 has no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  foreach held_net [list $old $net] {
    if {$held_net ne "NULL" && [$held_net isDoNotTouch]} {
      $held_net setDoNotTouch 0
      dict set held [$held_net getName] $held_net
    }
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name $net
}

dict for {name object} $held {
  $object setDoNotTouch 1
}

set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO nets touched: [dict size $touched], wires removed: $destroyed"
puts "ECO nets: [lsort [dict keys $touched]]"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

if {![design_is_routed]} {
  error "ECO: unrouted nets remain"
}

dict for {layers names} $ranges {
  set_net_routing -layers $layers [get_nets $names]
  puts "ECO: layer range $layers set again on [llength $names] nets"
}

# ----------------------------------------------------------------------------
# Scan chains through the patched flops
# ----------------------------------------------------------------------------

# A flop whose scan input the plan connects goes into the chain right
# after the flop that drives that input, and the flop after it must then
# take its scan input from the new one.
set file [open $::env(ECO_CHAINS_IN)]
set chain_text [split [string trimright [read $file]] "\n"]
close $file
set chains [dict create]
set order {}
set comment {}
foreach line $chain_text {
  if {[string index $line 0] eq "#"} {
    lappend comment $line
  } elseif {[regexp {^chain (\d+) \d+$} $line -> number]} {
    lappend order $number
    dict set chains $number {}
  } else {
    dict lappend chains $number $line
  }
}

foreach row $rows {
  lassign $row name pin net_name
  if {$pin ne "SI" || ![string match spare_* $name]} continue
  set flop [find_instance $block $name]
  set driver ""
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  set placed 0
  dict for {number flops} $chains {
    set index [lsearch -exact $flops $driver]
    if {$index < 0} continue
    set next [lindex $flops [expr {$index + 1}]]
    set out [[$flop findITerm QN] getNet]
    if {$next ne "" && [[[find_instance $block $next] findITerm SI] getNet] ne $out} {
      error "ECO chains: $next does not take its scan input from $name"
    }
    dict set chains $number [linsert $flops [expr {$index + 1}] [$flop getName]]
    puts "ECO chains: $name after $driver in chain $number"
    set placed 1
  }
  if {!$placed} {
    error "ECO chains: the scan input of $name comes from $driver, which is in no chain"
  }
}

set file [open $::env(ECO_CHAINS_OUT) w]
puts $file [join $comment "\n"]
foreach number $order {
  puts $file "chain $number [llength [dict get $chains $number]]"
  puts $file [join [dict get $chains $number] "\n"]
}
close $file

global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
