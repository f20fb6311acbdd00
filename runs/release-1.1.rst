.. ==========================================================================
.. release-1.1.rst
.. Release run of version 1.1
.. ==========================================================================

============================================================
release-1.1: make signoff and the release bars, SIGNOFF PASS
============================================================

1. Runs
=======

Commit 82af4ce was cloned into an empty folder with an empty build folder
and an empty home folder, and ``make signoff SIGNOFF_ARGS="-j 8 --record"``
was started there. The runs that followed in that clone, one at a time, are
given in the following list.

1. At 82af4ce, ``make signoff`` rebuilt release 1.0 to GDS and signed it
   off: SIGNOFF PASS, 29 passed. The final DEF of release 1.0 is byte for
   byte that of release 1.0 (SHA-256
   c60bcf31c382d54981ced779f3a17b0eb168fc39b49ebe59df732bfb484fc034, as in
   run release-1.0). While its own checks ran, the working copy's ECO
   showed the detailed router keeping one marker through two calls, so the
   run was stopped.
2. At fae3bf5, which changes only the ECO's final stage, ``make signoff``
   ran again. Release 1.0's stages were up to date by their content stamps
   and were not rebuilt. Its sign-off gave SIGNOFF PASS (29 passed) and
   every own check of release 1.0 passed. The ECO was then built and its
   sign-off gave SIGNOFF PASS (30 passed), but its own floorplan check
   found the scan chains 371 to 396 flip-flops long.
3. At 63ef153, which changes only the ECO's placement stage,
   ``make signoff-eco SIGNOFF_ARGS="-j 8 --record"`` ran the ECO part of
   ``make signoff`` again: the ECO from its placement stage, its whole
   sign-off (SIGNOFF PASS, 30 passed) and its own checks, which found the
   chains 373 to 375 long. At 8010df5 the same target ran once more, and
   the ECO's final stage stopped with markers after a second repair round
   to the full margin.
4. At 99b2d2e, which changes only the ECO's final stage, ``make
   signoff-eco SIGNOFF_ARGS="-j 8 --record --release"`` rebuilt the ECO
   from its final stage and ran its own checks, which all passed. The
   sign-off command refused the two options together (``CI and releases
   compare figures with the record; write it in a run of your own``), so
   ``signoff run signoff/catamaran_enc_eco.toml -j 8 --record`` was then
   run on the same build, as ``make signoff-eco`` runs it. It gave ``SIGNOFF PASS catamaran_enc_eco: 30
   passed; not applicable: antenna, rebuilt, levels, record`` and wrote the
   ECO's 15 figures to ``runs/signoff.csv``.
5. At fca9498 (tagged ``v1.1``), which adds the figures written in run 4 to
   ``runs/signoff.csv``,
   ``signoff run signoff/catamaran_enc_eco.toml --release -j 8`` judged the
   same build against the release bars. It took 29 min 15 s and gave ``SIGNOFF PASS
   catamaran_enc_eco: 31 passed; not applicable: antenna, rebuilt, levels``,
   with report.json release=True; its record check compared the 15 figures
   written in run 4 (17 items) and passed all.

The ECO layout signed off here is that of run eco-1 (its final DEF has
SHA-256 9737dab7f868d2b4...).

2. Verdicts
===========

The whole runs of release 1.0 (runs 1 and 2) gave ``SIGNOFF PASS
catamaran_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
record``, with its figures written again to ``runs/signoff.csv`` unchanged.
Its own checks in run 2 gave: 124 floorplan, pin, bump and scan-chain
checks passed; the bump feed points match the floorplan; 17 passed in the
scan shift through every chain; 5 passed in the four-state reset; 5 passed
in the layout targets; every port path of the hand-off SDCs within 1 ps of
the committed constraints at SS and FF in both modes; and 3 of 3 bad SDCs
refused.

The whole run of release 1.1 (run 4) gave the following lines, among
others.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 231 s
   PASS  frozen       7 of 7 items passed, 294 s
           note: clock_tree: frozen.except allows 62 changes
   PASS  slack        36 of 36 items passed, 348 s
   PASS  rtl          6 of 6 items passed, 516 s
   PASS  lvs          7 of 7 items passed, 555 s
   PASS  bench        16 of 16 items passed, 1139 s
   PASS  gatesim      24 of 24 items passed, 1203 s
   PASS  mutants      2 of 2 items passed, 1590 s
   PASS  drc          3 of 3 items passed, 1687 s
           note: the deck ran on 77 of the die's 384 windows; --seed draws others
           note: 120468 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       4 of 4 items passed, 230 s
   SIGNOFF PASS catamaran_enc_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen figures are 1,248 cells added, 0 removed, 0 resized, 0 moved
and 3,712 nets rerouted, each within its goal (1,450, 0, 0, 0 and 5,200).
The four planted faults of the release 1.1 review were each caught by the
check that the review names. The own checks of the ECO layout in run 4
gave: 124 floorplan, pin, bump and scan-chain checks passed on its placed
view (chains of 374 and 375 flip-flops); 17 passed in the scan shift
through every chain; 5 passed in the four-state reset of the final
netlist; 5 passed in the layout targets (insertion delay 318.5 / 191.2 ps
and skew 49.2 / 33.3 ps at SS / FF, SLVT 0.28%); every port path of its
hand-off SDCs within 1 ps of the committed constraints; 3 of 3 bad SDCs
refused; the frozen table matches the ECO's change list; the abstract and
the pins equal release 1.0's line for line, and the comparison fails on a
moved pin.

The release run (run 5) passed every check that run 4 passed, and its
record check besides: ``PASS  record  17 of 17 items passed`` and
``SIGNOFF PASS catamaran_enc_eco: 31 passed; not applicable: antenna,
rebuilt, levels``.

3. Further draws
================

Sign-off draws its mutants and its DRC windows from a seed, and each whole
run above used the default draw. Further draws were run with the command's
own ``--seed`` on the same sources and layout, each as a partial run with
its own output folder.

Mutants of the ECO configuration (``--only mutants``), on the patched copy
that every run above used, are given in the following table.

=====  ===================  ===================  ============================================
Seed   All modules          Control logic        Survivor
=====  ===================  ===================  ============================================
none   30 of 30             20 of 20             none (24 set aside by rule)
1      30 of 30             19 of 20             94: ``u_template.stage2_valid`` stuck at 1
                                                 in ``adv & stage2_valid`` (template gate
                                                 enable)
2      30 of 30             19 of 20             100: ``u_holdq.entry_above[1]`` stuck at 0
                                                 in ``push & entry_valid[entry]``
=====  ===================  ===================  ============================================

Both survivors were answered by analysis, not by a new test, since no run
can reach them. Mutant 94 lets the template registers load on a bubble;
the port probe (``checks/mutant_ports.py --source build/eco/src``) shows
every output port equal in every cycle of all 12 runs with and without it,
and the bench may not reach inside the block. Mutant 100 breaks the push
term of the holding queue's last entry, which needs a push while that
entry is valid; ``adv`` is registered from the next state of the same
valid bit, so after every edge ``adv`` is its complement and no push
meets a full queue. Both draws pass their bars (85% and 70%).

DRC draws (``--only drc``) on the ECO's GDS are given in the following
table, from ``flow/drc_windows.py``, which names each window by the extent
of its clipped shapes.

======================  =======  ========  =========  ===========  ==========
Draw                    Verdict  Markers   Stock      New windows  Covered
                                           markers                 together
======================  =======  ========  =========  ===========  ==========
default (runs 4 and 5)  pass     0         120,468    77           77
``--seed 1``            pass     0         117,409    34           111
``--seed 7``            pass     0         115,884    23           134
======================  =======  ========  =========  ===========  ==========

No draw found a marker outside the 12 rules that stock blocks also break.
134 of the die's 384 windows were checked at least once, and 250 were
never checked. Each draw of 77 windows took about 30 minutes beside the
other runs, the draws overlap (the second and third added 34 and 23 new
windows), and random draws of a fifth need about 25 to reach every window,
which did not fit in the time of this release. Draws with seeds 2 to 6 were
started on earlier ECO layouts of this session and are not counted.
