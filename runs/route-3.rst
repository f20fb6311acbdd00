.. ==========================================================================
.. route-3.rst
.. Hold census and the derived hold margin
.. ==========================================================================

=======================================
route-3: hold census and derived margin
=======================================

Layout runs route-2 and signoff-3 repaired hold at the FF corner to a
margin of 25 ps, which no run supported. Run route-3 is the same RTL and
floorplan with the margin derived in the Catamaran-ENC specification,
section 6.4, and each class of hold cell repaired at its cause. The hold
census (``make hold-census``, ``flow/hold_census.tcl``) counts every
endpoint with a hold check by class, and charges every hold cell to the
class of the endpoint that its worst early path reaches. The classes are
SRAM inputs (the macro asks 50 ps of hold), scan inputs of the stitched
chains, scan enables, register inputs fed from registers, and paths from
or to a port.

1. Census before repair
=======================

The hold slack at FF after the clock tree and before hold repair is given
in the following tables, in the flow's own view (``scan_en`` free, so that
shift paths are timed too). The first table is the flow of route-2 rerun
with the census added, the second is route-3. Route-3 raises the SRAM's
hold check by 10%, which moves the SRAM row down by 5 ps, and leads the
SRAM rows 15 ps ahead of the registers, which moves it up again.

.. code-block:: text

   route-2 flow     <0    <5   <10   <15   <20   <25   <30   <40   <50  <100  >=100  worst
   sram              0     0     2    20    42    20    40   102   154  1736    368   10.0
   scan_in          17   120   625   778   702  1490   856   703   416   228      1  -27.1
   register          0     0     0    53   143   139   584  1069   613  2087    776   10.7
   port            362    51     6    19    19     5     2     2    60   547     82  -24.7

   route-3          <0    <5   <10   <15   <20   <25   <30   <40   <50  <100  >=100  worst
   sram              0     2    12    10    16    16    22   150    96  1746    414    1.7
   scan_in          18    44   359  1087   693  1445   878   743   404   263      2  -21.4
   register          0     0     6    18    85   139   689  1000   584  2185    758    5.9
   port            237   112    30    56    15    11     2     4     2   607     79  -18.4

The 5,936 scan enables are constant in both sign-off modes and have over
100 ps in the flow's view. More than half of the scan stitches lie between
10 and 25 ps before repair, so a 25 ps margin needs a cell on most of them, where
a margin of a few ps needs one on a few hundred. Stitched neighbours are
clocked 2.8 ps apart (standard deviation, 84 of 5,920 stitches over 10 ps)
and lie about 2 um apart (median), and a stitch's slack barely depends on
its length. A chain order by clock arrival or by length therefore gains
little, and the stitches were left in placement order. The port paths are
short paths from inputs whose minimum delay is 0 at the mean clock arrival.

2. Changes
==========

* The margin is 1 ps on the routed design, 6 ps before detailed routing,
  and the SRAM's hold check is raised by 10% in every stage (the
  specification, section 6.4). The ECO stage runs when any endpoint is
  below 1 ps on the extracted parasitics.
* The kit's delay cells ``HB1xp67`` to ``HB4xp67`` are open to hold repair
  alone. On a trial after the tree at a 10 ps margin, the port paths took
  354 buffers, and 164 cells once the delay cells were open, while the
  scan stitches took about 800 either way.
* Each SRAM row is led 15 ps ahead of the register mean. The SRAM read
  paths are the most critical of the block, so setup after the tree rose
  from +39.7 to +62.5 ps, and the SRAM inputs need fewer hold cells.
* The global router holds back 20% of each layer instead of 25%. With
  fewer hold cells, the first global route left one to five gcell edges
  one track over the reserved capacity, with free tracks on their layers,
  in the band between the macro rows. Two sites of padding after the tree,
  and one site during global placement, did not clear it. At 20% global
  routing had no overflow and detailed routing ended with no marker.

3. Census after routing
=======================

The hold cells of the routed layout are given by class in the following
table, with route-2 before and route-3 after. Route-3 uses no buffer chain
on the scan stitches, and 1,003 of its 1,013 scan cells are the smallest
delay cell.

=========  =======  ==================================  =======  ===============================
Class      route-2  cells of route-2                    route-3  cells of route-3
=========  =======  ==================================  =======  ===============================
sram       214      194 BUFx2, 20 BUFx4                 85       85 HB1xp67
scan_in    4,426    3,567 BUFx2, 859 BUFx4              1,013    1,003 HB1xp67, 10 HB2 to HB4
register   213      171 BUFx2, 42 BUFx4                 105      102 HB1xp67, 3 BUFx2
port       452      449 BUFx2 and BUFx4, 3 SLVT         261      233 HB1xp67 and HB2xp67,
                                                                 10 HB3xp67, 18 BUFx2
total      5,305                                        1,464
=========  =======  ==================================  =======  ===============================

The hold slack of route-3 at FF by class in the two sign-off modes, read by
the flow's timer on the extracted layout, is given below. Sign-off read the
same worst figure 0.8 ps lower (+8.0 ps).

.. code-block:: text

   func             <0    <5   <10   <15   <20   <25   <30   <40   <50  <100  >=100  worst
   sram              0     0     0     0    16    62   110   410   520  1366      0   17.6
   scan_in           0     0    17   633   667  1921  1161   829   348   342      2    8.8
   register          0     0     0     0    44   151   848   960   558  2215    715   15.8
   port              0     0     0     5    84   153    94    89    16   661     10   12.4

   shift            <0    <5   <10   <15   <20   <25   <30   <40   <50  <100  >=100  worst
   sram              0     0     0     0    16    62   100   400   512  1358      0   17.6
   scan_in           0     0    17   633   674  1924  1166   830   348   342      2    8.8
   register          0     0     0     0    44   151   849   975   559  2215    715   15.8
   port              0     0     0     1    64   138    99   106    16   663     24   14.0

Routing took at most 4.6 ps of hold from the global-route estimate among
the 789 endpoints within 10 ps of the margin, and the ECO stage found no
endpoint below 1 ps. The worst hold paths are scan stitches from one
holding-queue entry to another, whose gated branches arrive about 30 ps
apart.

4. Before and after
===================

The figures of the two layouts are given in the following table. Slack,
power, cell area, utilization and the sign-off skew come from the whole
sign-off runs signoff-3 (route-2, its figures in the record of signoff-2)
and signoff-4 (route-3); the placed instances from the records of route-2
and signoff-4; the hold cells from the census; the latest clock arrival
and the flow's skew from the flow's clock report over every flip-flop and
SRAM clock pin.

===================================  ====================  ====================
Figure                               route-2, signoff-3    route-3, signoff-4
===================================  ====================  ====================
Hold cells, SRAM inputs              214                   85
Hold cells, scan stitches            4,426                 1,013
Hold cells, register paths           213                   105
Hold cells, port paths               452                   261
Hold cells, total                    5,305                 1,464
Placed instances                     31,855                27,989
Cell area (sign-off)                 4,678.9 um2           4,345.0 um2
Power (sign-off, estimate)           79.55 mW              78.95 mW
Setup WNS at SS, ``func``            +77.8 ps              +115.0 ps
Setup WNS at SS, ``shift``           +2,478.9 ps           +2,520.6 ps
Hold WNS at FF, ``func``             +18.9 ps              +8.0 ps
Hold WNS at FF, ``shift``            +18.9 ps              +8.0 ps
Utilization after routing            49.9%                 48.9%
Latest clock arrival, SS / FF        300.1 / 188.4 ps      300.7 / 182.2 ps
Clock skew (flow), SS / FF           19.4 / 19.0 ps        33.1 / 25.1 ps
Clock skew (sign-off)                16.5 ps               25.5 ps
Die area                             36,548.9 um2          36,548.9 um2
===================================  ====================  ====================

The skew rose because the SRAM rows are now clocked 15 ps ahead of the
registers on purpose; it stays far below the limit of 80 ps. Setup rose by
37 ps. Its worst paths start at ports (section 5), and the port paths carry
261 hold cells against 452 before; no run isolated the cause further.

5. Worst paths
==============

The five worst setup paths at SS and hold paths at FF of the routed design
in each mode are given below, as sign-off's timing reports of run signoff-4
give them (``build/signoff/catamaran_enc/timing/MODE/CORNER/``), with the
start point, the end point and the slack in ps. ``flow/worst_paths.py``
writes them from those reports, over all path groups.

.. code-block:: text

   func setup at SS
         115.0  hdr_ready
                -> u_holdq.g_entry[1].u_entry_gate.u_icg
         119.5  desc_data[124]
                -> u_ingress.ingress_tag[10]$_DFF_P_
         124.7  hdr_ready
                -> u_holdq.g_entry[2].u_entry_gate.u_icg
         138.0  desc_data[124]
                -> u_ingress.ingress_word[83]$_DFF_P_
         138.0  desc_data[124]
                -> u_ingress.ingress_word[72]$_DFF_P_

   func hold at FF
           8.0  u_holdq.g_entry[2].data[418]$_DFF_P_
                -> u_holdq.g_entry[0].data[421]$_DFF_P_
           8.1  u_holdq.g_entry[2].data[437]$_DFF_P_
                -> u_holdq.g_entry[0].data[433]$_DFF_P_
           8.2  u_holdq.g_entry[2].data[3]$_DFF_P_
                -> u_holdq.g_entry[0].data[407]$_DFF_P_
           8.4  u_holdq.g_entry[2].data[384]$_DFF_P_
                -> u_holdq.g_entry[0].data[413]$_DFF_P_
           8.8  u_holdq.g_entry[1].data[478]$_DFF_P_
                -> u_holdq.g_entry[0].data[477]$_DFF_P_

   shift setup at SS
        2520.6  desc_data[124]
                -> u_ingress.ingress_tag[10]$_DFF_P_
        2539.2  desc_data[124]
                -> u_ingress.ingress_word[83]$_DFF_P_
        2539.2  desc_data[124]
                -> u_ingress.ingress_word[72]$_DFF_P_
        2540.0  desc_data[124]
                -> u_ingress.ingress_word[84]$_DFF_P_
        2540.1  desc_data[124]
                -> u_ingress.ingress_word[85]$_DFF_P_

   shift hold at FF
           8.0  u_holdq.g_entry[2].data[418]$_DFF_P_
                -> u_holdq.g_entry[0].data[421]$_DFF_P_
           8.1  u_holdq.g_entry[2].data[437]$_DFF_P_
                -> u_holdq.g_entry[0].data[433]$_DFF_P_
           8.2  u_holdq.g_entry[2].data[3]$_DFF_P_
                -> u_holdq.g_entry[0].data[407]$_DFF_P_
           8.4  u_holdq.g_entry[2].data[384]$_DFF_P_
                -> u_holdq.g_entry[0].data[413]$_DFF_P_
           8.8  u_holdq.g_entry[1].data[478]$_DFF_P_
                -> u_holdq.g_entry[0].data[477]$_DFF_P_

Every worst setup path starts at a port: ``hdr_ready`` into the holding
queue's clock gates and ``desc_data[124]`` into the ingress registers, with
the budgets of the specification, section 6.2. The reset request's path to
the synchronizer (a maximum delay of 1 ns) has 952.1 ps. The worst hold
paths are the scan stitches between holding-queue entries, timed in both
modes because the scan input's hold check stands whatever the enable.

6. Not done
===========

The census runs in the layout tool's timer, not in sign-off's. No chain was
reordered, because the census showed no gain worth a change of the
stitching. The margin's block-to-chip part rests on the clock transition
at the ``clk`` pin and the conditions that the Catamaran-ENC integration
notes, section 3, put on the chip; flat timing with a real chip was not
run.
