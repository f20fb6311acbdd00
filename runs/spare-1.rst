.. ==========================================================================
.. spare-1.rst
.. First layout of release 1.3 with spare cells
.. ==========================================================================

=============================================
spare-1: the grade laid out with spare cells
=============================================

1. Changes
==========

The spare-cell stage of the Catamaran-ENC specification, section 16, ran
between the scan flip-flops and global placement, with the grade's
sources, synthesis and settings and nothing else changed. The clusters
kept out of the SRAM pin channels, so the lattice gave 81 clusters and
the fill one more (82 clusters of 13 cells, 1,066 cells), with a worst
reach of 13.1 um over the row sites outside the channels.

Three attempts stopped before this run finished, each on a fault of the
stage. The first placed clusters over the SRAMs, because the free spans
of a row piece were taken from every tap at its height, and detailed
placement stopped on the overlaps (DPL-0033). The second left the spare
clock pins open, because the stage skipped pins of the clock type, and
the clock tree stage found no clock at them. The third left one free site
between spares, and the legalization after the clock tree, which pads
every cell by one site on each side, stopped on 1,004 padding conflicts.
The spans were cut to the row piece, the clock pins joined, and the
clusters leave two free sites between cells.

2. Result
=========

The layout routed with no overflow and no router marker. Its worst setup
slack in the flow, on OpenROAD's extraction, is given against release 1.2
by edge in the following table (``make spare-stage-slack``).

================  ============  ===========
Edge              Release 1.2   spare-1
================  ============  ===========
ingress           +51.9         +28.6
merge             +56.3         +57.8
fixup             +66.3         +49.5
holding queue     +61.4         +53.2
stage 3           +134.6        +82.1
================  ============  ===========

The final stage read +34.6 ps and +10.6 ps of hold at FF. The repair aims
at zero slack, and the ingress paths kept LVT x1 cells where release 1.2
had SLVT ones, because placement left them less critical at the time of
repair. A change at the reach of 15 um costs up to 70 ps (section 16.4),
so release 1.3 repairs setup to a margin from here on.
