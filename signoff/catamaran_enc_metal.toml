# ============================================================================
# catamaran_enc_metal.toml
# Sign-off configuration of release 1.4, a metal-only change
# ============================================================================

include = ["signoff/catamaran_enc_1250mhz.limits.toml", "signoff/catamaran_enc.bumps.toml",
           "signoff/catamaran_enc.common.toml"]
design  = "build/metal/src/design.json"
patience = 3

# Implementation files: the netlist of the release's RTL, and release 1.3's
# layout with the spare-cell edits
[files]
synth = "build/metal/syn/catamaran_enc.v"
def   = "build/metal/pnr/final.def"
gds   = "build/metal/pnr/final.gds"

# Modes: the grade's constraints as they are
[[mode]]
name = "func"
sdc  = ["constraints/catamaran_enc_1250mhz.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/catamaran_enc.shift.sdc"]

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# The base layers, M1 with them, the pins and the outline of release 1.3
# stay. The start is the final DEF of release 1.3, which make metal-start
# holds to the release record's SHA-256.
[frozen]
start  = "build/spare/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M1"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The nine nets of the plan (the Catamaran-ENC specification, section 17)
[[goal]]
figure = "nets_rerouted"
max    = 9

# Hold at FF keeps the grade's 5 ps for flat timing of the chip.
[[goal]]
figure = "hold_slack_ns"
min    = 0.005

# ----------------------------------------------------------------------------
# Review faults
# ----------------------------------------------------------------------------

# The grade's finding G1 (the gate-enable budget of hdr_ready) holds for
# this layout too.
[[fault]]
patch = "tests/cases/fault_G1_header_input_budget.patch"
fails = "slack"

# Mutants of the change, on the patched copy: the old condition, an
# incoming 0 sent with TTL 0, and an incoming 1 sent
[[fault]]
patch = "tests/cases/fault_T1_ttl_old_condition.patch"
fails = "bench:run/test=limits"

[[fault]]
patch = "tests/cases/fault_T2_ttl_zero_sent_as_zero.patch"
fails = "bench:run/test=limits"

[[fault]]
patch = "tests/cases/fault_T3_ttl_one_sent.patch"
fails = "bench:run/test=limits"
