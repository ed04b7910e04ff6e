# ============================================================================
# views_netlist.tcl: final netlist without physical-only cells
# ============================================================================

read_db $::env(RESULTS_DIR)/6_final.odb

# Physical-only masters
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
