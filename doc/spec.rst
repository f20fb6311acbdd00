.. ==========================================================================
.. spec.rst
.. Specification, floorplan and clocking of catamaran_enc
.. ==========================================================================

===========================
Catamaran-ENC specification
===========================

1. Design
=========

Catamaran-ENC builds the outer encapsulation header for one 800 Gb/s pipeline
of the service-forwarder switch. Each cycle it accepts one 128-bit descriptor
from the next-hop resolver, reads the next-hop entry and the tunnel template
that the entry names, overlays the per-hop fields, writes the lengths, the
IPv4 checksum and the UDP source port, appends the NSH and hands the header,
end-justified, to the egress deparser on a 1,024-bit bus. Table writes and
read-backs travel in the descriptor stream and are answered in order on the
output stream. The chip carries eight instances, one for each pipeline.

The core clock ``clk`` runs at 1.0 GHz (1.25 GHz in the speed grade of
section 15) at the SS corner (0.63 V, 100 C),
and hold is also met at the FF corner. One header per cycle then carries the
smallest NSH frame (80 bytes, plus 20 bytes of preamble and gap, or 800
bits) at 800 Gb/s. A descriptor must reach the output within 10 cycles when
there is no backpressure. The scan shift clock ``scan_clk`` runs at 200 MHz
on its own pin and never together with ``clk``.

What is seen at the ports (formats, beats, error codes, ordering, reset and
test mode) is specified in the Catamaran-ENC interface specification and is
not repeated here.

The block is one flat hardened level, ``catamaran_enc``, on the ASAP7 kit
with M8 and M9 removed from the stack. The technology LEF is written at build
time by the technology-trim script. It deletes M8, M9, the pad layer and the
vias V7, V8 and V9 that lead to them, with every via and via rule that uses
them, and keeps every other rule and RC value as the kit has them. Signals
route on M2 to M7, supply straps reach M7, and no shape of the block lies on
V7 or above. A signal net reaches a cell's M1 pin by a V1 via alone, so M1
holds the lower end of such vias but no signal wire or patch, which the
floorplan check holds on the routed layout. The block is flat because the same-cycle path from the next-hop
banks to the template banks (section 3.2) would otherwise cross a partition
boundary.

2. Units
========

The RTL has one module per file. The units and the wrappers are given in the
following table.

=====================  ======================  ============================================================
Module                 Instance                Function
=====================  ======================  ============================================================
``catamaran_enc``      top level               clock mux, reset synchronizer, scan ports, ``HOLD_DEPTH``
``enc_ingress``        ``u_ingress``           two-entry skid buffer, opcode decode, error codes 1 to 4,
                                               write staging
``enc_nexthop``        ``u_nexthop``           next-hop banks 0 to 3, bank select, configuration access
``enc_template``       ``u_template``          template banks 0 to 4, address select and hold, error
                                               code 5
``enc_merge``          ``u_merge``             MAC and per-hop overlay, NSH, IP length, checksum sum,
                                               error codes 6 and 7, shift decode
``enc_fixup``          ``u_fixup``             IPv4 total length and checksum, UDP length and source
                                               port, IPv6 payload length
``enc_aligner``        ``u_aligner``           two-stage byte shifter onto the 128-byte bus
``enc_holdq``          ``u_holdq``             holding queue, advance enable, output registers
``enc_sram_256x128``   ``nexthop_bank0..3``,   SRAM wrapper around the macro ``u_ram``
                       ``template_bank0..4``
``enc_clock_gate``     one for each group      integrated clock gate, test enable from ``scan_en``
``enc_clock_mux``      ``u_clock_mux``         selects ``scan_clk`` while ``test_mode`` is 1
``enc_reset_sync``     ``u_reset_sync``        two-flip-flop reset synchronizer
=====================  ======================  ============================================================

3. Pipeline
===========

3.1 Edge table
--------------

A descriptor transferred at rising edge 0 enters the ingress register at
that edge, directly from the port when the skid buffer is empty. Its beat is
presented after edge 7, so the latency is 7 cycles, three inside the limit.
The registers loaded at each edge, and the work done in the cycle before it,
are given in the following table.

====  ====================================  ================================================================
Edge  Register loaded                       Work in the cycle before the edge
====  ====================================  ================================================================
0     ingress register                      skid buffer pop, opcode decode, error codes 1 to 4, beat kind,
                                            write staging (a WRITE_LO loads the staged half, a WRITE_HI
                                            takes it as its lower 64 bits and clears it)
1     stage 1, next-hop SRAM inputs         bank and row decode (bank = next-hop ID [9:8], row = ID [7:0],
                                            or memory select 0 to 3 and row)
2     stage 2 with the selected next-hop    next-hop read data, one-hot four-way bank select, template ID
      row, template SRAM inputs             to the template row address, error code 5 from the valid bit,
                                            TTL minus 1, inner length plus 8, source-port hash
3     stage 3: template bytes 6 to 73,      template read data, decode of the control bytes (*H* - *L* -
      decoded control fields, row,          *D*, type flags, one-hot eighths and remainders of *L* and
      descriptor fields                     *P*), read-back row select
4     merge register                        MAC overlay (bytes 0 to 5), per-hop overlay at *P*, NSH, 17-bit
                                            IP length, checksum sum, error codes 6 and 7, byte count,
                                            one-hot shift selects
5     fixup register, coarse select copies  length, checksum and source-port writes at *L* plus a constant
                                            of the encapsulation type
6     aligner register A, fine select       coarse shift by 0 to 8 steps of 8 lanes
      copies
7     holding-queue entry                   fine shift by 0 to 7 lanes
====  ====================================  ================================================================

The SRAMs register their read data at the edge that samples the address, so
the next-hop row is valid only in the cycle before edge 2 and is registered
at edge 2, beside the template address. Template bytes 0 to 5 are always
replaced by the destination MAC and are not registered. The template bytes
and control fields are loaded at edge 3 only for a header beat, and the
control bytes are decoded before that edge, where the read data leaves
time, so that merge only has the 17-bit sums to do.

3.2 Same-cycle address path
---------------------------

In the cycle before edge 2 the next-hop read data passes the bank select and
becomes the template row address, which the five template banks sample at
edge 2. The select is one-hot by copies of the stage 1 bank enables, one
copy for each 32-bit slice of the row, so it is two levels of logic, each
copy drives 128 gates, and the select gives zero when no bank was read. The
path starts at a next-hop bank's clock pin and ends at a template bank's
address pins, both on macros that have only a typical timing view, so its
slack is an estimate. Its length is derived in section 10.3.

3.3 Aligner and beat layout
---------------------------

No beat reaches lanes 0 to 45, since the longest header is 82 bytes, so the
datapath from merge onward carries lanes 46 to 127 only (656 bits). Lanes 0
to 45 of ``hdr_data`` and bit 7 of ``hdr_bytes`` are tied to 0.

The outer header enters the aligner with byte 0 in lane 46 and is shifted
toward higher lanes by 74 - *H* lanes (0 to 56), so that it ends at lane 119.
The coarse stage shifts by 0 to 7 steps of 8 lanes and the fine stage by 0
to 7 lanes, each with a one-hot select. Lanes 120 to 127 (the NSH, the
discard and ack fields, or the second half of read data) bypass the shifter.
A read-back places the first half of the row in lanes 46 to 53 and is
shifted by 66 lanes (one extra coarse step of 64, fine step 2) to lanes 112
to 119.

The selects are decoded into the merge register at edge 4 and copied at edge
5 (coarse) and edge 6 (fine) into each of ten groups of 8 lanes, so that no
select copy drives more than about 64 loads. Read data of a disabled bank,
which is unknown in the kit's model, never reaches a lane, because every
lane is selected by the beat kind.

4. Flow control and stalls
==========================

4.1 Advance enable and skid buffer
----------------------------------

The whole pipeline advances on one registered enable, ``adv``, which the
holding queue computes from its own next occupancy. ``adv`` is 1 in the
cycle after an edge when the occupancy after that edge is below
``HOLD_DEPTH``. The occupancy counts valid beats only. ``hdr_ready`` reaches
only this next-state logic and the queue's own clock-gate enables, never the
pipeline, so its 500 ps input budget meets one flip-flop and not the fanout
of the enable. When ``adv`` is 0, every stage holds, and bubbles are not
collapsed. ``adv`` is 1 after reset.

The two-entry skid buffer keeps accepting while the pipeline is stalled.
``desc_ready`` is the inverted valid bit of its second entry (gated by the
reset, section 5), so it falls only once both entries are full, and it does
not depend on ``desc_valid``.

4.2 Holding-queue sizing
------------------------

With ``adv`` at 1 in a cycle, at most one beat enters the queue at the next
edge, and with ``adv`` at 0 none does. The occupancy therefore never exceeds
``HOLD_DEPTH``, whatever the depth, and the depth only sets the throughput.
With ``hdr_ready`` held at 1 one beat leaves as one enters, and the queue
holds one beat after every edge. The enable stays 1 when 1 < ``HOLD_DEPTH``,
so two entries sustain one header per cycle, and a single entry would give
one header every two cycles.

The following table traces a burst with ``hdr_ready`` at 0 for one cycle and
``HOLD_DEPTH`` = 2. Only that one cycle is lost on the output.

======  ==============  ===========  ===========  =========  =======
Edge    ``hdr_ready``   Beat enters  Beat leaves  Occupancy  ``adv``
======  ==============  ===========  ===========  =========  =======
k - 1   1               yes          yes          1          1
k       0               yes          no           2          0
k + 1   1               no           yes          1          1
k + 2   1               yes          yes          1          1
======  ==============  ===========  ===========  =========  =======

A third entry is needed only if the enable takes two cycles to reach the
stages, for example if ``adv`` were registered once more to cut its fanout.
Up to two beats can then enter after the occupancy was sampled, the enable
must fall when the occupancy reaches ``HOLD_DEPTH`` - 1, and full throughput
needs ``HOLD_DEPTH`` = 3. Copies of the ``adv`` flip-flop for each region of
the floorplan keep the enable at one cycle, and are the repair if its fanout
misses timing. The depth is set by the size (section 12), not by
throughput.

4.3 SRAM inputs during a stall
------------------------------

While the pipeline is stalled, every SRAM repeats the read of the descriptor
in its own stage, so its read data stays valid. A write is issued once, at
the edge that moves the WRITE_HI into the memory's stage, and is not
repeated. During the stall that follows, the bank reads the row just
written. The source of every SRAM input for each value of ``adv`` is given
in the following table.

=========================  =================  ===========================================  ====================
Memory                     Input              ``adv`` = 1                                  ``adv`` = 0
=========================  =================  ===========================================  ====================
Next-hop bank 0 to 3       address, chip      decoded from the ingress register            stage 1 register
                           enable
Next-hop bank 0 to 3       write enable,      ingress register (WRITE_HI, select 0 to 3)   write enable 0
                           write data
Template bank 0 to 4       address            next-hop read data (ENCAP), stage 1          stage 2 register
                                              register (WRITE_HI, READ)
Template bank 0 to 4       chip enable        next-hop valid bit (ENCAP), stage 1          stage 2 register
                                              register (WRITE_HI, READ)
Template bank 0 to 4       write enable,      stage 1 register (WRITE_HI, select 4 to 8)   write enable 0
                           write data
=========================  =================  ===========================================  ====================

Only the addressed next-hop bank is enabled, and a WRITE_HI or READ with a
template select enables one template bank. An ENCAP enables all five
template banks only if it carries no earlier error and the selected next-hop
row has its valid bit set, so an unwritten or invalid entry never starts a
template read. Every chip enable and write enable is also forced to 0 while
the synchronized reset is asserted (section 5) and, inside the wrapper,
while ``test_mode`` is 1 (section 7).

Each memory is read and written only at its own stage, in descriptor order,
so a write is seen by every later descriptor and by no earlier one. This
gives the ordering of the Catamaran-ENC interface specification, section 9.

5. Reset
========

The block has one clock domain, the output of the clock mux, and one reset.
``rst_n`` is asynchronous and active low. It passes through
``enc_reset_sync``, two flip-flops of the kit (``DFFHQNx1_ASAP7_75t_R``)
clocked by the muxed clock, which assert and release the internal reset
``rst`` on clock edges. ``rst`` asserts at the second or third rising edge
after ``rst_n`` falls and ends at the second or third after it rises.
``rst_n`` must stay low for at least 3 clock cycles. The two stages drive
nothing but each other and ``rst``, and are left out of the scan chains.

``rst`` is applied synchronously, and only to control registers. The effect
on each group of state is given in the following table.

================================  ======================================================
State                             While ``rst`` is asserted
================================  ======================================================
Skid buffer and stage valid bits  cleared, so every descriptor in flight is discarded
                                  without a beat
Holding queue                     valid bits cleared, ``adv`` set to 1
Staged lower half                 staged-valid bit cleared
Stage bank and template enables   cleared
``desc_ready``, ``hdr_valid``     0, since each is the AND of its register and ``~rst``
SRAM chip and write enables       0, so no table access starts
Datapath registers                unchanged (no reset)
SRAM contents                     unchanged
================================  ======================================================

Every register that holds a valid bit or an SRAM enable is clocked by the
ungated clock. The clock gates cover only datapath registers, which have no
reset, so a reset during a stall clears every valid bit although the gates
of a full pipeline are closed. The port gating ensures that no transfer is
accepted or offered in a cycle in which the logic behind the port is in
reset, and a descriptor accepted in the cycle before ``rst`` rose is
discarded with the others.

A table write is sampled by its SRAM at edge 1 (next-hop) or edge 2
(template). If ``rst`` was low in the cycle before that edge, the whole
128-bit row is written, and otherwise nothing is written, so the row holds
its whole old or its whole new content. The write ack is lost in either
case, and software must read back or rewrite the row (the Catamaran-ENC
interface specification, section 7).

In the first cycle after ``rst`` falls, ``desc_ready`` is 1 and a transfer is
accepted.

6. Clocks and modes
===================

6.1 Modes
---------

Two modes are timed, each with its own constraints and case analysis, as
given in the following table.

=========  =============  ===========  =========  ============  ==========================================
Mode       ``test_mode``  ``scan_en``  ``rst_n``  Clock         Case analysis
=========  =============  ===========  =========  ============  ==========================================
``func``   0              0            toggles    ``clk``       mux selects ``clk``, scan selects and clock
                                                                gate test enables at their functional value
``shift``  1              1            1          ``scan_clk``  mux selects ``scan_clk``, every clock gate
                                                                open, SRAM enables at 0, synchronizer
                                                                released
=========  =============  ===========  =========  ============  ==========================================

The scan exit of section 7.2 also runs ``scan_clk`` with ``test_mode`` at 1,
but with ``scan_en`` and ``rst_n`` at 0. It is not a timed mode. The paths it
exercises are the functional paths, which ``func`` times at a fifth of the
period on the same tree. In ``func``, ``rst_n`` is bounded to one clock
period into the first synchronizer stage and has no hold check.

During layout, ``scan_en`` is left free in ``func`` and given an input delay,
so that the shift paths between scan flip-flops are timed at the core clock
and get hold repair. Sign-off holds it at 0.

6.2 Port budgets
----------------

The port budgets count from the mean clock arrival at the registers, and
every input is driven by a ``BUFx4_ASAP7_75t_R``. The budgets and loads are
given in the following table.

============  ======  ===========  ============  =====
Ports         Mode    Input delay  Output delay  Load
============  ======  ===========  ============  =====
``desc_*``    func    400 ps       400 ps        4 fF
``hdr_*``     func    500 ps       500 ps        10 fF
every port    shift   2.0 ns       2.0 ns        10 fF
============  ======  ===========  ============  =====

The resolver abuts the block, and the deparser sits across a channel, which
is why the header bus gets the larger outside budget.

6.3 Clock structure
-------------------

``clk`` and ``scan_clk`` enter on the west edge. ``enc_clock_mux`` is built
from kit cells (``INVx2_ASAP7_75t_R`` on ``test_mode`` and
``AO22x2_ASAP7_75t_R``), because the kit has no two-input multiplexer cell,
and is placed next to the clock pins. Its output is the root of the single
clock tree, so both clocks reach the same sinks through the same buffers.
``test_mode`` may change only while both clocks are stopped low, since a
clock stopped high would give an edge at the mux output.

Clock gates (``enc_clock_gate`` around ``ICGx1_ASAP7_75t_R``) sit on every
pipeline stage and on every holding-queue entry, 12 plus one for each
entry. Their test enable is ``scan_en``. They are given in the following
table.

===============  =======================================================================
Unit             Gated register groups
===============  =======================================================================
``u_ingress``    skid entry 0, skid entry 1, staged half, ingress register
``u_nexthop``    stage 1
``u_template``   stage 2, stage 3, template bytes and control fields
``u_merge``      merge register
``u_fixup``      fixup register
``u_aligner``    select copies, aligner register A
``u_holdq``      each entry
===============  =======================================================================

The SRAM clock pins are connected to the register tree after it is built.
Each macro row is led 15 ps ahead of the mean arrival at the flip-flops,
which the SRAM read paths, the most critical of the block, gain for setup
and the SRAM inputs gain for hold. The limits of the tree are given
in the following table. They hold at every corner and count every flip-flop
and every SRAM clock pin.

==========================================  =====================================
Quantity                                    Limit
==========================================  =====================================
Insertion delay, ``clk`` pin to any sink    at most 350 ps
Skew between any two sinks                  at most 80 ps
Clock-pin slew at the typical corner        at most 60 ps
Setup uncertainty                           30 ps
Hold uncertainty                            8 ps
Registers on port paths                     within the sign-off port-skew window
==========================================  =====================================

The insertion delay is capped because the resolver and the deparser share
the core clock and balance their own trees against this one.

In layout run route-3, the latest clock arrival over every flip-flop and
SRAM clock pin is 300.7 ps at SS and 182.2 ps at FF, with a spread of
33.1 ps and 25.1 ps, measured by the layout flow over the same sinks.

6.4 Hold margin
---------------

The layout flow repairs hold at the FF corner to a margin above the zero
slack that sign-off requires, with the constraints' 8 ps of hold
uncertainty and 5% OCV already in both. The margin covers what the flow
does not see, and each part of it is measured, as given in the following
table.

=================  ==============  ==========================================================
Part               Margin          Measured
=================  ==============  ==========================================================
Flow to sign-off   1 ps            The flow's hold at FF on the extracted layout is 0.7 ps
                                   above sign-off's in runs route-2 and signoff-2 (+19.6 and
                                   +18.9 ps), and 0.8 ps above in route-3 (+8.8 and +8.0 ps).
Block to chip      0 ps            Hold inside the block does not move when the transition at
                                   the ``clk`` pin goes from 5 to 80 ps (routes 2 and 3, FF).
                                   Every sink lies behind the clock mux, so the chip's tree
                                   is common to both ends of every internal path.
SRAM view          5 ps, SRAM      The SRAM has a typical view only. Its 50 ps hold
                   inputs only     requirement is raised by 10%, the factor of two on the
                                   5% OCV that the constraints give its delays.
Routing            5 ps, before    Detailed routing took at most 4.6 ps of hold from the
                   detailed route  global-route estimate among the endpoints within 10 ps of
                                   the margin (route-3, 789 endpoints).
=================  ==============  ==========================================================

The routed layout is repaired to 1 ps, the flow-to-sign-off difference
rounded up, and the ECO stage runs whenever an endpoint is below it on the
extracted parasitics. Every stage raises the SRAM's hold check by 10%, and
the stages before detailed routing repair to 6 ps, so that routing leaves
nothing for the ECO stage in the normal case. The chip keeps the block's
part of the bargain by the conditions in the Catamaran-ENC integration
notes, section 3.

The block-to-chip part rests on this block's own measurement, not on a flat
chip run. The sign-off command's notes on closing (its help page
``closing``, ASAP7 at 20,000 cells and more) report that flat timing of an
ASAP7 top read hold inside a block 4 to 6 ps worse than the block alone.
No part of the margin is set for that. The block's worst hold at FF in
sign-off is +8.0 ps in both modes (run signoff-4), which would still cover
such a loss, and flat timing with the chip remains the check that settles
it.

The hold cells of the routed layout are counted by the class of the
endpoint that each serves (run route-3). The scan stitches take 69% of
them. Stitched neighbours are clocked 2.8 ps apart (standard deviation,
84 of 5,920 stitches over 10 ps) and lie about 2 um apart (median), and a
stitch's slack barely depends on its length, so reordering the chains by
arrival or length gains little. The worst stitches cross from one
holding-queue entry to another, between gated branches about 30 ps
apart. The
kit's delay cells ``HB1xp67`` to ``HB4xp67``, which the flow otherwise
bars with the other fractional cells, are open to hold repair alone. One
delay cell then serves where a chain of buffers was needed before.

7. Scan and test
================

7.1 Scan chains
---------------

Every flip-flop except the two synchronizer stages is a scan flip-flop. After
the floorplan the layout flow swaps each ``DFFHQNx1`` to ``x3`` for its
``SDFHx1`` to ``x3`` twin, which keeps the clock edge and the inverted
output. In the RTL the scan inputs are unused and the scan outputs are tied
to 0. The scan structure is given in the following table.

=================  ==================================================================
Item               Value
=================  ==================================================================
Chains             16, ``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east
                   edge, balanced to within one flip-flop
Order              flip-flops cut into 16 horizontal bands of equal count by placed
                   y, chain 15 northmost, each band a west-to-east serpentine over
                   6 um columns
Chain ends         a ``BUFx4_ASAP7_75t_R`` drives each ``scan_out[i]``
Excluded           ``u_reset_sync.u_first``, ``u_reset_sync.u_second``
``scan_en`` tree   ``BUFx4_ASAP7_75t_R`` buffers by recursive bisection, fanout at most
                   24, to the scan select of every flip-flop and the test enable of
                   every clock gate
=================  ==================================================================

A scan flip-flop has only an inverted output, so every chain inverts at each
stage, and the shift simulation expects that. The chain length and the
time of one shift load are given in section 12.

While ``test_mode`` is 1, the SRAM wrapper forces chip enable and write
enable to 0, so shifting never writes a table and the contents survive a
scan test. Every other register is undefined after shift.

7.2 Leaving scan
----------------

At the end of shift the stage registers hold random values, including valid
bits and SRAM enables, and the synchronizer, which is not scanned, holds
"no reset". Once ``test_mode`` falls, the wrapper no longer blocks the SRAM
enables, and until ``rst`` asserts two or three clock edges later a random
stage could write a random row. The exit order of the Catamaran-ENC
interface specification, section 10, prevents this. In its four
``scan_clk`` cycles with ``scan_en`` and ``rst_n`` at 0, the synchronizer
asserts ``rst`` at the second edge and the control registers clear at the
third, with one edge to spare. ``rst`` then stays asserted while
``test_mode`` falls and for at least three ``clk`` cycles after, and it
blocks every SRAM enable (section 5) until the control registers are known.

8. Threshold voltages
=====================

Synthesis maps to RVT and LVT cells, with no SLVT. SLVT cells are used only
by timing repair after placement and clock tree synthesis, and make up at
most 35% of the cells, counted by a project script on the routed netlist.
Hold is met at the FF corner with buffers of RVT and LVT. In the placement
run on the netlist of synthesis run 4, setup repair used 188 SLVT cells of
26,353 (0.7%).

9. Memories
===========

All nine memories are the kit's ``fakeram_256x128``. Each is single-port,
256 rows of 128 bits, 16.72 x 84.0 um (1,404.5 um2), with every pin on its
west edge on M4: read data in the lower 37 um, write data above it, and
address, enables and clock in the top 6 um. The instances are given in the
following table.

=====================  ===========================================================
Instances              Content
=====================  ===========================================================
``nexthop_bank0..3``   next-hop entries 256*bank to 256*bank+255 (valid, template ID,
                       destination MAC, per-hop field)
``template_bank0..4``  bytes 16*bank to 16*bank+15 of every template row
=====================  ===========================================================

The kit provides only a typical timing view of the macro. Timing through its
pins is derated by 10% instead of 5%, and every figure that rests on it (the
same-cycle path, the hold buffers into the macros, the clock skew at its
pins, the Liberty views of the block) is an estimate. The kit's behavioural
model ORs overlapping writes and turns the array unknown on an unknown
address. The testbench and the gate simulations use a corrected model, and
the valid-bit gating of section 4.3 keeps an unknown address off the
template banks. Each macro is counted at 4 mW in the power and IR-drop
analysis.

10. Floorplan
=============

10.1 Core size
--------------

The nine macros occupy 9 x 1,404.5 = 12,640 um2. The core area is the cell
area of the synthesized netlist plus this macro area, divided by the starting
utilization of 46%. The core is a rectangle with a width to height of 1:1.5,
so its width is the square root of the area divided by 1.5. The sizes are
given in the following table.

=========================================  ==========  ===========  =============  ======
Case                                       Cell area   Core area    Core W x H     Band
=========================================  ==========  ===========  =============  ======
Plan, 25,000 instances (estimate)          4,000 um2   36,170 um2   155 x 233 um   65 um
Requirements, 50,000 instances             8,000 um2   44,870 um2   173 x 259 um   91 um
Synthesis run 3, ``HOLD_DEPTH`` = 3        3,510 um2   35,110 um2   153 x 230 um   62 um
=========================================  ==========  ===========  =============  ======

The band is the core height less the two macro rows of 84 um. The floorplan
script derives the core from the netlist it reads. The outline of the
floorplan run on the netlist of synthesis run 3 is given in the following
table.

====================================  ==========================================
Quantity                              Value
====================================  ==========================================
Core width                            153.036 um (2,834 sites of 0.054 um)
Core height                           230.040 um (852 rows of 0.27 um)
Utilization at the floorplan          45.9%
Height to width                       1.5032
Margins, west and east                1.458 um
Margins, south and north              2.160 um
Die                                   155.952 x 234.360 um
Die area                              36,548.9 um2
====================================  ==========================================

The outline is frozen with the RTL, and its die area is a sign-off goal of
at most 36,600 um2. That bound is the die of the 46% outline above, rounded
up to the next 100 um2, so that a later floorplan may not grow the block
while the chip keeps its slot for it. A netlist that grows by more than
about 0.1% of the core area no longer fits the bound at 46%, and must be
absorbed by utilization instead.

Both macro rows lie flush with the core edges. The south margin is a whole
number of rows and of M4 track pitches, so the next-hop pins land on M4
tracks. The mirrored template row has its pins on tracks only for a row
count of 4 modulo 8, so the script takes the row count nearest 1.5 times
the width that meets this (852 rather than 850), which moves the aspect by
at most 0.5%. The scan swap then adds 0.073 um2 for each flip-flop, about
one point of utilization.

10.2 Data flow
--------------

The descriptors and the clock enter on the west edge and the header bus
leaves on the east edge, so the datapath runs west to east through the band
between two rows of macros: ingress and next-hop logic near the west pins,
then merge, fixup and aligner, and the holding queue in a strip along the
whole east edge. The header bus is the widest signal group (1,036 ports), and
its output registers sit next to its pins.

10.3 Macro rows and orientation
-------------------------------

Every SRAM pin is on the west edge of the macro, with the clock, address and
enables in its top 6 um. The template banks form a row along the north edge,
mirrored about the x axis (MX), and the next-hop banks a row along the south
edge in R0. In both rows the clock, address and enable pins then lie within
6 um of the band, near the registers that drive them, and only the
registered read data travels the extra 80 um. The opposite choice (template
in R0, next-hop in MX) would leave seven clock pins about 84 um from any
register, which breaks the 60 ps clock-pin slew, uses most of the 80 ps skew
and more than doubles the hold buffers into the macros.

Every bank has a routing channel on its pin side, taken from global
placement by a soft blockage, so that the repair and hold buffers of the
SRAM inputs can still be legalized there. The rows are given in the
following table.

=================================  =================================================
Item                               Value
=================================  =================================================
Template row                       ``template_bank0..4``, MX, north edge, west to
                                   east by index from the west end of the core
Next-hop row                       ``nexthop_bank0..3``, R0, south edge, under
                                   ``template_bank1..4``, same east end
Pin channel                        9.990 um (185 sites) west of every bank
Bank pitch                         26.710 um
East strip free of macros          19.406 um
Row halo                           1.080 um east and west, 2.160 um north and south
Band between the rows              62.0 um
=================================  =================================================

The channel starts at 10 um and gives way only where the east strip would
fall outside 12 to 40 um. The band is a little below the 64 to 90 um that
the plan gave, because the planned size is smaller (section 12).

The same-cycle path of section 3.2 runs from the template-ID and valid bits
of a next-hop bank (read data bits 112 to 127, 32 to 37 um above the south
edge) to the address pins of a template bank (within 6 um of the band's
north side). The vertical run is at most 230 - 84 + 6 - 32 = 120 um, and the
horizontal run at most the 107 um from the pin edge of ``template_bank0``
to that of ``nexthop_bank3``, so the path is at most about 230 um.

At detailed placement, with ideal clocks at SS, the path had 205 and 225 ps
of slack in two runs on the netlist of synthesis run 3 and 134 ps in the run
on the netlist of synthesis run 4. In that run the worst instance
(``nexthop_bank3`` read data to ``template_bank4`` address) spends 240 ps
in the SRAM clock-to-output, two AND-OR gates in the bank select, a buffer
for the wire north, the address multiplexer and an inverter that drives the
five template banks over 62 ps of wire. Global placement does not repeat to
the picosecond. The figures rest on the typical-only SRAM model and are
estimates.

10.4 Pins
---------

The pin sides are given in the following table.

=========================================================  =====  ========  ================================
Pins                                                       Count  Edge      Span
=========================================================  =====  ========  ================================
``desc_*``, ``clk``, ``rst_n``, ``scan_clk``,              151    west      the band, 4 um clear of each
``test_mode``, ``scan_en``, ``scan_in``                                     macro row
``hdr_*``, ``scan_out``                                    1,052  east      whole edge, 2 um clear of each
                                                                            corner, lane 0 northmost
=========================================================  =====  ========  ================================

Pins alternate between M4 and M6, are spread evenly in the order of the pin
files and keep off the tracks of the M6 straps. The order for each neighbor
is given in the Catamaran-ENC integration notes, section 2.

11. Power grid
==============

11.1 Layers
-----------

The standard-cell rails are on M1 and M2. Straps run on M5 (vertical), M6
(horizontal) and M7 (vertical), VDD first in each pair. Every macro has its
own M5 straps over it, joined to its M4 supply bars and to the core M6
straps. Without M8 and M9, M6 and M7 carry both the grid and the long
signal wires, so the straps of each are held to 25% of the layer's tracks.
The kit's values used below are given in the following table.

=====  ==========  ==========  ==================  ====================
Layer  Direction   Pitch       Widest strap        Sheet resistance
=====  ==========  ==========  ==================  ====================
M5     vertical    0.048 um    0.984 um            0.463 ohm/sq
M6     horizontal  0.064 um    0.544 um            0.380 ohm/sq
M7     vertical    0.064 um    0.544 um            0.401 ohm/sq
=====  ==========  ==========  ==================  ====================

The vias have 17.2 ohm (V2, V3), 11.8 ohm (V4, V5) and 8.2 ohm (V6) for
each cut. A wire wider than the minimum keeps 0.072 um from its neighbors,
so a 0.544 um strap on M6 or M7 takes 11 tracks.

11.2 Bumps and pad contact openings
-----------------------------------

Power bumps sit on a 40 um grid over the block, VDD and VSS alternating as a
checkerboard, so the bumps of one net are 56.6 um apart on the diagonal and
each feeds 3,200 um2. The array is centred on the core, with every pad
centre on an M7 track in x and an M6 track in y. The pad of a bump
(16 x 16 um) lands on M7 and touches every M7 shape under it, since no
layer above M7 selects what it contacts. Each pad therefore has a contact
opening of 16 x 16 um, made right after the outline and before the macros,
pins and grid, in which:

* an M7 routing obstruction keeps signals out,
* the other net's M7 straps and their vias are cut 0.144 um (twice the
  wide-wire spacing) outside the opening, and a cut piece that no longer
  crosses an M6 strap of its net is removed,
* the own net fills the opening with 0.544 um straps on a 0.64 um pitch,
  each joined by V6 via arrays to every own-net M6 strap under it.

The own-net M7 in each opening (24 straps) is a supply pin of the block and
the feed of the IR-drop analysis, with one source point on each strap at
the opening's centre line. The floorplan of layout runs route-2 and route-3
holds 4 columns by 6 rows of openings, 12 for each net, as given in the
following table (die coordinates, from
``build/pnr/catamaran_enc.bump_openings.txt``).

======================  =========================================  ============
Column x                Row y, k = 0 to 5                          Net at k = 0
======================  =========================================  ============
9.488 to 25.488 um      10.192 + 40 k to 26.192 + 40 k um          VDD
49.488 to 65.488 um     same                                       VSS
89.488 to 105.488 um    same                                       VDD
129.488 to 145.488 um   same                                       VSS
======================  =========================================  ============

The net alternates along each column and each row.

11.3 Strap sizes
----------------

The straps are given in the following table. M6 and M7 use their widest
allowed strap, M5 a width of its width table, and the pitches are set by the
25% track limit and the IR drop of section 11.4.

=====  ========  ===========  ===========  ===============================================
Layer  Width     Pair pitch   Gap in pair  Placement
=====  ========  ===========  ===========  ===============================================
M5     0.312 um  5.400 um     2.388 um     0.300 um from the core edge
M6     0.544 um  6.400 um     2.656 um     1.000 um from the core edge
M7     0.544 um  two pairs    9.984 um     VDD at 3.008 and 23.040 um, VSS at 12.992 and
                 per 40 um                 32.960 um east of each bump column's west edge
=====  ========  ===========  ===========  ===============================================

A track is counted as taken over the length where supply metal, or an
opening, lies within the wide-wire spacing of a signal wire on it, and the
share is taken over the core. The shares are given in the following table,
with the figures of the floorplan run on the netlist of synthesis run 3.

=====  ========================================================  =========  =========  =====
Layer  Derivation                                                Planned    Floorplan  Limit
=====  ========================================================  =========  =========  =====
M6     2 x 11 tracks in every 100 (6.4 um)                       22.0%      21.4%      25%
M7     openings 24 x 256 / 35,192 um2 = 17.5%, and 4 straps x    23 to 24%  23.1%      25%
       11 tracks in every 625 outside the openings (7.0%)
M5     2 x 10 tracks in every 112.5                              17.8%      17.5%      none
=====  ========================================================  =========  =========  =====

The openings alone take about 16% of M7 at any size (256 um2 in every
1,600 um2, and 17.5% here because 24 openings fall on a 35,192 um2 core),
which leaves about 8% for M7 straps. Two pairs for each bump column fit,
and a third would bring M7 to about 29%. The grid script stops the flow
when either share exceeds 25%, and the floorplan check holds the placed
design to it.

11.4 Static IR drop
-------------------

The limit is 3% of the typical supply (0.70 V), or 21 mV, on VDD and on VSS
alike, with 4 mW for each of the nine macros (36 mW). The logic was
estimated on the placed design of synthesis run 3 at the typical corner,
with an input activity of 0.2, at 8.5 mW, and a clock tree for about 6,000
sinks adds about 2.5 mW. The design value is 20 mW of logic, 56 mW in all,
or 80 mA on each rail, and a stress case of 30 mW of logic shows the margin.

Per net the metal fraction is 8.5% on M6 (across the core) and 2.7% on M7
plus 5.8% on M5 (along it), so the grid acts as a sheet of 4.5 ohm/sq
across and 5.2 ohm/sq along, about 4.8 ohm/sq overall. A pad is a feed of
about 9 um radius, and its farthest load is about 28 um away. With
80 mA / 12 = 6.7 mA for each pad, the spreading drop is

    6.7 mA x 4.8 ohm / (2 pi) x ln(28 / 9) = 5.8 mV

on average. The band and the east strip, which hold the logic and the
holding queue, draw about twice the average density, or about 12 mV. The
rails between M5 straps (0.2 mV) and one V2 to V4 stack of 46 ohm at about
20 uA (0.9 mV) add about 1 mV.

The static IR analysis of that placed design, with the macros at 4 mW, the
logic power spread over the placed cells by area and the sources of section
11.2, gave the drops in the following table. The worst point is in the
holding-queue strip (x = 144 um, y = 101 um), next to a VSS pad and 40 um
from the two nearest VDD pads.

==============================================  ===========  ===============  ===============
Grid                                            Logic power  VDD drop         VSS drop
==============================================  ===========  ===============  ===============
Chosen (M5 0.312 / 5.4 um, M6 0.544 / 6.4 um)   20 mW        12.3 mV (1.76%)  12.1 mV (1.72%)
Chosen                                          30 mW        16.6 mV (2.37%)  16.4 mV (2.34%)
M5 0.120 / 5.4 um, M6 0.544 / 8.0 um            20 mW        18.7 mV (2.68%)  19.1 mV (2.73%)
==============================================  ===========  ===============  ===============

The narrower grid of the last row met the limit at the design power by only
2 mV and would not at the stress power, so M6 was brought to 22% of its
tracks and M5 was widened. These figures rest on the typical-only SRAM
model and on an estimated logic power, so they are estimates. The sign-off
figure needs the workload's activity on the routed design.

On the routed design of run route-2, sign-off run signoff-2 gives 79.6 mW
for the workload (62.1 mW of it in the SRAMs, with the 4 mW added for each)
and a static drop of 9.49 mV (1.36%), fed at the bump points. These rest on
the typical-only SRAM view and are estimates.

The M6/M7 split between supply and signal tracks is measured on the routed
layout by the project's track check. In run route-2 the grid takes 21.4% of
the M6 tracks and 22.8% of the M7 tracks, and signal wires take 12.2% and
5.2%.

12. Planned size
================

The plan estimated the block bottom-up at about 6,000 flip-flops and 25,000
instances, half of the 50,000 instances that the requirements assume. The
count was taken at the first synthesis, synthesis run 1, at both depths. The
later runs followed changes of the RTL: run 2 moved the control-byte decode
ahead of edge 3, run 3 made 3 the default depth of the top, and run 4 added
the copies of the next-hop bank select. The results are given in the
following table.

=====================  ========  ========  ========  ========  ========
Figure                 Run 1,    Run 1,    Run 2,    Run 3,    Run 4,
                       depth 2   depth 3   depth 2   depth 3   depth 3
=====================  ========  ========  ========  ========  ========
Instances              21,489    23,436    21,416    23,368    23,401
Flip-flops             5,235     5,901     5,256     5,922     5,938
Clock gates            14        15        14        15        15
Standard-cell area     3,211     3,513     3,207     3,510     3,515
(um2)
=====================  ========  ========  ========  ========  ========

``HOLD_DEPTH`` is set to 3, which brings the count nearest the planned size,
and the planned size is corrected to 23,436 instances, the count of
synthesis run 1 at that depth. The 50,000 of the requirements assumed a
1,024-bit path from merge to the output, but no beat reaches lanes 0 to 45,
so that path is 656 bits wide, and template bytes 0 to 5 are not registered
at all. The kit's complex AND-OR cells also absorb most of the select
logic. The size is not raised further, since every cell must serve the
function.

The sign-off limits cap the block at 47,000 instances, about twice the
planned size, which leaves room for the spread that synthesis settings
alone give. The planned size stays the synthesized count, less than half
of the requirements' estimate of about 50,000 instances, for the reasons
given above.

The flip-flops of synthesis run 2 (``HOLD_DEPTH`` = 2) and run 4
(``HOLD_DEPTH`` = 3) are given by unit in the following table.

==============  ====================================================  =======  =======
Unit            Registers                                               Run 2    Run 4
==============  ====================================================  =======  =======
``u_ingress``   skid buffer, ingress register, staged half                470      470
``u_nexthop``   stage 1, bank-select copies (run 4)                       166      182
``u_template``  stage 2 with next-hop row, stage 3, template bytes      1,077    1,077
``u_merge``     merge register, shift selects                             751      751
``u_fixup``     fixup register                                            666      666
``u_aligner``   select copies, aligner register A                         791      791
``u_holdq``     665 bits for each entry, valid bits, ``adv``            1,333    1,999
top level       reset synchronizer                                          2        2
Total                                                                   5,256    5,938
==============  ====================================================  =======  =======

The 5,936 scan flip-flops of synthesis run 4 make 16 chains of 371, so one
shift load takes 371 cycles of ``scan_clk``, or 1.86 us.

13. RTL freeze
==============

The RTL is frozen at commit 24ba1f6, the last change to ``rtl/``, because
the whole sign-off run signoff-2 on the routed layout called for no further
change. From then on a change of the RTL needs a reason from a report, a
review or a failing test, and the testbench's coverage is judged on every
landing.

14. Release 1.1
===============

14.1 Change
-----------

Release 1.1 writes the outer IPv6 flow label from the descriptor's flow hash
for encapsulation types 1 and 3, as the Catamaran-ENC interface
specification gives in its section 6.2. Everything else behaves as in
release 1.0. The change is made as a functional ECO on the routed database
of release 1.0, whose RTL, scripts and layout stay as they are and keep
building. The RTL and testbench changes are patches for ``patch -p1`` in
``eco/``, and make applies them to a copy under ``build/eco/src``, from
which the ECO alone is built.

14.2 RTL
--------

Release 1.0 carries only the 14-bit source-port fold past edge 2, so the
label needs registers of its own behind it. It is computed in stage 1 and
carried to the fixup stage, which already writes every field at an offset
from *L*. The registers of the change are given in the following table.

==========================================  =====  ====================  ==============================
Register                                    Bits   Clock                 Change
==========================================  =====  ====================  ==============================
``u_template.stage2_flow_label``            20     stage 2 gate          new, label with the zero rule
``u_template.stage3_flow_label``            20     stage 3 gate          new
``u_merge.merge_flow_label``                20     merge gate            new
``u_template.stage3_l3_high[9]``            1      template gate         new, *L* from 72 to 79
``u_merge.merge_l3_high[9]``                1      merge gate            new
``u_fixup.fixup_header``                    592    fixup gate            next state gains the label
==========================================  =====  ====================  ==============================

The label is written when ``merge_fix_ipv6`` is set, which is a header of
type 1 or 3 that passes every check. It is placed last, over the bytes that
the fixup stage of release 1.0 finishes, since it meets none of the fields
written there. Byte *L*\+1 takes only the label's top four bits and keeps
its own bits [7:4], and bytes *L*\+2 and *L*\+3 take the rest. The bytes
before the label keep nets of their own through synthesis (a keep
attribute), so that the routed logic of release 1.0 stays in front of the
new select and only the select is added. In release 1.0 no field of an *L*
above 71 reached byte 73. The label's byte *L*\+1 does for *L* = 72, so the
one-hot eighths of *L* gain a tenth bit, which is registered with the other
nine on the template gate and then on the merge gate. Every new flip-flop
is a scan flip-flop on the gated clock of the registers beside it, with no
reset, like them.

On the routed layout of release 1.0 (run route-3) the worst path into the
fixup register has 167.8 ps of setup slack at SS in the layout tool's
timer, from ``merge_l3_high`` through the position decode and the byte
select. The label's select adds one cell and a wire to each byte of that
path, and its own inputs come straight from the new merge registers and
the position decode.

14.3 ECO steps
--------------

The ECO runs as scripted stages on the routed database of release 1.0, and
each stage saves a database from which the next one starts:

1. The patched copy is synthesized with the script and settings of release
   1.0.
2. The registers whose next state differs are found by comparing the
   function of every register input, clock-gate enable, SRAM input and
   output port in the two synthesized netlists, over 4,096 random patterns
   of the leaves (registers, SRAM outputs and ports, which keep their
   names). Half the patterns set a leaf with a chance of 1/2, a quarter
   with 1/16 and a quarter with 15/16, so that wide AND and OR terms, such
   as the zero test of the label, are also seen true. The routed netlist
   must show the same endpoints changed.
3. The cones of the changed and new registers are copied from the new
   netlist into the routed database. A copied cone stops at a net of the
   routed database whose values over the same patterns are equal. Names
   alone are not trusted, since layout repair rewrites logic under old
   names. The new flip-flops become scan flip-flops, and cells that no
   longer drive anything are removed.
4. The new cells are placed with every other cell locked. Each new
   flip-flop joins the nearest leaf of its gate's clock tree that has fewer
   than 64 sinks (the largest leaf of release 1.0) and has taken fewer than
   four new ones, the nearest scan-enable net, and the scan chain in front
   of the nearest chain member, such that the chains stay balanced within
   one flip-flop.
5. Setup and hold are repaired on the new cells and the changed nets alone,
   to the margins of section 6.4, on placement parasitics, with the shift
   paths timed at the core clock as in release 1.0.
6. The changed nets are routed again around the released wires, and repair
   rounds on the extracted parasitics follow until no endpoint misses its
   margin. The first round repairs the new logic to 20 ps of setup slack,
   since placement estimates read its paths better than the extracted
   wires, and later rounds mend only what is left below zero. The layout
   is filled and streamed as in release 1.0.

The random patterns are evidence, not proof. Sign-off proves the finished
layout equal to the patched netlist and to the patched RTL.

14.4 Sign-off of the ECO
------------------------

The ECO has its own sign-off configuration with the same limits. Its frozen
start is the routed layout of release 1.0. Ports, pins, pin order, outline,
clock tree and placement must be unchanged, except for the cells that the
last stage lists by name from its own comparison with release 1.0: the new
flip-flops, which join the clock tree, removed and resized cells, and the
fillers around the new cells. Every released cell keeps its place and
master, and the clock buffers and gates are not touched. Equivalence is
proved against the patched copy's netlist, and the RTL check against the
patched RTL.

14.5 ECO targets
----------------

The ECO's own targets bound what it changes in the routed layout of release
1.0. They are derived from the synthesis delta alone, before any ECO layout
was run, as given in the following table. The delta compares the netlists
of the released and the patched RTL, both synthesized with the release's
script: 23,401 and 24,510 cells, with 642 changed endpoints (580 bits of
``u_fixup.fixup_header`` and the 62 new flip-flops), 1,131 cells to copy and
617 nets of the routed layout that the copied cones reuse. No released cell
is left without a load, since the released byte nets of the fixup stage
feed the new select.

=================  ========  ===================================================================
Figure             Bound     Derivation
=================  ========  ===================================================================
``cells_added``    1,450     1,131 copied cells and 62 flip-flops, plus 20% for repair buffers,
                             hold cells and resizing, as release 1.0 grew from 23,401 synthesized
                             cells to 27,989 placed instances (19.6%)
``cells_removed``  0         No released cell loses its last load
``cells_resized``  0         Repair is held to new cells and changed nets
``cells_moved``    0         Every released cell is locked while the new ones are placed
``nets_rerouted``  5,200     2,576 changed nets: 1,193 new outputs, 580 released byte nets, 617
                             reused nets and at most 186 clock, scan-enable and scan nets of the
                             62 flip-flops; twice that for the router's rework of neighbours
=================  ========  ===================================================================

14.6 Verification
-----------------

The patched testbench adds a run that checks the label for types 1 and 3
over random flow hashes, a hash whose label folds to 0, a VLAN-tagged
template (*L* = 18) and a template whose own label is not 0, and that checks
types 0, 2 and 4 and read-backs unchanged. The other runs check the label
wherever their traffic carries types 1 and 3.

15. Release 1.2, the 1.25 GHz speed grade
=========================================

15.1 Grade
----------

A pipeline of 1 Tb/s needs 1.25 G headers per second for the smallest NSH
frame of 800 bits, so at one header per cycle it needs a core clock of
1.25 GHz. Release 1.2 is that speed grade. It has the function of release
1.1, flow label included, and is implemented anew from synthesis at a
period of 800 ps. The outline, pins, pin order, bump openings and power
grid are those of release 1.0, so that the block drops into the same slot
of the chip. The latency stays 7 cycles and the throughput one header per
cycle, and the testbench of release 1.1 runs at the grade's period.

The grade is built from the patched copy of release 1.1 under
``build/grade/src``, with the functional constraints of its own clock and
budgets, and with a settings file that overrides the release's settings
where the grade differs. The layout scripts are those of release 1.0. The
grade has its own sign-off configuration, which includes the locked limits
of the grade.

15.2 Clocks and port budgets
----------------------------

The clocks and the port budgets of the grade are given in the following
table. Both neighbours are built at the same grade and keep their share of
the cycle, 40% on the descriptor interface and 50% on the header
interface. The budgets count from the mean clock arrival at the registers.

============  ======  ============  ============  =====
Ports         Mode    Period        Budget        Load
============  ======  ============  ============  =====
``clk``       func    800 ps        n/a           n/a
``scan_clk``  shift   5.0 ns        n/a           n/a
``desc_*``    func    n/a           320 ps        4 fF
``hdr_*``     func    n/a           400 ps        10 fF
every port    shift   n/a           2.0 ns        10 fF
============  ======  ============  ============  =====

The part of a port path inside the block is the period less the budget,
the 30 ps of setup uncertainty, the capture's setup and the lead of the
capturing clock pin over the mean arrival, with 5% OCV on the rest. For
the descriptor inputs into the ingress register this leaves about 370 ps
(800 - 320 - 30 - 31 ps of setup - 50 ps of OCV and lead). The tightest
port path is ``hdr_ready`` into the enables of the holding-queue clock
gates. A gate's clock pin sits above its register leaves and arrives about
117 ps before the mean, and the gate's enable setup is 53.5 ps at SS, so

    800 - 400 - 30 - 53.5 - 117 = about 200 ps,

of which the OCV of the unshared clock branches takes about 35 ps more.
The path is a flip-flop's worth of logic and the wire from the east edge,
and it is among the tightest paths of the block (section 15.4).
``rst_n`` is bounded to one period (800 ps) into the first synchronizer
stage.

15.3 Same-cycle SRAM address path
---------------------------------

The path of section 3.2 starts at a next-hop bank's clock pin and ends at
the address pins of the template banks. With the typical view's 218 ps
clock to output and 50 ps setup, both raised by the 10% derate of section
9, the budget of the bank select, the wire and the address multiplexer is

    800 - 30 - 240 - 55 = 475 ps.

The two macro rows need not be led by the same amount. In run grade-3
the tree led them by 13.7 and 14.5 ps at SS against the target of 15 ps.
The address net can also carry delay cells, because the stage 1
register's branch of the address multiplexer must meet the SRAM's 55 ps
hold check plus the hold margin, and the repair places them after the
multiplexer. In run grade-2 two such cells took 170 ps of the path at SS.
In run grade-3 the worst instance (``nexthop_bank3`` read data to
``template_bank1`` address) has 110.9 ps of slack in the layout tool's
timer. The figure rests on the typical-only view. If the macro were as
much slower at SS as the kit's cells (1.41 times their typical delay), it
would take about 82 ps more than the derate allows. This is a risk of the
estimate, not a figure of the layout.

15.4 Edge table at 800 ps
-------------------------

Every edge of the table in section 3.1 was timed at SS on the final layout
of run grade-3, with the layout tool's timer on OpenROAD's extraction
under the grade's functional constraints and ``scan_en`` at 0, as sign-off
loads them. The worst setup slack into each edge is given in the following
table. This timer agrees with sign-off within 4 ps on these paths (run
correlation-1).

====  ========================================  =========  =========  ========================================
Edge  Endpoints                                 Count      WNS (ps)   Worst path
====  ========================================  =========  =========  ========================================
0     ingress register, skid buffer             932        +51.9      ``desc_data`` into the ingress kind
1     next-hop SRAM inputs                      552        +165.6     ingress valid to the bank address
1     stage 1                                   363        +233.0     tag to the bank-select copies
2     template SRAM inputs                      690        +110.9     next-hop read data to the address
2     stage 2                                   513        +139.8     inner length plus 8
3     stage 3, template bytes                   1,723      +134.6     template read data to the header gap
4     merge register                            1,545      +56.3      checksum sum
5     fixup register                            1,333      +66.3      position decode and byte select
6     aligner register A                        1,584      +221.1     coarse shift
7     holding queue                             4,001      +61.4      ``hdr_ready`` to an entry's gate
n/a   output ports                              667        +85.3      holding-queue entry to ``hdr_data``
====  ========================================  =========  =========  ========================================

The descriptor inputs, the merge and fixup stages and the holding-queue
enables are the tightest edges. Each keeps its logic of release 1.1, since
each met the period without a change of the RTL.

15.5 Threshold voltages
-----------------------

Synthesis maps to RVT and LVT cells as in section 8. At 800 ps the
synthesized netlist of the patched copy has 24,420 cells, 1,842 of them
LVT, and meets the period on the synthesis estimate with 5 ps to spare.
SLVT cells are again used only by setup repair after placement and the
clock tree. Run grade-3 ended with 400 SLVT cells of 29,951 (1.3%), against
the limit of 35%. A swap back to RVT would only save leakage, since it
slows the cell and can only raise hold. At 1.3% of the cells that saving
is too small to pay for another round on the routed layout, so the SLVT
cells stay as repair placed them.

15.6 Hold
---------

Hold is repaired at FF with RVT and LVT buffers and the kit's delay cells.
The grade keeps 5 ps of hold for flat timing of the chip, which can read
hold inside an ASAP7 block 4 to 6 ps worse than the block alone (the
sign-off command's notes on closing, ASAP7 at 20,000 cells and more).
Release 1.0 set no margin for it and relied on its +8.0 ps in sign-off.
The grade's margin is given in the following table.

=================  ======  ==========================================================
Part               Margin  Measured
=================  ======  ==========================================================
Flow to sign-off   3 ps    The flow read hold up to 2.3 ps better than sign-off on
                           ports (run correlation-1), and a scan input 2.2 ps better
                           in its functional view than sign-off in ``shift`` (run
                           grade-1).
Block to chip      5 ps    The notes' 4 to 6 ps, rounded to the middle and up.
=================  ======  ==========================================================

The routed layout is repaired to 8 ps, and the stages before detailed
routing to 13 ps with the routing part of section 6.4. A goal of the
grade's sign-off configuration holds the worst hold slack at FF, over both
modes, to 5 ps, and the own check ``check-grade-hold`` holds the flow's
final view, which reads hold within 2 ps of sign-off, to the same floor.
Note that routing adds hold slack: a build with the margin of release 1.0
(1 ps) ended at 8.7 ps in the flow's final view, against 9.9 ps with the
margin of 8 ps (run grade-3). With the margin of 8 ps the layout holds
2,364 hold cells, against 1,464 in release 1.0. 1,671 of them serve scan
stitches, which have the whole period of setup slack.
SLVT cells on a path shorten its early arrival, and the repair at FF sees
them as placed.

15.7 Power and IR drop
----------------------

Each SRAM is counted at 5 mW, the 4 mW of section 9 scaled with the clock.
Scaled from release 1.1 (79.99 mW at 1.0 GHz, of which 62.13 mW in the
SRAMs with 36 mW added, and 1.17 mW of leakage), the grade would use about
100 mW and drop about 1.8% on the grid of section 11, within the limit of
3%. Sign-off measured both on the grade's routed layout, with the bench's
workload run at 800 ps (run release-1.2): 99.33 mW, of which 77.44 mW in
the SRAMs and 1.17 mW of leakage, and a drop of 1.59% on VDD and 1.64% on
VSS. Both rest on the typical-only SRAM view and are estimates.

15.8 Floorplan and clock tree
-----------------------------

The outline of release 1.0 governs the grade. Its settings give the core
width of 153.036 um instead of deriving it from the netlist, which yields
the same 852 rows, the same die of 155.952 x 234.360 um (36,548.9 um2,
within the goal of 36,600 um2), the same macro rows and channels, the same
bump openings and the same grid. The larger netlist fills the core to 47%
at the floorplan, against the 46% from which release 1.0 derived its
outline. The floorplan check holds the setting of 46%, which the outline
was sized by, and the die-area goal holds the outline.

Macro placement, the clock tree and the global router's holdback keep the
values of release 1.0. The placement density drops from 0.55 to 0.50,
because the fixup stage's eight-input select cells packed one gcell edge
in the band at (92, 99) um one track past the router's capacity at 0.55,
in two builds with different hold margins and holdbacks (runs grade-2
and grade-3). At 0.50 the timing-driven placer buffered ``scan_en`` with a
pair of inverters, which the scan stitching now removes as it removes
buffers, before it builds the enable tree. The routed layout is extracted
and timed as sign-off does it (run correlation-1). In run grade-3 the tree
had a latest arrival of 297.5 ps at SS and 186.5 ps at FF, with spreads of
28.2 and 27.1 ps in the flow, within the limits of section 6.3.

16. Release 1.3, spare cells
============================

16.1 Release
------------

The chip takes one database of this block to tape-out. A fault or a small
change of the requirements found after the base masks are made can then be
fixed only in the metal and via masks, with cells that were placed
beforehand. Release 1.3 is release 1.2 laid out again with clusters of
spare cells. Its function, testbench, constraints, targets, outline, pins,
pin order, bump openings and grid are those of release 1.2, and its
netlist is the grade's synthesized netlist. The spare cells are added in
the layout, in a stage between the scan flip-flops and global placement
that a setting turns on for this release alone. Release 1.3 is signed off
with its own configuration, which includes the locked limits of the grade.

16.2 Changes served
-------------------

A small metal-only change of this design touches one or two registers of
one pipeline stage. The cells that each kind of change needs are given in
the following table, and one cluster holds enough for one change of any
kind. The cluster's two inverters serve the two changes that need one
most often, so a change that needs a third takes it from the next
cluster.

=====================================  ==========================================================
Change                                 Spare cells used
=====================================  ==========================================================
Two-input function at a register's D   NAND2, NOR2 or XNOR2, with an inverter for AND, OR or XOR
Function of three inputs               AOI21 or OAI21, with an inverter
2:1 select on a bus bit                AO22, with an inverter for the inverted select
Inverted enable or polarity fix        Inverter
New register with clock and scan       Scan flip-flop (its output is QN, so an inverter may
                                       follow), and a NOR2 or AOI21 at D with the synchronized
                                       reset where the register must clear, because no scan
                                       flip-flop of the kit has a reset
Drive fix on a routed net              BUFx4f
Hold fix on a routed net               HB1 delay cell
Constant at a freed input              TIEHI or TIELO of the cluster
=====================================  ==========================================================

The change must fit the slack of the edge that it lands on, at SS and
with sign-off's derate. Section 16.4 derives the slack that every edge of
release 1.3 keeps for one change through the nearest cluster. The
following changes do not fit the tightest edges, and need more slack
there than release 1.3 keeps, or new base masks:

- A second change of the same kind near the same registers, through the
  next cluster up to 30 um away, costs about 102 ps.
- A select on a bus wider than about two bits in one stage takes its AO22
  cells from clusters up to 52 um away on a 16-bit field, which costs
  about 137 ps.
- A change that needs two cells in series (a gate and an inverter) costs
  about 17 ps more than a single gate.

16.3 Mix
--------

Each cluster holds the thirteen cells of the following table in one row,
west to east, with two free sites between neighbours, because the flow's
legalization pads every cell by one site on each side from the clock tree
on and a padded spare must not overlap the padding of the next. The logic
cells are LVT, because a metal-only change cannot change a threshold voltage and
the tightest edges of the grade need the faster flavour. The delay cell
is RVT, which gives more delay for a hold fix. A cluster is 6.912 um wide
with its free sites and holds 1.458 um2 of cells.

=====  =======================  =========  ======================================
Role   Cell                     Width, um  Inputs now
=====  =======================  =========  ======================================
nand   NAND2x1_ASAP7_75t_L      0.324      A, B to TIELO
nor    NOR2x1_ASAP7_75t_L       0.324      A, B to TIELO
xnor   XNOR2x1_ASAP7_75t_L      0.648      A, B to TIELO
aoi    AOI21x1_ASAP7_75t_L      0.432      A1, A2, B to TIELO
inva   INVx2_ASAP7_75t_L        0.216      A to TIELO
tielo  TIELOx1_ASAP7_75t_L      0.162      drives the cluster's tie net
tiehi  TIEHIx1_ASAP7_75t_L      0.162      output open, for the change
invb   INVx2_ASAP7_75t_L        0.216      A to TIELO
oai    OAI21x1_ASAP7_75t_L      0.432      A1, A2, B to TIELO
mux    AO22x1_ASAP7_75t_L       0.486      A1, A2, B1, B2 to TIELO
buf    BUFx4f_ASAP7_75t_L       0.432      A to TIELO
hold   HB1xp67_ASAP7_75t_R      0.216      A to TIELO
flop   SDFHx1_ASAP7_75t_L       1.350      D, SE, SI to TIELO, CLK on the tree
=====  =======================  =========  ======================================

Every output stays open. The instances are named
``spare_cNNN_ROLE``, with NNN the cluster's number, and the tie net
``spare_cNNN_low_net``, so that a later flow finds them by name. The net
must not share the TIELO's instance name, which a netlist reader refuses
(run spare-2).

16.4 Reach and placement
------------------------

The reach is the distance, centre to centre and in Manhattan measure,
from a register to the nearest cluster. A change that puts a spare gate
on a path adds the gate and a detour of twice the distance from the
endpoint to the gate, once driven by the path's own cell and once by the
spare. The gate lies up to 3.5 um from its cluster's centre. The parts at
SS are given in the following table.

===================================================  ===========================
Part                                                 Delay at SS
===================================================  ===========================
NAND2x1 LVT into 1.4 fF, at the 55 ps input slew     30 ps
that the first leg gives it
Detour wire at 0.173 fF/um, x1 drivers of 5.1 to     2.0 ps per um of distance
6.5 ps/fF, both legs
Sign-off's derate                                    5%
===================================================  ===========================

A change through a gate at 18.5 um (a reach of 15 um and half a cluster)
therefore costs 1.05 x (30 + 2.0 x 18.5) = 70 ps. The grade's tightest
edges keep less: the ingress register has +51.9 ps from the descriptor
inputs and the merge register +56.3 ps in the flow, and sign-off's worst
path has +51.6 ps (section 15.4). Release 1.3 therefore keeps 70 ps on
every edge, rather than shrinking the reach, which at the grade's slack
would be under 8 um and need about four times the clusters. The reach of
15 um sets the lattice below.

The spare cells go down before global placement, so the stage first runs
a trial global placement without them, takes the places of the registers,
the SRAM input pins and the ports from it, and undoes it. The clusters
follow that data flow: ingress, stages 1 to 3, merge, fixup, aligner and
holding queue in the band between the SRAM rows and along the east edge,
and the SRAM address and enable logic next to the SRAM pins, in the pin
channels too, where legalization puts bank-select registers (eight of them
up to 27 um from the nearest cluster when the clusters kept out of the
channels, run spare-2). The clusters sit on a diamond lattice of 13 um
radius: rows of points 13 um apart in y, 26 um apart in x, every other row
shifted by 13 um. Each point covers the diamond of 13 um around it, and a
point is kept where some sample of the trial placement has it as its
nearest point. Where an SRAM or a tap pushes a cluster off its point, a
further cluster goes to the sample that is then worst, until every sample
lies within 13.5 um, which leaves 1.5 um for the real placement to move a
register. The own floorplan check holds every register of the final
layout to the reach of 15 um. A lattice over every row site instead gave
147 clusters, 69 of which had no register within 15 um, in the SRAM
channels and the west strip, where no logic lies (run spare-4). The trial placement gives 88
clusters on the lattice and 9 more from the fill, 97 clusters of 13 cells
(1,261 cells), with a worst reach of 13.2 um over 8,452 samples (run
spare-5).

The spare cells are placed fixed, in the orientation of their row, before
global placement. The combinational cells, the tie cells and the tie nets
are marked dont-touch, so that repair and timing optimization never
resize, buffer or remove them. Repair would otherwise split a tie net
with many pins, and reports that it left each of them alone. The
flip-flops stay free of that mark, because the tree builder stops on a
dont-touch sink, and their fixed status holds them in place. Scan
stitching skips them.

The reach holds only while every edge keeps the 70 ps of the derivation.
Repair in the flow aims at zero slack, so the first layout with spares
ended with +28.6 ps at the ingress edge and +49.5 ps at the fixup edge
(run spare-1), where a change at the reach would fail. Release 1.3
therefore repairs setup to 70 ps from placement to global routing. The
own check ``check-spare-reach`` times the final layout at SS and, for
every endpoint, subtracts the cost of a change through the nearest spare
NAND2 at its actual distance. It fails if any endpoint is left short, and
reports how many would also take a change through the second-nearest
gate.

16.5 Connections
----------------

Each input is tied to the cluster's TIELO through the tie net, which the
router reaches by a V1 via on the cell's M1 pin. A change cuts the branch
of the input that it uses and ties any input that it leaves unused to the
cluster's TIEHI or TIELO, so that no input floats. A change that cuts a
functional net must also leave every former load of it driven. The three
choices for the spare flip-flops are compared in the following table.

=========================  ============================  ============================  ============================
Cost                       Clock and scan now            Clock now, scan at the        Clock and scan at the
                                                         change                        change
=========================  ============================  ============================  ============================
Clock load                 97 more sinks, 1.6% of 6,000  the same                      none
Clock power                about 0.2 mW at 1.25 GHz      the same                      none
Skew                       balanced by the tree          balanced by the tree          set by the leaf that the
                                                                                       change reaches
Shift length               about 6 more flip-flops in    unchanged                     unchanged
                           each of the 16 chains (1.6%)
Wires now                  a scan link and an enable     none                          none
                           branch into every cluster
At the change              the flip-flop is already in   two connections (SI from the  three connections, one of
                           a chain                       chain, SE from its enable     them a clock wire to the
                                                         net)                          nearest leaf
=========================  ============================  ============================  ============================

A spare flip-flop with its clock tied to the TIELO passes sign-off's
check of the constraints, because the timer takes the tie's constant as a
constant clock pin (a copy with one spare clock so tied passed that check,
design review section 5). The clock is connected now all the same: the
flip-flop then sits on a balanced leaf of the tree, so a change needs no
clock wire, and the new register's clock arrival lies within the tree's
skew before the change is made. The tied D, SE and SI pins carry the
TIELO's constant, so the timer checks no path into them. The spare
flip-flops join the net of the clock
mux's output, ahead of every clock gate, and the tree builder puts them
on the leaves of the ungated branch near each cluster. Their scan pins
stay tied. The chains keep their length and their order, and the change
that uses a spare flip-flop links it into the chain next to it. Note that
a new register fed from the ungated branch sees the gates' insertion delay
as skew against gated registers, which the change must time.

16.6 Checks
-----------

The spare cells meet the flow's and sign-off's checks as follows. No
timing exception is added for them.

- The flip-flops are clocked, and their tied pins carry a constant, so no
  endpoint is unconstrained and no path starts at a spare. A tied clock
  would pass this check too (section 16.5).
- Every spare cell joins VDD and VSS by the global connection of the
  stage, before the dont-touch marks, and the supply checks see them as
  any other cell.
- The spare outputs drive nothing, so equivalence of the placed and the
  final netlist with the RTL compares no point that they reach. The
  flip-flops are registers that drive nothing.
- The four-state reset simulation loads D = 0 into every spare flip-flop
  at the first clock edge.
- Sign-off's electrical check sees each TIELO with 23 input pins and 7 um
  of wire. Neither Liberty nor the constraints limit fanout, and the tie
  cells have no capacitance limit. Its LVS, power and IR checks see the
  spares as cells of the layout.
- The own floorplan check counts the spare cells by type and checks
  their names, fixed status, place and orientation against the spare
  stage's DEF, their ties and clocks, and the reach of every register of
  the datapath. It reads the routed DEF, on which it also finds any M1
  signal wire. It must fail on a missing cluster and on a moved spare
  cell.
- The own reach check (section 16.4) must fail on the final layout with
  every other cluster taken away.

16.7 Base layers
----------------

The kit's layer map gives the layers of the following table. A metal-only
change may alter the routing layers above the cells and their vias, and
must leave the cells, their implants and their first metal as they are.
The block's stack ends at M7, so V7 to M9 carry nothing.

===========================================================  =================================
Layers                                                       At a metal-only change
===========================================================  =================================
well, fin, Gate, Dummy, GCut, Active, Nselect, Pselect       unchanged
SDT, LVT, SLVT, SRAMVT, SRAMDRC, BOUNDARY, P_SUB pin         unchanged
LIG, LISD, V0, M1                                            unchanged
TEXT, Die Area                                               unchanged
V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7               may change
V7, M8, V8, M9, V9                                           empty, stay empty
===========================================================  =================================

M1 holds the cells' own wiring and pins, and the rails. The signal router
draws no M1 wire in this block (the floorplan check on the routed DEF),
so every connection to a spare cell's pin is a V1 via and M2 wire that a
change can remove or add. The via's M1 enclosure lies inside the cell's M1
pin, so the M1 mask keeps its geometry, but sign-off's frozen check compares
the wires, vias and fill on a frozen layer, and so counts a new via as an
M1 change. The configuration of a change that freezes M1 therefore names
each net that gains a V1 via under the check's exception, with this
reason, and no other net (section 17.5). The release that makes the change starts from
release 1.3's final database, whose SHA-256 the release record gives, and
its sign-off configuration freezes the base layers against it (sign-off's
``frozen`` check with ``base_layers``), so that no cell is added, moved,
resized or removed.

16.8 Cost
---------

The cost of the spare cells against release 1.2 is planned in the
following table, with the SRAMs counted in the utilization. Run
release-1.3 measured 31,329 placed cells, of which 1,261 spare; a cell
area of 4,688 um2, of which 141 um2 spare; a utilization of 49.9%; a
leakage of 1.18 mW and a clock power of 3.49 mW; 2,383 hold cells; a clock
insertion delay of 321.6 ps and a skew of 37.0 ps (flow, SS); a setup
slack of +74.5 ps at SS and a hold slack of +10.2 ps at FF. Its full
comparison with release 1.2 is given in that run's record.

==========================  =============  =========================================
Figure                      Release 1.2    Release 1.3, planned
==========================  =============  =========================================
Cells placed                29,951         about 31,300, of which 1,261 spare
Cell area                   4,545 um2      about 4,700 um2, of which 141 um2 spare
Utilization                 49.5%          about 50.0%
Leakage at TT               1.17 mW        about 1.2 mW
Clock sinks                 6,000          6,097
Clock insertion, skew       297.7, 28.2    within the limits of 350 and 80 ps
(flow, SS)
Clock power                 3.2 mW         about 3.5 mW
Placement density           0.50           0.50
Hold cells                  2,364          about the same
Setup                       +51.6 ps       at least +70 ps, from the repair
                                           margin of section 16.4
Hold at FF                  +9.9 ps        at least 5 ps
==========================  =============  =========================================

17. Release 1.4, an incoming TTL of 0
=====================================

17.1 Release
------------

"Network Service Header (NSH)", RFC 8300, section 2.2, has a service
function forwarder decrement the TTL by 1, so that an incoming TTL of 0
leaves as 63, and drop a packet whose TTL is 0 after the decrement.
Releases 1.0 to 1.3 discard an ENCAP with an incoming TTL of 0 or 1 (error
4). Release 1.4 discards only an incoming TTL of 1 and sends a header beat
for an incoming 0, with TTL 63, which the template stage already computes
as the decrement modulo 64. The lowest error code still wins. The
Catamaran-ENC interface specification, section 5.1, gives the rule of each
release.

The base masks of release 1.3 are taken as made. Release 1.4 is release
1.3's final database with spare cells of release 1.3 connected in the metal
and via layers above M1, and no cell is added, moved, resized or removed.
The RTL change is a patch in ``eco/ttl_zero``, which make applies to the
copy after the flow-label patch, and the bench and model change the same
way. The synthesized netlist of the patched copy is the reference of the
equivalence checks, and the layout is not built from it.

17.2 TTL condition in the netlist
---------------------------------

Synthesis merged the test of TTL bits [5:1] with the opcode decode into
one OR4 (``_25262_``) in the ingress stage, whose output ``_07829_`` is low
exactly when an ENCAP-like opcode meets TTL bits [5:1] at 0. Its inputs
are the TTL source multiplexers of bits 77 to 81 and a term of opcode bits
124 to 126, which come from the skid head or from ``desc_data`` by
``skid_valid[0]``. Every path from TTL bits [5:1] to the error code, the
beat kind and the tag passes through ``_07829_``. The net has the seven
loads of the following table, which build ``ingress_kind[0]`` and the bits
of ``ingress_tag`` that a discard sets apart from the descriptor's own. TTL bit 0 reaches no register but
``ingress_word[76]``, and no net of the layout carries the source
multiplexer of bit 76 alone. The net ``_07829_`` is therefore the cut point.

===================  ====================  ===========================================
Load of ``_07829_``  Cell                  Worst endpoint at SS
===================  ====================  ===========================================
``_25268_/B2``       AO331x1               ``ingress_tag[0]``
``_25273_/A1``       AO32x1                ``ingress_tag[1]``
``_25274_/A``        INVx1                 ``ingress_tag[2]``, through ``_25278_``
``_25279_/A``        AND4x1                ``ingress_tag[8]``
``_25299_/A``        AND4x1                ``ingress_tag[9]``
``remap5235/A``      AND4x1                ``ingress_kind[0]``
``remap5264/A``      AND4x1                ``ingress_tag[7]``
===================  ====================  ===========================================

17.3 Change by spare cells
--------------------------

Release 1.4 needs the cut net low only where TTL bit 0 is also 1, that is
``_07829_`` OR NOT TTL bit 0. The inverted source of bit 0 is built from
four nets of the layout, the select ``_07647_`` (``skid_valid[0]``), its
complement ``net4982``, the skid head's QN ``_00440_`` and the inverted
input ``_08042_``. Three cells of cluster 10 (west edge at x = 17.658 um,
row y = 125.550 um, about 3 um from the OR4 and the loads) make the change,
as given in the following table.

=====================  ===========  ===========================================  ====================
Cell                   Master       Inputs                                       Output
=====================  ===========  ===========================================  ====================
``spare_c010_mux``     AO22x1 LVT   A1 ``_07647_``, A2 ``_00440_``,              ``ttl_bit0_n``
                                    B1 ``net4982``, B2 ``_08042_``
``spare_c010_nor``     NOR2x1 LVT   A ``_07829_``, B ``ttl_bit0_n``              ``ttl_expired``
``spare_c010_invb``    INVx2 LVT    A ``ttl_expired``                            ``ttl_expired_n``
=====================  ===========  ===========================================  ====================

The seven former loads of ``_07829_`` move to ``ttl_expired_n``, and
``_07829_`` keeps one load, the NOR2. Every input of the three cells is
used, so none is tied, and the tie net ``spare_c010_low_net`` keeps the
other 16 inputs of the cluster. The inverter ``_25274_`` now follows
``ttl_expired_n`` and still drives ``_25278_``, so every former load stays
driven. A single gate cannot make the change, because the function needs
the complement of the cut net and the spare cells have no OR2. The edit
list is ``eco/ttl_zero/edits.txt``.

On the routed netlist of release 1.3, ``flow/metal_netlist.py`` applies the
list and compares every register input and output port of the edited
netlist with the synthesized netlist of the patched RTL over the random
patterns of section 14.3 (run release-1.4). Before the edit, 13
endpoints differ (``ingress_kind[0]`` and bits 0 to 9, 11 and 12 of
``ingress_tag``), and after it none. The patterns miss ``ingress_tag[10]``, which differs only
for an ENCAP with TTL 0 and next-hop bit 8 set, and 194 of 14,511
endpoints whose names differ between the netlists are not compared, so
the values are evidence only. The edited netlist is proved equal to the
patched RTL with scan_en at 0.

17.4 Timing
-----------

The change lands on the descriptor input edge, whose port budget of 320 ps
is the grade's tightest. The slack through each cell of the change at SS,
with the constraints' derate of 1.05, is given in the following table from
the flow's timer on the extracted wires, before on release 1.3's final
database and after on release 1.4's (``make metal-plan-paths`` and ``make
metal-paths``, run release-1.4).

=======================================  ==========  ==========  ==================================
Path                                     Before, ps  After, ps   Endpoint
=======================================  ==========  ==========  ==================================
Through ``_07829_``, setup at SS         +93.0       +61.1       ``ingress_tag[8]``
Through ``_25274_``, setup at SS         +102.1      +71.9       ``ingress_tag[2]``
Through ``ttl_bit0_n``, setup at SS      (none)      +89.9       ``ingress_tag[8]``
Through ``_07829_``, hold at FF          +39.9       +54.6       ``ingress_tag[2]``
Through ``ttl_bit0_n``, hold at FF       (none)      +50.6       ``ingress_tag[1]``
=======================================  ==========  ==========  ==================================

The plan's estimate was taken from section 16.4. The reach check gives
``ingress_tag[8]`` 50.1 ps left after a change through its nearest NAND2
at 5.4 um, and a second gate in series costs about 17 ps more, which
leaves at least 33 ps, inside the 70 ps that release 1.3 keeps on every
edge. The layout cost 31.9 ps, with the NOR2 4 um west of the OR4. The
path of TTL bit 0 has 28.8 ps more setup slack than the path through
``_07829_``, so it adds no setup cost, and its hold slack exceeds the
5 ps floor by far. The ingress edge now keeps 61.1 ps instead of the 70 ps
of section 16.4, so a further change there through cluster 10 or its
neighbours must be timed against that figure. The reach check, which
subtracts the cost of one gate from every endpoint, still passes on
release 1.4. A later cut point, on the registered TTL bits, would
have to rewrite the 16 tag bits and the kind of a discard in stage 1,
about 18 AO22 cells from at least three clusters, and was not taken. A cut
on an input of the OR4 puts the same two cells on the same path.

17.5 Routing and base layers
----------------------------

The edit changes the pins of nine nets: the three new ones, ``_07829_``,
the four nets that gain a multiplexer input, and the cluster's tie net.
These nets lose their wires, the global router gives every net its guides
again, and the detailed router routes the nine around the others. The
bound on rerouted nets is therefore nine, and a layout that reroutes any
other net fails it. No metal fill is drawn in this block, and the filler
cells of release 1.3 stay, so no fill changes.

The base layers are held in three ways. Sign-off's frozen check compares
release 1.4 with release 1.3's final DEF, whose SHA-256 make checks before
the first stage, for ports, pins, pin order, outline, clock tree,
placement and base layers, with M1 among the frozen layers, and the goals
bound cells added, removed, resized and moved to 0. The own GDS comparison
(``make check-metal-gds``) requires every layer that section 16.7 keeps to
be equal shape for shape, only V1 to M7 to differ, and every differing
shape to lie on the wires of a changed net.

Every new connection to a cell pin is a V1 via, whose M1 enclosure of
18 nm by 22 nm lies inside the cell's M1 pin. The M1 layer of the GDS
therefore stays equal, but the frozen check compares the wires, vias and
fill on each frozen layer, so each new via is an M1 change by its
definition. The first configuration of release 1.4 froze M1 with no
exception, against this section's plan and section 16.7, which let V1
change, and its frozen item ``layer/M1`` failed on seven nets (run
release-1.4). Two of the nine nets, ``_07647_`` and ``net4982``, gained
their vias exactly where the tie net's vias stood, so the item sees no
change on them. The configuration now lists the seven nets that the item
names, ``_00440_``, ``_07829_``, ``_08042_``, ``spare_c010_low_net``,
``ttl_bit0_n``, ``ttl_expired`` and ``ttl_expired_n``, each by its full
name under the check's exception, with the reason above, and no pattern.
Two planted faults show the exception is that narrow: a new V1 via, or a
new M1 wire, on ``_07647_`` fails the item (design review, case L11).

The exception is per net, so an M1 wire added on one of the seven nets
would pass the item. The own GDS comparison closes that gap: it requires
the M1 layer equal shape for shape whatever the net, and it fails on one
added M1 rectangle (its bad input ``metal_gds_m1_added``).

18. Release 1.5, the compact outline
====================================

18.1 Release
------------

The chip carries eight instances, so every square micron of the block is
paid eight times. The outline of release 1.0 was sized for a starting
utilization of 46% while the cost of losing M8 and M9 was unknown, and
release 1.3 fills it to about 50% with the SRAMs counted (section 16.8).
Release 1.5 has the function of release 1.4, the flow label and the TTL
rule of 0 included, at the grade's clock of 1.25 GHz, in an outline whose
die is at most 31,000 um2, at least 15% below the 36,548.9 um2 of releases
1.0 to 1.4.

The release is built from synthesis, as release 1.4's reference netlist
is: the locked RTL with the two patches of ``eco/`` applied to a copy,
synthesized with the grade's script and constraints. No unit, macro or
bit is removed, and nothing is added to reach a size. The layout uses the
scripts of releases 1.2 and 1.3, the spare-cell stage included, with a
settings file of its own that gives the outline, the macro channels, the
bump array and the placement. Its limits are locked in their own file,
which holds the grade's clocks, budgets and SRAM power and the die-area
goal, and its sign-off configuration includes them with its own bump
feed points.

The starting utilization of 46% in the requirements sized the outline of
releases 1.0 to 1.4. It cannot hold together with the die goal, because
the same cells and SRAMs at 46% need a core of about 35,400 um2 and a die
of about 36,700 um2. Release 1.5 is therefore sized to the die goal, and
its floorplan check holds the planned utilization of this section
instead of 46% (design review, case R1).

18.2 Area budget
----------------

The synthesized netlist of the patched copy holds 24,381 cells, of which
6,000 are flip-flops and 15 clock gates, in 3,640.0 um2 (run compact-1).
The nine macros take 9 x 16.72 x 84.0 = 12,640.3 um2. The layout adds the
scan flip-flops' extra area, the spare cells, the clock tree, and the
repair and hold buffers, whose share release 1.3 measured from its
detailed placement to its final database. The budget is given in the
following table, in um2.

=================================  ============  ==========================================
Item                               Area          Source
=================================  ============  ==========================================
Synthesized cells                  3,640         run compact-1
Scan flip-flops, 0.073 um2 each    438           5,998 swapped flip-flops
Spare cells                        about 130     about 90 clusters of 1.458 um2
Taps, repair at placement          about 500     release 1.3, floorplan to placement
Clock tree, hold, repair after     about 210     release 1.3, placement to final
the tree
Cells in all                       about 4,920
SRAMs                              12,640
Total                              about 17,560
=================================  ============  ==========================================

At the 46% of the first outline these would need 38,200 um2 of core. The
compact core is sized instead to the die goal. Its width is 140.994 um
(2,611 sites), which gives a target of 783 rows at 1:1.5, and the row
count moves to the nearest count of 4 modulo 8 (section 10.1), 780 rows.
The outline is given in the following table.

====================================  ==========================================
Quantity                              Value
====================================  ==========================================
Core width                            140.994 um (2,611 sites of 0.054 um)
Core height                           210.600 um (780 rows of 0.27 um)
Core area                             29,693.3 um2
Die                                   143.910 x 214.920 um
Die area                              30,929.1 um2, 15.4% below 36,548.9 um2
Height to width, die                  1.4934
Utilization at the floorplan          54.8% (cells and SRAMs over the core)
Utilization, final, planned           about 59%
====================================  ==========================================

The SRAMs, their halos and their pin channels take about 20,500 um2 of the
core, which leaves about 9,200 um2 for about 4,900 um2 of cells, a local
density of about 53% against 33% in release 1.3. The placement density is
raised from the grade's 0.50 to 0.56 so that the placer can hold the
cells, and the global router, not the area, sets the limit of the shrink.
The die keeps only 70.9 um2 below the goal, and the next row count that
keeps the template pins on tracks (788) would give 31,240 um2, so a larger
netlist can only be taken by utilization (design review, case R6).

18.3 Floorplan
--------------

At 210.6 um of core height, the macro rows of section 10.3 leave a band of
42.6 um between them, against 62.0 um in releases 1.0 to 1.4. The band
holds the ingress, the stages, the merge, fixup and aligner, and the
640-bit template row enters it from the north across the whole width.
The arrangements that were weighed are given in the following table.

=======================================  ==============================================
Arrangement                              Finding
=======================================  ==============================================
Macros turned by 90 degrees (84.0 um     Two banks per row across 141 um, so five rows
wide)                                    of banks cut the band into strips, and the
                                         pins face north or south, away from the
                                         registers of the other rows. Rejected.
All nine banks in one row                9 x 16.72 um of macro alone exceeds the core
                                         width. Rejected.
Rows of section 10.3, next-hop row at    Laid out in run compact-1: the holding queue
the east end (under template banks 1     and header registers have only the 10.4 um
to 4)                                    east strip, the south-west corner is left
                                         to the ingress overflow.
Rows of section 10.3, next-hop row at    Laid out in run compact-2: the south-east
the west end (under template banks 0     corner of 36 x 84 um, beside the east pins,
to 3)                                    takes the holding queue and the header
                                         registers.
=======================================  ==============================================

The two row arrangements were placed and globally routed on the same
netlist, density and settings. Their figures are given in the following
table (setup slack at SS in the layout tool, ``make
compact-floorplan-paths``).

===============================================  ==============  ==============
Figure                                           compact-1,      compact-2,
                                                 next-hop east   next-hop west
===============================================  ==============  ==============
Same-cycle address path, detailed placement      +111.7 ps       +154.2 ps
Template read data into the stage-3 registers    +87.1 ps        +101.2 ps
Header outputs                                   +77.7 ps        +86.7 ps
Descriptor inputs                                +66.3 ps        +83.0 ps
Worst setup after the clock tree                 -81.3 ps        +11.1 ps
Global route, overflow at the end                7 tracks        1 track
Global route, wire length                        484,162 um      425,047 um
Global route, M6 / M7 usage                      31.0% / 16.1%   24.6% / 15.5%
===============================================  ==============  ==============

The next-hop row is therefore placed at the west end. The same-cycle path
of section 3.2 keeps its length, because the horizontal run between the
pin edges of ``nexthop_bank0`` and ``template_bank4`` is the 104.4 um that
``nexthop_bank3`` and ``template_bank0`` have in the other order, and its
vertical run shrinks to at most 210.6 - 84 + 6 - 32 = 100.6 um. The SRAM
clock pins keep their place within 6 um of the band, so the clock tree
reaches them as in release 1.3. The 1,036 header outputs leave from the
south-east corner and the east strip, where their registers lie.

A spare cluster is 6.912 um wide (section 16.3), and a pin channel holds
it only if the channel less the two halos of 1.080 um and the two end taps
of 0.108 um is at least that wide, so the channel must be 9.288 um or more.
With the grade's rule of an east strip of at least 12 um the channel is
9.072 um, and the SRAM input pins halfway up a bank lie 30 um from any
cluster, which the spare stage refuses. The compact outline therefore
keeps an east strip of at least 10.4 um, which makes the channel 9.396 um
(174 sites) and leaves two sites to spare. The rows are given in the
following table.

=================================  =================================================
Item                               Value
=================================  =================================================
Template row                       ``template_bank0..4``, MX, north edge, west to
                                   east by index from the west end of the core
Next-hop row                       ``nexthop_bank0..3``, R0, south edge, under
                                   ``template_bank0..3``, same west end
Pin channel                        9.396 um (174 sites) west of every bank
Bank pitch                         26.116 um
East strip free of macros          10.414 um, and 36.5 um south of the template
                                   row's east end
Row halo                           1.080 um east and west, 2.160 um north and south
Band between the rows              42.6 um
=================================  =================================================

18.4 Power grid and IR drop
---------------------------

The straps keep the widths and pitches of section 11.3, so M6 keeps 22% of
its tracks and M5 18%. The bump array is centred on the core, as section
11.2 plans, with each pad at least 2.4 um inside the core edge: the
compact core holds 4 columns by 5 rows of openings, 10 for each net,
against 24 in releases 1.0 to 1.4. The own track check of the floorplan
gives 21.6% of M6 and 22.7% of M7 (20 openings of 256 um2 take 17.2% of
M7 over a core of 29,693 um2), within the limit of 25%.

The design power is the grade's 100 mW, of which 45 mW are the nine SRAMs
at 5 mW. At 0.70 V that is 143 mA on each rail, or 14.3 mA for each pad,
against 11.9 mA for each of the 12 pads of release 1.3. The drop follows
the current of one pad, since the pads keep their 40 um grid and the
distances from a pad to its farthest load. Release 1.3 measured 2.17% on
VSS at 99.95 mW (run release-1.3), so the compact outline is expected at
about 2.17 x 14.3 / 11.9 = 2.6%, within the limit of 3% but with little
margin. The review found that the holding queue, now in the south-east
corner, lies 54 um from the nearest pads of each rail, which the spreading
law of section 11.4 puts at about 3.1% (design review, case R4). If
sign-off measures more than 3%, the M5 straps, which have no track limit,
are widened before any pad or strap of M6 and M7 is moved. On the layout
of run compact-9, sign-off measured 99.75 mW and drops of 1.86% on VDD (at
``template_bank3``'s clock buffer) and 2.17% on VSS (at a clock leaf
buffer at 108, 52 um), so the grid stays as it is. These figures rest on
the typical-only SRAM view and are estimates.

After the straps and openings, 78% of the M6 tracks and 77% of the M7
tracks remain for signals. The buses that need them are the 640-bit
template row (vertical, M5 and M7 in the pin channels), the 1,036-bit
path to the east pins (horizontal, M4 and M6) and the aligner's shift
selects. At global route in run compact-2 signals used 24.6% of M6 and
15.5% of M7.

18.5 Pins
---------

The pin order is that of the integration notes, section 2, for both
neighbours. The west pins (151) lie in the band 4 um clear of each macro
row, between 90.16 and 124.76 um from the die's south edge, 34.6 um
against 54.0 um in release 1.3, so on each of M4 and M6 about 76 pins
share the span at 0.46 um, against track pitches of 0.048 um (M4) and
0.064 um (M6). The east pins (1,052) use the whole edge, 2 um clear of
each corner, 526 on each layer at 0.40 um. Both fit, with the M6 pins off
the strap tracks. The die is 12.04 um narrower, so the east edge and the
deparser's channel move west by that much, and 19.44 um lower, so the
west edge is shorter. The west pins keep their distance from the south
edge, and the resolver's abutment and the deparser's channel follow the
new pin positions, which the integration notes give.

18.6 Spare cells
----------------

The spare stage counts the clusters anew for the compact rows, with the
mix, reach and lattice of section 16. The repair aims at the 70 ps of
section 16.4 on every edge from placement to global routing, the ingress
edge included, which release 1.4 left at 61.1 ps after its change, and the
ECO stage keeps aiming at it on the routed layout. It stops where a round
leaves as many endpoints under 70 ps as before. Release 1.5 ends with six
register, SRAM and port endpoints under 70 ps, on the ``hdr_ready`` edge
(+62.8 ps in the flow at SS) and the descriptor inputs' edge (+67.0 ps),
and the own reach check judges each of them against a change through its
nearest spare NAND2.

The compact placement is timing-driven and puts registers where the
trial placement of section 16.4 put none, so release 1.5's spare stage
also samples the free spans of every fourth row every 6.5 um, and gives a
cluster, at its nearest lattice point, to each such sample that lies
more than 13.5 um from every cluster placed so far (run compact-11). The
release holds 110 clusters of 13 cells (1,430 spare cells): 75 on the
lattice, 17 for samples of the trial pushed off their points, and 18 for
the free row spans. Every register of the final layout lies within
13.10 um of a cluster.

Global routing's repair ends short of the 70 ps on some edges, 25 ps
short on the worst. Release 1.5's ECO stage on the routed layout
therefore also counts the endpoints under the margin of 70 ps as
violations, and its rounds stop once a round leaves as many as before.
The own reach check of section 16.4 then judges each endpoint against a
change through its nearest spare NAND2 (run compact-12).

18.7 Layout
-----------

The floorplan was judged at placement and global routing, and detailed
routing started only once global routing ended with no overflow. The runs
are given in the following table (worst setup slack at SS in the layout
tool).

==========  ====================================  =========  ==========  ========
Run         Change                                Placement  Tree        Overflow
==========  ====================================  =========  ==========  ========
compact-1   rows of section 10.3                  +58.0 ps   -81.3 ps    7
compact-2   next-hop row at the west end          +66.6 ps   +11.1 ps    1
compact-3   stage-3 registers padded              +51.0 ps   -58.6 ps    5
compact-4   50% strip under the template row      +30.4 ps   stopped     n/a
compact-5   placement density 0.52                +58.7 ps   -3.0 ps     4
compact-6   macro halos of 8 rows                 +61.8 ps   -10.7 ps    1
compact-7   holdback 0.15 on compact-6            n/a        n/a         1
compact-8   routability target 0.9                +57.3 ps   -79.4 ps    0
compact-9   BUFx8 scan-enable tree                +85.6 ps   +8.1 ps     0
compact-10  free row spans sampled for spares     +89.6 ps   n/a         1
compact-11  clusters for row spans out of reach   +83.1 ps   +9.5 ps     0
compact-12  ECO counts endpoints under 70 ps      +83.1 ps   +9.5 ps     0
==========  ====================================  =========  ==========  ========

The overflow that runs compact-2 to compact-7 left sat in the band's north
part under ``template_bank2``. Each template read-data bit of banks 2 to 4
goes both to its stage-3 register under its own bank and to a bank-select
cell near x = 45 to 67 um, so 256 bits of banks 3 and 4 cross the band's
north part westwards, where the band is 20 um shorter than in release
1.3. The placer's routability target of 0.9, which swells cells wherever
the global routes would fill more than 90% of what the detailed router
can, cleared it. The taller halos keep the cells' pins out of the strip
where the template row's pins and read data turn into the band.

In run compact-8 the scan-enable tree, which the scan stitching builds of
BUFx4 cells and marks dont-touch, slewed 282 ps at its root, so the
flow's functional view, which leaves ``scan_en`` free for hold repair,
missed setup into two clock gates' SE pins by 44 ps, and timing repair
stopped there. Sign-off holds ``scan_en`` at 0 in that mode, but the
stopped repair left other edges short of the 70 ps of section 16.4. The
tree is built of BUFx8 cells in release 1.5.

Run compact-9 routed with no DRC marker in the router and ended with
+61.3 ps of setup at SS and +11.4 ps of hold at FF in the flow, and +62.3
and +11.3 ps in sign-off's timing (a partial run of slack, electrical,
clocks, power and IR). The own reach check leaves 13.9 ps at the worst
endpoint, a holding-queue clock gate's enable, after a change through a
NAND2 7.97 um away. The clock tree has an insertion delay of 306.2 ps and
a skew of 37.9 ps at SS, and 193.0 and 31.6 ps at FF. The utilization is
58.5% with the SRAMs counted.

The own floorplan check fails the geometric reach of section 16.4 on that
layout: the timing-driven placement put next-hop bank-select registers in
the bottom of the south-east corner, 34.8 um from the nearest cluster,
and aligner and fixup registers 17.3 and 16.7 um away, where the spare
stage's trial placement had put none. Run compact-10 sampled every free
row span as well, which gave 119 clusters and every register within
13.1 um, but its 27 further clusters left global routing one M2 track over
under ``template_bank2``.

Run compact-11 kept the trial placement and the lattice of run compact-9,
and gave a cluster only to the row samples that no cluster so far
reached: 18 further clusters along the south and north edges, in the
SRAM pin channels and beyond the SRAM rows' ends, none of them in the
band between the SRAM rows. Global routing ended with no overflow, and
every register of the legalized placement lies within 13.10 um of a
cluster, but the layout routed at +49.8 ps of setup in the flow, and one
ingress register kept 2.1 ps too little for a change through its nearest
spare NAND2, 11.63 um away. The ECO stage had run no round, having no
negative slack to repair.

Run compact-12 is run compact-11 with the ECO stage counting the
endpoints under 70 ps as violations. Its one round resized 29 cells and
added 14 buffers for setup, and 872 hold buffers at endpoints that met
hold narrowly, after which setup in the flow was +59.7 ps and hold
+12.8 ps. The count of register, SRAM and port endpoints under 70 ps,
six, did not fall, and the rounds ended. The own reach check leaves
11.7 ps at the worst endpoint, an ingress register, after a change
through a NAND2 12.58 um away, and the floorplan check's geometric reach
passes. Run compact-12 is the release layout.

19. Release 1.6, power recovery
===============================

19.1 Release
------------

Release 1.6 is release 1.5 with the same function, clock, outline, pins,
bump sites and grid, laid out from synthesis at a lower workload power.
Its limits are release 1.5's with a goal of at most 94.7 mW of workload
power at TT, which the locked limits derive as 45.0 mW for the nine SRAMs
plus 90% of the 55.23 mW left of release 1.5's 100.23 mW. The RTL change
is one patch in ``eco/lowpower/``, applied after the patches of releases
1.1, 1.2 and 1.4 to a copy, so that releases 1.0 to 1.5 rebuild byte for
byte. The locked bench with its two patches judges the function, and its
sustained workload gives the activity.

The goal is met by the gated clocks of the next-hop SRAMs, whose saving
rests on the SRAM model's clock energy (section 19.2) and is an estimate.
The logic's own power is nearly unchanged (section 19.8).

19.2 Workload power of release 1.5
----------------------------------

The breakdown is taken from sign-off's power check on release 1.5's final
layout (run power-1), whose table gives every instance's internal,
switching and leakage power, by ``flow/power_breakdown.py``. The class
figures of the command are given in the following table.

=================================  =========
Figure                             mW
=================================  =========
Workload power                     100.23
Internal                           42.65
Switching                          11.39
Leakage                            1.19
Clock (tree buffers and gates)     3.59
Sequential (flip-flops)            10.37
Combinational                      8.69
Macro                              77.58
=================================  =========

The macro figure is more than the 45.0 mW of the fixed SRAM figure. The
command adds 5.0 mW to each SRAM on top of what the macro's Liberty model
states, and that model charges 1.345 pJ on each rising and each falling
clock edge whatever the chip enable, 3.36 mW for each SRAM at 1.25 GHz,
besides 0.129 mW of leakage and a little on the other pins. The nine
SRAMs therefore count 45.0 mW fixed and 32.58 mW from the model, and the
logic's own power is 22.65 mW, not 55.23 mW. The goal of section 19.1
counts the model's 32.58 mW with the logic. It stays as locked. The model's
clock energy is the part of the block's power that a gated SRAM clock
changes, and figures that rest on it are estimates.

The power of each unit is given in the following table. Logic that
carries no unit in its name (synthesis and repair cells) is given to the
unit of the nearest register or SRAM input that it drives. The clock tree
holds the tree's buffers, the SRAM clock buffers and the clock gates.

=============================  =======  ========  =========  =======
Unit                           Cells    Internal  Switching  Total
=============================  =======  ========  =========  =======
Template SRAMs (model)         5        16.82     0.97       18.43
Next-hop SRAMs (model)         4        13.48     0.15       14.15
Clock tree                     245      1.21      2.38       3.59
``u_template``                 2,501    2.29      1.29       3.59
``u_fixup``                    5,191    1.87      1.56       3.45
``u_aligner``                  3,122    1.81      1.46       3.26
``u_merge``                    4,381    1.83      1.25       3.08
``u_holdq``                    8,001    1.92      0.68       2.60
Port buffers                   2,190    0.19      0.73       0.92
``u_nexthop``                  555      0.40      0.51       0.91
``u_ingress``                  1,305    0.47      0.12       0.59
Hold cells                     3,336    0.19      0.30       0.50
Spare cells                    1,430    0.17      0.00       0.17
Scan-enable tree               276      0.00      0.00       0.00
=============================  =======  ========  =========  =======

19.3 Clock gates in the workload
--------------------------------

Of release 1.5's 6,110 flip-flops, 5,952 (97.4%) sit behind one of the 15
clock gates. The other 158 are the 110 spare flip-flops and 48 valid
bits and other registers with a reset. The workload sends one header in every cycle, so every gate of
the pipeline is open in 99.3% of the cycles, the gate of the template
bytes in 90.7% (header beats only), and the holding queue's entries 1 and
2 never open, because with ``hdr_ready`` at 1 the queue holds one beat
after every edge. The gates are given in the following table (enable
high as the workload's activity gives it).

==========================================  ======  ===========
Gate                                        Flops   Enable high
==========================================  ======  ===========
``u_ingress.u_ingress_gate``                146     99.3%
``u_ingress.u_head_gate``, ``u_tail_gate``  128     0.0%
``u_ingress.u_staged_gate``                 64      4.3%
``u_nexthop.u_stage1_gate``                 154     99.3%
``u_template.u_stage2_gate``                251     99.3%
``u_template.u_stage3_gate``                243     99.3%
``u_template.u_template_gate``              617     90.7%
``u_merge.u_merge_gate``                    771     99.3%
``u_fixup.u_fixup_gate``                    665     99.3%
``u_aligner.u_select_gate``                 53      99.3%
``u_aligner.u_aligned_gate``                737     99.3%
``u_holdq`` entry 0                         665     99.3%
``u_holdq`` entries 1 and 2                 665     0.0%
==========================================  ======  ===========

The four next-hop banks and the five template banks are clocked in every
cycle. Each next-hop bank's chip enable is high in 23.5% of the cycles,
since a lookup reads one of four banks.

19.4 Data that the header does not use
--------------------------------------

No beat reaches lanes 0 to 45 and template bytes 0 to 5 are not
registered in the header path (section 3), so those lanes have no register.
Of the remaining registers, the flip-flops whose output never toggles in the
workload are those that load a constant or are never loaded. They number 2,217 of 6,110 and take
1.21 mW, of which the idle holding-queue entries hold 1,312 at 0.29 mW.
In the 544 template-byte, 592 merge, 592 fixup and 592 aligner flip-flops
of the header, 97, 63, 47 and 20 never toggle, and no whole byte lane
among them is idle: the workload's 128 tunnels of every kind and length
reach every lane from 46 to 127 in some cycle. A still bit is a bit that
all 128 templates share (version, type and protocol fields). A flip-flop
that is clocked with unchanged data still takes about 1.4 uW in its clock
pin.

19.5 Hold cells
---------------

Release 1.5 holds 3,336 hold cells at 0.50 mW. By the unit of the
endpoint that each one delays, 1,483 serve the holding queue (its scan
inputs, timed at the core clock), 659 the template unit, 352 ingress, 316
the next-hop unit and its SRAM inputs, 200 the aligner, 197 merge, 107
fixup and 22 the ports. By the repairs' own counts they came from the
hold repair after the tree (1,286), at global routing (1,177) and in the
ECO stage (872).

The ECO stage found no endpoint under the hold margin, and its repair
still added 872 hold buffers. The router's hold repair pads endpoints
that meet the margin narrowly by an allowance of its own for coupling and
variation, up to 0.6% of the area, unless an option of the repair keeps it
to the endpoints that miss the margin. It padded 1,015 endpoints so. The
8 ps margin of section 15.6 already holds 3 ps for the flow's reading
against sign-off and 5 ps for the chip's flat timing, so release 1.6 sets
the option on the routed layout, where the ECO's repair runs on extracted
wires. Run lowpower-1 set it at every hold repair, from the tree on, and
the descriptor inputs' edge lost 8 ps in the flow, below what a change
through a spare cell needs.

19.6 Reductions weighed
-----------------------

The candidates are given in the following table with their savings
estimated from sections 19.2 to 19.5. A change that only removes glitches
is not credited, because the command counts none.

=======================================  ===========  ==========================================  ========
Reduction                                Saving       Cost and function                           Taken
=======================================  ===========  ==========================================  ========
Next-hop bank clocks gated by the bank   7.9 mW       four gates; the enable is the OR of the     yes
enables of ingress and stage 1           (model)      two registered decodes; the chip enable
                                                      is unchanged
The same gates enabled by the chip       2.4 mW more  the chip enable's ``adv`` select on four    no
enable itself                            (model)      gate enables; same function
Template bank clocks gated               under 1.6    the enable would end the same-cycle path    no
                                         mW (model)   of section 3.2 at a gate
Header registers gated by lane group     under 0.7    about 10 gates and flags a stage; no lane   no
on the header length                     mW           is idle in the workload (section 19.4)
Registers loaded only on changed data    under 0.9    a comparator a group; only single bits      no
                                         mW           keep their value (section 19.4)
Holding-queue depth 2                    about 0.15   entries 1 and 2 are never open in the       no
                                         mW           workload; the depth is set by size
                                                      (section 12)
Sizing and threshold off the critical    under 0.02   the logic's leakage bounds a threshold      no
paths                                    mW (Vt)      swap; sizing spends the 70 ps kept for
                                                      spare changes (section 16.4)
No padding of endpoints that meet hold   0.08 mW      none; hold still meets the margin           yes
on the routed layout                     (estimate)
=======================================  ===========  ==========================================  ========

A bank's chip enable can be 1 only in a cycle in which the descriptor in
ingress (``adv`` = 1) or the one in stage 1 (``adv`` = 0) addresses it, so
each next-hop bank's clock passes a gate of its own whose enable is the
OR of the two bank decodes, without ``adv``. The chip enable, the write enable and their
sources are those of section 4.3. A bank whose clock stops keeps its last
read data instead of the unknown value that the model gives after an
edge with the chip enable low, and the bank select passes neither. The
stage 1 term keeps the rule of section 4.3 that a stall after a write
reads the row just written. The block's ports never show that row, so
the bench cannot tell the term's loss, and the own bank-gate check
(``make check-bank-gate``) compares the next-hop row with a table through
stalls after writes. With the enable at 41.3% the saving is 58.7% of the
four banks' 13.45 mW of clock energy, and run lowpower-1 measured the
gates open in 41.0% to 41.9% of the cycles.

Each gate stands beside its bank's clock pin, between the bank's own
clock buffer of section 6.3 and the pin, and the SRAM row's buffer is
hooked to the tree as in section 6.3, so that the row keeps its lead over
the flip-flops. Release 1.6 has
19 clock gates, the 15 of section 6.3 and one for each next-hop bank.

19.7 Header ready edge
----------------------

In release 1.5 the ``hdr_ready`` pin sits second from the north on the
east edge, and the holding queue's entry gates, whose enables it drives,
stand at their registers' centre in the south-east corner, about 142 um
south of the pin. The pin order is fixed and spread over the whole edge,
so the pin cannot move far, and release 1.6 tried the gates beside the
pin, 3 um inside the core's east edge. The runs are given in the
following table.

==========  ==========================================  ===============================================
Run         Entry gates                                 Result
==========  ==========================================  ===============================================
lowpower-2  placed beside the pin before the tree       a later step of the tree stage took them back
                                                        to within 1 um of their registers' centre;
                                                        ``hdr_ready`` +63.5 ps (release 1.5: +62.8 ps)
lowpower-3  placed beside the pin and locked            insertion delay 381.3 ps at SS after the tree,
                                                        over the 350 ps limit; legalization left a
                                                        gate without its padding; stopped
lowpower-4  at their registers' centre, as release 1.5  one global-routing edge over; stopped
==========  ==========================================  ===============================================

A gate beside the pin does not gain. The gating check is timed at the
gate's own clock pin, which the tree builder brings earlier by as much as
the gated branch to the registers grows, and the enables also take the
queue's own registers (occupancy, ``adv`` and the aligner's valid bit),
whose paths would grow by the same distance. The edge keeps release
1.5's structure, and the 0.7 ps are within the difference between two
layouts: sign-off gives +63.2 ps against +63.6 ps. The release layout is that of run lowpower-2, whose settings
keep the placement beside the pin, because without it the global router
left an edge over (run lowpower-4).

19.8 Layout and result
----------------------

The release layout is run lowpower-2, which run release-1.6 rebuilt
byte for byte from a clean clone. Its figures from the whole sign-off
run, which run release-1.6 repeats, are given in the following table
beside release 1.5's (run release-1.5b and run power-1).

==============================================  ==========================  ==========================
Figure                                          Release 1.5                 Release 1.6
==============================================  ==========================  ==========================
Workload power at TT                            100.23 mW                   92.02 mW
SRAMs, fixed figure                             45.00 mW                    45.00 mW
SRAMs, model (template / next-hop)              18.43 / 14.15 mW            18.42 / 6.21 mW
Logic's own power                               22.65 mW                    22.40 mW
Clock gates (flip-flops behind them)            15 (5,952)                  19 (5,952)
Hold cells                                      3,336 (0.50 mW)             3,133 (0.48 mW)
Setup at SS / TT / FF                           +63.6 / +146.1 / +187.6 ps  +53.4 / +145.4 / +185.5 ps
Hold at SS / TT / FF                            +41.5 / +26.1 / +12.8 ps    +37.6 / +21.5 / +9.2 ps
Static IR drop VDD / VSS                        1.79 / 1.95%                1.88 / 1.85%
Cells, synthesized / placed                     24,381 / 32,537             24,393 / 32,398
Cell area                                       4,790.7 um2                 4,772.7 um2
Wire length                                     373,308 um                  366,242 um
==============================================  ==========================  ==========================

The workload power falls by 8.21 mW, of which the next-hop SRAMs' model
takes 7.94 mW and the logic 0.25 mW, so the goal rests on the SRAM model.
The logic's own power falls by 1.1%, not by the 10% that the goal's
derivation credits to it. The hold repair on the routed layout added one
buffer instead of 872, but the repairs after the tree and at global
routing added 669 more than in release 1.5, so the layout holds 203 fewer
hold cells and 0.015 mW less in them. The descriptor inputs' edge keeps
+53.7 ps in the flow at SS (release 1.5: +67.0 ps), with its inputs
padded to 26.4 ps of hold at FF (15.8 ps), and the own reach check passes
with 4.9 ps left at ``u_ingress.ingress_tag[13]``. The cause of the extra
padding was not shown. The next-hop SRAM clock pins slew 64 ps at SS in
the flow (release 1.5: 38 ps), because each gate drives its pin after the
bank's buffer.
