.. ==========================================================================
.. compact-9.rst
.. Release 1.5 with a BUFx8 scan-enable tree, the release layout
.. ==========================================================================

=============================================================
compact-9: BUFx8 scan-enable tree, the release layout
=============================================================

1. Changes
==========

Run compact-8 with the scan-enable tree built of BUFx8 cells instead of
BUFx4 (``scan_enable_buffer`` in ``flow/settings_compact.tcl``). The
settings are those of the release.

2. Result
=========

The enable tree no longer bound, and timing repair reached every edge.
The layout routed with no overflow at global routing (wire length
432,248 um, the tightest area at 106% of what detailed routing can fill
before the repair) and no marker in the router, and the stages gave the
following slacks in the flow (SS setup, FF hold)::

    7_dplace: WNS 85.6 ps, TNS 0.0 ps
    8_cts: WNS 8.1 ps, TNS 0.0 ps, worst hold 11.1 ps
    9_groute: WNS 52.3 ps, TNS 0.0 ps, worst hold 13.0 ps
    12_final: WNS 61.3 ps, TNS 0.0 ps, worst hold 11.4 ps

The spare stage placed 92 clusters (75 on the lattice), 1,196 cells, with
a worst reach of 13.10 um. The final design area is 17,588 um2 with the
SRAMs, 59% of the core in the flow's count (58.5% without taps and
fill). A partial sign-off run (slack, electrical, clocks, power, IR, in
its own folder) gave the following figures.

==============================  ============================================
Figure                          Value
==============================  ============================================
Setup, func, SS / TT / FF       +62.3 / +144.9 / +185.9 ps
Hold, func, SS / TT / FF        +38.8 / +23.0 / +11.3 ps
Power, workload                 99.75 mW, 77.51 mW of it in the SRAMs
IR drop, VDD / VSS              1.86% / 2.17%
Clock latency, skew             269.9 ps, 28.3 ps
==============================  ============================================

The own checks on the final layout passed: the floorplan check with the
compact targets (die 30,929.1 um2, utilization 58.46%, M6 21.6%, M7
22.7%), the clock, SLVT (4.47%), track and layer targets, and the spare
reach, whose worst endpoint (``u_holdq.g_entry[2].u_entry_gate.u_icg``
enable) keeps 13.9 ps after a change through a NAND2 7.97 um away. The
worst setup path runs from ``hdr_ready``, whose pin is second from the
north end of the east edge, to the holding-queue clock gates in the
south-east corner.
