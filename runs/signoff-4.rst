.. ==========================================================================
.. signoff-4.rst
.. Whole sign-off of layout run route-3 from a clean checkout
.. ==========================================================================

======================================================================
signoff-4: make signoff of route-3 from a clean checkout, SIGNOFF PASS
======================================================================

``make signoff SIGNOFF_ARGS="--record -j 8"`` was run in a fresh clone of
commit 0585dd9, with an empty build folder and an empty home folder. It
rebuilt the technology, synthesis and the layout to GDS (the ECO stage found
no endpoint below its 1 ps margin), ran the whole sign-off under the updated
limits, and then the project's own checks, the hand-off views, the hold
census, the port-slack report and the pictures. The final DEF is the layout
of route-3. The run took 28 min 51 s. The verdict lines are given below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
           note: the design has 23006 of the 47000 cells planned
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7      PASS  design       14 of 14
   PASS  equiv        6 of 6      PASS  parasitics    3 of 3
   PASS  electrical  13 of 13     PASS  slack        36 of 36
   PASS  placement    4 of 4      PASS  crossings     3 of 3
   PASS  corners     11 of 11     PASS  lvs           7 of 7
   PASS  grid         7 of 7      PASS  rtl           6 of 6
   PASS  macros       7 of 7      PASS  coverage      3 of 3
   PASS  bench       16 of 16     PASS  constrained  19 of 19
   PASS  exceptions   3 of 3      PASS  clocks       10 of 10
   PASS  sdc         21 of 21     PASS  routing       6 of 6
   PASS  gatesim     24 of 24     PASS  power         3 of 3
   PASS  drc          3 of 3      PASS  mutants       2 of 2
   PASS  ir           2 of 2
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   PASS  faults       7 of 7 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS catamaran_enc: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, record
   124 checks passed, 0 failed          (floorplan, pins, bumps, scan chains)
   17 passed, 0 failed                  (scan shift through every chain)
   5 passed, 0 failed                   (four-state reset)
   5 passed, 0 failed                   (clock, SLVT, tracks, GDS layers)
   pass: every port path within 1.000 ps in func, shift at SS, FF
   3 passed, 0 failed                   (view SDC check on bad inputs)
   signoff: command exit 0, own checks exit 0

The three goals are the throughput (1 header per cycle), the latency (7
cycles, at most 10) and the die area (36,549 um2, at most 36,600). The
faults check applied each of the seven review-fault patches of
``signoff/catamaran_enc.toml`` and saw the bench fail on each, in the run
that the design review names: R1 and R2 in ``stalls``, R3 and R4 in
``reset_traffic``, R5 in ``limits``, S1 in ``scan_exit`` and S4 in
``tables``.

The figures of the run are given in the following table.

=================================  ======================================
Figure                             Value
=================================  ======================================
Setup slack, SS / TT / FF (func)   +115.0 / +218.2 / +274.9 ps
Hold slack, SS / TT / FF (func)    +33.7 / +20.0 / +8.0 ps
Setup slack, SS (shift)            +2,520.6 ps
Hold slack, FF (shift)             +8.0 ps
Clock arrival (mean), SS/TT/FF     263.9 / 198.0 / 161.3 ps
Clock skew                         25.5 ps
Clock-pin slew (TT)                34.0 ps
Port-register skew                 12.5 ps (func), 12.6 ps (shift)
Power (workload, TT)               78.95 mW, of which SRAMs 62.13 mW
Static IR drop, VDD / VSS          8.53 mV (1.22%) / 8.96 mV (1.28%)
Die, core                          155.952 x 234.360 um, 153.036 x 230.040 um
Placed cells, cell area            27,989, 4,345.0 um2
Utilization                        48.9%
Wire length, vias                  360,966 um, 348,352
Router markers, DRC violations     0, 0
Lines, branches covered            100%, 100%
Mutants caught                     100% (30 of 30) and 100% (control)
=================================  ======================================

The checks that had nothing to judge are these: nothing is frozen, the kit
has no antenna rules, no committed view is compared with a rebuilt one, the
block has no hardened level below it, and ``--record`` writes
``runs/signoff.csv`` instead of comparing with it. This run wrote the
committed ``runs/signoff.csv``.

What was not checked is listed here. The DRC deck ran on 77 of the die's
384 windows, as the sign-off draws them, and 115,193 markers of 12 rules
that stock blocks also break were not judged. LVS traced the metal and vias
to the cells' pins and extracted no device, since the kit has no LVS deck.
The SRAMs are black boxes with typical-only timing views, so paths through
them, the power and the IR drop are estimates. Equivalence was proved with
``scan_en`` at 0, and the scan outputs were left out of it; the shift
through every chain is the project's own check. The crossings check did not
search the shift mode. Power leaves glitches out, since its activity comes
from a run without cell delays. The mutants check set one drawn mutant
aside by rule, without proof.
