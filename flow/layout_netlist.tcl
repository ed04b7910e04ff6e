# ============================================================================
# layout_netlist.tcl: netlist of a layout database
# ============================================================================

read_db $::env(RESULTS_DIR)/$::env(ODB)

set block   [ord::get_db_block]
set netlist $::env(LAYOUT_NETLIST)

# ----------------------------------------------------------------------------
# Cells without signal pins
# ----------------------------------------------------------------------------

# Only a master whose every pin is a supply pin is left out, so tap and
# fill cells go while tie cells and buffers stay.
set physical {}
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {$signal} {
    incr kept
  } elseif {[$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
puts "Cells with signal pins: $kept"
puts "Masters left out: [expr {[llength $physical] ? [join $physical] : {none}}]"

write_verilog -remove_cells $physical $netlist

# ----------------------------------------------------------------------------
# Instances written
# ----------------------------------------------------------------------------

set written 0
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(\S+)\s+\S+\s*\(} $line -> word] && $word ni {module input output inout wire}} {
    incr written
  }
}
close $file
puts "Instances written: $written"
if {$written != $kept} {
  error "$netlist holds $written instances, the database $kept with signal pins"
}
