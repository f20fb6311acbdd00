.. ==========================================================================
.. README.rst
.. Table of layout and sign-off runs
.. ==========================================================================

==================
Catamaran-ENC runs
==================

1. Runs
=======

Each run of the flow that decided something is listed in the following
table, with a record of its own beside this file. Timing is at the SS corner
(0.63 V, 100 C) with 5% OCV and 30 ps of setup uncertainty. Before the clock
tree the clock is ideal, and hold is not yet judged. Area is the standard-cell
area without the SRAMs.

============  ===================  ========  ========  ========  ========  =====  ==========
Run           Stage reached        WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)
============  ===================  ========  ========  ========  ========  =====  ==========
syn-1         synthesis            -77       -4,487    n/a       n/a       n/a    3,211
place-1       detailed placement   +90       0         n/a       n/a       n/a    3,510
place-2       detailed placement   +134      0         n/a       n/a       n/a    3,515
route-1       GDS (first layout)   +117      0         +13       0         0      4,464
signoff-1     whole sign-off       +119      0         +1        0         0      4,464
route-2       GDS                  +76       0         +20       0         0      4,414
signoff-2     whole sign-off       +78       0         +19       0         0      4,679
signoff-3     SIGNOFF PASS         +78       0         +19       0         0      4,679
route-3       GDS                  +114      0         +9        0         0      4,345
signoff-4     SIGNOFF PASS         +115      0         +8        0         0      4,345
release-1.0   SIGNOFF PASS         +115      0         +8        0         0      4,345
eco-1         GDS (ECO, route-3)   +7        0         +8        0         0      4,486
release-1.1   SIGNOFF PASS         +51       0         +8        0         0      4,486
grade-1       GDS (1.2, 800 ps)    +26       0         +1        0         0      4,716
grade-2       GDS (1.2)            +26       0         +9        0         0      4,750
grade-3       GDS (1.2)            +51       0         +10       0         0      4,784
release-1.2   SIGNOFF PASS         +52       0         +10       0         0      4,545
spare-1       GDS (1.3, margin 0)  +35       0         +11       0         0      4,878
spare-2       GDS (1.3, 50 ps)     +53       0         +11       0         0      n/a
spare-3       GDS (1.3, channels)  +62       0         +9        0         0      5,061
spare-4       whole sign-off       +70       0         +11       0         0      4,749
spare-5       GDS (1.3, trial)     +77       0         +10       0         0      4,927
release-1.3   SIGNOFF PASS         +74       0         +10       0         0      4,688
release-1.4   SIGNOFF OPEN         +61       0         +10       0         0      4,688
release-1.4b  SIGNOFF PASS         +61       0         +10       0         0      4,688
compact-1     global route (1.5)   -81       -412      n/a       7         n/a    n/a
compact-2     global route (1.5)   +11       0         n/a       1         n/a    n/a
compact-3     global route (1.5)   -59       -209      n/a       5         n/a    n/a
compact-4     detailed placement   +30       0         n/a       n/a       n/a    n/a
compact-5     global route (1.5)   -3        -7        n/a       4         n/a    n/a
compact-6     global route (1.5)   -11       -12       n/a       1         n/a    n/a
compact-7     global route (1.5)   -11       -12       n/a       1         n/a    n/a
compact-8     global route (1.5)   -44       -87       +13       0         n/a    n/a
compact-9     GDS (1.5)            +61       0         +11       0         0      4,948
compact-10    global route (1.5)   n/a       n/a       n/a       1         n/a    n/a
release-1.5   command PASS (1.5)   +62       0         +11       0         0      4,719
compact-11    GDS (1.5)            +50       0         +10       0         0      4,967
compact-12    GDS (1.5)            +60       0         +13       0         0      5,020
release-1.5b  SIGNOFF PASS (1.5)   +64       0         +13       0         0      4,791
power-1       power check (1.5)    n/a       n/a       n/a       n/a       n/a    4,791
lowpower-1    GDS (1.6)            +51       0         +8        0         0      n/a
lowpower-2    GDS (1.6)            +59       0         +9        0         0      4,773
lowpower-3    clock tree (1.6)     n/a       n/a       n/a       n/a       n/a    n/a
lowpower-4    global route (1.6)   n/a       n/a       n/a       1         n/a    n/a
release-1.6   SIGNOFF PASS (1.6)   +53       0         +9        0         0      4,773
============  ===================  ========  ========  ========  ========  =====  ==========

The synthesis figures of syn-1 are the timer's report with ideal clocks and
fan-out wires, before any buffering. From route-1 on, hold is the worst
slack at the FF corner, overflow is that of global routing and DRC counts
the router's markers. The area of the layout runs is the flow's count of
standard cells; the sign-off rows give the sign-off's count, which leaves
out taps and fill. Route-3 gives the flow's figures on the extracted layout
and sign-off's cell area, since its layout is the one that signoff-4 rebuilt
and judged. Release-1.0 is the release run of version 1.0, whole and
against the release bars, on the same layout. The slack of signoff-1 is
not a sign-off figure, because the flip-flops' pins had no parasitics in
that run. Eco-1 is the ECO of release 1.1 on the routed database of
route-3, with the layout tool's figures of its last layout, and
release-1.1 and release-1.2 give sign-off's figures. The grade runs are release 1.2 at
800 ps, with the layout tool's figures of the final stage; from grade-2 on
its routed layout is extracted by OpenROAD, as sign-off extracts it.
Correlation-1 compares the flow's timer with sign-off's on the layouts of
releases 1.0, 1.1 and 1.2 and made no layout of its own. The spare runs are
release 1.3 (release 1.2 with spare cells), with the layout tool's figures
of the final stage, and spare-4 gives sign-off's figures of its whole run.
Spare-2 was laid out in the folder that spare-4 used later, and its cell
area was not kept. Release-1.3 is the release run of all four releases,
with sign-off's figures of release 1.3, whose final DEF is byte for byte
that of spare-5. Release-1.4 is the release run of all five releases, with
sign-off's figures of release 1.4, the metal-only change on release 1.3's
final database; it ends SIGNOFF OPEN on one item that stands as a tool
row. Release-1.4b is the release run of all five releases again, after
the frozen M1 item's exception was corrected, with sign-off's figures of
release 1.4. The compact runs are release 1.5 in the compact outline. A
run that stopped at global routing gives the slack after the clock tree,
before the repair at global routing; compact-4 stopped at detailed
placement and gives the slack of the repair at placement, and compact-7
routed compact-6's database again. Compact-8 gives the slack after the
repair at global routing, and compact-9 the flow's figures of its final
stage. Compact-10 stopped at global routing in a clean build whose log
kept no slack. Release-1.5 is the run of all six releases from
one clone, with sign-off's figures of release 1.5; the command passes it,
and its own floorplan check misses the spare reach. Compact-11 and compact-12 give
the flow's figures of their final stage; compact-12 is the release
layout of release 1.5. Release-1.5b is the run of all six releases from one
clone of the commit with that layout, with sign-off's figures of release
1.5, all six signed off. Power-1 is sign-off's power check alone on
release 1.5's final layout, whose instance table gives the breakdown of
release 1.6's plan (``runs/power/power-1.txt``). The lowpower runs are
release 1.6 from its own synthesis. Lowpower-1 and lowpower-2 give the
flow's figures of their final stage and lowpower-2 sign-off's cell area
of its whole run; lowpower-3 stopped in the clock-tree stage and
lowpower-4 at global routing. Lowpower-2 is the release layout of
release 1.6. Release-1.6 is the run of all seven releases from one clone
of the commit with that layout, with sign-off's figures of release 1.6,
all seven signed off.
