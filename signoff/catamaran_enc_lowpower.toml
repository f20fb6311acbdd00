# ============================================================================
# catamaran_enc_lowpower.toml
# Sign-off configuration of release 1.6: release 1.5 at lower power
# ============================================================================

include = ["signoff/catamaran_enc_lowpower.limits.toml", "signoff/catamaran_enc_compact.bumps.toml",
           "signoff/catamaran_enc.common.toml"]
design  = "build/lowpower/src/design.json"
patience = 3

# Implementation files: the netlist of release 1.6's patched RTL and its
# layout in release 1.5's outline, pins, bumps and grid
[files]
synth = "build/lowpower/syn/catamaran_enc.v"
def   = "build/lowpower/pnr/final.def"
gds   = "build/lowpower/pnr/final.gds"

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

# Mutants of release 1.4's TTL rule, on the patched copy of release 1.6:
# the old condition, an incoming 0 sent with TTL 0, and an incoming 1 sent
[[fault]]
patch = "tests/cases/fault_T1_lowpower_ttl_old_condition.patch"
fails = "bench:run/test=limits"

[[fault]]
patch = "tests/cases/fault_T2_lowpower_ttl_zero_sent_as_zero.patch"
fails = "bench:run/test=limits"

[[fault]]
patch = "tests/cases/fault_T3_lowpower_ttl_one_sent.patch"
fails = "bench:run/test=limits"

# Mutants of the next-hop bank gates: the ingress term dropped, two banks'
# clocks exchanged, and a write's clock lost. The two mutants that keep
# every port's beats (the stage 1 term dropped, the gates on stage 1's
# clock) fail the own bank-gate check instead.
[[fault]]
patch = "tests/cases/fault_P2_bank_gate_without_ingress.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/cases/fault_P3_bank_clocks_exchanged.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/cases/fault_P4_bank_gate_without_write.patch"
fails = "bench:run/test=workload"
