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
        hold_repair_routed {
            # laypnr's hold repair also pads endpoints that meet the margin
            # narrowly; -hold_missed_only leaves those as they are on the
            # routed layout, where a release sets hold_missed_only_routed.
            if {[info exists ::hold_missed_only_routed] && $::hold_missed_only_routed} {
                return [list -hold_missed_only]
            }
            return {}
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
