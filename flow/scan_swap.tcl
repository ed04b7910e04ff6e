# ============================================================================
# scan_swap.tcl: flops to SDFH scan flops after the floorplan
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Synchronizer stages stay plain flops
# ----------------------------------------------------------------------------

# Every bit_sync and reset_sync names its first stage meta. All flops of
# such a wrapper instance are synchronizer stages.
set wrappers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.meta\$} [$inst getName] -> prefix]} {
    lappend wrappers $prefix
  }
}
set synchronizers {}
foreach inst [$block getInsts] {
  if {![string match DFF* [[$inst getMaster] getName]]} continue
  foreach prefix $wrappers {
    if {[string first "$prefix." [$inst getName]] == 0} {
      lappend synchronizers [$inst getName]
    }
  }
}
if {[llength $synchronizers] > 3 * [llength $wrappers]} {
  error "[llength $wrappers] synchronizers hold [llength $synchronizers] flops"
}
puts "Synchronizer flops kept plain: [llength $synchronizers] in [llength $wrappers] wrappers"

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
  if {[$inst getName] in $synchronizers} continue

  # The scan twin has two more pins, so it replaces the flop as a new
  # instance under the same name.
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}] ${name}_scan]
  foreach pin {CLK D QN} {
    [$twin findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$twin findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "Flops swapped for scan flops: $swapped"

# ----------------------------------------------------------------------------
# Modes for the layout flow
# ----------------------------------------------------------------------------

# Shift paths need hold repair, so the layout flow leaves scan_en and
# test_mode free; sign-off holds them in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
