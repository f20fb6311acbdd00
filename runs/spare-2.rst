.. ==========================================================================
.. spare-2.rst
.. Release 1.3 repaired to a setup margin
.. ==========================================================================

=======================================
spare-2: setup repaired to a margin
=======================================

1. Changes
==========

``flow/settings_spare.tcl`` set the setup margin of the repair at
placement, after the tree and at global routing to 50 ps, after the
grade's settings. The clusters were those of run spare-1.

2. Result
=========

The layout routed with no overflow and no marker. Every edge kept at
least +53.3 ps in the flow (ingress +53.3, holding queue +67.4, merge
+100.3, fixup +119.3 ps), and the final stage read +53.1 ps and +11.1 ps
of hold.

Two faults of the plan showed on this layout:

- The floorplan check found eight bank-select registers of the next-hop
  stage in the SRAM pin channels, up to 27.1 um from the nearest cluster.
  Legalization puts them there, next to the SRAM pins that they drive.
- A whole sign-off run stopped with errors in the ``rtl``, ``structure``,
  ``crossings``, ``equiv``, ``power`` and ``ir`` checks, and failed
  ``parasitics`` on the 82 tie nets. Each tie net had its TIELO's
  instance name, which the netlist reader refuses ("Cannot add cell ...
  because a signal with the same name was already created"). The run was
  stopped.

The lattice was then laid over the channels too, the tie nets were named
``spare_cNNN_low_net``, and the margin was derived again with the review
(design review, section 5, S1 and S4).
