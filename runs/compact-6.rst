.. ==========================================================================
.. compact-6.rst
.. Release 1.5 with taller macro halos
.. ==========================================================================

===========================================
compact-6: macro halos of eight rows
===========================================

1. Changes
==========

Run compact-2 with rows stopping 2.160 um (8 rows) short of each macro's
north and south edge, instead of 0.540 um, to keep cell pins out of the
strip where the template row's pins and read data turn into the band.

2. Result
=========

The worst slack was +61.8 ps at detailed placement and -10.7 ps after
the clock tree. Global routing ended with one M2 edge a track over at
(66.1, 121.4) um, 7 um below the row, with a wire length of 427,074 um.
A global route of the same database with the holdback lowered from 0.20
to 0.15 on every layer (run compact-7) left one M4 edge a track over at
(71.8, 122.0) um. The overflowing nets are the template read data of
banks 2 to 4: each bit goes to its stage-3 register under its own bank
and to a bank-select cell near x = 45 to 67 um, so 256 bits of banks 3
and 4 cross the band's north part westwards. The halo was kept.
