.. ==========================================================================
.. compact-2.rst
.. Release 1.5 with the next-hop row at the west end
.. ==========================================================================

=====================================================
compact-2: next-hop row at the west end
=====================================================

1. Changes
==========

The next-hop banks moved under template banks 0 to 3, west end aligned
(``nexthop_align west``), so that the south-east corner of 36.5 x 84 um
lies free beside the east pins. The rest was as in run compact-1.

2. Result
=========

The holding queue and the header registers took the south-east corner.
Against run compact-1 every edge gained, as the following table gives
(setup at SS in the layout tool, at detailed placement).

==============================  ==========  ==========
Edge                            compact-1   compact-2
==============================  ==========  ==========
Same-cycle address path         +111.7 ps   +154.2 ps
Template read data              +87.1 ps    +101.2 ps
Header outputs                  +77.7 ps    +86.7 ps
Descriptor inputs               +66.3 ps    +83.0 ps
Worst, detailed placement       +58.0 ps    +66.6 ps
Worst, after the clock tree     -81.3 ps    +11.1 ps
Global route, overflow          7           1
Global route, wire length       484,162 um  425,047 um
M6 / M7 used by signals         31.0/16.1%  24.6/15.5%
==============================  ==========  ==========

One M2 edge was left a track over its adjusted capacity at (74.1, 126.5)
um, just south of ``template_bank2``, where the stage-3 template
registers sit (46 of 87 cells in an 8 x 7 um window). The router's
message is quoted in the Catamaran-ENC tool log excerpts, section 1.

A second global route of the same placement with M2's holdback lowered
from 0.20 to 0.10 left the edge at the same capacity of 17 tracks and one
more edge below it over, so the capacity there is set by the cells and
the strap column, not by the holdback, and the change was dropped. The
arrangement was kept, and the next runs worked on that spot.
