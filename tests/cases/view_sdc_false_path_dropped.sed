# expect: timed only under the generated SDC
# mode: func
# ============================================================================
# view_sdc_false_path_dropped.sed
# The false path to scan_out lost from the generated SDC
# ============================================================================

/^set_false_path -to /d
