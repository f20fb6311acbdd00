.. ==========================================================================
.. lowpower-1.rst
.. Release 1.6, first layout with the next-hop bank clocks gated
.. ==========================================================================

===================================================================
lowpower-1: bank clocks gated, hold cells only where hold is missed
===================================================================

1. Changes
==========

Release 1.5 from synthesis with the patch ``eco/lowpower/bank_gate_rtl.patch``
(each next-hop bank clocked through a gate of its own) and these settings
in ``flow/settings_lowpower.tcl``:

* the three holding-queue entry gates placed beside the ``hdr_ready`` pin,
* every hold repair, from the clock tree on, kept to the endpoints that miss
  the hold margin (Catamaran-ENC tool log excerpts, section 7).

Synthesis gave 24,393 cells with 19 clock gates (release 1.5: 24,381 and
15).

2. Result
=========

At global routing the layout tool's power report at TT, with release
1.5's workload activity (``make lowpower-power-estimate``), gave 47.2 mW
for the cells and the SRAM models, against 56.1 mW for release 1.5's
global routing, before the sign-off run below.

The layout routed with no marker in the router and no overflow, with
2,039 hold cells against 3,336 in release 1.5. Sign-off's power, slack
and electrical checks (``--only power,slack,electrical``) passed::

    figures: power_mw=91.918 period_ns=0.8 setup_slack_ns=0.045294 hold_slack_ns=0.010658

The next-hop SRAMs' model power fell from 14.15 to 6.21 mW, and the gates
were open in 41.0% to 41.9% of the cycles. The logic's own power fell from
22.65 to 22.29 mW, 0.28 mW of it in hold cells.

The descriptor inputs' edge ended at +51.1 ps in the flow (release 1.5:
+67.0 ps), and the own reach check failed::

    spare reach: 13909 endpoints, worst u_ingress.ingress_tag[8]$_DFF_P_/D with
      -4.8 ps left after a change at 7.97 um; 1 short with the nearest gate,
      11 with the second nearest

The worst path runs from ``desc_data[81]`` through the input buffer, now a
delay cell, a hold cell on the net that it shares with a skid register's
input, and one before the register, 169 ps of delay cells in all at SS.
``hdr_ready`` ended at +62.2 ps (release 1.5: +62.8 ps).

3. Next
=======

The 872 hold buffers of release 1.5 came from the ECO stage alone, so run
lowpower-2 keeps the repair's option to the routed layout and leaves the
hold repairs of the clock tree and global routing as in release 1.5.
