# ============================================================================
# views_lef.tcl: abstract LEF of the final layout
# ============================================================================

read_db $::env(RESULTS_DIR)/6_final.odb

set lef $::env(VIEW_LEF)
write_abstract_lef -bloat_occupied_layers $lef.full

# Obstruction layers
# The writer covers every occupied layer, implants and M9 included. M1 to
# M8 stay covered, M8 because the block's own straps run there, and M9 keeps
# only the supply pins so that the top's M9 straps can land on them.
set covered {M1 M2 M3 M4 M5 M6 M7 M8}
set full [open $lef.full]
set out  [open $lef w]
set in_obs 0
set keep 1
while {[gets $full line] >= 0} {
  if {[regexp {^\s+OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s+END\s*$} $line]} {
    set in_obs 0
    set keep 1
  } elseif {$in_obs && [regexp {^\s+LAYER\s+(\S+)} $line -> layer]} {
    set keep [expr {$layer in $covered}]
  }
  if {$keep} {
    puts $out $line
  }
}
close $full
close $out
file delete $lef.full
