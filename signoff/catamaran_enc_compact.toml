# ============================================================================
# catamaran_enc_compact.toml
# Sign-off configuration of release 1.5: release 1.4's function at
# 1.25 GHz in the compact outline
# ============================================================================

include = ["signoff/catamaran_enc_compact.limits.toml", "signoff/catamaran_enc_compact.bumps.toml",
           "signoff/catamaran_enc.common.toml"]
design  = "build/metal/src/design.json"
patience = 3

# Implementation files: the netlist of release 1.4's patched RTL,
# synthesized anew, and its layout in the compact outline
[files]
synth = "build/compact/syn/catamaran_enc.v"
def   = "build/compact/pnr/final.def"
gds   = "build/compact/pnr/final.gds"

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

# Mutants of release 1.4's TTL rule, on the patched copy: the old
# condition, an incoming 0 sent with TTL 0, and an incoming 1 sent
[[fault]]
patch = "tests/cases/fault_T1_ttl_old_condition.patch"
fails = "bench:run/test=limits"

[[fault]]
patch = "tests/cases/fault_T2_ttl_zero_sent_as_zero.patch"
fails = "bench:run/test=limits"

[[fault]]
patch = "tests/cases/fault_T3_ttl_one_sent.patch"
fails = "bench:run/test=limits"
