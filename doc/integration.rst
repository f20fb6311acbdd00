.. ==========================================================================
.. integration.rst
.. Chip integration notes for catamaran_enc
.. ==========================================================================

===============================
Catamaran-ENC integration notes
===============================

1. Block
========

``catamaran_enc`` is one flat hard block, placed eight times on the chip,
once for each 800 Gb/s pipeline. The next-hop resolver abuts its west edge,
and the egress deparser sits across a channel from its east edge. The block
is built on the ASAP7 kit with a seven-metal stack and has no shape on V7 or
any layer above it. Its M7 carries supply straps, bump pad openings and
signals, and the product has no layer above M7, so chip-level wiring cannot
cross the block. The size of the block is derived in the
Catamaran-ENC specification, section 10.

2. Ports and pin order
======================

The ports, their formats and their protocol are specified in the
Catamaran-ENC interface specification. The pin order is kept in two files,
``pins/resolver.pins`` for the west edge and ``pins/deparser.pins`` for the
east edge, which the floorplan reads. Each lists ports and buses from north
to south, and a bus runs from the first index written to the last. Pins
alternate between M4 and M6, starting with M4 at the north end, are spread
evenly over their span and keep off the tracks of the M6 supply straps. The
spans are given in the Catamaran-ENC specification, section 10.4.

The west edge faces the resolver. Its pins lie within the band between the
two macro rows, in the order given in the following table.

=====  =====================  =====  ==============================
Order  Pins                   Count  Function
=====  =====================  =====  ==============================
1      ``desc_valid``         1      descriptor valid
2      ``desc_ready``         1      descriptor ready
3      ``desc_data[127:64]``  64     descriptor, upper half
4      ``clk``                1      core clock
5      ``scan_clk``           1      scan shift clock
6      ``test_mode``          1      test mode
7      ``scan_en``            1      scan shift enable
8      ``rst_n``              1      reset request
9      ``desc_data[63:0]``    64     descriptor, lower half
10     ``scan_in[15:0]``      16     scan chain inputs
=====  =====================  =====  ==============================

The east edge faces the deparser. Its pins use the whole edge, in the order
given in the following table. Byte lane 0
(``hdr_data[1023:1016]``) is the northmost lane, so the deparser can take
the bus across the channel without crossing wires.

=====  =====================  =====  ==============================
Order  Pins                   Count  Function
=====  =====================  =====  ==============================
1      ``hdr_valid``          1      beat valid
2      ``hdr_ready``          1      beat ready
3      ``hdr_kind[1:0]``      2      beat type
4      ``hdr_bytes[7:0]``     8      byte count
5      ``hdr_data[1023:0]``   1,024  beat, lanes 0 to 127
6      ``scan_out[15:0]``     16     scan chain outputs
=====  =====================  =====  ==============================

No beat reaches lanes 0 to 45, so ``hdr_data[1023:656]`` and
``hdr_bytes[7]`` are tied to 0 inside the block. Their pins are kept, and
the deparser may leave them unused.

3. Clocking
===========

The core clock ``clk`` is shared with the resolver and the deparser. It
enters on the west edge, passes the scan clock mux next to the pin and
drives one clock tree, which also carries the scan clock in test mode. The
block's clock insertion delay, from the ``clk`` pin to any register or SRAM
clock pin, is at most 350 ps at every corner, and its skew is at most 80 ps,
so the trees of the neighbors can be balanced against it. The port budgets
(the Catamaran-ENC specification, section 6.2) count from the mean clock
arrival at the block's registers.

The insertion delay and skew of the released layout at each corner are
given in section 8.1. The SRAM rows are clocked about 15 ps ahead of the
flip-flops.

The block repairs its internal hold to 1 ps above sign-off's requirement
(the Catamaran-ENC specification, section 6.4) and leaves no hold margin
for the chip. The chip must therefore time the block under the conditions
it was signed off with, which leave internal hold as it is:

* ``clk`` reaches its pin with a transition of at most 80 ps;
* flat timing reads the block's SPEF, with clock reconvergence pessimism
  removal, 5% OCV and the block's hold uncertainty of 8 ps;
* the block's Liberty models are used only for its port paths.

``scan_clk`` (200 MHz) and ``clk`` must never run together. Both must be
stopped low whenever ``test_mode`` changes, because the clock mux is built
from logic cells and a clock stopped high would give an edge on the tree.

4. Reset and scan exit
======================

``rst_n`` is asynchronous, active low, and must stay low for at least 3
cycles of ``clk``. It is synchronized inside the block, and its effect is
given in the Catamaran-ENC interface specification, section 7. A reset
discards every descriptor and beat in flight without a beat, never changes
the tables, and blocks every table access while it is asserted. The block
has no other reset and no other clock domain.

After a scan test the chip must keep the exit order of the Catamaran-ENC
interface specification, section 10, before functional traffic starts.
Otherwise a random register state can write a random table row in the clock
cycles before the internal reset asserts. The tables survive a scan test,
so a chip that only ran scan need not rewrite them.

5. Power bumps and pad contact openings
=======================================

The block is fed only from bumps on a 40 um grid, VDD and VSS alternating
as a checkerboard, whose 16 um pads land directly on M7. The block has one
pad contact opening for each bump over its core, centred on the core, and
the south-west opening is VDD. Inside an opening only M7 of the pad's own
net is drawn, and signals and the other net's straps keep out. The block
must be placed so that every opening lies under a bump of its own net. With
four columns, an instance mirrored about the y axis swaps the nets of its
openings and needs the checkerboard shifted by one pitch.

The openings follow the core size, so every floorplan run writes them, with
their nets and boxes in die coordinates, to
``build/pnr/catamaran_enc.bump_openings.txt``. The Catamaran-ENC
specification, section 11.2, gives them for one floorplan run. ``make
bumps`` writes the feed points of the IR-drop analysis (one on each own-net
M7 strap, on an opening's centre line) to ``signoff/catamaran_enc.bumps.toml``.
The own-net M7 in each opening is a supply pin of the block, so the openings
appear in the LEF abstract as VDD and VSS pin shapes on M7.

The static IR drop of the block is at most 3% of the supply on each rail,
measured from the openings. The drop in the bumps and the package adds to
it, so the chip budget for each rail must leave that 3% to the block.

6. Hand-off views
=================

The views handed to chip integration are given in the following table. They
are built by make from a clean checkout.

=====================  ===========================================================
View                   Content
=====================  ===========================================================
GDS                    the routed block, merged with the standard cells and the
                       SRAM macros, no shape above M7
LEF                    abstract with signal pins, supply pins in the openings and
                       obstructions up to M7
Liberty                one timing model for each corner (SS, TT, FF)
Netlist                the final Verilog netlist, with the scan chains
SPEF                   the one extraction of the routed layout, for every corner
SDC                    self-contained constraints of the ``func`` and ``shift``
                       modes, one file for each corner
Scan chains            the order of every chain and the shift protocol
Pin order              ``pins/resolver.pins`` and ``pins/deparser.pins``
Bump openings          ``build/pnr/catamaran_enc.bump_openings.txt`` and the feed
                       points in ``signoff/catamaran_enc.bumps.toml``
Technology-trim        ``flow/trim_technology.tcl``
script
=====================  ===========================================================

The technology-trim script reads the installed kit and writes the
seven-metal technology LEF, the RC settings, the routing tracks and the
layout viewer's technology. It removes M8, M9, V7, V8, V9 and the pad layer
with every via and via rule that uses them, and keeps every other rule and
RC value. ``make check-tech`` compares the result with the kit's LEF. The
chip's technology must be built with the same script, so that the block and
the chip see the same rules.

``make views`` writes every file of the following table to
``build/pnr/views/``, from the final database, its SPEF, netlist and GDS.

====================================  ==============================================
File                                  Content
====================================  ==============================================
``catamaran_enc.gds``                 Layout, seven-metal stack
``catamaran_enc.lef``                 Abstract with pins, obstructions and the
                                      supply pins in the bump openings
``catamaran_enc.v``                   Final netlist
``catamaran_enc.rcx_patterns.spef``   Parasitics, one extraction for every corner
``catamaran_enc.func.ss.sdc``         Functional constraints at SS,
                                      self-contained (also ``.tt``, ``.ff``)
``catamaran_enc.shift.ss.sdc``        Scan shift constraints at SS,
                                      self-contained (also ``.tt``, ``.ff``)
``catamaran_enc_ss.lib``              Timing model at SS (also ``_tt``, ``_ff``)
``catamaran_enc_ss.model.sdc``        Functional constraints at SS without
                                      ``set_driving_cell``, which the SS model
                                      is written from (also ``_tt``, ``_ff``)
``catamaran_enc_ss.model.rpt``        Worst paths and clock insertion delay of
                                      the SS model (also ``_tt``, ``_ff``)
``catamaran_enc.scan_chains.txt``     Scan chains and shift protocol
``func.ss.sdc.log``                   Log of the functional constraints at SS
                                      (also the other modes and corners)
``ss.log``                            Log of the SS model (also ``tt.log``,
                                      ``ff.log``)
``lef.log``                           Log of the abstract
====================================  ==============================================

The released files are those that ``make views`` wrote in the whole
sign-off run release-1.0, from a clean checkout of the release commit, on
the layout of run route-3.

6.1 Constraints
---------------

The committed constraints source a file of the sign-off installation and
read a variable of the layout flow, so they are not handed over.
``flow/view_sdc.tcl`` loads the final database with its SPEF at one corner,
runs the committed SDC of a mode with the clock tree built, and writes
every constraint back with its objects by name, under the section titles
and comments of the committed file. The result sources no file, sets no
variable and reads in OpenSTA as it stands. Its first lines name the
script, the committed SDC, the database and the corner it was written
from.

The clock is propagated, and every port budget counts from the clock pin of
the register whose arrival lies nearest the mean clock arrival, named with
``-reference_pin``. Sign-off times one corner a session and picks that
register anew in each, and the register differs between corners. Each
corner therefore has its own SDC, and the files of one mode differ only in
that pin. Clock reconvergence pessimism removal between the reference pin
and a port's register moves port slacks by a few ps from one register to
another, so a single pin for all corners would not give sign-off's slacks.

``make check-view-sdc`` compares the two. At SS and at FF, each in a session
of its own, it times every port path (each endpoint of a path from an input
port, and each output port, for setup and hold) under the committed SDC and
under the generated SDC of that corner, in each mode. It fails on a slack
that differs by more than 1 ps, on a port path that only one side times, on
a constraint that the timer writes back differently (the reference pin
aside) and on a generated SDC that OpenSTA does not read cleanly. The
report is ``build/checks/view_sdc/view_sdc.rpt``. ``make
test-view-sdc-check`` shows it failing on the bad SDCs of
``tests/cases/view_sdc_*.sed`` and on a missing one.

The comparison on the final database of layout run route-3 gave the results
in the following table.

=====  ======  ==========  ================  ==============================================
Mode   Corner  Port paths  Worst difference  Reference pin
=====  ======  ==========  ================  ==============================================
func   SS      2,295       0.000 ps          ``u_aligner.aligned_header[47]$_DFF_P_/CLK``
func   FF      2,295       0.000 ps          ``u_holdq.g_entry[2].data[322]$_DFF_P_/CLK``
shift  SS      2,358       0.000 ps          ``u_aligner.aligned_header[47]$_DFF_P_/CLK``
shift  FF      2,358       0.000 ps          ``u_holdq.g_entry[2].data[322]$_DFF_P_/CLK``
=====  ======  ==========  ================  ==============================================

At TT both modes count from ``u_holdq.g_entry[2].data[419]$_DFF_P_/CLK``.

Sign-off picks its reference pin with its own extraction, and on the same
layout it picked ``u_aligner.aligned_header[333]`` at SS,
``u_aligner.aligned_header[111]`` at TT and
``u_aligner.g_fine[0].fine_copy[5]`` at FF (run signoff-4). In sign-off's
timer the pins of the generated SDCs arrive 0.7 ps, 0.1 ps and 0.2 ps later
than those, so sign-off's port slacks and those of the generated SDCs
differ by about that much. The comparison above is made in one timer, where
both sides use the same pin.

6.2 Timing models
-----------------

Each Liberty model is written by ``flow/views.tcl`` in a session of its own
corner, from ``catamaran_enc_ss.model.sdc`` (``_tt``, ``_ff``). That file is
the generated functional SDC of the corner without its
``set_driving_cell`` lines, because a driver on the clock port would be
counted into every arc of the model. The model carries the clock insertion
delay of ``clk`` as its minimum and maximum clock tree paths, without
derates. The values for a rising edge at the smallest input transition,
which ``catamaran_enc_*.model.rpt`` records, are given in the following
table for the final database of route-3.

======  ========================  ==============================  =========  =========
Corner  Model                     Written from                    Minimum    Maximum
======  ========================  ==============================  =========  =========
SS      ``catamaran_enc_ss.lib``  ``catamaran_enc_ss.model.sdc``  235.1 ps   276.0 ps
TT      ``catamaran_enc_tt.lib``  ``catamaran_enc_tt.model.sdc``  174.3 ps   207.0 ps
FF      ``catamaran_enc_ff.lib``  ``catamaran_enc_ff.model.sdc``  139.9 ps   168.8 ps
======  ========================  ==============================  =========  =========

The layout tool leaves exceptions with ``-to`` out of a model, so the models
keep the arcs to ``scan_out``. Chip-level timing of the functional mode must
cut them, as ``catamaran_enc.func.ss.sdc`` does. The SRAM timing views are
typical only, so the Liberty models and every timing figure through the
SRAMs are estimates.

6.3 Parasitics
--------------

The kit ships one set of extraction rules (``rcx_patterns.rules``), which
holds a single RC model and no RC corners. The block is therefore extracted
once, with those rules and the kit's via resistances as in sign-off, and
``catamaran_enc.rcx_patterns.spef`` serves the SS, TT and FF timing alike.

6.4 Scan chains
---------------

``flow/scan_view.py`` traces the chains of the final netlist with the
tracer of the project's scan check and writes
``catamaran_enc.scan_chains.txt``. Its header states the shift and exit
protocol of the Catamaran-ENC interface specification, section 10. Each
line below it that holds data starts with a keyword, as given in the
following table, and the fields are separated by blanks.

=========  =====================================================================
Keyword    Fields
=========  =====================================================================
``chain``  chain number, scan input, scan output, length, polarity of the
           scan output
``flop``   chain number, position from 1 at the scan input, polarity,
           instance name
=========  =====================================================================

Polarity is given against the bit shifted in at the chain's scan input, as
``true`` or ``inverted``. A scan flip-flop has only an inverted output, so
the polarity alternates along a chain. Each of the 16 chains holds 371
flip-flops and inverts from ``scan_in`` to ``scan_out``.

7. M6/M7 track split
====================

Without M8 and M9, the grid shares M6 and M7 with signals. The straps of the
grid may take at most 25% of the tracks on each of M6 and M7, and the pad
contact openings count in that share. The split between supply and signal
tracks is measured on the routed layout by the project's track check. In
runs route-2 and route-3 the grid takes 21.4% of the M6 tracks and 22.8% of
the M7 tracks; in route-2 signal wires took 12.2% and 5.2%.

8. Figures of release 1.0
=========================

The figures in this section are those of the layout of run route-3, which
the whole sign-off runs signoff-4 and release-1.0 rebuilt from a clean
checkout and signed off (``runs/``). Each names the report that gives it.
Everything through the SRAMs, the power and the IR drop rest on the SRAM's
typical-only view and are estimates.

8.1 Clock insertion delay and skew
----------------------------------

The arrival of the rising edge of ``clk``, from the ``clk`` pin, is given
at each corner in the following table. The layout tool's figures are its
late arrival under the committed constraints (5% OCV) over all 5,947 clock
pins, the 5,938 flip-flops and the nine SRAMs, from ``make port-slack``
(``build/pnr/reports/ports.rpt``, one corner a session). Sign-off's figures
are the arrivals at the 5,938 flip-flops in its timing run of the
functional mode. The Liberty models carry the minimum and maximum clock
tree paths of section 6.2.

======  ===========================  ===========================  ===============
Corner  Layout tool, least / mean /  Sign-off, least / mean /     Liberty model,
        largest (spread)             largest (spread)             min / max
======  ===========================  ===========================  ===============
SS      267.6 / 287.8 / 300.7 ps     250.4 / 263.9 / 275.9 ps     235.1 / 276.0 ps
        (33.1 ps)                    (25.5 ps)
TT      197.1 / 215.2 / 224.4 ps     186.2 / 198.0 / 206.6 ps     174.3 / 207.0 ps
        (27.4 ps)                    (20.4 ps)
FF      157.1 / 174.6 / 182.2 ps     148.7 / 161.3 / 168.4 ps     139.9 / 168.8 ps
        (25.1 ps)                    (19.8 ps)
======  ===========================  ===========================  ===============

The limits are 350 ps of insertion delay and 80 ps of skew at every corner.
The SRAM clock pins, about 15 ps early, widen the layout tool's spread. The
port registers lie within 12.5 ps of the mean arrival (sign-off's port
skew, at most 50 ps).

8.2 Port slack
--------------

The worst slack of each port group is given in the following table, in ps,
from ``make port-slack`` (the layout tool's timer on the final database and
its SPEF, one corner a session, committed constraints). The input groups
are timed on their paths into the block and the output groups on their
paths out of it. In the functional mode the scan ports are cut.

================  ===============  ===============  =================  =================
Port group        func SS          func FF          shift SS           shift FF
                  setup / hold     setup / hold     setup / hold       setup / hold
================  ===============  ===============  =================  =================
``desc_valid``,   110.9 / 43.7     325.7 / 12.4     2,512.0 / 44.7     2,727.3 / 14.0
``desc_data``
``desc_ready``    201.4 / 240.8    385.2 / 113.8    2,585.1 / 259.7    2,777.2 / 121.9
``hdr_ready``     113.2 / 51.1     274.2 / 23.1     2,614.2 / 47.0     2,775.8 / 22.4
``hdr_valid``,    136.3 / 115.2    315.6 / 55.3     2,636.3 / 115.2    2,815.6 / 55.3
``hdr_kind``,
``hdr_bytes``,
``hdr_data``
``scan_in``       cut              cut              2,730.4 / 37.6     2,858.4 / 15.4
``scan_out``      cut              cut              2,539.1 / 173.4    2,774.1 / 84.6
================  ===============  ===============  =================  =================

Sign-off's worst port paths on the same layout lie within 9 ps of these:
at SS in the functional mode ``hdr_ready`` to a holding-queue clock gate
has +115.0 ps and ``desc_data[124]`` to an ingress register +119.5 ps (the
record of run route-3, section 5).

8.3 Bump openings
-----------------

The released floorplan has 4 columns by 6 rows of pad contact openings, 12
for each net, 16 um square, each holding 24 own-net M7 straps. Their boxes
in die coordinates are given in the following table, as
``build/pnr/catamaran_enc.bump_openings.txt`` lists them; the Catamaran-ENC
specification, section 11.2, gives the same.

======================  =========================================  ============
Column x                Row y, k = 0 to 5                          Net at k = 0
======================  =========================================  ============
9.488 to 25.488 um      10.192 + 40 k to 26.192 + 40 k um          VDD
49.488 to 65.488 um     same                                       VSS
89.488 to 105.488 um    same                                       VDD
129.488 to 145.488 um   same                                       VSS
======================  =========================================  ============

The net alternates along each column and each row.

8.4 IR drop and power
---------------------

The figures are sign-off's, equal in runs signoff-4 and release-1.0, and
are estimates.

=======================  =======================================================
Figure                   Value
=======================  =======================================================
Static IR drop, VDD      8.53 mV, 1.22% of the supply, fed at the 288 points of
                         the openings' straps
Static IR drop, VSS      8.96 mV, 1.28%
Power                    78.95 mW on the bench run ``workload`` at TT, 1 GHz;
                         SRAMs 62.13 mW, internal 33.39 mW, switching 8.39 mW,
                         leakage 1.17 mW, clock 2.53 mW
=======================  =======================================================

The drop is that of the block alone; the bumps and the package come on top
(section 5).

8.5 Pin order files
-------------------

The pin order is handed over as ``pins/resolver.pins`` (west edge) and
``pins/deparser.pins`` (east edge), in the format and order of section 2.
The floorplan reads them, and the floorplan check holds the placed pins to
them (run signoff-4, own checks).

9. Release 1.1
==============

9.1 What changes for the neighbours
-----------------------------------

Release 1.1 writes the outer IPv6 flow label of encapsulation types 1 and 3
from the descriptor's flow hash (the Catamaran-ENC interface specification,
sections 6.1 and 6.2). The deparser sees bytes *L*\+1 (bits [3:0]) to
*L*\+3 of such headers change, and nothing else. It was made as an ECO on
the routed layout of release 1.0, so the following hold for the chip:

* The abstract (LEF) and the pins are those of release 1.0, line for line.
  The own check ``make check-eco-views`` compares them, and sign-off's
  frozen check holds ports, pins, pin order and outline to release 1.0.
  The pin order files of section 8.5 serve both releases.
* The bump openings, the power grid and every released cell's place are
  unchanged, so sections 5 and 8.3 hold as they stand.
* The timing models, the SDCs, the netlist, the SPEF and the scan-chain view
  are written anew from the layout of release 1.1 (``make eco-views``, in
  ``build/eco/pnr/views``). The port budgets are those of release 1.0.
* The 62 new flip-flops lie on the existing scan chains, which grow from
  371 flip-flops to 374 (2 chains) and 375 (14 chains), so one shift load takes 375
  cycles of ``scan_clk``. Test patterns must be generated from the new
  chain view.

9.2 Figures of release 1.1
--------------------------

The figures of release 1.1 are given in the following table beside those
of release 1.0 (section 8). Those of release 1.1 come from run release-1.1:
sign-off's own figures, and the layout tool's from ``make eco-checks`` on
the same layout. Everything through the SRAMs, the power and the IR drop
are estimates, as in section 8.

==================================  =====================  =====================
Figure                              Release 1.0            Release 1.1
==================================  =====================  =====================
Clock latest / spread at SS (flow)  300.7 / 33.1 ps        318.2 / 49.1 ps
Clock latest / spread at TT (flow)  224.4 / 27.4 ps        236.6 / 38.5 ps
Clock latest / spread at FF (flow)  182.2 / 25.1 ps        191.1 / 33.2 ps
Sign-off mean arrival, SS / TT /    263.9 / 198.0 /        267.5 / 200.5 /
FF                                  161.3 ps               163.2 ps
Sign-off skew, port skew            25.5, 12.6 ps          40.2, 14.0 ps
Worst port group at SS, setup       +110.9 ps              +107.9 ps
(``desc_inputs``)
Worst port group at FF, hold        +12.4 ps               +13.7 ps
(``desc_inputs``)
Static IR drop, VDD / VSS           1.22% / 1.28%          1.37% / 1.45%
Power on ``workload`` at TT         78.95 mW               79.99 mW
==================================  =====================  =====================

The port budgets and the clock pin are those of release 1.0, so the chip's
constraints stand. The latest clock arrivals lie on the leaves that the
new flip-flops joined, and the port registers lie within 14.0 ps of
the mean arrival (sign-off's port skew, at most 50 ps).

10. Release 1.2
===============

10.1 What changes for the neighbours
------------------------------------

Release 1.2 is the speed grade of release 1.1 at 1.25 GHz, implemented
anew from synthesis (the Catamaran-ENC specification, section 15). For the
chip the following hold:

* The abstract (LEF) and the pins are those of release 1.1, line for line,
  which are those of release 1.0 (``make check-grade-views``). The pin
  order files of section 8.5 serve every release.
* The outline, the bump openings and the power grid are those of release
  1.0. The bump feed points of ``signoff/catamaran_enc.bumps.toml`` serve
  every release.
* ``clk`` runs at 800 ps. The port budgets, counted from the mean clock
  arrival at the block's registers, are 320 ps on ``desc_*`` and 400 ps on
  ``hdr_*``, inputs and outputs alike, which the neighbours and the wires
  to them must meet. The header budget covers the wire across the channel
  to the deparser. Shift mode is unchanged (5.0 ns, 2.0 ns budgets).
* Every cell and the clock tree are new, so the Liberty models, netlist,
  SPEF, SDCs and scan-chain view must be taken from release 1.2
  (``make grade-views``, in ``build/grade/pnr/views``). The scan chains
  hold 374 and 375 flip-flops, as in release 1.1.
* Hold inside the block keeps at least 5 ps at FF in sign-off, for flat
  timing of the chip.

10.2 Figures of release 1.2
---------------------------

The clock arrival and the port slack of release 1.2 are given in the
following tables, from the layout of run grade-3, which run release-1.2
rebuilds. They are the layout tool's figures from ``make grade-port-slack``
(its timer on OpenROAD's extraction, one corner a session, committed
constraints). In run release-1.2 sign-off gave a mean arrival at the
registers of 267.4 ps at SS, 201.7 ps at TT and 165.2 ps at FF, a skew of
18.1 ps and a port skew of 10.2 ps (at most 50 ps).

======  ===========================  ===============
Corner  Least / mean / largest       Limit
        (spread)
======  ===========================  ===============
SS      269.3 / 289.6 / 297.5 ps     350 ps, 80 ps
        (28.2 ps)
TT      199.0 / 218.2 / 225.1 ps     350 ps, 80 ps
        (26.0 ps)
FF      159.4 / 178.4 / 186.5 ps     350 ps, 80 ps
        (27.1 ps)
======  ===========================  ===============

The worst slack of each port group is given in the following table, in ps.

================  ===============  ===============  =================  =================
Port group        func SS          func FF          shift SS           shift FF
                  setup / hold     setup / hold     setup / hold       setup / hold
================  ===============  ===============  =================  =================
``desc_valid``,   51.9 / 40.4      232.2 / 14.8     2,573.0 / 41.5     2,753.8 / 16.5
``desc_data``
``desc_ready``    167.9 / 139.2    302.0 / 60.9     2,666.5 / 158.6    2,813.7 / 69.4
``hdr_ready``     61.4 / 62.4      187.2 / 28.3     2,662.5 / 58.3     2,788.8 / 27.6
``hdr_valid``,    85.3 / 111.8     218.4 / 48.9     2,685.3 / 111.8    2,818.4 / 48.9
``hdr_kind``,
``hdr_bytes``,
``hdr_data``
``scan_in``       cut              cut              2,712.2 / 64.2     2,846.7 / 23.2
``scan_out``      cut              cut              2,550.0 / 157.5    2,771.2 / 69.7
================  ===============  ===============  =================  =================

The setup figures of the input groups lie within 4 ps of sign-off's, and
those of the output groups are pessimistic, because the two timers treat
the reference pin of an output delay differently (run correlation-1,
sections 4 and 5). On the layout of run grade-2 this report read the
descriptor inputs' hold at FF 5.8 ps below sign-off's (+4.5 against
+10.3 ps).

11. Release 1.3
===============

11.1 What changes for the neighbours
------------------------------------

Release 1.3 is release 1.2 laid out again with clusters of spare cells
(the Catamaran-ENC specification, section 16). Its function, clock, port
budgets, abstract, pins, outline, bump openings and grid are those of
release 1.2, and its LEF equals release 1.1's line for line
(``make check-spare-views``). Every cell and the clock tree are new, so
the Liberty models, netlist, SPEF, SDCs and scan-chain view must be taken
from release 1.3 (``make spare-views``, in ``build/spare/pnr/views``). The
netlist holds the spare cells, whose outputs drive nothing. The scan
chains are those of release 1.2 in length, 374 and 375 flip-flops, and no
spare flip-flop is on a chain.

11.2 Spare cells for the next change
------------------------------------

The block holds 97 clusters of 13 cells, 1,261 spare cells in all, on a
lattice over the places of the registers, SRAM inputs and ports, which
puts every register within 15 um, centre to centre, of a cluster. Each cluster lies in one row, west to east, in the order of the
following table, with two free sites between cells. Every cell is fixed
and named ``spare_cNNN_ROLE``.

=====  =======================  ======================================
Role   Cell                     Connection
=====  =======================  ======================================
nand   NAND2x1_ASAP7_75t_L      A, B to the tie net
nor    NOR2x1_ASAP7_75t_L       A, B to the tie net
xnor   XNOR2x1_ASAP7_75t_L      A, B to the tie net
aoi    AOI21x1_ASAP7_75t_L      A1, A2, B to the tie net
inva   INVx2_ASAP7_75t_L        A to the tie net
tielo  TIELOx1_ASAP7_75t_L      L drives ``spare_cNNN_low_net``
tiehi  TIEHIx1_ASAP7_75t_L      H open, for inputs that a change ties
                                high
invb   INVx2_ASAP7_75t_L        A to the tie net
oai    OAI21x1_ASAP7_75t_L      A1, A2, B to the tie net
mux    AO22x1_ASAP7_75t_L       A1, A2, B1, B2 to the tie net
buf    BUFx4f_ASAP7_75t_L       A to the tie net
hold   HB1xp67_ASAP7_75t_R      A to the tie net
flop   SDFHx1_ASAP7_75t_L       D, SE, SI to the tie net, CLK on a
                                leaf of the ungated clock tree
=====  =======================  ======================================

Every output is open. A change frees an input by cutting its branch of
the tie net, and ties each input that it leaves unused to the cluster's
TIEHI or TIELO. It changes only V1 to M7 and leaves every cell, its
implants and M1 as they are (specification, section 16.7). The change
starts from release 1.3's final database and freezes its base layers in
sign-off, M1 among them. A new V1 via on a cell pin is an M1 change to
sign-off's frozen check, so the change's configuration names each net that
gains one under the check's exception, and no other (specification,
section 17.5). A change through the nearest spare NAND2 fits the slack of every
endpoint of the layout at SS (own check ``check-spare-reach``). A second
change of one kind near the same registers, or a select wider than about
two bits in one stage, may not (specification, section 16.2). A new
register taken from a spare flip-flop that must clear needs a NOR2 or
AOI21 at D with the synchronized reset, and it is clocked from the
ungated branch, so its skew against gated registers must be timed.

The clusters are listed in the following table, generated from the final
DEF of the newest release by ``make spare-list``: the west end of each
cluster, its row, the orientation of its cells, its tie net, the clock net
of its flip-flop and the cells that a change has used (section 12.2).

.. include:: spare_clusters.rst

12. Release 1.4
===============

12.1 What changes for the neighbours
------------------------------------

Release 1.4 forwards an ENCAP with an incoming TTL of 0 as a header beat
with TTL 63, where releases 1.0 to 1.3 discard it with error 4 (the
Catamaran-ENC interface specification, sections 5.1 and 6.3). The
resolver sees no change: ``desc_ready`` and the one beat per descriptor
are as before. The deparser sees a header beat (kind 0, ``hdr_bytes`` of
*H* + 8, NSH TTL 63 in lanes 120 and 121) where it saw a discard beat
(kind 1, code 4), and such a descriptor may now be discarded with code 5,
6 or 7 instead. An incoming TTL of 1 is discarded with code 4 as before.
The change is made in the metal and via layers of release 1.3 alone
(the Catamaran-ENC specification, section 17), so the following hold for
the chip:

* The base layers, the cells and their places, the abstract (LEF), the
  pins, the outline, the bump openings and the grid are those of release
  1.3 (``make check-metal-views``, ``make check-metal-gds``, sign-off's
  frozen check).
* The netlist, SPEF, Liberty models, SDCs and scan-chain view are written
  anew from release 1.4 (``make views``, in ``build/metal/pnr/views``).
  The clock, port budgets and scan chains are those of release 1.3.
* The capture responses of ``ingress_kind`` and ``ingress_tag`` differ
  from release 1.3's, so stored test patterns are generated again.

12.2 Spare cells used and left
------------------------------

The change uses three cells of cluster 10: ``spare_c010_mux`` (AO22),
``spare_c010_nor`` (NOR2) and ``spare_c010_invb`` (INVx2). Their outputs
now drive the nets ``ttl_bit0_n``, ``ttl_expired`` and ``ttl_expired_n``,
and their inputs have left the tie net. The other 1,258 spare cells are
as in release 1.3, cluster 10's NAND2, XNOR2, AOI21, OAI21, first
inverter, buffer, delay cell, flip-flop and tie cells among them. The
descriptor input edge at the ingress registers keeps 61.1 ps of setup
slack at SS in the layout tool after the change (70 ps in release 1.3),
so a further change there is timed against that figure. The spare-cell
table of section 11.2 marks the used cells.


13. Release 1.5
===============

13.1 What changes for the neighbours
------------------------------------

Release 1.5 has release 1.4's function, ports, pin order, clock, port
budgets and scan chains, laid out anew in a smaller outline (the
Catamaran-ENC specification, section 18). The die is 143.910 x 214.920 um
(30,929.1 um2), against 155.952 x 234.360 um in releases 1.0 to 1.4, and
the core lies 1.458 um inside the east and west edges and 2.160 um inside
the north and south edges, as before. Every hand-off view is new (``make
views``, in ``build/compact/pnr/views``), the LEF abstract included.

The pin positions that the neighbours see are given in the following
table, in die coordinates from the south-west corner, from the final DEF
of release 1.5.

=====================================  ====  ============================================
Pins                                   Edge  Position
=====================================  ====  ============================================
``desc_valid`` (northmost)             west  y = 124.764 um, M4
``clk``                                west  y = 109.548 um, M4
``scan_in[0]`` (southmost)             west  y = 90.156 um, M4
``hdr_valid`` (northmost)              east  x = 143.910 um, y = 212.940 um, M4
``hdr_data[1023]`` (lane 0, bit 7)     east  y = 210.492 um, M4
``hdr_data[0]``                        east  y = 5.200 um, M6
``scan_out[0]`` (southmost)            east  y = 2.000 um, M6
=====================================  ====  ============================================

The west pins keep their distance from the south edge, so the resolver's
abutment moves only with the die's west edge, which is 19.44 um shorter.
The east edge lies 12.04 um further west than in release 1.4, so the
deparser's channel must take that much more width or the deparser moves
with it, and its pins spread over 210.9 um instead of 230.4 um.

13.2 Bump openings
------------------

The openings form a centred array of 4 columns by 5 rows, 10 for each
net, against 4 by 6 before. They are given in the following table (die
coordinates, from ``build/compact/pnr/catamaran_enc.bump_openings.txt``).

======================  ==========================================  ============
Column x                Row y, k = 0 to 4                           Net at k = 0
======================  ==========================================  ============
3.984 to 19.984 um      19.472 + 40 k to 35.472 + 40 k um           VDD
43.984 to 59.984 um     same                                        VSS
83.984 to 99.984 um     same                                        VDD
123.984 to 139.984 um   same                                        VSS
======================  ==========================================  ============

The chip's bump grid must put a bump of the right net over each of these.
The feed points of sign-off's IR-drop analysis are in
``signoff/catamaran_enc_compact.bumps.toml``.

13.3 Spare cells
----------------

Release 1.5 holds 110 clusters of the same 13 cells (1,430 spare cells),
placed anew for the compact rows, none of them used. The spare-cell table
of section 11.2 is that of releases 1.3 and 1.4 and does not apply to
release 1.5, whose clusters the final DEF names under the same prefix.

14. Release 1.6
===============

14.1 What changes for the neighbours
------------------------------------

Release 1.6 is release 1.5 at lower power (the Catamaran-ENC
specification, section 19). Its function, ports, pin order and pin
positions, clock, port budgets, scan chains, outline, bump openings and
grid are those of release 1.5, and the tables of sections 13.1 and 13.2
apply unchanged. The layout is new from synthesis, so every hand-off view
is new (``make views``, in ``build/lowpower/pnr/views``). Each next-hop
SRAM's clock passes a clock gate of its own, which is invisible at the
ports. The release holds 111 clusters of 13 spare cells (1,443 cells),
placed anew, none of them used. As for release 1.5, the spare-cell table
of section 11.2 does not apply, and the final DEF names the clusters
under the same prefix.

14.2 Block power for the chip budget
------------------------------------

The block has one supply pair. Its power on the bench's sustained
workload at TT (0.7 V, 1.25 GHz) is given in the following table, from
the whole sign-off run of the release layout (run lowpower-2). The SRAM
rows rest on the macro's fixed figure of 5.0 mW each and on its
typical-only Liberty model, so they and the totals are estimates.

=============================  ========  ==========================================
Part                           Power     Basis
=============================  ========  ==========================================
Standard cells                 22.40 mW  extracted layout, workload activity
SRAMs, fixed figure            45.00 mW  5.0 mW for each of nine SRAMs (estimate)
SRAMs, Liberty model           24.62 mW  clock energy of the model (estimate)
Total, drawn from VDD          92.02 mW  131.5 mA at 0.7 V (estimate)
Returned on VSS                          131.5 mA (estimate)
=============================  ========  ==========================================

The static IR drop at that power is 13.2 mV (1.88%) on VDD and 12.9 mV
(1.85%) on VSS, fed at the 240 points of the bump openings' straps; the
bumps and the package come on top.
