# ============================================================================
# clock_prepare.tcl: clock wire values and macro clock arrival
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, far above the 19 of M5,
# where the tree's trunks run, and would oversize the tree.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins ahead of the registers
# ----------------------------------------------------------------------------

# Each macro input must hold 50 ps after the macro clock, and is launched
# by a register about 20 ps after that register's clock, so a macro clocked
# with its registers needs a hold cell on nearly every input. The tree
# builds the macro clock pins MACRO_CLOCK_LEAD ahead of the registers
# instead. The read paths gain that time, and the macro inputs, which have
# about 500 ps of setup slack, lose it.
set lead [expr {-$::env(MACRO_CLOCK_LEAD)}]
source $::env(FLOORPLAN_PLAN)
set planned [llength [dict get $plan macros]]
set macros [get_cells -filter "ref_name =~ fake*" *]
if {[llength $macros] != $planned} {
  error "expected $planned macros, found [llength $macros]"
}
set macro_clocks {}
foreach inst $macros {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend macro_clocks $pin
    }
  }
}
set_clock_latency $lead $macro_clocks
puts "Macro clock pins built $::env(MACRO_CLOCK_LEAD) ps ahead: [llength $macro_clocks]"
