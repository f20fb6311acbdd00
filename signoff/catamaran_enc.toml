# ============================================================================
# catamaran_enc.toml
# Sign-off configuration of the flat block
# ============================================================================

include = ["signoff/catamaran_enc.limits.toml", "signoff/catamaran_enc.bumps.toml",
           "signoff/catamaran_enc.common.toml"]
design  = "design.json"
patience = 3

# Implementation files
[files]
synth = "build/syn/catamaran_enc.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/catamaran_enc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/catamaran_enc.shift.sdc"]

# ----------------------------------------------------------------------------
# Review faults
# ----------------------------------------------------------------------------

# Each patch puts a fault of the design review back into the RTL, and the
# run that the review names must fail on it
[[fault]]
patch = "tests/cases/fault_R1_stalled_nexthop_address.patch"
fails = "bench:run/test=stalls"

[[fault]]
patch = "tests/cases/fault_R2_late_nexthop_row.patch"
fails = "bench:run/test=stalls"

[[fault]]
patch = "tests/cases/fault_R3_gated_valid_bits.patch"
fails = "bench:run/test=reset_traffic"

[[fault]]
patch = "tests/cases/fault_R4_ports_without_reset.patch"
fails = "bench:run/test=reset_traffic"

[[fault]]
patch = "tests/cases/fault_R5_ttl_wraps.patch"
fails = "bench:run/test=limits"

[[fault]]
patch = "tests/cases/fault_S1_synchronizer_on_clk.patch"
fails = "bench:run/test=scan_exit"

[[fault]]
patch = "tests/cases/fault_S4_unstaged_write_hi.patch"
fails = "bench:run/test=tables"
