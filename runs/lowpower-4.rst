.. ==========================================================================
.. lowpower-4.rst
.. Release 1.6 with the holding-queue gates at their registers
.. ==========================================================================

=====================================================================
lowpower-4: holding-queue gates left at their registers
=====================================================================

1. Changes
==========

Run lowpower-2 without the placement of the entry gates beside the
``hdr_ready`` pin, so that the gates stand at their registers' centre
from the start, as in release 1.5.

2. Result
=========

Global routing stopped with one gcell edge over its tracks, at x = 98.0
to 100.3 um and y = 93.5 to 95.8 um in the south part of the band between
the SRAM rows, filled to 103% of what the detailed router can take
(Catamaran-ENC tool log excerpts, section 10).

The settings of run lowpower-2, which route with no overflow, were kept
for the release, and the settings file says where the gates end up.
