# ============================================================================
# eqcheck_synth.tcl: synthesis of synth.tcl, keeping stages for eqcheck
# ============================================================================

# The stages guide eqcheck and leave the netlist unchanged, so the netlist
# of this run must equal that of the flow byte for byte.
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::env(SYNTH_STAGES)
}

source [file join [file dirname [info script]] synth.tcl]
