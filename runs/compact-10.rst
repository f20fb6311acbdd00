.. ==========================================================================
.. compact-10.rst
.. Release 1.5 with the free row spans sampled by the spare stage
.. ==========================================================================

==================================================================
compact-10: free row spans sampled by the spare stage
==================================================================

1. Cause
========

The floorplan check of run compact-9 failed the spare reach of 15 um on
its final layout::

    FAIL: spares: registers of u_aligner within 17.31 um of a cluster (reach 15.0 um)
    FAIL: spares: registers of u_fixup within 16.66 um of a cluster (reach 15.0 um)
    FAIL: spares: registers of u_nexthop within 34.80 um of a cluster (reach 15.0 um)
    FAIL: spares: worst register u_nexthop.stage1_bank_select\[0\]\[2\]$_SDFFE_PP0P_ at 34.80 um from a cluster

The next-hop bank-select registers lie at the bottom of the south-east
corner, near (108, 3) um, where the spare stage's trial placement had put
no register, so no cluster was placed within 30 um. The trial is neither
timing-driven nor routability-driven, and the real placement is both. The
timing reach check passed on the same layout, because those registers
have the slack for a longer detour.

2. Changes
==========

The trial placement was made routability-driven with the target of 0.9.
Alone, that left the same registers 35.3 um from a cluster. The spare
stage then also sampled the free spans of every fourth row every 6.5 um.

3. Result
=========

The stage placed 119 clusters (111 on the lattice), 1,547 spare cells,
and the floorplan check passed on the detailed placement with every
register within 13.1 um of a cluster (+89.6 ps of setup in the flow).
Global routing in the clean build of that commit then ended one M2 track
over, again under ``template_bank2``: the tightest area, (68.4, 126.5) to
(70.7, 128.8) um, at 102% of what detailed routing can fill, and the stage
stopped on the overflow left (Catamaran-ENC tool log excerpts, section 4).

The 27 further clusters are fixed cells in the rows where the template
read data turns into the band. The change was taken back, the layout of
run compact-9 stands, and the reach miss is listed in ``signoff/pending``.
A fix would have to keep the added clusters out of the band's north part
or route around them, and was not tried.
