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

In layout run route-3 the latest arrival is 300.7 ps at SS and 182.2 ps at
FF over every flip-flop and SRAM clock pin, with a spread of 33.1 ps and
25.1 ps. The SRAM rows are clocked about 15 ps ahead of the flip-flops.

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
run route-2 the grid takes 21.4% of the M6 tracks and 22.8% of the M7
tracks, and signal wires take 12.2% and 5.2%.
