.. ==========================================================================
.. release-1.3.rst
.. Release run of version 1.3
.. ==========================================================================

====================================================================
release-1.3: make signoff on four releases and release 1.3's bars
====================================================================

1. Runs
=======

Commit 5f41fcf was cloned into an empty folder with an empty build folder
and an empty home folder, and ``make signoff SIGNOFF_ARGS="-j 4"
SIGNOFF_SPARE_ARGS="--record"`` was started there at 09:24, early in the
session, and ran to its end without a stop, on that commit alone. It
rebuilt release 1.0, the ECO of release 1.1 on it, the 1.25 GHz grade and
release 1.3 one after another, then ran the sign-off command whole on the
four configurations in three lanes side by side (1.0 then 1.1, 1.2, 1.3),
four threads each, beside the project's own checks of the four releases in
turn. Release 1.3's figures were written to ``runs/signoff.csv``. The run
took 55 min 27 s, beside a build of release 1.3 in the working tree
(``make spare-gds``, eight threads), whose final DEF and GDS equal this
run's byte for byte.

An earlier run of the same command on the same commit, on a machine that
was replaced before its ``--release`` run was read, gave the same verdicts
and the same final DEF and GDS bytes. Its build folder was lost with that
machine, so the record below is of this run alone.

Its final DEFs and GDS files are given in the following table.

=======  ==================================================================  ==================================================================  ==========================
Release  Final DEF, SHA-256                                                  GDS, SHA-256                                                        DEF against
=======  ==================================================================  ==================================================================  ==========================
1.0      c60bcf31c382d54981ced779f3a17b0eb168fc39b49ebe59df732bfb484fc034    7ab3708667d9283894327a6e844fbdc929f79a2e26394587516e77511b740ed1    release 1.0, byte for byte
1.1      9737dab7f868d2b465503b1475ae24c8ef987510fc1372760835652f3cdffa52    101071107e82a0c519b9f812047de1e9f8439bdc55a541bec7b69adb70dfa299    release 1.1, byte for byte
1.2      8aa8bbc1fa281998c6bed66b31be29f20f1ff51a1ad2935e19629c3082b9c8fb    5daba5dec1b1176bdec26ea774b44ca2d12bf4322f4eb4285369e15e2ec608fd    release 1.2, byte for byte
1.3      eed9fbb33594fda682b7224d01b6345f9e545d75c434cf0e8454fb6094aab6e1    761310f8f2c782e2f516c779041df158d39ea53ac508e06b765bfe13e90dd403    run spare-5, byte for byte
=======  ==================================================================  ==================================================================  ==========================

The GDS is now written with zero time stamps, so its bytes repeat: each of
the four GDS files equals the working tree's build byte for byte. The GDS
of releases 1.0, 1.1 and 1.2 differ in bytes from those of run release-1.2
by the time stamps alone, and ``checks/compare_gds.py`` found each equal
shape for shape to it (182, 185 and 217 cells). It fails on a copy with one
M2 path removed.

The 15 figures of release 1.3 that this run wrote are those of commit
9104f05, which changes only ``runs/signoff.csv`` (``git diff 9104f05``
found no difference). The clone was then checked out at 9104f05, and on
the same build
``signoff run signoff/catamaran_enc_spare.toml --release -j 8`` then judged
release 1.3 against the release bars (section 2).

2. Verdicts
===========

The whole runs of ``make signoff`` gave the following verdicts.

.. code-block:: text

   SIGNOFF PASS catamaran_enc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS catamaran_enc_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS catamaran_enc_1250mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS catamaran_enc_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   signoff: base exit 0, eco exit 0, grade exit 0, spare exit 0
   signoff: base-checks exit 0, eco-checks exit 0, grade-checks exit 0, spare-checks exit 0

The records of releases 1.0, 1.1 and 1.2 passed against ``runs/signoff.csv``
unchanged (17 of 17 items each). Release 1.3's whole run gave the
following lines, among others.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  structure    7 of 7 items passed
   PASS  constrained  19 of 19 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  ir           2 of 2 items passed, 931 s
   PASS  gatesim      24 of 24 items passed, 984 s
   PASS  mutants      2 of 2 items passed, 1269 s
   PASS  drc          3 of 3 items passed, 1280 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 1277 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared

The goals are the hold floor of 5 ps, one header per cycle, a latency of
at most 10 cycles and the die area. The faults of review findings G1
(header input budget), S2 (a change through the second-nearest cluster)
and S3 (a bus-wide select) each failed the slack check as planted. The
equivalence proof took the spare cells as instances that drive nothing,
and neither Liberty nor the constraints limit the tie nets' fanout.

At 9104f05, on the same build, ``signoff run
signoff/catamaran_enc_spare.toml --release -j 8``, which holds the run to
the release bars with nothing open, started at 11:22 and took 20 min 47 s.
It ended as follows.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_headers_per_cycle=1 bench_latency_cycles=7 synth_cells=24411
     die_area_um2=36549 core_area_um2=35204 cell_area_um2=4688
     wire_length_um=3.8316e+05 power_mw=99.947 period_ns=0.8
     setup_slack_ns=0.074487 hold_slack_ns=0.010229 timed_endpoints=27823
     exceptions=9 excepted_endpoints=34 max_delays_ns=0.8
   SIGNOFF PASS catamaran_enc_spare: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its record check compared release 1.3's committed figures with the layout
and passed all 17 items. The figures line is wrapped here.

The own checks passed on every layout. On release 1.3 they gave: the hold
floor (10.2 ps in the flow's final view, against 5.0 ps) and its bad
inputs; the reach check (every one of 13,905 endpoints keeps the slack of a
change through its nearest spare NAND2, 18.3 ps left at the worst, an
ingress register, one endpoint short with the second-nearest) and its bad
input (4 endpoints short with the clusters near the tightest holding-queue
gate taken away); 142 floorplan, pin, bump, scan-chain and spare-cell checks
on the routed DEF, failing as they must on an M1 wire, a missing cluster
and a moved spare cell; 17 passed in the scan shift through every chain;
5 passed in the four-state reset; 5 passed in the layout targets (insertion
delay 321.6 / 199.9 ps and skew 37.0 / 28.2 ps at SS / FF, SLVT 2.69%,
M6 / M7 supply share 21.4% / 22.8%, nothing on V7 to M9); every port path
of the hand-off SDCs within 1 ps of the committed constraints and 3 of 3
bad SDCs refused; and the abstract (11,978 lines) and the pins with their
shapes and order (6,544 lines) equal to those of release 1.1.

3. Spare cells
==============

Release 1.3 holds 97 clusters of 13 cells, 1,261 spare cells, each cluster
as listed in the integration notes, section 11.2. Their count by cell is
given in the following table.

=======================  ========
Cell                     Count
=======================  ========
NAND2x1_ASAP7_75t_L      97
NOR2x1_ASAP7_75t_L       97
XNOR2x1_ASAP7_75t_L      97
AOI21x1_ASAP7_75t_L      97
OAI21x1_ASAP7_75t_L      97
AO22x1_ASAP7_75t_L       97
INVx2_ASAP7_75t_L        194
BUFx4f_ASAP7_75t_L       97
HB1xp67_ASAP7_75t_R      97
SDFHx1_ASAP7_75t_L       97
TIELOx1_ASAP7_75t_L      97
TIEHIx1_ASAP7_75t_L      97
=======================  ========

The picture ``runs/images/catamaran_enc_spare.png`` draws the cells of
this layout with the clusters marked.

4. Release 1.2 against release 1.3
==================================

The figures of release 1.2 (run release-1.2, the same layout that this run
rebuilt) and of release 1.3 (this run) are given in the following table.
Slacks, skew, cell area, power, wire length and IR drop are sign-off's;
port slack, insertion delay and hold cells are the layout tool's on the
same layouts (``make port-slack``, ``make hold-census``, the own clock
check). Power is on the bench's workload at TT at 800 ps.

=======================================  ======================  ======================
Figure                                   Release 1.2             Release 1.3
=======================================  ======================  ======================
Setup WNS ``func`` SS / TT / FF          +51.6 / +145.0 /        +74.5 / +154.2 /
                                         +187.3 ps               +195.3 ps
Hold WNS ``func`` SS / TT / FF           +31.0 / +19.4 / +9.9    +39.3 / +22.7 / +10.2
                                         ps                      ps
Setup WNS ``shift`` SS / TT / FF         +2,572.8 / +2,692.5 /   +2,597.5 / +2,709.2 /
                                         +2,753.9 ps             +2,765.8 ps
Hold WNS ``shift`` SS / TT / FF          +31.0 / +19.4 / +9.9    +39.3 / +22.7 / +10.2
                                         ps                      ps
Port slack, ``desc`` inputs, setup SS /  +51.9 / +14.8 ps        +69.2 / +15.6 ps
hold FF
Port slack, ``desc_ready``               +167.9 / +60.9 ps       +196.2 / +53.4 ps
Port slack, ``hdr_ready``                +61.4 / +28.3 ps        +74.4 / +38.1 ps
Port slack, ``hdr`` outputs              +85.3 / +48.9 ps        +82.9 / +44.1 ps
Insertion delay SS / FF (own check)      297.7 / 186.5 ps        321.6 / 199.9 ps
Skew SS / FF (own check), sign-off       28.2 / 27.2 ps, 18.1    37.0 / 28.2 ps, 29.9
skew                                     ps                      ps
SLVT share (own check)                   1.34%                   2.69%
Cells, synthesized / placed              24,411 / 29,951         24,411 / 31,329, of
                                                                 which 1,261 spare
Placed cells without the spares          29,951                  30,068
Cell area                                4,545.2 um2             4,688.0 um2, of which
                                                                 141.4 um2 spare
Power, of it leakage                     99.33 mW, 1.17 mW       99.95 mW, 1.18 mW
Clock power                              3.20 mW                 3.49 mW
IR drop VDD / VSS                        1.59% / 1.64%           1.64% / 2.17%
Hold cells                               2,364                   2,383
Wire length                              375,311 um              383,158 um
=======================================  ======================  ======================

The spare cells cost 1,261 cells, 141 um2 and 0.6 mW, of which 0.3 mW on
the clock, and the repair to 70 ps of setup margin added SLVT cells and
23.9 ps of insertion delay at SS, within the limits of 350 and 80 ps. The
worst VSS drop moved to a clock root buffer at (62.7, 148.0) um, on the
south edge of the template row, and stays within 3%.

5. Worst paths of release 1.3
=============================

The worst paths of release 1.3 in each mode at each corner, from sign-off's
timing reports of this run (``flow/worst_paths.py --every-corner``), are
given below (slack in ps, the five worst of each report).

.. code-block:: text

   func setup at SS
          74.5  hdr_ready
                -> u_holdq.g_entry[2].u_entry_gate.u_icg
          76.4  desc_data[126]
                -> u_ingress.ingress_word[101]$_DFF_P_
          76.6  desc_data[126]
                -> u_ingress.ingress_word[100]$_DFF_P_
          78.8  desc_data[125]
                -> u_ingress.ingress_tag[9]$_DFF_P_
          80.6  hdr_ready
                -> u_holdq.g_entry[1].u_entry_gate.u_icg

   func hold at SS
          39.3  u_template.stage3_l3_low[4]$_DFF_P_
                -> u_merge.merge_header[587]$_DFF_P_
          39.5  u_template.stage3_hop_high[8]$_DFF_P_
                -> u_template.stage3_template[528]$_DFF_P_
          41.0  u_holdq.g_entry[1].data[355]$_DFF_P_
                -> u_holdq.g_entry[2].data[357]$_DFF_P_
          42.0  u_holdq.g_entry[1].data[352]$_DFF_P_
                -> u_holdq.g_entry[2].data[356]$_DFF_P_
          42.0  u_holdq.g_entry[0].data[408]$_DFF_P_
                -> u_holdq.g_entry[2].data[393]$_DFF_P_

   func setup at TT
         154.2  hdr_ready
                -> u_holdq.g_entry[2].u_entry_gate.u_icg
         157.2  hdr_ready
                -> u_holdq.g_entry[1].u_entry_gate.u_icg
         160.3  hdr_ready
                -> u_holdq.g_entry[0].u_entry_gate.u_icg
         170.6  hdr_ready
                -> u_holdq.entry_valid[1]$_SDFF_PP0_
         181.7  hdr_ready
                -> u_holdq.entry_valid[0]$_SDFF_PP0_

   func hold at TT
          22.7  u_holdq.g_entry[1].data[355]$_DFF_P_
                -> u_holdq.g_entry[2].data[357]$_DFF_P_
          23.4  u_holdq.g_entry[1].data[352]$_DFF_P_
                -> u_holdq.g_entry[2].data[356]$_DFF_P_
          23.7  u_template.stage3_l3_low[4]$_DFF_P_
                -> u_merge.merge_header[587]$_DFF_P_
          23.8  u_merge.merge_coarse[2]$_DFF_P_
                -> u_aligner.g_coarse[8].coarse[3]$_DFF_P_
          24.0  u_holdq.g_entry[0].data[408]$_DFF_P_
                -> u_holdq.g_entry[2].data[393]$_DFF_P_

   func setup at FF
         195.3  hdr_ready
                -> u_holdq.g_entry[2].u_entry_gate.u_icg
         196.7  hdr_ready
                -> u_holdq.g_entry[1].u_entry_gate.u_icg
         199.6  hdr_ready
                -> u_holdq.g_entry[0].u_entry_gate.u_icg
         212.4  hdr_ready
                -> u_holdq.entry_valid[1]$_SDFF_PP0_
         222.1  hdr_ready
                -> u_holdq.adv$_SDFF_PP1_

   func hold at FF
          10.2  u_holdq.g_entry[1].data[355]$_DFF_P_
                -> u_holdq.g_entry[2].data[357]$_DFF_P_
          10.8  u_holdq.g_entry[1].data[352]$_DFF_P_
                -> u_holdq.g_entry[2].data[356]$_DFF_P_
          11.0  u_holdq.g_entry[1].data[358]$_DFF_P_
                -> u_holdq.g_entry[2].data[362]$_DFF_P_
          11.2  u_holdq.g_entry[1].data[423]$_DFF_P_
                -> u_holdq.g_entry[2].data[423]$_DFF_P_
          11.2  u_template.stage3_row[63]$_DFF_P_
                -> u_fixup.fixup_tail[43]$_DFF_P_

   shift setup at SS
        2597.5  desc_data[126]
                -> u_ingress.ingress_word[101]$_DFF_P_
        2597.7  desc_data[126]
                -> u_ingress.ingress_word[100]$_DFF_P_
        2600.0  desc_data[125]
                -> u_ingress.ingress_tag[9]$_DFF_P_
        2602.5  desc_data[125]
                -> u_ingress.ingress_kind[1]$_DFF_P_
        2610.4  desc_data[126]
                -> u_ingress.ingress_word[67]$_DFF_P_

   shift hold at SS
          39.3  u_template.stage3_l3_low[4]$_DFF_P_
                -> u_merge.merge_header[587]$_DFF_P_
          39.5  u_template.stage3_hop_high[8]$_DFF_P_
                -> u_template.stage3_template[528]$_DFF_P_
          41.0  u_holdq.g_entry[1].data[355]$_DFF_P_
                -> u_holdq.g_entry[2].data[357]$_DFF_P_
          42.0  u_holdq.g_entry[1].data[352]$_DFF_P_
                -> u_holdq.g_entry[2].data[356]$_DFF_P_
          42.0  u_holdq.g_entry[0].data[408]$_DFF_P_
                -> u_holdq.g_entry[2].data[393]$_DFF_P_

   shift setup at TT
        2709.2  desc_data[125]
                -> u_ingress.ingress_tag[9]$_DFF_P_
        2712.4  desc_data[126]
                -> u_ingress.ingress_word[101]$_DFF_P_
        2712.6  desc_data[126]
                -> u_ingress.ingress_word[100]$_DFF_P_
        2713.0  desc_data[125]
                -> u_ingress.ingress_kind[1]$_DFF_P_
        2715.1  desc_data[126]
                -> u_ingress.ingress_word[67]$_DFF_P_

   shift hold at TT
          22.7  u_holdq.g_entry[1].data[355]$_DFF_P_
                -> u_holdq.g_entry[2].data[357]$_DFF_P_
          23.4  u_holdq.g_entry[1].data[352]$_DFF_P_
                -> u_holdq.g_entry[2].data[356]$_DFF_P_
          23.7  u_template.stage3_l3_low[4]$_DFF_P_
                -> u_merge.merge_header[587]$_DFF_P_
          23.8  u_merge.merge_coarse[2]$_DFF_P_
                -> u_aligner.g_coarse[8].coarse[3]$_DFF_P_
          24.0  u_holdq.g_entry[0].data[408]$_DFF_P_
                -> u_holdq.g_entry[2].data[393]$_DFF_P_

   shift setup at FF
        2765.8  desc_data[125]
                -> u_ingress.ingress_tag[9]$_DFF_P_
        2769.9  desc_data[125]
                -> u_ingress.ingress_kind[1]$_DFF_P_
        2770.7  desc_data[126]
                -> u_ingress.ingress_word[67]$_DFF_P_
        2771.5  desc_data[126]
                -> u_ingress.ingress_word[66]$_DFF_P_
        2771.6  desc_data[126]
                -> u_ingress.ingress_word[101]$_DFF_P_

   shift hold at FF
          10.2  u_holdq.g_entry[1].data[355]$_DFF_P_
                -> u_holdq.g_entry[2].data[357]$_DFF_P_
          10.8  u_holdq.g_entry[1].data[352]$_DFF_P_
                -> u_holdq.g_entry[2].data[356]$_DFF_P_
          11.0  u_holdq.g_entry[1].data[358]$_DFF_P_
                -> u_holdq.g_entry[2].data[362]$_DFF_P_
          11.2  u_holdq.g_entry[1].data[423]$_DFF_P_
                -> u_holdq.g_entry[2].data[423]$_DFF_P_
          11.2  u_template.stage3_row[63]$_DFF_P_
                -> u_fixup.fixup_tail[43]$_DFF_P_

6. Views
========

``make spare-views`` wrote release 1.3's hand-off views in this run. Their
SHA-256 are given in the following table.

==================================  ==================================================================
View                                SHA-256
==================================  ==================================================================
catamaran_enc.gds                   761310f8f2c782e2f516c779041df158d39ea53ac508e06b765bfe13e90dd403
catamaran_enc.lef                   2c4d38fb46f2f3ab79262a947955c6c20d2876f501ee7142b41231eb5ed63d45
catamaran_enc.v                     81b9856047c22a5e4bce0a2f3c11bac056604f2d3eb6788e9e16cafc600ed13d
catamaran_enc.rcx_patterns.spef     1bb713f14bea69d061efcdb211135b5893ade867fb08c8cdc25ac0e5323a3a85
catamaran_enc_ss.lib                4c56cd46706ad1e3efaa92ca676428cbd5805c7556a629faf8e3973af8079f5f
catamaran_enc_tt.lib                4aa960abd5e9371519be427b72cbcf0e7315ded738f9adf4657ad7d1b6af7eb4
catamaran_enc_ff.lib                0f8fae1359aad3e6607d8c48cb38fdf7c0ebebef95f7a22e91626077fdfc1eb8
catamaran_enc.func.ss.sdc           4a1ff1bbc7f6a6b5ad8afe3423d81f1693af137c999e2eb943f9f964bcf6d43d
catamaran_enc.func.tt.sdc           0db6b260a4f56411b07564aac51d1468777749eb04f346096f0aae277e335acb
catamaran_enc.func.ff.sdc           e675337c3751a487a92b28ff4ed49da4423a4bdc652effd3e3d3398da58c948d
catamaran_enc.shift.ss.sdc          484c03e15015cb2412cafe45f01d12792bcf74e50ae0b30981a6e1b0743db186
catamaran_enc.shift.tt.sdc          7aafe644f1ad0c1829b51a413d7060cb97ae4a2d6536c2b74ae245422ad4058f
catamaran_enc.shift.ff.sdc          0fbd452a42d3b7f9451da08183f13c90ad1a2704fe283eaa626d4f8e2a60689a
catamaran_enc_ss.model.sdc          9b6dfc39d24a0809f4aa666a86b062360f78d5620572fc79ae65b64c018148d1
catamaran_enc_tt.model.sdc          0285ce7b13b64984c5dca23444ce9d3c2789967a7b3b7993e75ee602fe6af12f
catamaran_enc_ff.model.sdc          41f07638ea077803e520a194655fb8d41a0258cd1c36cc5f50938571bb27d03f
catamaran_enc.scan_chains.txt       9f88add44a8b94b480ab94e5ddeaccfdfc0a9e0e96fea79544047258b7d8c67a
==================================  ==================================================================

Each corner's Liberty model was written in a session of its own, so the
fast view carries the fast corner's delays.

The SPEF's ``*DATE`` line holds the time at which it was written, so its
bytes differ from build to build; without that line its SHA-256 is
b40762cdaade9d3dca67a9351dd6cfe0aa79fa4570a55a0a0e9e0d1d40038d14, and
the working tree's build of the same views gave that SHA-256 too. Every
other view of the working tree's build equals this run's byte for byte.

7. Further DRC draws
====================

Sign-off's deck runs on 77 of the die's 384 windows in each run, drawn with
a weight for the signal wires that each holds. Ten further draws
(``--only drc --seed 1`` to ``10``, each with its own output folder, four
threads each, at most three side by side, beside and after the
``--release`` run) ran on release 1.3's GDS in the working tree, whose
bytes equal this run's. ``make spare-drc-draws`` joined them with the
default draw of the ``--release`` run (``flow/drc_windows.py``, which reads
what each window holds from the final DEF and fails on a name prefix that
no instance has). The draws are given in the following table.

==========================  =======  ========  ===========  ==========
Draw                        Verdict  Markers   New windows  Covered
                                                            together
==========================  =======  ========  ===========  ==========
default (``--release``)     pass     0         77           77
``--seed 1``                pass     0         35           112
``--seed 2``                pass     0         19           131
``--seed 3``                pass     0         15           146
``--seed 4``                pass     0         8            154
``--seed 5``                pass     0         11           165
``--seed 6``                pass     0         13           178
``--seed 7``                pass     0         7            185
``--seed 8``                pass     0         5            190
``--seed 9``                pass     0         8            198
``--seed 10``               pass     0         6            204
==========================  =======  ========  ===========  ==========

No draw found a marker outside the rules that stock blocks also break (12
to 14 rules, 108,615 to 117,008 such markers a draw). 204 of the 384
windows were checked at least once, and 180 never were. What each window
holds is given in the following table.

==========================  ===========  =======
Window holds                Not reached  Reached
==========================  ===========  =======
SRAM interior only          31           11
an SRAM edge                99           75
straps and fill only        21           1
signal wires                29           117
(any of these) spare cells  42           94
==========================  ===========  =======

Most windows never reached lie on the SRAMs, whose layout is a black box in
the GDS, or hold only straps and filler cells. The 29 wired windows never
reached hold from 3 to 776 wire points each (median 102): 19 lie in the
three westmost columns (the west pins and the pin channel of the first
SRAMs), 9 in the east strip at x = 136.5 um and beyond (the holding queue
and the east pins), and one at x = 107.2 to 117.0 um, y = 136.7 to
146.5 um. 42 of the 180 unreached windows hold spare cells, 14 of them
with signal wires. They stay unchecked. The later draws added 5 to 19
windows each.
