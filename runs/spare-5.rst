.. ==========================================================================
.. spare-5.rst
.. Release 1.3 with clusters from a trial placement
.. ==========================================================================

=================================================
spare-5: clusters where the trial placement puts
=================================================

1. Changes
==========

The spare stage runs a global placement without the spares, takes the
places of the registers, the SRAM input pins and the ports from it as its
samples, and undoes it. A lattice point is kept where some sample has it
as its nearest point, and the fill adds clusters until every sample lies
within 13.5 um of one. Nothing else changed from run spare-4.

2. Result
=========

The stage placed 88 clusters on the lattice and 9 from the fill, 97
clusters of 13 cells (1,261 cells), with a worst reach of 13.2 um over
8,452 samples. The layout's figures against run spare-4 are given in the
following table (the flow's figures at the final stage).

=============================  ===========  ===========
Figure                         spare-4      spare-5
=============================  ===========  ===========
Clusters                       147          97
Spare cells                    1,911        1,261
Placed cells                   31,888       31,329
Setup at SS                    +67.6 ps     +77.0 ps
Hold at FF                     +11.4 ps     +10.2 ps
Latest clock arrival, SS       310.4 ps     321.3 ps
Clock spread, SS / FF          39.0 / 29.3  36.9 / 28.3
SLVT cells                     2.9%         2.7%
Worst register reach           13.20 um     13.63 um
Least slack after a change     14.0 ps      18.3 ps
=============================  ===========  ===========

The floorplan check held every register within 13.63 um of a cluster
(a bank-select register of the next-hop stage) and passed its 142 items.
The reach check found every one of 13,905 endpoints able to take a change
through its nearest spare NAND2, with 18.3 ps left at the worst (an
ingress register), and one endpoint short with the second-nearest. It
failed, as it must, with the clusters within 40 um of the tightest
holding-queue gate taken away (4 endpoints short). Global routing left no
overflow. This is the layout of release 1.3, which the release run
rebuilds and signs off.
