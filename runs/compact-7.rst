.. ==========================================================================
.. compact-7.rst
.. Release 1.5 with a global-route holdback of 0.15
.. ==========================================================================

=============================================
compact-7: global-route holdback of 0.15
=============================================

1. Changes
==========

Run compact-6's database, routed globally with 0.15 of each layer's
capacity held back instead of 0.20.

2. Result
=========

The first routes overflowed by 30,274 tracks, and the rounds ended with
one M4 edge a track over at (71.8, 122.0) um. The holdback moved the
overflow but did not remove it, and went back to 0.20.
