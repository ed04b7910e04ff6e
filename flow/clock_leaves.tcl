# ============================================================================
# clock_leaves.tcl: clock gates beside their registers, then ring leaves
# ============================================================================

# The steps ahead of the tree in the layouts whose macro clock gates are
# re-tapped after it (flow/macro_branch.tcl): the gate placement step named
# by CLOCK_GATE_STEP (flow/clock_gates.tcl for the gates of both clocks, or
# flow/ring_gates.tcl for the ring_clk gates alone), which also reads
# flow/clock_prepare.tcl, and then one leaf buffer under each compact ring
# clock gate (flow/ring_leaves.tcl).
set step_dir [file dirname [info script]]
source [file join $step_dir $::env(CLOCK_GATE_STEP)]
source [file join $step_dir ring_leaves.tcl]
