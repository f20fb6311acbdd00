# expect: slack differs
# mode: func
# ============================================================================
# view_sdc_budget_changed.sed
# hdr_ready input budget 2 ps longer in the generated SDC of any release
# ============================================================================

/set_input_delay .* -max 500 \[get_ports hdr_ready\]/s/-max 500/-max 502/
/set_input_delay .* -max 400 \[get_ports hdr_ready\]/s/-max 400/-max 402/
