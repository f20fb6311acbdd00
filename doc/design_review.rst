.. ==========================================================================
.. design_review.rst
.. Review findings on the plan of catamaran_enc
.. ==========================================================================

===========================
Catamaran-ENC design review
===========================

1. Findings on the plan
=======================

The plan of the block was reviewed against its requirements before design
work started, by working concrete cases through it: traffic, stalls, limits,
errors, resets and mode changes, the floorplan, the clock tree and the power
grid. Every finding below was shown on a failing case, and the plan was
corrected before the RTL was written. The findings, their fixes and the test
or run that covers each are given in the following table. Where a fault can
be put back into the RTL, the covering column also names the patch in the
test cases that does so. Sign-off applies each patch to a copy of the
project, and the named run must fail on it.

====  ================================================  ========  ==========================================  ==========================================
ID    Failing case                                      Severity  Fix                                         Covered by
====  ================================================  ========  ==========================================  ==========================================
R1    Descriptors A and B arrive back to back and       serious   While ``adv`` is 0, every SRAM takes its    ``test=stalls``,
      ``hdr_ready`` is 0 for one cycle. At the stalled            inputs from the register of the descriptor  ``fault_R1_stalled_nexthop_address.patch``
      edge the next-hop SRAM samples the address of B             in its own stage (the Catamaran-ENC
      while stage 1 still holds A, so A leaves with               specification, section 4.3).
      the tunnel, MAC and per-hop field of B, and a
      write behind a stalled lookup lands one edge
      early.
R2    The SRAM registers its read data at the address   serious   The selected next-hop row is registered at  ``test=stalls``,
      edge, so the next-hop row is valid only before              edge 2, beside the template address.        ``test=random``,
      edge 2. Registered at edge 3, it already belongs                                                        ``fault_R2_late_nexthop_row.patch``
      to the next descriptor, or is unknown after a
      bubble.
R3    A short reset during a long stall finds the       serious   Every register that holds a valid bit is    ``test=reset_traffic``,
      stage clock gates closed and clears no valid                clocked by the ungated clock with a         ``fault_R3_gated_valid_bits.patch``
      bit. After the reset, stale descriptors leave as            synchronous reset, and the clock gates
      headers and a stale table write repeats.                    cover only datapath registers, which have
                                                                  none. Gates opened by the synchronized
                                                                  reset are then not needed.
R4    With ``desc_ready`` straight from a flip-flop,    serious   Each port is the AND of its register and    ``test=reset_traffic``,
      the resolver can transfer a descriptor in a                 the inverted synchronized reset, and the    ``fault_R4_ports_without_reset.patch``
      cycle in which the internal reset is already                synchronizer asserts on a clock edge.
      asserted, and the descriptor is lost without a
      beat. ``hdr_valid`` can offer a beat in the same
      way.
R5    An incoming TTL of 1 leaves as 0, and a TTL of 0  serious   An incoming TTL of 0 or 1 returns a         ``test=limits``,
      wraps to 63, which gives a looping packet a                 discard beat with error 4.                  ``fault_R5_ttl_wraps.patch``
      fresh hop budget.
R6    With the template row in R0 and the next-hop row  serious   Template row in MX along the north edge     floorplan check (macro
      in MX, seven SRAM clock pins lie about 84 um                and next-hop row in R0 along the south      orientation), clock report
      from any register. That breaks the 60 ps                    edge, so clock, address and enable pins     of the first clock tree
      clock-pin slew, uses most of the 80 ps skew and             face the band. The same-cycle path is
      more than doubles the hold buffers into the                 restated as about 230 um.
      macros.
R7    An inner length of 65,500 under an IPv4           minor     Merge checks the 17-bit IP length and a     ``test=limits``
      VXLAN-GPE template wraps the total length to 8              header length of 18 to 74, and fails them
      with a matching checksum. A header length of 76             with errors 7 and 6.
      moves the control bytes into the header and
      gives ``hdr_bytes`` = 84.
R8    During shift the SRAM controls follow the         minor     The SRAM wrapper forces chip enable and     ``test=scan_exit``, scan
      shifting flip-flops, so random rows are written             write enable to 0 while ``test_mode`` is    shift simulation
      at 200 MHz, and the kit's model turns the array             1.
      unknown.
R9    An unwritten next-hop row is random in silicon    minor     Every next-hop row that traffic can name    ``test=limits`` (the
      and unknown in simulation, where an unknown                 must be written after power-up, and the     discard, since the gating
      template address corrupts all five template                 template chip enable is gated by the        itself changes no port)
      banks in the kit's model.                                   next-hop valid bit.
R10   With one VLAN tag, offsets fixed per              minor     Every fixup offset is the template's L3     ``test=encap_types``
      encapsulation type write the IPv4 total length              offset plus a constant of the
      over the EtherType and the UDP length over the              encapsulation type.
      source port.
R11   An IPv4 destination straddles template banks 1    minor     The Catamaran-ENC interface specification,  ``test=template_update``
      and 2 and its checksum is in bank 4, so a lookup            section 8, gives the update procedure:
      between the bank writes sends a mixed header.               write a free template row, then rewrite
                                                                  the next-hop entry.
R12   At 50,000 instances the outline 168 x 252 um      minor     173 x 259 um at that size. The floorplan    floorplan check
      gives 48.8% utilization, not 46%.                           derives the outline from the synthesized    (utilization, aspect)
                                                                  netlist (the Catamaran-ENC specification,
                                                                  section 10.1).
====  ================================================  ========  ==========================================  ==========================================

The review also confirmed the following points without finding a fault. The
holding queue with two entries and a registered enable sustains one header
per cycle with ``hdr_ready`` at 1, and the latency is 7 cycles. The
same-cycle address path has about 235 ps of slack at the slow corner, an
estimate on the typical-only SRAM model (134 to 225 ps at detailed
placement, the Catamaran-ENC specification, section 10.3). The static IR
drop is tight: with a single feed point for each bump, the M6 and M7 straps
alone come within 1 mV of the 21 mV limit, before M5, the vias and the rails
are counted, so the bump model and the strap widths are derived in the
Catamaran-ENC specification, section 11.

2. Findings on a second reading
===============================

A second reading of the corrected plan found four more faults, which are
given with their disposition in the following table.

====  ================================================  ========  ==========================================  ==========================================
ID    Failing case                                      Severity  Fix                                         Covered by
====  ================================================  ========  ==========================================  ==========================================
S1    Shift ends with random stage registers, and the   serious   The Catamaran-ENC interface specification,  ``test=scan_exit``,
      synchronizer, which is not scanned, holds no                section 10, sets the exit order: four       ``fault_S1_synchronizer_on_clk.patch``
      reset. After ``test_mode`` falls, the wrapper no            ``scan_clk`` cycles with ``rst_n`` and
      longer blocks the SRAM enables, and for the two             ``scan_en`` at 0 while ``test_mode`` is 1,
      or three clock edges before the internal reset              both clocks stopped while ``test_mode``
      asserts a random stage can write a random row.              changes, and ``rst_n`` held low for 3
                                                                  ``clk`` cycles. Every SRAM enable is
                                                                  blocked while the synchronized reset is
                                                                  asserted.
S2    A 16 um bump pad on M7 covers the straps of both  serious   Pad contact openings are defined before     floorplan check (openings,
      supplies and any signal wire under it, since no             the floorplan, with only own-net M7 inside  track share), IR-drop run
      layer above M7 selects what it touches.                     (signal routing blockages, cuts in the
                                                                  other net's straps). They count in the 25%
                                                                  track limit and in the IR-drop model, and
                                                                  are handed to integration.
S3    Whether a table write caught by a reset takes     minor     The Catamaran-ENC interface specification,  ``test=reset_writes``. The fault has no
      effect was not settled, so software could not               section 7, states that an unacknowledged    patch. Without the blocking, the banks
      know the state of the row.                                  write leaves the whole old or the whole     are accessed once more, at the edge that
                                                                  new row, and that software must read back   clears the stage valid bits, by a
                                                                  or rewrite it. Every SRAM enable is         descriptor in flight. A read there
                                                                  blocked while the synchronized reset is     reaches no port, and a write may leave
                                                                  asserted.                                   the new row under this rule.
S4    A WRITE_HI with no staged lower half had no       minor     Every WRITE_HI consumes the staged half.    ``test=tables``,
      defined result.                                             With none staged since the last WRITE_HI    ``fault_S4_unstaged_write_hi.patch``
                                                                  or reset, it writes nothing and returns
                                                                  error 3.
====  ================================================  ========  ==========================================  ==========================================

The patch for S1 clocks the synchronizer with ``clk`` instead of the core
clock, so the ``scan_clk`` cycles of the exit order no longer reach it and
the stages run with their shifted contents after ``test_mode`` falls. The
blocking of the SRAM enables during reset is not put back for S1, for the
reason given at S3.

3. Findings on the release 1.1 plan
===================================

The plan of release 1.1 (the Catamaran-ENC specification, section 14) was
reviewed before its RTL change against the requirements and the interface
specification alone, by working the label, its offsets, the fields that it
meets, the fixup stage's timing, the new registers and the ECO's frozen
check through concrete cases. The label arithmetic, the zero rule, the
VLAN-tagged template, discard beats and read-backs held. The findings and
their disposition are given in the following table.

====  ================================================  ========  ==========================================  ==========================================
ID    Failing case                                      Severity  Fix                                         Covered by
====  ================================================  ========  ==========================================  ==========================================
E1    A byte-wide select at *L*\+1 loses the traffic    serious   Byte *L*\+1 takes only the label's top      ``test=flow_label``,
      class. With *L* = 14, template bytes 14 and 15              four bits and keeps its bits [7:4]. The     ``fault_E1_label_byte_select.patch``
      6B 8F and label 0x1253D, byte 15 must be 0x81,              plan (section 14.2) says so, and the
      and a whole-byte write gives 0x01.                          interface specification, section 6.1.
E2    Copying the cones of 580 fixup-register bits      serious   The label is placed last in the RTL, over   ECO sign-off ``equiv`` and ``slack``,
      from a new synthesis replaces the whole fixup               bytes that keep their own nets (a keep      ``eco_swap_label_pins.py``
      select, so the routed logic and its timing of               attribute), so only the select is copied.
      release 1.0 are lost, and a structural compare              Registers are compared by function over
      flags registers whose function did not change.              random patterns, and a cone stops at any
                                                                  net that the routed database carries with
                                                                  the same function. Equivalence proves the
                                                                  result.
E3    The frozen check as planned allows only new       serious   The final ECO stage lists every released    ECO sign-off ``frozen``,
      flip-flops and removed or resized cells, but the            cell that is gone or changed and every new  ``eco_move_released_cell.py``
      ECO also adds logic, buffers and fill, adds                 flip-flop by its own comparison with
      sinks to clock leaves and rewires scan links.               release 1.0, and those alone are excepted.
                                                                  Added cells move nothing, clock buffers
                                                                  and gates are not touched, and repair is
                                                                  held to new cells and changed nets.
E4    No planned test reaches *L* = 72, the only use    serious   The label run covers *L* = 70, 71, 72 and   ``test=flow_label``,
      of the new tenth eighth of *L*, nor *L* = 73 or             73 with *H* = 74, *L* = 200, *H* = 20 with  ``fault_E4_label_at_72.patch``
      200, a header that ends inside the label, or                *L* = 18, *L* = 2 against the MAC, and
      the label meeting the MAC or the per-hop field.             type 3 with *P* = *L*\+2.
E5    The plan puts ``stage3_flow_label`` on the stage  minor     Each new flip-flop takes the gate of the    ``test=flow_label``, ``test=stalls``
      3 gate and ``stage3_l3_high[9]`` on the template            registers beside it: the tenth eighth
      gate without saying why.                                    goes with the other nine on the template
                                                                  gate, and the label with the source port
                                                                  on the stage 3 gate. Both load for every
                                                                  header.
E6    Adding sinks to the nearest clock leaf can grow   minor     A new flip-flop joins the nearest leaf of   ECO sign-off ``clocks``, ``electrical``
      one leaf past its load, and the clock figures               its gate with fewer than 64 sinks, the
      are not measured again.                                     largest leaf of release 1.0, and the
                                                                  insertion delay and skew are reported
                                                                  again.
E7    The new scan links need hold in shift, and the    minor     Shift paths are repaired at the core        scan shift check on the ECO netlist,
      chain lengths and chain view change.                        clock, as in release 1.0, and the chain     scan-chain view
                                                                  view is written from the ECO netlist.
E8    Equivalence against the patched netlist alone     minor     None needed: the plan already runs the      ECO sign-off ``rtl``
      would not catch a fault of its synthesis.                   RTL check against the patched RTL.
E9    "Offset" meant both a byte position and a         minor     The interface specification, section 6.1,   ``test=flow_label``
      distance from *L*, and two sentences gave the               counts positions from byte 0, and section
      traffic-class bits different rules.                         6.2 gives byte *L* and bits [7:4] of byte
                                                                  *L*\+1 one rule.
====  ================================================  ========  ==========================================  ==========================================

The two layout faults are build steps that damage the ECO's final DEF:
one exchanges the inputs of two fixup-register bits, and the other moves
one released register by a site. Sign-off applies each to a copy, and the
named check must fail on it.

4. Findings on the release 1.2 plan
===================================

The plan of the 1.25 GHz speed grade (the Catamaran-ENC specification,
section 15) was reviewed against the requirements, the interface
specification and the sections of the release 1.0 plan that it cites, by
working the port budgets, the same-cycle SRAM path, the fixup and aligner
stages, hold with SLVT cells, the clock limits, power and IR drop through
concrete cases on the grade's first layout (run grade-1). The port budget
arithmetic, the output ports, the clock insertion delay, skew and slew,
minimum pulse widths, the reset path, scan shift at 5 ns, the SLVT share,
the outline and the latency held. The findings and their disposition are
given in the following table.

====  ================================================  ========  ==========================================  ==========================================
ID    Failing case                                      Severity  Fix                                         Covered by
====  ================================================  ========  ==========================================  ==========================================
G1    ``hdr_ready`` into a holding-queue gate enable    serious   Section 15.2 derives each port budget as    grade sign-off ``slack``,
      has about 163 ps inside the block, not 370 ps.              checked: the gate's setup and its clock     ``fault_G1_header_input_budget.patch``
      The gate's clock pin arrives about 117 ps                   lead come off the inside part. The path
      before the registers' mean and its enable setup             is the grade's tightest port path, and
      is 53.5 ps at SS. A deparser that keeps 500 ps              the neighbour's budget stays 400 ps.
      of its cycle, which the plan allowed, makes the
      enable miss setup.
G2    Section 6.4 leaves no hold margin for the 4 to    serious   The grade repairs hold to 8 ps at FF: 3 ps  grade sign-off ``goals`` (hold at least
      6 ps that flat timing of the chip can take,                 for the flow against sign-off and 5 ps for  5 ps), own check ``check-grade-hold``
      relying on +8.0 ps in sign-off. The grade ended             the chip. A goal of the grade's             and its bad inputs
      at +1.2 ps in the layout tool, and seven                    configuration holds sign-off's hold at FF   (``test-grade-hold-check``), no planted
      endpoints at FF lie below 6 ps, four of which a             to 5 ps in every mode, and an own check     fault (see below)
      5 ps loss makes negative.                                   the flow's final view.
G3    The same-cycle budget leaves out the derate of    minor     Section 15.3 gives 475 ps, the row leads    run grade-3
      the SRAM's setup (55 ps, so 475 ps and not                  as built and the hold cell, and marks the
      480 ps). The quoted 357 ps holds a hold cell of             slack as an estimate with the kit's SS to
      107 ps that is surplus once routed, the row                 TT ratio.
      leads differ from 15 ps, and the figure is not
      marked as an estimate.
G4    The edge table came from a report 4 ps better     minor     The edge table gives the correlated         run grade-3
      than the final stage's, and the inside budgets              timer's figures of the final layout, and
      left out the capture setup and the OCV.                     section 15.2 the budgets as checked.
G5    The plan kept unneeded SLVT cells because a swap  minor     Section 15.5 gives leakage as the only      own SLVT check
      would move hold, but a slower cell can only                 gain of a swap and the count as too small
      raise hold at FF.                                           to pay for it.
G6    Power was scaled from release 1.1, not measured,  minor     Sign-off measures power and IR drop on the  grade sign-off ``power``, ``ir``
      and not marked as an estimate. The bench's                  grade's layout with the bench at 800 ps;
      period is not stated.                                       section 15.7 marks them as estimates.
G7    The interface specification gives ``clk`` as      minor     The interface specification and the         none (documents)
      1.0 GHz only, and the neighbours' budgets at the            integration notes give the grade, its
      grade and the channel delay are not stated.                 clock and the neighbours' budgets.
G8    The grade starts at 47% utilization against the   minor     Section 15.8 states that the outline of     own floorplan check, sign-off ``goals``
      46% of the requirements, with no rule for the               release 1.0 governs and that the die-area
      check.                                                      goal holds.
====  ================================================  ========  ==========================================  ==========================================

The fault of G1 raises the header input delay to 500 ps in a copy of the
grade's functional constraints. Sign-off applies it to a copy, and the
slack check must fail on it. G2 has no planted fault. Sign-off's goals
check, which holds the 5 ps, takes no fault, and a copy with the hold
margin set back to 1 ps still ended at 8.7 ps in the flow's final view,
because routing added hold slack (run grade-3), so it fails no check. The
own check ``check-grade-hold`` is seen to fail on a final log whose worst
hold lies under the floor and on a missing log.

5. Findings on the release 1.3 plan
===================================

The plan of the spare cells (the Catamaran-ENC specification, section 16)
was reviewed against the requirements and the interface specification
alone, by working concrete changes, the flow's stages, the checks and the
router's capacity at a cluster through it, with the kit's Liberty and LEF
figures. The routing capacity at a cluster, the tiling of the lattice,
the spare leakage and the clock power held. The findings and their
disposition are given in the following table. S5 and S7 depended on
settings that the review did not see.

====  ================================================  ==========  ==========================================  ============================================
ID    Failing case                                      Severity    Fix                                         Covered by
====  ================================================  ==========  ==========================================  ============================================
S1    The reach of 15 um was derived from the           serious     Section 16.4 derives the cost from the      own check ``check-spare-reach`` and its bad
      cluster's centre, from a gate at 20.5 ps and                  gate at its actual distance, the input      input (``test-spare-reach-check``), run
      with no derate. A NAND2 at the cluster's end, at              slew and the derate (70 ps at 18.5 um),     release-1.3
      the input slew that the detour gives it, with                 and release 1.3 repairs setup to 70 ps.
      sign-off's derate, costs about 66 ps at the                   The own check times every endpoint of the
      measured worst reach, against +51.6 ps on the                 final layout against its nearest spare
      tightest edge.                                                gate.
S2    A second change of one kind near the same         serious     Section 16.2 states that it costs about     ``fault_S2_second_cluster_change.patch``
      registers takes the next cluster, up to 30 um                 102 ps. The own reach check reports how     (sign-off ``slack``), own reach check's
      away, and fails the tightest edges of the plan                many endpoints of the layout would also     second-nearest count
      by about 30 ps. A cluster holds two inverters,                take it.
      and a set of changes can need up to five.
S3    A 2:1 select on a 16-bit field needs 16 AO22      serious     Section 16.2 states the widest change       ``fault_S3_wide_select_change.patch``
      cells, which lie up to 52 um away and cost about              served (about two bits in one stage) and    (sign-off ``slack``)
      137 ps. SRAM inputs and ports were not in the                 that wider changes need more slack or new
      reach check.                                                  base masks. The own reach check times
                                                                    every endpoint, SRAM inputs and ports
                                                                    included.
S4    The tie net had the TIELO's instance name, which  serious     The tie net is ``spare_cNNN_low_net``.      sign-off ``gatesim``, ``equiv``, ``rtl``,
      a Verilog reader refuses, so the gate-level                                                               ``structure``, ``power`` and ``ir`` (they
      checks cannot read the netlist.                                                                           stopped on it in run spare-2), no planted
                                                                                                                fault (see below)
S5    One free site between spares breaks the flow's    serious     Two free sites between spares.              the flow's ``check_placement`` after the
      padding of one site on each side, and                                                                     tree (it stopped the first layout)
      legalization stops.
S6    Nothing holds the later change to the base        serious     Section 16.7: the change starts from        sign-off ``frozen`` with ``base_layers`` at
      layers: a rebuilt database or a repair in the                 release 1.3's final database, recorded by   that release, no check in release 1.3
      change's script can add, move or remove a cell.               its SHA-256, and its configuration freezes
                                                                    the base layers against it.
S7    A fanout limit of 22 or less fails on the tie     serious     None needed: neither Liberty nor the        sign-off ``electrical`` (its note), run
      nets, which repair leaves alone.                  if          constraints limit fanout.                   release-1.3
S8    The plan's reason for clocking the spare          minor       Sign-off does not refuse it. Section 16.5   a copy with one spare clock tied passed
      flip-flops (unconstrained endpoints) is not what              keeps the clocks on the tree for the        sign-off's ``constrained`` (run spare-4)
      the timer sees, since the tied pins carry a                   change's sake and gives the cost.
      constant, and whether sign-off refuses a tied
      clock decides whether the sinks are needed.
S9    A new register that must clear needs a reset      minor       Section 16.2 lists the NOR2 or AOI21 at D   none (documents)
      gate, since no scan flip-flop has a reset.                    with the synchronized reset.
S10   Global connection skips marked cells and nets.    minor       The spare stage joins the supplies before   sign-off ``grid``, run release-1.3
                                                                    it marks the cells and tie nets.
S11   The no-M1 rule was checked only at placement.     minor       The release checks run the floorplan check  own floorplan check on the routed DEF,
                                                                    on the routed DEF.                          ``floorplan_wire_on_m1``
S12   The layer table left out TEXT, P_SUB pin and Die  minor       Added to section 16.7.                      none (documents)
      Area.
S13   A cluster holds 1.458 um2, not 1.473 um2, and     minor       Corrected. The cost table counts the SRAMs  run release-1.3
      the cost table had no clock rows.                             in the utilization and gives the clock
                                                                    rows.
S14   The chain check holds every scan flip-flop to a   minor       The floorplan check leaves the spares out   own floorplan check and
      chain, and the spares are on none.                            of the chain rule and checks their tied SI  ``floorplan_broken_chain``
                                                                    and SE. An ordinary flip-flop off its
                                                                    chain still fails it.
S15   The plan did not name the net that the spare      minor       Section 16.5 names the clock mux's output   own clock check (every sink, spares
      clocks join, and a new register on the ungated                and states the skew against gated           included)
      branch sees the gates' delay as skew.                         registers that a change must time.
S16   The spare flip-flops carry no dont-touch mark     minor       The floorplan check runs on the final       own floorplan check,
      and could be removed or resized after the tree.               layout and holds every spare to the spare   ``spares_missing_cluster``,
                                                                    stage's name, master, place and status.     ``spares_moved_cell``
S17   The equivalence proof of the placed netlist       minor       The proof takes the spare flip-flops as     ``make spare-equivalence`` (CI), sign-off
      carries registers that the RTL lacks.                         dropped instances and passes.               ``equiv``
S18   A change that cuts a functional net can leave     minor       Section 16.5 states that every former load  the change's sign-off ``structure``
      former loads undriven.                                        stays driven.
====  ================================================  ==========  ==========================================  ============================================

The faults of S2 and S3 add the delay of the change that the plan does
not serve to the setup uncertainty, in a copy of the grade's functional
constraints, and sign-off's slack check must fail on them. They stand for
the routed change, which sign-off can judge only once it is made. S1 has
no planted fault, because the fix keeps the slack that the change needs,
so a change at the reach passes; the own reach check fails on the final
layout with the clusters near the tightest endpoint taken away. S4 has no
planted fault either: sign-off's checks stop with an error on a netlist
that a reader refuses, and an error is no catch. S5 is caught by the
flow, before sign-off, and S6 belongs to the release that makes the
change. For S8, a copy of the final DEF with one spare clock pin moved to
its tie net passed sign-off's ``constrained`` check, so it stands as a
probe of the plan's reason and not as a fault.

6. Findings on the release 1.4 change
=====================================

The change of section 17 of the Catamaran-ENC specification was read once
for about ten minutes against the requirements, sections 16 and 17, the
ingress RTL, the edit list, an extract of the routed netlist around the
change before and after the edit, and the worst paths through every pin
of the changed nets. The logic and the polarity of the edit were traced
and held: ``_07647_`` is ``skid_valid[0]``, ``net4982`` its complement,
``_00440_`` the QN of ``skid_head[76]`` and ``_08042_`` the inverted
``desc_data[76]``, so the multiplexer gives the inverted source of TTL bit
0. No serious finding was made. The findings and their disposition are
given in the following table.

====  ================================================  ==========  ==========================================  ============================================
ID    Failing case                                      Severity    Fix                                         Covered by
====  ================================================  ==========  ==========================================  ============================================
L1    The random patterns of the edit report miss       minor       Section 17.3 states that the values are     the ttl_zero run (TTL 0 headers on next hops
      ``ingress_tag[10]``, which differs only for an                evidence and names the miss. The proof      with bit 8 set), in sign-off ``bench`` and
      ENCAP with TTL 0 and next-hop bit 8 set, and                  covers every endpoint.                      ``gatesim`` on the final netlist; ``make
      leave 194 endpoints uncompared.                                                                           metal-netlist-equivalence``, sign-off
                                                                                                                ``equiv`` and ``rtl``
L2    The ingress edge keeps 61.1 ps after the change,  minor       Section 17.4 records the figure for the     own check ``check-spare-reach`` on release
      below the 70 ps that section 16.4 keeps on every              next change there.                          1.4 (18.2 ps left at ``ingress_tag[8]``)
      edge.
L3    Section 17.4 read the slack of the bit-0 path as  minor       Corrected: that path has 28.8 ps more       none (documents)
      its arrival after the cut net.                                slack than the one through the cut net.
L4    Hold in shift mode of the rerouted scan link      minor       None needed: the added load lengthens the   sign-off ``slack`` (shift at every corner),
      from ``_00440_`` to the SI pin of                             link (14.8 to 20.9 ps at FF in the          own ``check-scan`` on the final netlist
      ``skid_tail[75]`` is not in the plan's reports,               functional view).
      which use the functional constraints.
L5    The router's DRC and antenna reports are empty    minor       The kit has no antenna rules. Further DRC   sign-off ``drc``, ``make metal-drc-draws``
      files, so the only evidence is the log.                       draws cover the windows of the changed
                                                                    nets.
L6    An ENCAP with TTL 0 now meets the checks of       note        Intended (lowest code wins).                the ttl_zero run: TTL 0 with an invalid next
      codes 5 to 7, where it got 4.                                                                             hop (5), a bad header length (6) and a
                                                                                                                length overflow (7)
L7    The M1 layer of the GDS differs in 23 shapes,     note        The M1 geometry must be equal, and only     own ``check-metal-gds`` and its bad inputs
      the V1 via pads of the changed nets, whose                    shapes of the changed nets' wiring may
      merged geometry is unchanged.                                 differ.
L8    Reset and scan capture: after reset               note        None. Capture responses of the ingress      own ``check-reset-x`` on the final netlist
      ``skid_valid[0]`` is 0, so the unreset skid head              registers differ from release 1.3's, so
      cannot reach the kind or the tag through the new              stored test patterns are made again.
      multiplexer.
L9    Hold at FF of the new paths (+50.6 ps from        note        None.                                       sign-off ``slack`` and the hold goal of 5 ps
      ``desc_data[76]``, +75.9 ps from
      ``skid_valid[0]``).
L10   The tie net keeps 16 inputs, and every input of   note        None.                                       own ``check-metal-floorplan`` and its bad
      the three used cells is connected.                                                                        input ``metal_spare_pin_open``, sign-off
                                                                                                                ``structure``
====  ================================================  ==========  ==========================================  ============================================

The release run of the change (run release-1.4) found one more fault, in
the sign-off configuration rather than the layout. It is given in the
following table.

====  ================================================  ==========  ==========================================  ============================================
ID    Failing case                                      Severity    Fix                                         Covered by
====  ================================================  ==========  ==========================================  ============================================
L11   The configuration froze M1 with no exception,     serious     The seven nets that the item names are      sign-off ``frozen`` (``layer/M1`` passes
      although sections 16.7 and 17.5 let V1 change.                listed by full name under the frozen        with the exception); planted faults
      Sign-off's frozen check compares the wires,                   check's exception, with the reason that     ``fault_L11_via_outside_exception`` and
      vias and fill on a frozen layer, so each new V1               their via enclosures lie inside the cells'  ``fault_L11_m1_wire_outside_exception``
      via is an M1 change, and ``layer/M1`` failed on               M1 pins and the M1 layer of the GDS is      (a new V1 via or M1 wire on ``_07647_``
      seven nets. Release 1.4 ended SIGNOFF OPEN on a               unchanged; the row in ``signoff/pending``   fails the item); own ``check-metal-gds``
      row that blamed the command.                                  is removed (specification, section 17.5).   and its bad input ``metal_gds_m1_added``
                                                                                                                for an M1 wire on an excepted net
====  ================================================  ==========  ==========================================  ============================================

The exception is per net, so sign-off's item alone would pass an M1 wire
added on one of the seven nets; the own GDS comparison, which holds the
M1 layer equal whatever the net, stays on every build of release 1.4 for
that case.

7. Findings on the release 1.5 plan
===================================

The plan of the compact outline (the Catamaran-ENC specification, section
18) was read once for about ten minutes against the requirements and
sections 10 to 12, 15, 16 and 18, hunting the faults of a shrink by
working its budgets through again. The pin counts against both edges,
the east strip's load, the pin channels' capacity for the template row,
the clock tree's reach, the area table, the die, the row count and the
M6 and M7 shares held. The findings and their disposition are given in
the following table.

====  ================================================  ==========  ==========================================  ============================================
ID    Failing case                                      Severity    Fix                                         Covered by
====  ================================================  ==========  ==========================================  ============================================
R1    The requirements' starting utilization of 46%     serious     Section 18.1 states that the 46% sized the  own ``compact-check-floorplan`` (55% at the
      and the die goal of 31,000 um2 cannot both                    outline of releases 1.0 to 1.4 and that     floorplan, at most 61% on the layout, die
      hold: the compact core starts at 54.8%, and 46%               release 1.5's die goal replaces it, and     at most 31,000 um2) and its bad input
      would need a die of about 36,740 um2.                         the README lists the 46% as not met by      ``compact_die_grown``; README, open items
                                                                    release 1.5.
R2    The flow repairs to 70 ps only up to global       serious     The reach check judges the final layout.    own ``compact-check-spare-reach`` on the
      routing, and run compact-2 had +11.1 ps after                 Release 1.5's ECO stage counts endpoints    final layout (failed by 2.1 ps in run
      the tree, where no spare change would fit.                    under 70 ps as violations, and its spare    compact-11; passes with 11.7 ps left in run
                                                                    stage covers the free row spans (section    compact-12); the geometric reach of the
                                                                    18.6).                                      floorplan check (missed in run compact-9,
                                                                                                                13.10 um in run compact-12); sign-off
                                                                                                                ``slack``
R3    Hold repair puts delay cells after the address    serious     The path is reported on the routed layout,  own ``compact-floorplan-paths`` on the final
      multiplexer of the same-cycle path, which took                not at placement (section 18.3), and        database; sign-off ``slack`` at SS and FF
      170 ps at SS in run grade-2, more than the                    sign-off times it at every corner.
      +154.2 ps at placement.
R4    The south-east corner, now holding the holding    serious     Sign-off's IR drop on the layout decides;   sign-off ``ir`` (run release-1.5); the
      queue, lies 54 um from the nearest pads of each               section 18.4 gives its figure, and M5 is    floorplan's track check for M6 and M7
      rail, and the spreading law of section 11.4                   widened first if it is over.
      gives about 3.1%, over the limit.
R5    A density of 0.56 in a 42.6 um band allows        serious     Zero overflow is required before detailed   runs compact-2 to compact-8; the global
      hot spots above the 0.55 that overflowed in the               routing. A density of 0.52 was tried and    route stage stops on any overflow
      grade; run compact-2 ended with a track over.                 overflowed more (run compact-5); the
                                                                    placer's routability target of 0.9 cleared
                                                                    it (run compact-8).
R6    The die keeps 70.9 um2 below the goal, and the    minor       Section 18.2 states it.                     none (documents)
      next legal row count (788) gives 31,240 um2, so
      growth can only be taken by utilization.
R7    The channel leaves two sites, not one, beside a   note        Corrected.                                  none (documents)
      cluster.
R8    It is the east edge that moves 12.04 um, with     note        Corrected in section 18.5 and in the        none (documents)
      the deparser's channel; the west edge becomes                 integration notes.
      19.44 um shorter.
====  ================================================  ==========  ==========================================  ============================================

8. Findings on the release 1.6 plan
===================================

The plan of the power recovery (the Catamaran-ENC specification, section
19) was read against the requirements and the layout of run lowpower-2,
hunting failing cases under backpressure and reset with the gated bank
clocks, in scan, on the same-cycle address path, on the ``hdr_ready``
edge and in the IR map. A cycle-by-cycle comparison of release 1.5's and
release 1.6's next-hop unit over 800,000 random cycles, with about 17,800
stalls right after a next-hop write, random resets, reads and read-backs,
and 200,000 more with random ``test_mode`` and ``scan_en``, found no
difference on the row or on any stage 1 output. That simulation was run
once and is not one of the project's checks. The bank gates' test enables
are on the scan-enable tree, and their enables keep +268 ps of setup at
SS and +84.9 ps of hold at FF in sign-off. The same-cycle path gained
(+111.6 ps against +91.9 ps). The mutants of the patch and the findings
are given in the following table.

====  ================================================  ==========  ==========================================  ============================================
ID    Failing case                                      Severity    Fix                                         Covered by
====  ================================================  ==========  ==========================================  ============================================
V1    Section 19.7 claimed a gain from the entry        minor       Section 19.7 gives the three runs: the      runs lowpower-2 to lowpower-4; own
      gates beside ``hdr_ready``, but the layout has                gates taken back in the tree stage, locked  ``lowpower-port-slack``
      them within 1 um of their registers' centre;                  by the pin (insertion 381.3 ps), and at
      the edge is release 1.5's.                                    their registers (an edge over).
V2    The hold option's saving was stated as 872        minor       Section 19.8 gives the measured 203 cells   own ``lowpower-check-spare-reach`` (4.9 ps
      cells and 0.08 mW; the layout holds 203 fewer                 and 0.015 mW, and the descriptor inputs'    left); ``lowpower-port-slack``; README,
      (0.015 mW), and the descriptor inputs' edge fell              edge at +53.7 ps; the cause of the extra    open items
      from +67.0 to +53.7 ps.                                       padding was not shown.
V3    The next-hop SRAM clock pins, now driven by the   note        Section 19.6 corrected. The pins slew 42.8  ``lowpower-floorplan-paths`` (SS only); no
      gates after their buffers, slew 42.8 ps at TT                 ps at TT in run lowpower-2, within the 60   own check of the TT limit at SRAM pins
      (release 1.5: 26.4 ps); no check counts SRAM                  ps of section 6.3.
      clock pins against the 60 ps limit.
V4    The goal is met on the SRAM model's clock energy  note        Sections 19.1 and 19.8 say so; the README   none possible without a real SRAM view
      (7.94 of 8.21 mW); the logic's own power falls                lists it.
      by 1.1%.
V5    Section 19.3 named the 158 ungated flip-flops     note        Corrected: 110 spare flip-flops and 48      none (documents)
      wrongly.                                                      registers with a reset.
V6    Two savings of section 19.6 were off (depth 2,    note        Recomputed: about 0.15 mW, and under 0.02   none (documents)
      threshold).                                                   mW of leakage.
P1    Gate enable without the stage 1 term: a stall     minor       The own bank-gate check compares the row    own ``check-bank-gate`` and
      after a next-hop write leaves the row unknown                 with a table through stalls after writes;   ``test-bank-gate-check`` (fails on P1 and P6)
      instead of the row just written (section 4.3);                the bench passes the mutant, because no
      no port shows it.                                             port shows that row.
P2    Gate enable without the ingress term, two banks'  serious     None needed: the bench fails them.          sign-off ``faults`` (``bench:run/test=
      clocks exchanged, or a write's clock lost (P2 to                                                          workload``)
      P4).
P5    Gate enable selected by ``adv``, as the chip      note        An equivalent mutant; section 19.6 weighs    none (no simulation can fail)
      enable is: only unselected banks keep old data.               it as a further saving.
P6    Gates on stage 1's gated clock: the same effect   minor       As P1.                                      own ``test-bank-gate-check``
      as P1.
====  ================================================  ==========  ==========================================  ============================================
