.. ==========================================================================
.. release-1.0.rst
.. Release run of version 1.0
.. ==========================================================================

============================================================
release-1.0: make signoff and the release bars, SIGNOFF PASS
============================================================

1. Runs
=======

Commit 975b48a, tagged ``v1.0``, was cloned into an empty folder with an
empty build folder and an empty home folder. Two runs were made there, one
after the other, on the same build:

1. ``make signoff SIGNOFF_ARGS="-j 8"`` rebuilt the technology, synthesis
   and the layout to GDS (the ECO stage found no endpoint below its 1 ps
   margin), ran the whole sign-off, and then the project's own checks, the
   hand-off views, the hold census, the port-slack report and the pictures.
   It took 36 min 22 s, and ended with ``signoff: command exit 0, own
   checks exit 0``.
2. ``signoff run signoff/catamaran_enc.toml --release -j 8`` judged the
   same build against the release bars. It took 23 min 43 s.

The final DEF is byte for byte that of layout run route-3 and of signoff-4
(SHA-256 c60bcf31c382d549...). The hand-off SDCs, Liberty models, LEF and
scan-chain view are byte for byte those that the integration notes,
sections 6 and 8, describe, and so is the port-slack report.

2. Verdicts
===========

The first run gave ``SIGNOFF PASS catamaran_enc: 30 passed; not applicable:
frozen, antenna, rebuilt, levels``. Its record check compared the 17
figures of the committed ``runs/signoff.csv`` (written by signoff-4) and
passed all 17. The own checks gave: 124 floorplan, pin, bump and scan-chain
checks passed; the bump feed points match the floorplan; 17 passed, 0
failed in the scan shift through every chain; 5 passed in the four-state
reset; 5 passed in the layout targets (insertion delay 301.0 / 182.2 ps and
skew 33.2 / 25.0 ps at SS / FF, SLVT 0.27%, M6 and M7 supply shares 21.4%
and 22.8%, no shape on V7, M8, V8, M9); every port path of the hand-off
SDCs within 1 ps of the committed constraints in both modes at SS and FF
(0.000 ps worst on 2,295 and 2,358 paths); and 3 of 3 bad SDCs refused.

The release run gave the following lines.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 50 s
        note: the design has 23006 of the 47000 cells planned
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 61 s
        note: constant outputs that are listed: 369
   PASS  design       14 of 14 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 242 s
        note: compared only with scan_en = 0
        note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  coverage     3 of 3 items passed, 249 s
   PASS  placement    4 of 4 items passed, 260 s
   PASS  parasitics   3 of 3 items passed, 269 s
   PASS  electrical   13 of 13 items passed, 271 s
        note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 274 s
        note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 280 s
        note: one set of RC rules serves the slow and the fast corner
   PASS  grid         7 of 7 items passed, 302 s
   PASS  crossings    3 of 3 items passed, 303 s
        note: mode shift only shifts scan chains, and was not searched
        note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
        note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  lvs          7 of 7 items passed, 346 s
        note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  macros       7 of 7 items passed, 545 s
   PASS  rtl          6 of 6 items passed, 593 s
        note: compared only with scan_en = 0
        note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  clocks       10 of 10 items passed, 602 s
   PASS  exceptions   3 of 3 items passed, 602 s
   PASS  constrained  19 of 19 items passed, 602 s
        note: timed by set_max_delay alone, with no port budget: rst_n
   PASS  sdc          21 of 21 items passed, 604 s
   PASS  routing      6 of 6 items passed, 683 s
        note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  bench        16 of 16 items passed, 730 s
   PASS  gatesim      24 of 24 items passed, 785 s
   PASS  power        3 of 3 items passed, 1056 s
        note: activity comes from a run without cell delays, so glitch power is left out
        note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  mutants      2 of 2 items passed, 1164 s
        note: survivor 24 (all): rtl/enc_fixup.sv:117: u_merge.merge_valid stuck at 1 in 'adv & merge_valid', in the logic of u_fixup.fixup_load
   PASS  drc          3 of 3 items passed, 1174 s
        note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
        note: the deck ran on 77 of the die's 384 windows; --seed draws others

3. Checks that were N/A or left something out
=============================================

Four checks had nothing to judge:

* ``frozen``: the configuration freezes nothing, since no earlier layout is
  kept frozen;
* ``antenna``: the ASAP7 kit has no antenna rules;
* ``rebuilt``: no committed view is listed to be compared with a rebuilt
  one;
* ``levels``: the block has no hardened level below it.

What the passing checks left out, as their notes say:

* ``drc``: the deck ran on 77 of the die's 384 windows, as sign-off draws
  them, and 115,193 markers of 12 rules that stock blocks also break were
  not judged. The SRAMs are black boxes taken as their LEF pins.
* ``lvs``: the kit has no LVS deck, so the GDS's metal and vias were traced
  to the cells' pins and no device was extracted.
* ``slack``, ``power``, ``ir``: the SRAM timing views are typical only, so
  every path through an SRAM, the power and the IR drop are estimates. The
  power leaves glitches out, since its activity comes from a run without
  cell delays. The IR drop is static, with ideal supplies at the 288 feed
  points.
* ``equiv`` and ``rtl``: the comparison holds ``scan_en`` at 0 and leaves
  the 16 scan outputs out; the shift through every chain is the project's
  own check.
* ``crossings``: the shift mode was not searched; inputs timed against a
  clock were taken as synchronous, and only the structure was judged.
* ``corners``: one set of RC rules serves the slow and the fast corner, as
  the kit has no RC corners (the integration notes, section 6.3).
* ``electrical``: neither Liberty nor the SDC limits fanout.
* ``routing``: nets with a non-default rule were held to the LEF's
  spacing, not to that rule's.
* ``constrained``: ``rst_n`` is timed by its maximum delay alone, with no
  port budget.
* ``mutants``: 29 of the 30 drawn mutants were caught (96.7%, the bar is
  85%) and 20 of 20 in control logic. In the release run mutant 24 stands as
  a survivor; the run of ``make signoff`` before it had set it aside by
  rule, without proof, and drawn another in its place. It is
  ``u_merge.merge_valid`` stuck at 1 in ``adv & merge_valid``, the enable of
  the fixup stage's clock gate. With it the fixup registers also load while
  no header advances. The aligner loads from them only with ``fixup_valid``
  at 1, so by that reasoning nothing that reaches a port changes; sign-off's
  proof did not settle it, and no other proof was made. ``make
  mutant-ports`` traced every output port at every clock edge of all 12
  bench runs with and without the mutant and found the traces equal (0 of 12
  runs differ), and found all 12 different for the fixup valid bit stuck at
  1, which the bench catches. The bench may not reach inside the block, so
  no bench run can catch this mutant, which changes the clock gate's
  activity, that is, power. It is listed as a weakness of the bench that a
  port test cannot mend.
