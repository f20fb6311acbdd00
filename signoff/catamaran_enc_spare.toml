# ============================================================================
# catamaran_enc_spare.toml
# Sign-off configuration of release 1.3: release 1.2 with spare cells
# ============================================================================

include = ["signoff/catamaran_enc_1250mhz.limits.toml", "signoff/catamaran_enc.bumps.toml",
           "signoff/catamaran_enc.common.toml"]
design  = "build/grade/src/design.json"
patience = 3

# Implementation files: the grade's netlist and the layout with spare cells
[files]
synth = "build/grade/syn/catamaran_enc.v"
def   = "build/spare/pnr/final.def"
gds   = "build/spare/pnr/final.gds"

# Modes: the grade's constraints as they are
[[mode]]
name = "func"
sdc  = ["constraints/catamaran_enc_1250mhz.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/catamaran_enc.shift.sdc"]

# ----------------------------------------------------------------------------
# Grade targets
# ----------------------------------------------------------------------------

# Hold at FF keeps the grade's 5 ps for flat timing of the chip
# (Catamaran-ENC specification, section 15.6).
[[goal]]
figure = "hold_slack_ns"
min    = 0.005

# ----------------------------------------------------------------------------
# Review faults
# ----------------------------------------------------------------------------

# The grade's finding G1 (the gate-enable budget of hdr_ready) holds for
# this layout too: the same constraints, the same header ports.
[[fault]]
patch = "tests/cases/fault_G1_header_input_budget.patch"
fails = "slack"

# The serious findings of the spare-cell review that sign-off can show.
# S2 and S3 put the delay of a change that the plan does not serve into
# the setup uncertainty (the design review, section 5).
[[fault]]
patch = "tests/cases/fault_S2_second_cluster_change.patch"
fails = "slack"

[[fault]]
patch = "tests/cases/fault_S3_wide_select_change.patch"
fails = "slack"
