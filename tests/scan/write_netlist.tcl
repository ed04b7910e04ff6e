# ============================================================================
# write_netlist.tcl: gate netlist of a layout for simulation
# ============================================================================

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

write_verilog $::env(NETLIST)
