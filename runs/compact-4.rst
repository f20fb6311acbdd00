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
compact-2, and detailed placement stopped::

    [WARNING DPL-9532] 257 of them are fixed and lie under a placement
    blockage, first PHY_EDGE_ROW_466_5_Right_0.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The end taps of the rows under the strip are fixed cells, and a partial
blockage may not cover them. The strip was dropped.
