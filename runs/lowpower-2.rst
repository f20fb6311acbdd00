.. ==========================================================================
.. lowpower-2.rst
.. Release 1.6 with hold padding left out on the routed layout only
.. ==========================================================================

=========================================================================
lowpower-2: hold padding left out on the routed layout, whole sign-off
=========================================================================

1. Changes
==========

Run lowpower-1 with the hold repair's option kept to the ECO stage on the
routed layout (``hold_missed_only_routed``); the repairs after the tree and
at global routing run as in release 1.5. The holding-queue entry gates
were still placed beside the ``hdr_ready`` pin before legalization.

2. Result
=========

The ECO stage's hold repair found one endpoint under the 8 ps margin and
added one buffer (Catamaran-ENC tool log excerpts, section 8). The layout
holds 3,133 hold cells (release 1.5: 3,336), 1,850 from the repair after
the tree and 1,282 from global routing. The own reach check passed::

    spare reach: 13909 endpoints, worst u_ingress.ingress_tag[13]$_DFF_P_/D with
      4.9 ps left after a change at 8.21 um; 0 short with the nearest gate,
      8 with the second nearest

A step of the tree stage after the placement beside the pin took the
three entry gates back to within about 1 um of their registers' centre,
where release 1.5 has them (the stage's DEF has them there; which step
moved them was not isolated), so the ``hdr_ready`` edge is release 1.5's:
+63.5 ps at SS in the flow against +62.8 ps.

At global routing the layout tool's power report at TT, with the
workload's activity of run lowpower-1 (``make lowpower-power-estimate``),
gave 47.9 mW for the cells and the SRAM models; the same report on
release 1.5's global routing with its own activity gave 56.1 mW, against
sign-off's 55.23 mW on its final layout.

A whole sign-off run (``signoff run signoff/catamaran_enc_lowpower.toml -j 4``,
in the working build) passed 29 items, the power goal, the hold goal and
the seven faults among them, and failed ``record`` alone, because
``runs/signoff.csv`` had no row for the release yet.

=====================================  ==========================  ==========================
Figure (sign-off)                      Release 1.5                 lowpower-2
=====================================  ==========================  ==========================
Workload power                         100.23 mW                   92.02 mW
SRAM model power, next-hop banks       14.15 mW                    6.21 mW
Logic's own power                      22.65 mW                    22.40 mW
Setup at SS / TT / FF                  +63.6 / +146.1 / +187.6 ps  +53.4 / +145.4 / +185.5 ps
Hold at SS / TT / FF                   +41.5 / +26.1 / +12.8 ps    +37.6 / +21.5 / +9.2 ps
Descriptor inputs, setup at SS (flow)  +67.0 ps                    +53.7 ps
Static IR drop VDD / VSS               1.79 / 1.95%                1.88 / 1.85%
Wire length                            373,308 um                  366,242 um
Cell area                              4,790.7 um2                 4,772.7 um2
Hold cells                             3,336                       3,133
=====================================  ==========================  ==========================

The descriptor inputs' edge fell by 13 ps. Its worst path carries an
HB3xp67 and an HB1xp67 from the hold repair at global routing, and the
inputs keep 26.4 ps of hold at FF against 15.8 ps in release 1.5, so they
are padded further past the margin than before. The cause of the extra
padding was not shown.
