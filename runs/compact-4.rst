.. ==========================================================================
.. compact-4.rst
.. Release 1.5 with a low-density strip under the template row
.. ==========================================================================

================================================================
compact-4: low-density strip under the template row
================================================================

1. Changes
==========

Run compact-2 with a placement blockage of 50% maximum density over the
6 um of the band along the template row, where its address and enable
pins lie.

2. Result
=========

Timing repair at placement ended at +30.4 ps, against +69.9 ps in run
compact-2, and detailed placement stopped on its placement check, with
257 fixed cells under a placement blockage (Catamaran-ENC tool log
excerpts, section 2).

The end taps of the rows under the strip are fixed cells, and a partial
blockage may not cover them. The strip was dropped.
