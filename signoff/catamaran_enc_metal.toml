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
# holds to the release record's SHA-256. The seven nets excepted on M1 are
# those whose new V1 vias the M1 item names on this layout, each by its
# full name; the faults below show that a via or an M1 wire on any other
# net still fails the item.
[frozen]
start  = "build/spare/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M1"]
except = ["_00440_", "_07829_", "_08042_", "spare_c010_low_net", "ttl_bit0_n", "ttl_expired",
          "ttl_expired_n"]
reason = """Each of these nets gains a V1 via at a cell pin, whose M1 enclosure lies inside the cell's M1 pin, so the M1 layer of the GDS stays equal to release 1.3's shape for shape (the Catamaran-ENC specification, sections 16.7 and 17.5; own check make check-metal-gds)."""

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

# The M1 exception names seven nets and no more: a new V1 via, or a new M1
# wire, on _07647_ (rerouted by the change, not excepted) fails the item
# (design review case L11).
[[fault]]
name  = "fault_L11_via_outside_exception"
build = "python3 tests/cases/fault_L11_via_outside_exception.py via build/metal/pnr/final.def"
fails = "frozen:layer/M1"

[[fault]]
name  = "fault_L11_m1_wire_outside_exception"
build = "python3 tests/cases/fault_L11_via_outside_exception.py wire build/metal/pnr/final.def"
fails = "frozen:layer/M1"
