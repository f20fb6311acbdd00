.. ==========================================================================
.. compact-3.rst
.. Release 1.5 with padded stage-3 template registers
.. ==========================================================================

==========================================================
compact-3: padded stage-3 template registers
==========================================================

1. Changes
==========

Run compact-2 with one free site on each side of every stage-3 template
register (``u_template.stage3_template*``) in global placement.

2. Result
=========

The padding spread the registers and lengthened their wires. The worst
slack at detailed placement fell from +66.6 to +51.0 ps, and to -58.6 ps
after the clock tree. Global routing ended with 5 tracks of overflow at
(68 to 69.5, 124 to 133) um, on both sides of ``template_bank2``'s south
edge, against 1 track in run compact-2. The padding was dropped.
