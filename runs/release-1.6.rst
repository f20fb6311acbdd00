.. ==========================================================================
.. release-1.6.rst
.. Release runs of version 1.6
.. ==========================================================================

=========================================================================
release-1.6: make signoff on seven releases, release 1.6 signed off
=========================================================================

1. Runs
=======

Commit 3da3f60 was cloned into an empty folder with an empty build folder
and an empty home folder, and ``make signoff SIGNOFF_ARGS="-j 4"
SIGNOFF_LOWPOWER_ARGS="--record"`` was started there at 07:05 and ran to
its end without a stop, on that commit alone (run release-1.6). It
rebuilt the seven releases one after another, releases 1.5 and 1.6 from
their own syntheses, then ran the sign-off command whole on the seven
configurations in three lanes side by side (1.0, 1.1 then 1.6; 1.2 then
1.3; 1.4 then 1.5), four threads each, beside the own checks of the seven
releases in turn. Release 1.6's figures were written to
``runs/signoff.csv``. The run took 102 min 44 s, exit 0.

Its final DEFs are given in the following table. Releases 1.0 to 1.5 are
byte for byte those of their records, and release 1.6's DEF is that of run
lowpower-2 in the working tree.

=======  ==================================================================  ==========================
Release  Final DEF, SHA-256                                                  DEF against
=======  ==================================================================  ==========================
1.0      c60bcf31c382d54981ced779f3a17b0eb168fc39b49ebe59df732bfb484fc034    release 1.0, byte for byte
1.1      9737dab7f868d2b465503b1475ae24c8ef987510fc1372760835652f3cdffa52    release 1.1, byte for byte
1.2      8aa8bbc1fa281998c6bed66b31be29f20f1ff51a1ad2935e19629c3082b9c8fb    release 1.2, byte for byte
1.3      eed9fbb33594fda682b7224d01b6345f9e545d75c434cf0e8454fb6094aab6e1    release 1.3, byte for byte
1.4      242aa8e33aaf4dfe5627d54c9c39c6299e9ca22f27edfacccdd010b19b20dc74    release 1.4, byte for byte
1.5      14be9293d76803466fab38ac58ee17c143aaa424dbeb007f324ec3488d6d8ae2    release 1.5, byte for byte
1.6      3a4a8a4dec00f568c2d11f037bf9c5b1db4b23137fb05b150c25d30a1eb44eda    run lowpower-2, byte for byte
=======  ==================================================================  ==========================

Release 1.6's final GDS is 27de21a0ab27867c92dcc7b9fff44c680eaeda977031afc290739b41162ec8d6.

2. Verdicts
===========

The verdict lines of the run::

    base: SIGNOFF PASS catamaran_enc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    eco: SIGNOFF PASS catamaran_enc_eco: 31 passed; not applicable: antenna, rebuilt, levels
    grade: SIGNOFF PASS catamaran_enc_1250mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    spare: SIGNOFF PASS catamaran_enc_spare: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    metal: SIGNOFF PASS catamaran_enc_metal: 31 passed; not applicable: antenna, rebuilt, levels
    compact: SIGNOFF PASS catamaran_enc_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    lowpower: SIGNOFF PASS catamaran_enc_lowpower: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    signoff: base exit 0 ... lowpower exit 0
    signoff: base-checks exit 0 ... lowpower-checks exit 0

The sign-off command passes all seven configurations, and the own checks
of all seven releases pass. Release 1.6 passes its power goal (92.02 mW,
at most 94.7 mW) and its hold goal (+9.2 ps at FF, at least 5 ps), and its
seven faults were caught: G1 by setup, the TTL mutants T1 to T3 by the
bench's limits run, and the bank-gate mutants P2 to P4 by the bench's
workload run. Its item ``record`` is not applicable in this run because
``--record`` wrote its figures to ``runs/signoff.csv``.

Then ``signoff run signoff/catamaran_enc_lowpower.toml --release -j 4``
ran on the same build, with an empty home folder, in 37 min 22 s, exit 0.
The command refuses ``--record`` together with ``--release``, so release
1.6's figures come from the run above, and this run compared them with
the record. Its closing lines::

    PASS  drc          3 of 3 items passed, 1102 s
            note: the deck ran on 66 of the die's 330 windows; --seed draws others
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 1138 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS catamaran_enc_lowpower: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each planted fault was caught: G1 (the header input budget) by setup at
SS, 36.8 ps short from ``hdr_ready`` to a holding-queue clock gate, the
TTL mutants T1 to T3 by the bench's limits run, and the bank-gate mutants
P2 to P4 by its workload run. The breakdown of this run's power check by
``flow/power_breakdown.py`` is that of ``runs/power/lowpower-2.txt``,
line for line. Release 1.6 passes its release bars at commit 3da3f60.

3. Release 1.5 against release 1.6
==================================

The figures of release 1.5 (runs release-1.5b and power-1) and of release
1.6 (run release-1.6) are given in the following table. Slacks, skew,
power, wire length, cell area and IR drop are sign-off's; port slack,
insertion delay and the power of the units are the layout tool's, the own
checks' and ``flow/power_breakdown.py``'s on the same layouts. Power is on
the bench's workload at TT at 800 ps, and every power figure rests on the
SRAM's typical-only model and is an estimate.

=======================================  ======================  ======================
Figure                                   Release 1.5             Release 1.6
=======================================  ======================  ======================
Power                                    100.23 mW               92.02 mW
Internal / switching / leakage           42.65 / 11.39 / 1.19    34.57 / 11.27 / 1.18
                                         mW                      mW
Sequential / combinational / clock       10.37 / 8.69 / 3.59 mW  10.37 / 8.58 / 3.44 mW
Macro (fixed 45.00 mW and model)         77.58 mW                69.62 mW
SRAM model, template / next-hop banks    18.43 / 14.15 mW        18.42 / 6.21 mW
Logic's own power                        22.65 mW                22.40 mW
``u_ingress`` / ``u_nexthop``            0.59 / 0.91 mW          0.56 / 0.92 mW
``u_template`` / ``u_merge``             3.59 / 3.08 mW          3.57 / 3.10 mW
``u_fixup`` / ``u_aligner``              3.45 / 3.26 mW          3.35 / 3.29 mW
``u_holdq`` / port buffers               2.60 / 0.92 mW          2.61 / 0.91 mW
Clock tree / hold cells / spares         3.59 / 0.50 / 0.17 mW   3.44 / 0.48 / 0.18 mW
Cells, synthesized / placed              24,381 / 32,537         24,393 / 32,398
Cell area (sign-off)                     4,790.7 um2             4,772.7 um2
Clock gates, flip-flops behind them      15, 5,952 of 6,110      19, 5,952 of 6,111
Hold cells                               3,336                   3,133
Setup WNS ``func`` SS / TT / FF          +63.6 / +146.1 /        +53.4 / +145.4 /
                                         +187.6 ps               +185.5 ps
Hold WNS ``func`` SS / TT / FF           +41.5 / +26.1 / +12.8   +37.6 / +21.5 / +9.2
                                         ps                      ps
Setup WNS ``shift`` SS / TT / FF         +2,588.9 / +2,702.7 /   +2,574.6 / +2,696.9 /
                                         +2,761.1 ps             +2,753.1 ps
Port slack, ``desc`` inputs, setup SS /  +67.0 / +15.8 ps        +53.7 / +26.4 ps
hold FF
Port slack, ``desc_ready``               +201.7 / +56.3 ps       +193.7 / +47.0 ps
Port slack, ``hdr_ready``                +62.8 / +32.7 ps        +63.5 / +39.1 ps
Port slack, ``hdr`` outputs              +115.8 / +44.1 ps       +127.9 / +38.1 ps
Insertion delay SS / FF (own check)      308.4 / 195.3 ps        307.5 / 194.7 ps
Skew SS / FF (own check), sign-off       33.7 / 29.9 ps, 25.9    29.4 / 26.9 ps, 23.9
skew                                     ps                      ps
Same-cycle address path, SS (flow)       +91.8 ps                +111.6 ps
IR drop VDD / VSS                        1.79% / 1.95%           1.88% / 1.85%
Wire length                              373,308 um              366,242 um
SLVT share (own check)                   6.41%                   3.60%
Spare cells                              1,430 (110 clusters)    1,443 (111 clusters)
=======================================  ======================  ======================

The gated next-hop bank clocks take 7.94 mW off the SRAM model's
figure, and the logic's own power falls by 0.25 mW, of which 0.15 mW in
the clock tree. The layout is new from synthesis, so the units' figures
move by a few hundredths of a milliwatt either way. The descriptor
inputs lose 13 ps of setup, with 10.6 ps more hold at FF than release
1.5 gave them (Catamaran-ENC specification, section 19.8), and the
same-cycle address path gains 20 ps. At the tree stage the next-hop row
was hooked 9.2 ps ahead of the registers' mean and the template row
13.8 ps (release 1.5: 4.7 and 19.2 ps), so the path's launch moved
earlier and its capture later.

4. Worst paths
==============

The worst setup paths at SS in the layout tool's stage report on the
final database (``make lowpower-stage-slack``) are given in the following
table, one for each pipeline edge of the tightest five.

==================  ==========  ======================================================================
Edge                WNS         Worst endpoint, start point
==================  ==========  ======================================================================
ingress             +53.7 ps    ``u_ingress.ingress_tag[13]`` D from ``desc_data[121]``
holding queue       +63.5 ps    ``u_holdq.g_entry[2].u_entry_gate.u_icg/ENA`` from ``hdr_ready``
template SRAM       +111.6 ps   ``template_bank4`` address from ``nexthop_bank3`` read data
fixup               +132.8 ps   ``u_fixup.fixup_header[551]`` D from ``u_merge.merge_ip_length[5]``
merge               +133.6 ps   ``u_merge.merge_checksum_sum[16]`` D from ``stage3_inner_plus8[0]``
==================  ==========  ======================================================================

Sign-off's worst setup path at SS is the same descriptor input, +53.4 ps,
and ``hdr_ready`` to the same clock gate has +63.2 ps (release 1.5:
+63.6 ps). The routed layout of release 1.6 is drawn in
``runs/images/catamaran_enc_lowpower.png`` (``make lowpower-image``): the
five template banks along the north edge, the four next-hop banks along
the south edge, the cells between and beside them, and the M5 to M7 grid.

5. Own checks
=============

``make lowpower-checks`` in the run gave exit 0: the hold floor (8.7 ps at
FF in the flow's final view, floor 5 ps), the pin files against the
integration notes and its bad input, the timing reach of the spares (4.9
ps left at the worst endpoint after a change 8.21 um away), the bank-gate
check and its two mutants, the floorplan check with the compact targets
(141 items, the worst register 13.10 um from a cluster, 58.64% final
utilization) and its bad inputs, the scan shift through all 16 chains,
the four-state reset, the clock, SLVT (3.60%), track and layer targets,
the hand-off SDCs against the committed constraints and their bad inputs,
the hold census, the port slack and the stage slack.

6. Views
========

``make lowpower-checks`` wrote release 1.6's hand-off views in the run's
clone. The folder was then moved aside and ``make views`` wrote them again
on the same build; every view of the two builds is byte for byte the
same. Their SHA-256 are given in the following table.

==================================  ================================================================
View                                SHA-256
==================================  ================================================================
catamaran_enc.func.ff.sdc           cc7360f74881e640ecb01a620ddf9d5b6dc2872fd444f51ce60b8cddcb44fc2e
catamaran_enc.func.ss.sdc           61931a4efa18ce9e55de42f0ea1995e2eda42735e9bd9a4bda75f1b7838978f3
catamaran_enc.func.tt.sdc           ddba9d080732851826e8e1148526dbdba4d9465867d117f4680c7a3691491aca
catamaran_enc.gds                   27de21a0ab27867c92dcc7b9fff44c680eaeda977031afc290739b41162ec8d6
catamaran_enc.lef                   b07fbbe7a976b378fba365bff58ceb1f33430c8ddb8341049d68a0e991d8811b
catamaran_enc.rcx_patterns.spef     43d78f7234adc44a493538d0294275d7f1f41474a6ddd3e3b5331d7112cff6e9
catamaran_enc.scan_chains.txt       11fbc3381cc34dde59cbebbbc9095893ed33e99b808c7864af482d00747de463
catamaran_enc.shift.ff.sdc          ec4a0942c407f7cd06eb4e14d19eeae2243c86bb6c4a8f8b90707933cddec567
catamaran_enc.shift.ss.sdc          db452ffb8bc23060aca9c722f9b380dba9b0d82d165c58839327d94469603b52
catamaran_enc.shift.tt.sdc          73ed04e3f686f0aa9f569604df15d25582f867b09745938232acd12f670fc2e7
catamaran_enc.v                     86f54d5d1474c378daf9d561b6c01857dfd329cf656b6fa7bcd4d0886cde3553
catamaran_enc_ff.lib                212b6fc084e4d6689371ce5c97da693f8d6f9bd6506a96328cbdb6a9261c77a7
catamaran_enc_ff.model.sdc          bec3eacffc3808b4a1eb3d8e66c52d84f48b7809f3ad13b3fdf069193085b2ba
catamaran_enc_ss.lib                a27707ef55cd1395d7680ebceb8d80b3004aeebd62c1337756ad362602c607c6
catamaran_enc_ss.model.sdc          9e27b9c2ec9ac2ee193a30fd71d1e9dbf56d9cbb714f3455dbd7217c4d81137c
catamaran_enc_tt.lib                e33ad697a7ea4cd069ccf9f6a28d51edb2f8ae1e7d9fe51af6733f539cb039b1
catamaran_enc_tt.model.sdc          5661145d247a4d85f512a490d197cd1cc2613ea46218014b033a768c9340bd77
==================================  ================================================================

The LEF abstract is release 1.5's byte for byte, since the outline, the
pins and the obstructions are the same. The GDS view is release 1.6's
final GDS, and the timing-model reports beside the Liberty views repeat as
well.

7. Not checked
==============

- The DRC deck ran on the windows that sign-off draws for each run, 66 of
  the die's 330; no further draws were made on release 1.6.
- As in every release: LVS is metal only, equivalence is proved with
  ``scan_en`` at 0, flat timing with a chip was not run, and the SRAM
  views are typical only.
- The power goal is met on the SRAM model's clock energy; the logic's own
  power falls by 1.1% (specification, section 19.8).
- No own check holds the next-hop SRAM clock pins to the 60 ps slew limit
  at TT (design review, case V3).
- Release 1.6 keeps release 1.5's starting utilization of 54.8%, which the
  die goal sets (specification, section 18.1; design review, case R1).
