.. ==========================================================================
.. spare-3.rst
.. Release 1.3 with clusters over the SRAM channels
.. ==========================================================================

==========================================
spare-3: clusters over the SRAM channels
==========================================

1. Changes
==========

The lattice covered every row site, the SRAM pin channels included, and
clusters could be placed in the channels. A lattice kept out of the
channels with the fill allowed into them needed 187 clusters. Laid over
the channels, it gave 134 clusters and the fill 13 more, 147 clusters of
13 cells (1,911 cells), with a worst reach of 13.2 um over 72,959 row
sites. The setup margin stayed at 50 ps.

2. Result
=========

Global routing left no overflow after five rounds, with the tightest gcell
at (55.9, 133.4) um filled to 105% of what detailed routing can fill. The
final stage read +61.5 ps of setup and +9.0 ps of hold in the flow. The
tie nets still had the instance names of run spare-2, so this layout was
not signed off.
