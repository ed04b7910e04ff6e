# ============================================================================
# clock_prepare.tcl: clock wire values and SRAM clock pins off the tree
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, far above the 19 of M5,
# where the tree's trunks run, and would oversize the tree.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which arrives well
# apart from the registers that feed and capture the macros. Their clock
# pins leave the clock net here and join the register tree once it stands.
set block [ord::get_db_block]
set ::sram_clock_pins {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set pin [get_pins -quiet [$inst getName]/$name]
    if {$pin eq "" || ![get_property $pin is_clock]} continue
    set net [$iterm getNet]
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
      error "[$inst getName]/$name is not on a clock port's net"
    }
    lappend ::sram_clock_pins [list [$inst getName] $name [$port getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"
