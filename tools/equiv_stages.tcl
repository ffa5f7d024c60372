# ============================================================================
# equiv_stages.tcl : synthesis rerun that keeps its inner stages
# ============================================================================

# The stages guide eqcheck and leave the netlist as it was, so the
# synthesis script runs unchanged with -stages added to its build.
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain {*}$args -stages $::env(SYNTH_STAGES)
}

source [file join [file dirname [info script]] synth.tcl]
