.. ==========================================================================
.. compact-1.rst
.. Release 1.5, rows of section 10.3 in the compact outline
.. ==========================================================================

=========================================================
compact-1: compact outline, next-hop row at the east end
=========================================================

1. Changes
==========

Release 1.4's patched RTL was synthesized at 800 ps with the grade's
script: 24,381 cells, of which 6,000 flip-flops and 15 clock gates, in
3,640.0 um2 (``make compact-syn``). The floorplan took a fixed core width
of 140.994 um, which gives 780 rows, a die of 143.910 x 214.920 um
(30,929.1 um2) and 54.8% utilization, and a centred array of 4 x 5 bump
openings. The macro rows were those of section 10.3 of the specification,
the next-hop row under template banks 1 to 4. The placement density was
0.56.

2. Spare stage
==============

With the grade's east strip of at least 12 um the pin channels came out
at 9.072 um, and the spare stage stopped::

    spares: the lattice leaves too many row sites out of reach: 161 clusters
    (80 on the lattice), a sample 30.000 um from its nearest cluster at
    (62.112, 41.388)

The sample is an input pin halfway up ``nexthop_bank1``'s west edge. A
cluster of 6.912 um needs a channel of at least 9.288 um, with the two
halos and the two end taps, so no cluster fit any channel. A strip of
11.4 um (channel 9.180 um) failed the same way, because of the end taps.
With a strip of at least 10.4 um the channel is 9.396 um, and the stage
placed 94 clusters (81 on the lattice) with a worst reach of 13.19 um.

3. Result
=========

Setup at SS in the layout tool (``make compact-floorplan-paths`` at
detailed placement):

==============================  ========
Edge                            Slack
==============================  ========
Same-cycle address path         +111.7 ps
Template read data              +87.1 ps
Header outputs                  +77.7 ps
Descriptor inputs               +66.3 ps
==============================  ========

The worst slack was +58.0 ps at detailed placement and -81.3 ps after the
clock tree, on ``scan_en`` into a holding-queue clock gate. Global routing
began with 27,747 tracks of overflow and ended with 7 tracks on 7 edges,
so the stage stopped. The wire length was 484,162 um, and signals used
31.0% of M6. The holding queue had only the 10.4 um east strip beside its
pins, and the ingress logic spilled into the empty south-west corner.
