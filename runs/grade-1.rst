.. ==========================================================================
.. grade-1.rst
.. First layout of the 1.25 GHz speed grade
.. ==========================================================================

=================================================
grade-1: first layout of the grade at 800 ps
=================================================

1. Run
======

The patched copy of release 1.1 was synthesized under the grade's
functional constraints (800 ps, port budgets of 320 and 400 ps) and taken
to GDS by the layout stages of release 1.0, with the settings of release
1.0 and the core width of release 1.0 held (``make grade-gds``). The run
took under 3 minutes at 8 threads. Synthesis gave 24,420 cells, 6,000 of
them flip-flops and 1,842 LVT, and met the period on its own estimate with
5 ps to spare. The die is that of release 1.0 (155.952 x 234.360 um), at
47% utilization after the floorplan and 49% routed.

2. Stages
=========

The layout tool's figures at each stage are given in the following table.
Setup is at SS and hold at FF. Up to detailed placement the clock is ideal.

=========================  ========  ========  ==========  ========================
Stage                      WNS (ps)  TNS (ps)  Hold (ps)   Other
=========================  ========  ========  ==========  ========================
Global placement           -104.3    -538.5    n/a
Scan stitching             -112.2    -755.5    n/a
Port buffers and repair    -45.2     -150.5    n/a
Setup repair               -22.1     -22.4     n/a         442 SLVT cells
Detailed placement         -19.8     -19.8     n/a
Clock tree                 +3.2      0         +5.8        latest 311.9 ps at SS
Global route               +14.2     0         +10.5       overflow 0
Detailed route             +25.6     0         +1.2        0 router markers
Final                      +25.6     0         +1.2        478 SLVT of 28,974 (1.6%)
=========================  ========  ========  ==========  ========================

3. Sign-off timing
==================

``signoff run signoff/catamaran_enc_1250mhz.toml --only
slack,electrical,clocks,sdc`` on this layout passed electrical, clocks and
sdc and failed slack on one endpoint. Its figures are given in the
following table.

===========  ==============  ==============  ==============  ==============
Mode         Setup SS (ps)   Setup FF (ps)   Hold SS (ps)    Hold FF (ps)
===========  ==============  ==============  ==============  ==============
``func``     +33.1           +180.9          +21.6           +1.1
``shift``    +2,554.3        +2,756.3        +22.7           -1.0
===========  ==============  ==============  ==============  ==============

The failing endpoint is the scan input of the first flip-flop of chain 15
(``scan_in[15]`` to ``u_template.stage3_template[95]``, SI), which misses
hold at FF in ``shift`` by 0.97 ps. The layout tool read the same path at
+1.2 ps in its functional view with ``scan_en`` free. The worst setup path
in ``func`` runs from ``desc_data[122]`` into the ingress tag (+33.1 ps),
and the worst inside the block is ``hdr_ready`` into a holding-queue
entry's clock gate (+46.8 ps). The fixup register, the layout tool's worst
endpoint at +25.6 ps, reads +58.7 ps in sign-off. The clock reached the
registers at 272.4 ps (mean at SS) with 17.0 ps of skew.

The grade met its period on the layout of release 1.0's settings. The
hold miss and the gap between the two timers are taken up by the timer
correlation (run correlation-1).
