# ============================================================================
# grade_pins.tcl: a speed grade's pins at release 1.2's places
# ============================================================================

# GRADE_PINS is the pin placement that R12's flow wrote after its own pin
# placement, one place_pin command a pin. Every signal port must be on it.
set block [ord::get_db_block]
set placed 0
set file [open $::env(GRADE_PINS)]
while {[gets $file line] >= 0} {
  if {[regexp {^place_pin -pin_name (\S+) -layer (\S+) -location \{(\S+) (\S+)\} -force_to_die_boundary$} \
         $line -> name layer x y]} {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr placed
  } elseif {![regexp {^(#.*)?$} $line]} {
    error "GRADE_PINS: unread line: $line"
  }
}
close $file
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$placed != $ports} {
  error "GRADE_PINS places $placed pins, and the block has $ports signal ports"
}
puts "grade pins: $placed pins at release 1.2's places"
