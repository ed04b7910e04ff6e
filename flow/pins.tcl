# ============================================================================
# pins.tcl: pin edges by interface from the floorplan plan
# ============================================================================

source $::env(FLOORPLAN_PLAN)

foreach group [dict get $plan pins] {
  set names {}
  foreach pattern [dict get $group ports] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      foreach port [get_ports $pattern] {
        lappend names [get_name $port]
      }
    }
  }
  lassign [dict get $group span] begin end
  set_io_pin_constraint -region [dict get $group edge]:$begin-$end -pin_names $names
}
