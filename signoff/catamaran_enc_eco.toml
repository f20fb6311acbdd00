# ============================================================================
# catamaran_enc_eco.toml
# Sign-off configuration of release 1.1, an ECO on release 1.0
# ============================================================================

include = ["signoff/catamaran_enc.limits.toml", "signoff/catamaran_enc.bumps.toml",
           "signoff/catamaran_enc.common.toml", "signoff/catamaran_enc_eco.frozen.toml"]
design  = "build/eco/src/design.json"
patience = 3

# Implementation files: the patched copy's netlist and the ECO layout
[files]
synth = "build/eco/syn/catamaran_enc.v"
def   = "build/eco/pnr/final.def"
gds   = "build/eco/pnr/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/catamaran_enc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/catamaran_enc.shift.sdc"]

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------

# Bounds from the synthesis delta, derived in the Catamaran-ENC
# specification, section 14.5
[[goal]]
figure = "cells_added"
max    = 1450

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 5200

# ----------------------------------------------------------------------------
# Review faults
# ----------------------------------------------------------------------------

# The RTL faults patch the patched copy, and the layout faults damage the
# ECO's final DEF. The run or check that the review names must fail.
[[fault]]
patch = "tests/cases/fault_E1_label_byte_select.patch"
fails = "bench:run/test=flow_label"

[[fault]]
patch = "tests/cases/fault_E4_label_at_72.patch"
fails = "bench:run/test=flow_label"

[[fault]]
name  = "eco_swapped_label_pins"
build = "python3 tests/cases/eco_swap_label_pins.py build/eco/pnr/final.def"
fails = "equiv"

[[fault]]
name  = "eco_moved_released_cell"
build = "python3 tests/cases/eco_move_released_cell.py build/eco/pnr/final.def"
fails = "frozen:placement"
