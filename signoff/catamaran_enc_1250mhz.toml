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
