.. ==========================================================================
.. compact-11.rst
.. Release 1.5 with clusters for the free row spans out of reach
.. ==========================================================================

==================================================================
compact-11: clusters for the free row spans out of reach
==================================================================

1. Cause
========

The floorplan check of run compact-9 missed the spare reach of 15 um at
the next-hop bank-select registers (34.80 um), the aligner (17.31 um) and
the fixup (16.66 um), where the spare stage's trial placement had put no
register. Run compact-10 fed samples of every free row span into the
lattice, which kept a lattice point wherever a sample fell, 27 clusters
more, and left global routing one M2 track over under ``template_bank2``.

2. Changes
==========

The trial placement is that of run compact-9. After the clusters for the
trial's registers, SRAM inputs and ports, the spare stage samples the free
spans of every fourth row every 6.5 um (``spare_row_samples`` in
``flow/settings_compact.tcl``), and a sample that lies more than 13.5 um
from every cluster so far gets a cluster at its nearest lattice point, or
at the sample itself where that point has one, worst sample first. Rows
that the trial filled with registers thus gain no cluster.

3. Result
=========

The stage placed 110 clusters, 1,430 cells: 75 on the lattice, 17 more
for the trial's samples, as in run compact-9, and 18 for the 2,009 row
samples::

    spares: 110 clusters (75 on the lattice) of 13 cells (1430 cells), 6.912 um wide;
      worst reach 13.095 um at (96.121, 109.729) over 8452 samples of the trial placement
    spares: 18 of the clusters cover 2009 samples of the free row spans, every 6.500 um
      along every fourth row

Global routing ended with no overflow (wire length 446,232 um, the
tightest area at 103% of what detailed routing can fill, near (11.4, 73.0)
um, away from ``template_bank2``). The stages gave the following slacks in
the flow (SS setup, FF hold)::

    7_dplace: WNS 83.1 ps, TNS 0.0 ps
    8_cts: WNS 9.5 ps, TNS 0.0 ps, worst hold 11.8 ps
    9_groute: WNS 45.1 ps, TNS 0.0 ps, worst hold 13.0 ps
    12_final: WNS 49.8 ps, TNS 0.0 ps, worst hold 10.2 ps

The routed layout had no marker in the router, and the ECO stage ran no
round, having no endpoint under zero slack. The own timing reach check
then failed at one ingress register::

    spare reach: 13905 endpoints, worst u_ingress.ingress_word[118]$_DFF_P_/D with
      -2.1 ps left after a change at 11.63 um; 1 short with the nearest gate, 2 with
      the second nearest
    FAIL: 1 endpoints keep too little setup slack for a change through the nearest spare nand

The 18 clusters moved the placement enough that global routing's repair
stopped 25 ps short of the 70 ps margin, 3.12% of the period
(Catamaran-ENC tool log excerpts, section 5), as in run compact-9, but on
other endpoints. The ingress edge
from the descriptor inputs carries the inputs' hold cells, so it has
the least setup slack of the register edges. The geometric reach was not
judged on this layout; run compact-12 judges both.
