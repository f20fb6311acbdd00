.. ==========================================================================
.. compact-5.rst
.. Release 1.5 at a placement density of 0.52
.. ==========================================================================

=======================================
compact-5: placement density 0.52
=======================================

1. Changes
==========

Run compact-2 at a placement density of 0.52 instead of 0.56, just above
the mean density of the area that the rows leave (design review, case
R5).

2. Result
=========

The worst slack was +58.7 ps at detailed placement and -3.0 ps after the
clock tree. Global routing ended with 4 tracks of overflow on M2, M4 and
M6 at (68.4, 126.5 to 128.3) um and over ``template_bank2`` at (69.0,
136.8) um, with a wire length of 451,623 um against 425,047 um. The
spread cells pulled the template read data further, so the density went
back to 0.56.
