.. ==========================================================================
.. eco-1.rst
.. Functional ECO of release 1.1 on the routed layout of release 1.0
.. ==========================================================================

=========================================================
eco-1: the IPv6 flow label as an ECO on the 1.0 layout
=========================================================

1. Change
=========

Release 1.1 writes the outer IPv6 flow label of types 1 and 3 from the
flow hash (the Catamaran-ENC specification, section 14). The patches in
``eco/`` were applied to a copy, synthesized with the release's script, and
the changed cones were carried into the routed database of release 1.0
(run route-3, final DEF SHA-256 c60bcf31c382d549...) by the stages of
``flow/eco.mk``. The comparison of the two synthesized netlists
(``build/eco/pnr/cones.rpt``) gave the following.

.. code-block:: text

   released synthesis      23401 cells
   patched synthesis       24510 cells
   changed endpoints         642
   new registers              62
   cells copied             1133
   routed nets reused        615

   changed endpoints by register
     u_fixup.fixup_header                                  580
     u_merge.merge_flow_label                               20
     u_merge.merge_l3_high                                   1
     u_template.stage2_flow_label                           20
     u_template.stage3_flow_label                           20
     u_template.stage3_l3_high                               1

The 580 bits of the fixup register that the label can reach (all of bytes
2 to 73 and bits [3:0] of byte 1) are the only released registers whose
next state changed. Their released byte logic stayed in place: the copied
cones stop at the 580 released nets that carry the bytes before the label,
so each bit gained one select cell, mostly ``AO32`` (561), and the position
decode of the label. No released cell lost its last load, so none was
removed. The 62 new flip-flops became scan flip-flops, each in front of the
nearest chain member, on the nearest leaf of its gate's tree.

2. Runs
=======

Five layouts were made before the one that was signed off, each from the
routed database of release 1.0, and each found a fault that the next one
mends. Their figures are the layout tool's, setup at SS and hold at FF in
the functional mode.

1. The first closed setup at 0.0 ps, and the latest clock arrival at SS
   rose from 300.7 to 323.5 ps, because 16 new flip-flops joined one leaf
   of the stage 2 gate. The worst path ran from ``merge_l3_high`` through
   the released decode to a new select that the legalizer had placed up to
   19 um from its driver and its register, since the fixup area had no free
   site nearer. A leaf now takes at most four new flip-flops, and the new
   logic is repaired to a setup margin of 20 ps, since placement estimates
   had read the new paths 75 ps better than the extracted wires.
2. The second closed at +7.9 / +8.0 ps after the detailed router, in the
   second repair round, left 52 cut-spacing markers in one call and closed
   them in a second, as its own message advises. Its whole sign-off failed
   equivalence on ``u_template.stage2_flow_label`` bits 0 and 8: their
   copied cones had stopped at a net that carried the wanted function in the
   released synthesis, but that layout repair had since rebuilt under the
   same name. The copy now stops only at routed nets whose own values over
   the patterns are equal (1,131 cells copied and 617 routed nets reused,
   against 1,133 and 615).
3. The third closed at +8.8 / +7.6 ps, after the router kept one same-net
   marker on M6 through two calls; a call that leaves markers now takes the
   wires of the nets that they name. The own floorplan check then found the
   scan chains 371 to 396 flip-flops long, because most new flip-flops lie
   in one band and went to its chain. Each chain now takes at most four.
4. The fourth, made in the clean checkout of run release-1.1, signed off
   (SIGNOFF PASS, 30 passed, setup +49.0 ps at SS in sign-off), but its
   chains ran from 373 to 375 flip-flops: fifteen chains had taken four
   and one two. Every chain now takes three, and fourteen a fourth.
5. The fifth repaired to the full 20 ps margin again in its second round,
   which changed about 1,000 nets; the router left 142 markers, and taking
   the wires off the nets that they named made 6,829. Later rounds now
   mend only the endpoints left below zero, and the router is simply called
   again.

The sixth layout is the one that was signed off. It was made in the clean
checkout of run release-1.1, and the layout tool's figures of its stages
are given in the following table.

=============  =========================  ============================================
Stage          Setup WNS at SS / hold     Changes
               WNS at FF
=============  =========================  ============================================
1 edit         (not timed)                1,131 cells and 62 flip-flops added,
                                          642 pins reconnected, none removed
2 place        (not timed)                new cells legalized around locked ones; new
                                          flip-flops on clock leaves (four at most
                                          each) and on the chains (three or four each)
3 repair       -186.6 -> +57.8 /          placement estimates; 45 cells added and
               +1.4 -> +7.6 ps            new cells resized
4 route        -7.0 / +5.6 ps             1,982 changed nets routed again, no marker
5 final        +7.2 / +8.4 ps             three rounds on extracted wires (94, 9 and 9
                                          nets rerouted, 10 hold cells), fill: 6,530
                                          released fillers replaced by 1,676 new ones
=============  =========================  ============================================

The latest clock arrival is 318.2 ps at SS and 191.1 ps at FF (release 1.0:
300.7 and 182.2 ps), and the spread 49.1 and 33.2 ps (33.1 and 25.1 ps),
over the same sinks and the 62 new ones. The new flip-flops lengthen the
leaves of the stage 2, stage 3 and merge gates that they join, and the
latest arrivals are on those leaves. Both stay within the limits of 350 ps
and 80 ps. The scan chains hold 375 flip-flops (14 chains) and 374 (2).

3. Changes against release 1.0
==============================

The figures of the ECO layout are given beside those of release 1.0 in the
following table. Timing, area, power and the frozen figures are sign-off's
(runs signoff-4 and release-1.1), the hold cells the layout tool's census
(``make hold-census``) of each final layout.

=================================  ====================  ====================
Figure                             Release 1.0           Release 1.1 (ECO)
=================================  ====================  ====================
Setup WNS at SS, ``func``          +115.0 ps             +50.9 ps
Setup WNS at FF, ``func``          +274.9 ps             +273.7 ps
Setup WNS at SS, ``shift``         +2,520.6 ps           +2,518.0 ps
Setup WNS at FF, ``shift``         +2,732.2 ps           +2,730.8 ps
Hold WNS at SS, ``func``           +33.7 ps              +32.4 ps
Hold WNS at FF, ``func``           +8.0 ps               +8.0 ps
Hold WNS at SS, ``shift``          +33.7 ps              +32.4 ps
Hold WNS at FF, ``shift``          +8.0 ps               +8.0 ps
Hold cells: SRAM / scan / reg. /   85 / 1,013 / 105 /    86 / 1,021 / 110 / 261 (1,478)
port (total)                       261 (1,464)
Placed instances                   27,989                29,237
Cell area                          4,345.0 um2           4,486.3 um2
Power on ``workload`` at TT        78.95 mW              79.99 mW
Cells added / removed              n/a                   1,248 / 0
Cells resized / moved              n/a                   0 / 0
Nets rerouted                      n/a                   3,712
Frozen items (ports, pins, pin     n/a                   7 of 7 passed, 62
order, outline, clock tree,                              clock-tree changes
placement, listed)                                       excepted
=================================  ====================  ====================

4. Worst paths through the change
=================================

The worst paths into the changed registers (the fixup register and the 62
new flip-flops) are given below, from ``make eco-cone-paths`` (the layout
tool's timer on the final database and its SPEF, one corner a session,
committed constraints), with the slack in ps.

.. code-block:: text

   func setup at SS, worst paths into 654 changed registers
          7.2  u_merge.merge_ip_length[4]$_DFF_P_/QN -> u_fixup.fixup_header[412]$_DFF_P_/D
         11.6  u_merge.merge_l3_high[4]$_DFF_P_/QN -> u_fixup.fixup_header[278]$_DFF_P_/D
         12.9  u_merge.merge_checksum_sum[16]$_DFF_P_/QN -> u_fixup.fixup_header[273]$_DFF_P_/D
         13.6  u_merge.merge_l3_high[6]$_DFF_P_/QN -> u_fixup.fixup_header[460]$_DFF_P_/D
         14.1  u_merge.merge_ip_length[4]$_DFF_P_/QN -> u_fixup.fixup_header[548]$_DFF_P_/D
   func hold at FF, worst paths into 654 changed registers
          8.4  u_template.stage3_l3_low[7]$_DFF_P_/QN -> u_fixup.fixup_header[78]$_DFF_P_/SI
          9.2  u_merge.merge_header[294]$_DFF_P_/QN -> u_fixup.fixup_header[48]$_DFF_P_/SI
          9.5  u_holdq.g_entry[2].data[31]$_DFF_P_/QN -> u_fixup.fixup_header[570]$_DFF_P_/SI
         10.5  u_merge.merge_header[73]$_DFF_P_/QN -> u_fixup.fixup_header[191]$_DFF_P_/SI
         10.9  u_merge.merge_ip_length[15]$_DFF_P_/QN -> u_fixup.fixup_header[166]$_DFF_P_/SI
   shift setup at SS, worst paths into 654 changed registers
       2733.9  scan_in[3] -> u_fixup.fixup_header[121]$_DFF_P_/SI
       4007.2  u_merge.merge_ip_length[4]$_DFF_P_/QN -> u_fixup.fixup_header[412]$_DFF_P_/D
       4011.6  u_merge.merge_l3_high[4]$_DFF_P_/QN -> u_fixup.fixup_header[278]$_DFF_P_/D
       4012.9  u_merge.merge_checksum_sum[16]$_DFF_P_/QN -> u_fixup.fixup_header[273]$_DFF_P_/D
       4013.6  u_merge.merge_l3_high[6]$_DFF_P_/QN -> u_fixup.fixup_header[460]$_DFF_P_/D
   shift hold at FF, worst paths into 654 changed registers
          8.4  u_template.stage3_l3_low[7]$_DFF_P_/QN -> u_fixup.fixup_header[78]$_DFF_P_/SI
          9.2  u_merge.merge_header[294]$_DFF_P_/QN -> u_fixup.fixup_header[48]$_DFF_P_/SI
          9.5  u_holdq.g_entry[2].data[31]$_DFF_P_/QN -> u_fixup.fixup_header[570]$_DFF_P_/SI
         10.5  u_merge.merge_header[73]$_DFF_P_/QN -> u_fixup.fixup_header[191]$_DFF_P_/SI
         10.9  u_merge.merge_ip_length[15]$_DFF_P_/QN -> u_fixup.fixup_header[166]$_DFF_P_/SI

5. Picture
==========

The ECO's cells are drawn in red over the released ones in
``runs/images/catamaran_enc_eco.png`` (``make eco-image``): the new select
lies over the fixup stage's region, and the new flip-flops, hold cells and
buffers beside the stage 2, stage 3 and merge registers.

.. image:: images/catamaran_enc_eco.png
   :width: 450

6. Not checked
==============

The ECO rests on the same estimates as release 1.0 (typical-only SRAM
views for power, IR drop and paths through the SRAMs). Sign-off's DRC
checks a fifth of the die's windows in each run; the further draws are in
run release-1.1. The random patterns of the cone comparison are no proof;
the equivalence check of sign-off is.
