.. ==========================================================================
.. compact-12.rst
.. Release 1.5 with the ECO stage keeping the setup margin, the release layout
.. ==========================================================================

=======================================================================
compact-12: the ECO stage keeps the setup margin, the release layout
=======================================================================

1. Cause
========

Run compact-11 reached every register with a cluster, but routed at
+49.8 ps of setup in the flow, and the own timing reach check failed at
``u_ingress.ingress_word[118]``, 2.1 ps short of a change through its
nearest spare NAND2. The ECO stage counted only negative slack, hold
shortfalls and electrical limits, so it ran no round.

2. Changes
==========

Run compact-11 with ``eco_keep_setup_margin`` set in
``flow/settings_compact.tcl``: the ECO stage (``flow/eco.tcl``) also counts
the register, SRAM and port endpoints whose setup slack lies under the
setup margin of 70 ps, and ends its rounds once a round leaves as many
violations as before. Releases 1.0 to 1.4 do not set it, and their final
DEFs stay byte for byte.

3. Result
=========

Six endpoints lay under 70 ps on the routed layout. The one round
resized 29 cells and added 14 buffers for setup, added 872 hold buffers
at endpoints that met hold narrowly, and rerouted 1,853 nets with no
marker in the router (Catamaran-ENC tool log excerpts, section 6). Six
endpoints stayed under 70 ps, so no second round ran::

    11_eco_start: WNS 49.8 ps, TNS 0.0 ps, worst hold 10.2 ps
    11_eco: round 1 rerouted 1853 nets, 6 violations left
    11_eco: round 1 left as many violations as before, no further round
    12_final: WNS 59.7 ps, TNS 0.0 ps, worst hold 12.8 ps
    12_final: slow latency 308.3 ps, skew 33.7 ps; fast latency 195.3 ps, skew 29.9 ps

The own checks of release 1.5 (``make compact-checks``) all passed. The
timing reach check leaves 11.7 ps at the worst endpoint::

    spare reach: 13905 endpoints, worst u_ingress.ingress_tag[1]$_DFF_P_/D with
      11.7 ps left after a change at 12.58 um; 0 short with the nearest gate,
      0 with the second nearest

The floorplan check passed 141 items, with the worst register
(``u_aligner.aligned_header[182]``) 13.10 um from a cluster, the die at
30,929.1 um2 and the final utilization at 58.73% with the SRAMs counted.

A whole sign-off run (``make signoff-compact``, in the working build)
passed 29 items and failed one: ``record``, whose committed wire length
of 358,980 um belongs to the layout of run compact-9 and differs from
this layout's 373,310 um by more than its tolerance. Its figures were
setup +63.6 ps at SS, hold +12.8 ps at FF, 100.23 mW of power and
4,790.7 um2 of cells; faults 4 of 4 failed as planted. The figures are
recorded in the release run of this layout.
