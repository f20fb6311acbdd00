.. ==========================================================================
.. grade-3.rst
.. Release layout of the grade at a placement density of 0.50
.. ==========================================================================

============================================================
grade-3: placement density 0.50, the release layout
============================================================

1. Cause and fix
================

A copy of the project with the hold margin of release 1.0 (1 ps), built to
plant the fault of review finding G2, stopped at global routing: one M2
edge at (92.3, 99.2) um, the same gcell that had stopped the first build
of grade-2 on M4, was one track over the adjusted capacity. The gcell holds
83 flip-flops of the fixup register and its eight-input select cells
(``OA332x1``) in 11 x 11 um, so the cluster is dense in pins whatever the
hold cells. The placement density was lowered from 0.55 to 0.50 (the core
is at 47%), and the global router's holdback went back to the 0.20 of
release 1.0.

At 0.50 the timing-driven placer put a pair of inverters on ``scan_en``,
which the scan stitching refused (``scan_en reaches rebuffer1445, which is
no SE pin``). The stitching now takes such pairs out as it takes out
buffers, before it builds the enable tree. Release 1.0 has no such cell on
``scan_en`` and rebuilds unchanged.

2. Stages
=========

The layout tool's figures are given in the following table beside those
of grade-2 (setup at SS, hold at FF, ps).

=========================  =================  =================
Stage                      grade-2            grade-3
=========================  =================  =================
Global placement           -61.3              -82.3
Setup repair               +37.3              +63.5
Detailed placement         +44.8              +64.0
Clock tree                 +7.5 / +11.3       +2.3 / +10.4
Global route               +14.1 / +13.1      +41.7 / +13.0
Final                      +25.5 / +9.2       +51.0 / +9.9
SLVT cells                 310 (1.1%)         400 (1.3%)
Hold cells                 2,058              2,364
Latest clock, SS / FF      307.2 / 189.6      297.5 / 186.5
Spread, SS / FF            35.5 / 25.4        28.2 / 27.1
=========================  =================  =================

The global router left no overflow, and the detailed router no marker.
The copy with the hold margin of 1 ps built on to its final stage at 0.50 and ended at
+8.7 ps of hold in the flow's final view (against +9.9 ps with 8 ps), since
routing adds hold slack, so it fails neither sign-off's hold goal nor the
own hold check. Finding G2 therefore has no planted fault (the design
review, section 4).

3. Sign-off timing
==================

``signoff run signoff/catamaran_enc_1250mhz.toml --only slack,electrical``
on this layout gave the figures of the following table (ps).

===========  ============  ============  ============  ============  ============  ============
Mode         Setup SS      Setup TT      Setup FF      Hold SS       Hold TT       Hold FF
===========  ============  ============  ============  ============  ============  ============
``func``     +51.6         +145.0        +187.3        +31.0         +19.4         +9.9
``shift``    +2,572.8      +2,692.5      +2,753.9      +31.0         +19.4         +9.9
===========  ============  ============  ============  ============  ============  ============

Both checks passed. The worst setup path runs from ``desc_data[79]`` into
the ingress register, and the worst hold path is a scan stitch in the
holding queue. This is the layout that run release-1.2 rebuilds.
