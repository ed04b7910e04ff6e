# ============================================================================
# views_check_lef.tcl: abstract LEF against the final layout
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(VIEW_CELL_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
read_lef $::env(VIEW_LEF)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster taranto_dsa]
set die    [$block getDieArea]
set width  [$die dx]
set height [$die dy]
set faults {}

proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}

proc shapes {boxes} {
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lsort $found
}

# Size
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  lappend faults "size [microns [$master getWidth]] x [microns [$master getHeight]]"
}

# Pins against the layout's ports
set ports {}
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  dict set ports [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] [shapes $boxes]]
}

set signal 0
set supply 0
set on_edge 0
set supply_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  set pin [list [$mterm getSigType] [$mterm getIoType] [shapes $boxes]]
  if {![dict exists $ports $name]} {
    lappend faults "pin $name is no port of the layout"
    continue
  }
  if {$pin ne [dict get $ports $name]} {
    lappend faults "pin $name differs from its port"
  }
  dict unset ports $name
  if {[lindex $pin 0] in {POWER GROUND}} {
    incr supply
    foreach shape [lindex $pin 2] {
      dict set supply_layers [lindex $shape 0] 1
    }
    continue
  }
  incr signal
  set touches 0
  foreach shape [lindex $pin 2] {
    lassign $shape layer x0 y0 x1 y1
    if {$x0 == 0 || $y0 == 0 || $x1 == $width || $y1 == $height} {
      set touches 1
    }
  }
  if {$touches} {
    incr on_edge
  } else {
    lappend faults "pin $name is off the edge"
  }
}
if {[dict size $ports]} {
  lappend faults "ports without a pin: [dict keys $ports]"
}
if {[dict keys $supply_layers] ne {M9}} {
  lappend faults "supply pins on [dict keys $supply_layers]"
}

# Obstructions
set obstructed {}
foreach box [$master getObstructions] {
  dict set obstructed [[$box getTechLayer] getName] 1
}
set obstructed [lsort -dictionary [dict keys $obstructed]]
if {$obstructed ne {M1 M2 M3 M4 M5 M6 M7 M8}} {
  lappend faults "obstructions on $obstructed"
}

# Report
set report [open $::env(VIEW_REPORT) w]
puts $report "size_um        [microns [$master getWidth]] x [microns [$master getHeight]]"
puts $report "die_um         [microns $width] x [microns $height]"
puts $report "signal_pins    $signal"
puts $report "pins_on_edge   $on_edge"
puts $report "supply_pins    $supply on [dict keys $supply_layers]"
puts $report "obstructions   $obstructed"
foreach fault $faults {
  puts $report "fault          $fault"
}
puts $report "result         [expr {[llength $faults] ? {FAIL} : {PASS}}]"
close $report

if {[llength $faults]} {
  error "abstract LEF: [join [lrange $faults 0 4] {; }]"
}
