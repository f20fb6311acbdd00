.. ==========================================================================
.. release-1.2.rst
.. Release run of version 1.2
.. ==========================================================================

================================================================
release-1.2: make signoff on three releases and the grade's bars
================================================================

1. Runs
=======

Commit bae2ab0 was cloned into an empty folder with an empty build folder
and an empty home folder, and ``make signoff SIGNOFF_ARGS="-j 8 --record"``
was started there at 23:37 and ran to its end without a stop, on that
commit alone. It rebuilt release 1.0, the ECO of release 1.1 on it and the
1.25 GHz grade, ran the sign-off command whole on each of the three
configurations and the project's own checks on each of the three layouts,
and wrote the figures of the three to ``runs/signoff.csv``. The run took
146 min 41 s, beside CI and DRC draws on other folders.

Its final DEFs are given in the following table.

=======  ==========================================================================  ====================================
Release  Final DEF, SHA-256                                                          Against
=======  ==========================================================================  ====================================
1.0      c60bcf31c382d54981ced779f3a17b0eb168fc39b49ebe59df732bfb484fc034            release 1.0, byte for byte
1.1      9737dab7f868d2b465503b1475ae24c8ef987510fc1372760835652f3cdffa52            release 1.1, byte for byte
1.2      8aa8bbc1fa281998c6bed66b31be29f20f1ff51a1ad2935e19629c3082b9c8fb            run grade-3, byte for byte
=======  ==========================================================================  ====================================

Its figures of releases 1.0 and 1.1 came out equal to those on record, and
the grade's 15 figures were committed as df60bd0, which changes only
``runs/signoff.csv``. On the same build, at df60bd0,
``signoff run signoff/catamaran_enc_1250mhz.toml --release -j 8`` then
judged the grade against the release bars (section 2).

2. Verdicts
===========

The whole runs of ``make signoff`` gave the following verdicts.

.. code-block:: text

   SIGNOFF PASS catamaran_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS catamaran_enc_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS catamaran_enc_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   signoff: command exit 0, own checks exit 0, release 1.1 exit 0, release 1.2 exit 0

The grade's whole run gave the following lines, among others.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 251 s
   PASS  slack        36 of 36 items passed, 366 s
   PASS  clocks       10 of 10 items passed, 757 s
   PASS  sdc          21 of 21 items passed, 765 s
   PASS  power        3 of 3 items passed, 1076 s
   PASS  ir           2 of 2 items passed, 1398 s
   PASS  mutants      2 of 2 items passed, 1477 s
   PASS  drc          3 of 3 items passed, 1553 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 571 s

The goals are the grade's hold floor of 5 ps, one header per cycle, a
latency of at most 10 cycles and the die area. The fault of review finding
G1, a header input budget of 500 ps, failed the slack check as planted.
Mutants were all caught (30 of 30 and 20 of 20), and the bench covered
every line and branch.

The own checks passed on every layout. On the grade they gave: the hold
floor (9.9 ps in the flow's final view, against 5.0 ps) and its two bad
inputs; 124 floorplan, pin, bump and scan-chain checks on the routed DEF
and the M1 wire case failing it; 17 passed in the scan shift through every
chain; 5 passed in the four-state reset; 5 passed in the layout targets
(insertion delay 297.7 / 186.5 ps and skew 28.2 / 27.2 ps at SS / FF, SLVT
1.34%); every port path of the hand-off SDCs within 1 ps of the committed
constraints and 3 of 3 bad SDCs refused; and the abstract (11,978 lines)
and the pins with their shapes and order (6,544 lines) equal to those of
release 1.1.

The release run on the same build gave ``PASS  record  17 of 17 items
passed`` and ``SIGNOFF PASS catamaran_enc_1250mhz: 30 passed; not
applicable: frozen, antenna, rebuilt, levels``, with report.json
release=True (31 min 53 s). Its fault and goals passed as in the whole run.

3. Release 1.1 against release 1.2
==================================

The figures of release 1.1 at 1.0 GHz (run release-1.1) and of release 1.2
at 1.25 GHz (this run) are given in the following table. Slacks, skew,
power and IR drop are sign-off's; port slack, insertion delay and hold
cells are the layout tool's on the same layouts (``make port-slack``,
``make hold-census``, the own clock check). Power is on the bench's
workload at TT at each release's own period.

=======================================  ======================  ======================
Figure                                   Release 1.1, 1.0 GHz    Release 1.2, 1.25 GHz
=======================================  ======================  ======================
Setup WNS ``func`` SS / TT / FF          +50.9 / +216.6 /        +51.6 / +145.0 /
                                         +273.7 ps               +187.3 ps
Hold WNS ``func`` SS / TT / FF           +32.4 / +19.0 / +8.0    +31.0 / +19.4 / +9.9
                                         ps                      ps
Setup WNS ``shift`` SS / TT / FF         +2,518.0 / +2,657.3 /   +2,572.8 / +2,692.5 /
                                         +2,730.8 ps             +2,753.9 ps
Hold WNS ``shift`` SS / TT / FF          +32.4 / +19.0 / +8.0    +31.0 / +19.4 / +9.9
                                         ps                      ps
Port slack, ``desc`` inputs, setup SS /  +107.9 / +13.7 ps       +51.9 / +14.8 ps
hold FF
Port slack, ``desc_ready``               +204.3 / +111.8 ps      +167.9 / +60.9 ps
Port slack, ``hdr_ready``                +110.5 / +23.8 ps       +61.4 / +28.3 ps
Port slack, ``hdr`` outputs              +138.7 / +59.6 ps       +85.3 / +48.9 ps
Insertion delay SS / FF (own check)      318.5 / 191.2 ps        297.7 / 186.5 ps
Skew SS / FF (own check), sign-off       49.2 / 33.3 ps, 40.2    28.2 / 27.2 ps, 18.1
skew                                     ps                      ps
SLVT share (own check)                   0.28%                   1.34%
Cells, synthesized / placed              24,501 / 29,237         24,411 / 29,951
Cell area                                4,486.3 um2             4,545.2 um2
Power, of it leakage                     79.99 mW, 1.17 mW       99.33 mW, 1.17 mW
Power in the SRAMs                       62.13 mW (4 mW each     77.44 mW (5 mW each
                                         added)                  added)
IR drop VDD / VSS                        1.37% / 1.45%           1.59% / 1.64%
Hold cells                               1,478                   2,364
=======================================  ======================  ======================

The grade gains its 200 ps from synthesis at 800 ps, setup repair with
SLVT cells (1.34% of the cells, against 0.28%) and a freshly placed and
routed layout at a density of 0.50. Its hold floor of 5 ps costs 886 more
hold cells, most of them on scan stitches.

4. Worst paths of the grade
===========================

The worst paths of the grade in each mode at each corner, from sign-off's
timing reports of this run (``flow/worst_paths.py --every-corner``), are
given below (slack in ps, the five worst of each report).

.. code-block:: text

   func setup at SS
          51.6  desc_data[79]
                -> u_ingress.ingress_kind[0]$_DFF_P_
          55.4  desc_data[123]
                -> u_ingress.ingress_tag[11]$_DFF_P_
          56.4  u_template.stage3_inner_plus8[0]$_DFF_P_
                -> u_merge.merge_checksum_sum[14]$_DFF_P_
          58.7  desc_data[123]
                -> u_ingress.ingress_tag[12]$_DFF_P_
          59.0  u_template.stage3_inner_plus8[0]$_DFF_P_
                -> u_merge.merge_checksum_sum[16]$_DFF_P_

   func hold at SS
          31.0  u_merge.merge_l3_high[7]$_DFF_P_
                -> u_merge.merge_header[577]$_DFF_P_
          40.0  u_merge.merge_coarse[4]$_DFF_P_
                -> u_aligner.g_coarse[8].coarse[4]$_DFF_P_
          40.4  u_fixup.fixup_tail[34]$_DFF_P_
                -> u_aligner.fine[2]$_DFF_P_
          41.0  u_template.stage3_hop_high[7]$_DFF_P_
                -> u_template.stage3_template[360]$_DFF_P_
          41.1  u_holdq.g_entry[2].data[448]$_DFF_P_
                -> u_holdq.g_entry[0].data[437]$_DFF_P_

   func setup at TT
         145.0  hdr_ready
                -> u_holdq.g_entry[2].u_entry_gate.u_icg
         148.1  hdr_ready
                -> u_holdq.g_entry[1].u_entry_gate.u_icg
         161.4  hdr_ready
                -> u_holdq.g_entry[0].u_entry_gate.u_icg
         171.6  desc_data[125]
                -> u_ingress.ingress_kind[0]$_DFF_P_
         172.8  desc_data[125]
                -> u_ingress.ingress_tag[11]$_DFF_P_

   func hold at TT
          19.4  u_merge.merge_l3_high[7]$_DFF_P_
                -> u_merge.merge_header[577]$_DFF_P_
          22.6  u_holdq.g_entry[2].data[448]$_DFF_P_
                -> u_holdq.g_entry[0].data[437]$_DFF_P_
          23.4  u_holdq.g_entry[1].data[424]$_DFF_P_
                -> u_holdq.g_entry[0].data[432]$_DFF_P_
          23.6  u_holdq.g_entry[2].data[500]$_DFF_P_
                -> u_holdq.g_entry[1].data[500]$_DFF_P_
          23.7  u_holdq.g_entry[2].data[337]$_DFF_P_
                -> u_holdq.g_entry[1].data[357]$_DFF_P_

   func setup at FF
         187.3  hdr_ready
                -> u_holdq.g_entry[2].u_entry_gate.u_icg
         190.7  hdr_ready
                -> u_holdq.g_entry[1].u_entry_gate.u_icg
         200.1  hdr_ready
                -> u_holdq.g_entry[0].u_entry_gate.u_icg
         223.8  hdr_ready
                -> u_holdq.adv$_SDFF_PP1_
         227.2  hdr_ready
                -> u_holdq.entry_valid[1]$_SDFF_PP0_

   func hold at FF
           9.9  u_holdq.g_entry[2].data[448]$_DFF_P_
                -> u_holdq.g_entry[0].data[437]$_DFF_P_
          10.1  u_holdq.g_entry[2].data[384]$_DFF_P_
                -> u_holdq.g_entry[0].data[375]$_DFF_P_
          10.2  u_holdq.g_entry[2].data[627]$_DFF_P_
                -> u_holdq.g_entry[0].data[643]$_DFF_P_
          10.4  u_merge.merge_l3_high[7]$_DFF_P_
                -> u_merge.merge_header[577]$_DFF_P_
          10.5  u_nexthop.stage1_word[53]$_DFF_P_
                -> u_template.stage2_inner_plus8[12]$_DFF_P_

   shift setup at SS
        2572.8  desc_data[79]
                -> u_ingress.ingress_kind[0]$_DFF_P_
        2575.9  u_holdq.entry_valid[0]$_SDFF_PP0_
                -> scan_out[15]
        2576.6  desc_data[123]
                -> u_ingress.ingress_tag[11]$_DFF_P_
        2579.9  desc_data[123]
                -> u_ingress.ingress_tag[12]$_DFF_P_
        2580.8  desc_data[126]
                -> u_ingress.ingress_word[70]$_DFF_P_

   shift hold at SS
          31.0  u_merge.merge_l3_high[7]$_DFF_P_
                -> u_merge.merge_header[577]$_DFF_P_
          40.0  u_merge.merge_coarse[4]$_DFF_P_
                -> u_aligner.g_coarse[8].coarse[4]$_DFF_P_
          40.4  u_fixup.fixup_tail[34]$_DFF_P_
                -> u_aligner.fine[2]$_DFF_P_
          41.0  u_template.stage3_hop_high[7]$_DFF_P_
                -> u_template.stage3_template[360]$_DFF_P_
          41.1  u_holdq.g_entry[2].data[448]$_DFF_P_
                -> u_holdq.g_entry[0].data[437]$_DFF_P_

   shift setup at TT
        2692.5  desc_data[125]
                -> u_ingress.ingress_kind[0]$_DFF_P_
        2693.8  desc_data[125]
                -> u_ingress.ingress_tag[11]$_DFF_P_
        2695.3  desc_data[125]
                -> u_ingress.ingress_tag[12]$_DFF_P_
        2695.8  desc_data[124]
                -> u_ingress.ingress_word[70]$_DFF_P_
        2700.1  desc_data[125]
                -> u_ingress.ingress_tag[9]$_DFF_P_

   shift hold at TT
          19.4  u_merge.merge_l3_high[7]$_DFF_P_
                -> u_merge.merge_header[577]$_DFF_P_
          22.6  u_holdq.g_entry[2].data[448]$_DFF_P_
                -> u_holdq.g_entry[0].data[437]$_DFF_P_
          23.4  u_holdq.g_entry[1].data[424]$_DFF_P_
                -> u_holdq.g_entry[0].data[432]$_DFF_P_
          23.6  u_holdq.g_entry[2].data[500]$_DFF_P_
                -> u_holdq.g_entry[1].data[500]$_DFF_P_
          23.7  u_holdq.g_entry[2].data[337]$_DFF_P_
                -> u_holdq.g_entry[1].data[357]$_DFF_P_

   shift setup at FF
        2753.9  desc_data[125]
                -> u_ingress.ingress_kind[0]$_DFF_P_
        2754.7  desc_data[125]
                -> u_ingress.ingress_tag[11]$_DFF_P_
        2754.9  desc_data[125]
                -> u_ingress.ingress_tag[12]$_DFF_P_
        2755.7  desc_data[124]
                -> u_ingress.ingress_word[70]$_DFF_P_
        2758.2  desc_data[125]
                -> u_ingress.ingress_tag[9]$_DFF_P_

   shift hold at FF
           9.9  u_holdq.g_entry[2].data[448]$_DFF_P_
                -> u_holdq.g_entry[0].data[437]$_DFF_P_
          10.1  u_holdq.g_entry[2].data[384]$_DFF_P_
                -> u_holdq.g_entry[0].data[375]$_DFF_P_
          10.2  u_holdq.g_entry[2].data[627]$_DFF_P_
                -> u_holdq.g_entry[0].data[643]$_DFF_P_
          10.4  u_merge.merge_l3_high[7]$_DFF_P_
                -> u_merge.merge_header[577]$_DFF_P_
          10.5  u_nexthop.stage1_word[53]$_DFF_P_
                -> u_template.stage2_inner_plus8[12]$_DFF_P_

5. Further DRC draws
====================

Sign-off's deck runs on a fifth of the die's windows, drawn with a weight
for the signal wires that each holds. Ten further draws (``--only drc
--seed 1`` to ``10``, each with its own output folder, four threads each,
two at a time beside the other runs) ran on the grade's GDS in the working
tree. That layout's final DEF is byte for byte the one of this run, and
its GDS is equal shape for shape (KLayout's layout comparison) and differs
only in the stream's time stamps. The draws are given in the following
table (``flow/drc_windows.py``).

==========================  =======  ========  ===========  ==========
Draw                        Verdict  Markers   New windows  Covered
                                                            together
==========================  =======  ========  ===========  ==========
default (runs of this run)  pass     0         77           77
``--seed 1``                pass     0         35           112
``--seed 2``                pass     0         16           128
``--seed 3``                pass     0         12           140
``--seed 4``                pass     0         7            147
``--seed 5``                pass     0         13           160
``--seed 6``                pass     0         15           175
``--seed 7``                pass     0         10           185
``--seed 8``                pass     0         7            192
``--seed 9``                pass     0         9            201
``--seed 10``               pass     0         5            206
==========================  =======  ========  ===========  ==========

No draw found a marker outside the 12 rules that stock blocks also break.
206 of the 384 windows were checked at least once, and 178 never were.
What each window holds was read from the final DEF, as given in the
following table.

========================  ===========  =======
Window holds              Not reached  Reached
========================  ===========  =======
SRAM interior only        29           13
an SRAM edge              99           75
straps and fill only      25           1
signal wires              25           117
========================  ===========  =======

The draws favour wired windows, so most windows never reached lie on the
SRAMs, whose layout is a black box in the GDS, or hold only straps and
filler cells. The 25 wired windows never reached hold from 3 to 1,413
wire points each (median 65). 23 of them lie in the three westmost
columns (the west pins and the pin channel of the first SRAMs) or in the
east strip at x = 136.5 um and beyond (the holding queue and the east
pins). They stay unchecked. The later draws added
5 to 16 windows each.

6. Not run
==========

Flat timing with a chip was not run. The SRAM timing view is typical only,
so every figure through an SRAM, the power and the IR drop are estimates.
LVS traces metal and vias only, because the kit has no LVS deck.
Equivalence is proved with ``scan_en`` at 0. The grade's shift mode and TT
corner were not in the timer correlation. Mutant draws other than the
default were not run for the grade.
