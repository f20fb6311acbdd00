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
