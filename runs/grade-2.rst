.. ==========================================================================
.. grade-2.rst
.. Layout of the grade with sign-off timing and the larger hold margin
.. ==========================================================================

==========================================================
grade-2: the grade timed as sign-off and held to 8 ps
==========================================================

1. Changes
==========

Run grade-1 met the period but missed hold by 0.97 ps at a scan input in
``shift``, and its timer read the fixup stage 33 ps worse than sign-off.
The design review of the grade (findings G1 to G8) and the timer
correlation (run correlation-1) led to three changes of the grade's
settings, given in the following table. Nothing else of the flow and no
RTL changed.

=======================  ==========  ==========  ===========================================
Setting                  grade-1     grade-2     Reason
=======================  ==========  ==========  ===========================================
``signoff_timing``       0           1           OpenROAD extraction and tied inputs timed
                                                 one by one, as sign-off (correlation-1)
``hold_margin``          1 ps        8 ps        3 ps flow to sign-off and 5 ps for flat
                                                 timing of the chip (review finding G2)
``route_adjustment``     0.20        0.15        one M4 edge one track over at 0.20
=======================  ==========  ==========  ===========================================

The first run with the first two changes stopped at global routing, as the
flow does on any overflow: one M4 edge in the band at (92.3, 99.2) um was
one track over the adjusted capacity, with free tracks on it and M4 at
19.8% of its capacity. The added hold cells had filled that edge. With the
holdback at 0.15 the router left no overflow.

2. Stages
=========

The layout tool's figures at each stage are given in the following table.
Setup is at SS and hold at FF. Up to detailed placement the clock is ideal,
and from detailed routing on the parasitics are OpenROAD's extraction.

=========================  ========  ========  ==========  ========================
Stage                      WNS (ps)  TNS (ps)  Hold (ps)   Other
=========================  ========  ========  ==========  ========================
Global placement           -61.3     -603.7    n/a
Port buffers and repair    -43.6     -132.7    n/a
Setup repair               +37.3     0         n/a
Detailed placement         +44.8     0         n/a
Clock tree                 +7.5      0         +11.3       1,374 hold cells
Global route               +14.1     0         +13.1       overflow 0
Detailed route             +25.5     0         +9.2        0 router markers
Final                      +25.5     0         +9.2        310 SLVT of 29,444 (1.1%)
=========================  ========  ========  ==========  ========================

The final layout holds 2,058 hold cells (1,559 on scan stitches, 353 on
ports, 93 between registers and 53 on SRAM inputs), against 1,464 in
release 1.0. The tree's latest arrival is 307.2 ps at SS and 189.6 ps at
FF, with spreads of 35.5 and 25.4 ps.

3. Sign-off timing
==================

``signoff run signoff/catamaran_enc_1250mhz.toml --only
slack,electrical,clocks,sdc`` passed every item on this layout. The worst
slack of each check in each mode and corner is given in the following
table (``flow/worst_paths.py --every-corner``).

===========  ============  ============  ============  ============  ============  ============
Mode         Setup SS      Setup TT      Setup FF      Hold SS       Hold TT       Hold FF
===========  ============  ============  ============  ============  ============  ============
``func``     +29.0         +138.3        +185.8        +34.0         +19.0         +10.3
``shift``    +2,550.2      +2,684.2      +2,754.5      +34.4         +18.7         +9.1
===========  ============  ============  ============  ============  ============  ============

The worst setup path runs from ``desc_data[122]`` into the ingress tag, and
the worst hold paths from ``desc_data[55]`` into the skid buffer in
``func`` and from ``scan_in[13]`` into the first flip-flop of its chain in
``shift``. The layout tool's final view agreed with these within 4 ps on
setup and 2 ps on hold (run correlation-1, section 5).

4. Whole sign-off
=================

``signoff run signoff/catamaran_enc_1250mhz.toml -j 8`` then ran whole on
this layout in the working tree (48 min). It passed 28 checks, bench,
gatesim, mutants (survivor 24, the fixup gate's enable, as in release
1.0), equiv, rtl, lvs, drc, power (99.09 mW) and ir (1.79%) among them,
and failed two. The record check had no row of the grade yet
(``runs/signoff.csv`` gets one with ``--record``), and the faults check
refused the second fault: ``fails = 'goals' is not a check that can catch a
fault``. The first fault, the header budget of G1, was caught by the slack
check.
