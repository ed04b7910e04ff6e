# ============================================================================
# pdn.tcl: power grid from M1 rails to M9 supply pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# The M9 pitch is a quarter of the bump pitch of each rail (50 um), so a
# strap pair runs under every 16 um supply pad wherever the block sits on
# the grid. With M5 at 0.12 um, M7 at 10.8 um and M8 at 21.6 um the static
# drop at the pads reached 4.3%; the wider M5 and the halved upper pitches
# bring it under the 3% limit. Straps of 1.6 um need 1.0 um of spacing.

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 5.4  -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 10.8 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 12.5 -offset 1.500

add_pdn_connect -grid core -layers {M1 M2}
# The rails lie every 0.27 um and the M4 tracks every 0.048 um, so a stack's
# M4 and M3 pads centred on a rail fall between tracks and take two each.
# Snapped to the tracks they take one.
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen spaces the V6 and V8 cuts closer than the rules allow, so their
# pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.080
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grids: supply pins on M4, tied up by M5 straps over each macro
# ----------------------------------------------------------------------------

set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name srams -macro -cells [lsort -unique $sram_masters] \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid srams -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 1.0

add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
