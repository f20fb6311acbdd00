# ============================================================================
# settings_lowpower.tcl
# Layout settings of release 1.6, release 1.5 at lower power, over those of
# releases 1.2, 1.3 and 1.5
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Each next-hop bank's clock passes a gate of its own, which stands beside
# the bank's clock pin and takes the buffer that the pin would otherwise
# take (Catamaran-ENC specification, section 19.6).

# The holding queue's entry gates take their enables from hdr_ready, whose
# pin is the second from the north on the east edge, while their registers
# lie in the south-east corner. The gates are placed this far (um) inside
# the core's east edge level with the pin before the tree is built, and
# a later step of the tree stage takes them back to their registers.
# Placed at their registers from the start, the layout left a global
# routing edge over (specification, section 19.7).
set clock_gates_by_pin     {hdr_ready *u_holdq.g_entry*.u_entry_gate.u_icg}
set clock_gates_pin_inset  3.0

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# Hold repair on the routed layout mends the endpoints that miss the hold
# margin and pads none that meet it. Release 1.5's repair there met every
# margin and still added 872 hold buffers at 1,015 endpoints that it found
# too narrow (specification, section 19.5).
set hold_missed_only_routed 1
