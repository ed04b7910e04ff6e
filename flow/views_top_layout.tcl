# ============================================================================
# views_top_layout.tcl: test top placed and routed on the abstract
# ============================================================================

set top_dir $::env(TOP_DIR)
set faults {}

proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}

# Shape of the block's master at its place in the top; the block stands in R0
proc placed {box} {
  lassign [$::block_inst getLocation] x y
  list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# ----------------------------------------------------------------------------
# Libraries, abstract and netlist
# ----------------------------------------------------------------------------

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(TOP_BLOCK_LIB)
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef $::env(TOP_BLOCK_LEF)

# Abstract against the timing model
# A pin that the abstract lacks would leave its net open at the top without
# any error from linking, so the ports of the model are checked first.
set master [[ord::get_db] findMaster taranto_dsa]
set lef_pins {}
foreach mterm [$master getMTerms] {
  dict set lef_pins [$mterm getName] [$mterm getIoType]
}
set model [open $::env(TOP_BLOCK_LIB)]
set model_pins {}
foreach line [split [read $model] \n] {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    lappend model_pins $name
  }
}
close $model
foreach name $model_pins {
  if {![dict exists $lef_pins $name]} {
    lappend faults "block pin $name of the timing model is missing from the abstract"
  }
}

read_verilog $::env(TOP_VERILOG)
link_design views_top

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The die leaves a margin round the block for the top's pins, its two
# registers and the wires between them.
set margin 10.0
set block_width  [ord::dbu_to_microns [$master getWidth]]
set block_height [ord::dbu_to_microns [$master getHeight]]
set die_width    [expr {$block_width + 2 * $margin}]
set die_height   [expr {$block_height + 2 * $margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 1 1 [expr {$die_width - 1}] [expr {$die_height - 1}]]
source $::env(MAKE_TRACKS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set block_inst [$block findInst u_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set block_x [expr {$core_x + round(($margin - $core_x) / $site_width) * $site_width}]
set block_y [expr {$core_y + round(($margin - $core_y) / $row_height) * $row_height}]
place_macro -macro_name u_block -location [list $block_x $block_y] -orientation R0 -exact
$block_inst setPlacementStatus FIRM

# Rows beside the block would hold no cell of use, so only the rows above
# and below it are kept. Eight rows next to it go too, because the core
# straps stop short of the block and could not feed their rails.
set outline [$block_inst getBBox]
set keep_out [list [$core xMin] [expr {[$outline yMin] - 8 * [$site getHeight]}] \
                   [$core xMax] [expr {[$outline yMax] + 8 * [$site getHeight]}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keep_out]} {
    odb::dbRow_destroy $row
  }
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 straps of the top lie on the block's supply pins, which are M9 straps
# themselves, so their width, spacing, pitch and offset come from the
# abstract.
set straps {}
foreach net {VDD VSS} {
  set boxes {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lassign [placed $box] x0 y0 x1 y1
        lappend boxes [list $x0 $x1]
      }
    }
  }
  dict set straps $net [lsort -integer -index 0 $boxes]
}
set first [expr {[lindex [dict get $straps VDD] 0 0] < [lindex [dict get $straps VSS] 0 0] ? "VDD" : "VSS"}]
set second [expr {$first eq "VDD" ? "VSS" : "VDD"}]
lassign [lindex [dict get $straps $first] 0] first_x0 first_x1
lassign [lindex [dict get $straps $first] 1] next_x0
lassign [lindex [dict get $straps $second] 0] second_x0
set strap_width [expr {$first_x1 - $first_x0}]
set strap_pitch [expr {$next_x0 - $first_x0}]
set strap_space [expr {$second_x0 - $first_x1}]
foreach net {VDD VSS} {
  set start [lindex [dict get $straps $net] 0 0]
  foreach strap [dict get $straps $net] {
    lassign $strap x0 x1
    if {($x0 - $start) % $strap_pitch || $x1 - $x0 != $strap_width} {
      error "the $net straps of the abstract are not on one pitch and width"
    }
  }
}
# pdngen sets a strap's centre at its offset.
set strap_offset [expr {$first_x0 + $strap_width / 2}]
set start_net [expr {$first eq "VDD" ? "POWER" : "GROUND"}]

define_pdn_grid -name top -voltage_domains CORE -starts_with $start_net
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M9 -width [microns $strap_width] -spacing [microns $strap_space] \
  -pitch [microns $strap_pitch] -offset [microns [expr {($strap_offset - [$core xMin]) % $strap_pitch}]]
add_pdn_connect -grid top -layers {M1 M9}

pdngen

# pdngen stops the core straps short of the block on either side. Each pair
# that lies on a strap of the block is joined across it, so the top's straps
# cover the block's supply pins.
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  set ends {}
  foreach swire [$db_net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend ends [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
    }
  }
  set bridge [odb::dbSWire_create $db_net ROUTED]
  foreach strap [dict get $straps $net] {
    if {![dict exists $ends $strap]} continue
    set below {}
    set above {}
    foreach span [dict get $ends $strap] {
      lassign $span y0 y1
      if {$y1 <= [$outline yMin]} { lappend below $y0 }
      if {$y0 >= [$outline yMax]} { lappend above $y1 }
    }
    if {[llength $below] && [llength $above]} {
      lassign $strap x0 x1
      odb::dbSBox_create $bridge [$tech findLayer M9] $x0 [tcl::mathfunc::min {*}$below] \
        $x1 [tcl::mathfunc::max {*}$above] STRIPE
    }
  }
}

# ----------------------------------------------------------------------------
# Pins, placement and global route
# ----------------------------------------------------------------------------

# Each register stands just outside the block edge that holds its pin, as
# a port register of the chip would.
foreach {register pin} {u_q_valid_reg q_valid u_out_valid_reg out_valid} {
  set box [lindex [[lindex [[$master findMTerm $pin] getMPins] 0] getGeometry] 0]
  lassign [placed $box] x0 y0 x1 y1
  set x [microns [expr {($x0 + $x1) / 2}]]
  if {$y1 >= [$outline yMax]} {
    set y [expr {[microns [$outline yMax]] + 2.0}]
  } elseif {$y0 <= [$outline yMin]} {
    set y [expr {[microns [$outline yMin]] - 2.0}]
  } else {
    error "block pin $pin is on neither the north nor the south edge, where the rows are"
  }
  place_inst -name $register -location [list $x $y]
}

set_routing_layers -signal M2-M7
place_pins -hor_layers M4 -ver_layers M5
detailed_placement
check_placement
global_route -verbose
estimate_parasitics -global_routing -spef_file $top_dir/views_top.spef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every top net with a pin to drive or load
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    lappend faults "top net [$net getName] has one pin only"
  }
}

# Every signal pin of the block on a routed net that reaches its shape
set signal_pins 0
set routed_pins 0
foreach iterm [$block_inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$mterm getName]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    lappend faults "block pin $name has no net"
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    lappend faults "block pin $name is the only pin of net [$net getName]"
    continue
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lappend shapes [list $layer [placed $box]]
    }
  }
  set reached 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set guide_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach shape $shapes {
      lassign $shape layer pin_box
      if {[[$guide getLayer] getName] eq $layer && [overlaps $guide_box $pin_box]} {
        set reached 1
      }
    }
  }
  if {$reached} {
    incr routed_pins
  } else {
    lappend faults "no route reaches block pin $name"
  }
}
if {$signal_pins != [llength $model_pins]} {
  lappend faults "block has $signal_pins signal pins and its timing model [llength $model_pins]"
}

# Every supply strap of the block under a top strap of its net
set supply_shapes 0
set supplied 0
foreach net {VDD VSS} {
  set wires {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      set strap [placed $box]
      incr supply_shapes
      set found 0
      foreach wire $wires {
        if {[overlaps $wire $strap]} {
          set found 1
          break
        }
      }
      if {$found} {
        incr supplied
      } else {
        lappend faults "block $net strap at x [microns [lindex $strap 0]] has no top strap"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

write_db $top_dir/views_top.odb

set report [open $::env(TOP_REPORT) w]
puts $report "die_um           [format %.3f $die_width] x [format %.3f $die_height]"
puts $report "block_at_um      [format %.3f $block_x] [format %.3f $block_y]"
puts $report "model_ports      [llength $model_pins]"
puts $report "signal_pins      $signal_pins"
puts $report "routed_pins      $routed_pins"
puts $report "supply_straps    $supplied of $supply_shapes under a top strap"
puts $report "strap_um         width [microns $strap_width], pitch [microns $strap_pitch], first at [microns $first_x0]"
foreach fault $faults {
  puts $report "fault            $fault"
}
puts $report "result           [expr {[llength $faults] ? {FAIL} : {PASS}}]"
close $report

if {[llength $faults]} {
  error "test top on the views: [llength $faults] faults, first: [join [lrange $faults 0 2] {; }]"
}
