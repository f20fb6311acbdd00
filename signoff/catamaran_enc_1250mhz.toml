# ============================================================================
# catamaran_enc_1250mhz.toml
# Sign-off configuration of release 1.2 at 1.25 GHz
# ============================================================================

include = ["signoff/catamaran_enc_1250mhz.limits.toml", "signoff/catamaran_enc.bumps.toml",
           "signoff/catamaran_enc.common.toml"]
design  = "build/grade/src/design.json"
patience = 3

# Implementation files: the patched copy's netlist and the grade's layout
[files]
synth = "build/grade/syn/catamaran_enc.v"
def   = "build/grade/pnr/final.def"
gds   = "build/grade/pnr/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/catamaran_enc_1250mhz.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/catamaran_enc.shift.sdc"]

# ----------------------------------------------------------------------------
# Grade targets
# ----------------------------------------------------------------------------

# Hold at FF keeps 5 ps for flat timing of the chip, derived in the
# Catamaran-ENC specification, section 15.6. The own check
# check-grade-hold holds the flow's final view to the same floor.
[[goal]]
figure = "hold_slack_ns"
min    = 0.005

# ----------------------------------------------------------------------------
# Review faults
# ----------------------------------------------------------------------------

# The fault puts a serious finding of the grade's review back, and the
# check that the review names must fail. Finding G2 has no fault here: the
# goals check takes none, and the own hold check's bad input is in
# grade-checks (the design review, section 4).
[[fault]]
patch = "tests/cases/fault_G1_header_input_budget.patch"
fails = "slack"
