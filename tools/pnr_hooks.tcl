# ============================================================================
# pnr_hooks.tcl
# Options of laypnr's own for the layout stages
# ============================================================================

# flow/common.tcl sources this file when PNR_HOOKS names it. Each entry
# adds laypnr's own options to one OpenROAD command of a stage.
proc tool_options {step} {
    switch -- $step {
        clock_tree {
            # laypnr spends skew on timing unless -max_skew bounds it.
            return [list -max_skew $::clock_max_skew]
        }
        default {
            return {}
        }
    }
}

# Timing as sign-off reads it (signoff_timing in the settings). laypnr
# times the inputs of a gate that share one net as switching together, which
# made a gate with three tied inputs 14 ps slower than in sign-off.
proc tool_timing {} {
    set_joint_inputs 0
}
