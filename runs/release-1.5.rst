.. ==========================================================================
.. release-1.5.rst
.. Release runs of version 1.5
.. ==========================================================================

=======================================================================
release-1.5: make signoff on six releases, release 1.5 signed off
=======================================================================

1. Runs
=======

Commit 087c29e was cloned into an empty folder with an empty build folder
and an empty home folder, and ``make signoff SIGNOFF_ARGS="-j 4"
SIGNOFF_COMPACT_ARGS="--record"`` was started there at 02:32 and ran to
its end without a stop, on that commit alone (run release-1.5b). It
rebuilt the six releases one after another, release 1.5 from its own
synthesis, then ran the sign-off command whole on the six configurations
in three lanes side by side (1.0 then 1.1, 1.2 then 1.3, 1.4 then 1.5),
four threads each, beside the own checks of the six releases in turn.
Release 1.5's figures were written to ``runs/signoff.csv``. The run took
104 min 47 s (6,287 s), exit 0. The layouts took 10 minutes of it.

Its final DEFs are given in the following table. Releases 1.0 to 1.4 are
byte for byte those of their records, and release 1.5's DEF is that of run
compact-12 in the working tree.

=======  ==================================================================  ==========================
Release  Final DEF, SHA-256                                                  DEF against
=======  ==================================================================  ==========================
1.0      c60bcf31c382d54981ced779f3a17b0eb168fc39b49ebe59df732bfb484fc034    release 1.0, byte for byte
1.1      9737dab7f868d2b465503b1475ae24c8ef987510fc1372760835652f3cdffa52    release 1.1, byte for byte
1.2      8aa8bbc1fa281998c6bed66b31be29f20f1ff51a1ad2935e19629c3082b9c8fb    release 1.2, byte for byte
1.3      eed9fbb33594fda682b7224d01b6345f9e545d75c434cf0e8454fb6094aab6e1    release 1.3, byte for byte
1.4      242aa8e33aaf4dfe5627d54c9c39c6299e9ca22f27edfacccdd010b19b20dc74    release 1.4, byte for byte
1.5      14be9293d76803466fab38ac58ee17c143aaa424dbeb007f324ec3488d6d8ae2    run compact-12, byte for byte
=======  ==================================================================  ==========================

An earlier run of the six releases, release-1.5 at commit b7e9751 with
the layout of run compact-9, is summarized in section 8.

2. Verdicts
===========

The verdict lines of the run::

    base: SIGNOFF PASS catamaran_enc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    eco: SIGNOFF PASS catamaran_enc_eco: 31 passed; not applicable: antenna, rebuilt, levels
    grade: SIGNOFF PASS catamaran_enc_1250mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    spare: SIGNOFF PASS catamaran_enc_spare: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    metal: SIGNOFF PASS catamaran_enc_metal: 31 passed; not applicable: antenna, rebuilt, levels
    compact: SIGNOFF PASS catamaran_enc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    signoff: base exit 0 ... compact exit 0
    signoff: base-checks exit 0 ... compact-checks exit 0

The sign-off command passes all six configurations, release 1.5's faults
G1 and T1 to T3 included, and the own checks of all six releases pass.
Release 1.5's item ``record`` is not applicable in this run because
``--record`` wrote its figures (cell area 4,790.73 um2, setup +63.6 ps,
hold +12.8 ps, power 100.23 mW, wire length 373,308 um) to
``runs/signoff.csv`` instead of comparing them.

Then ``signoff run signoff/catamaran_enc_compact.toml --release -j 4``
ran on the same build, with an empty home folder, in 40 min 59 s (2,459
s), exit 0. The command refuses ``--record`` together with
``--release``, so release 1.5's figures come from the run above, and this
run compared them with the record. Its closing lines, from its report::

    PASS  drc          3 of 3 items passed, 1299 s
            note: the deck ran on 66 of the die's 330 windows; --seed draws others
    PASS  faults       4 of 4 items passed, 1152 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS catamaran_enc_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each planted fault was caught: G1 (the header input budget) by setup at
SS, 36.4 ps short from ``hdr_ready`` to a holding-queue clock gate, and
the TTL mutants T1, T2 and T3 by the bench's limits test. Release 1.5
passes its release bars at commit 087c29e.

3. Release 1.4 against release 1.5
==================================

The figures of release 1.4 (run release-1.4b) and of release 1.5 (run
release-1.5b) are given in the following table. Slacks, skew, power, wire
length and IR drop are sign-off's; port slack, insertion delay, overflow
and track shares are the layout tool's and the own checks' on the same
layouts. Power is on the bench's workload at TT at 800 ps.

=======================================  ======================  ======================
Figure                                   Release 1.4             Release 1.5
=======================================  ======================  ======================
Die                                      155.952 x 234.360 um,   143.910 x 214.920 um,
                                         36,548.9 um2            30,929.1 um2 (-15.4%)
Core                                     153.036 x 230.040 um,   140.994 x 210.600 um,
                                         35,203.5 um2            29,693.3 um2
Utilization, cells and SRAMs             49.9%                   54.8% at the floorplan,
                                                                 58.7% final
Setup WNS ``func`` SS / TT / FF          +60.6 / +154.1 /        +63.6 / +146.1 /
                                         +195.4 ps               +187.6 ps
Hold WNS ``func`` SS / TT / FF           +39.3 / +22.7 / +10.2   +41.5 / +26.1 / +12.8
                                         ps                      ps
Setup WNS ``shift`` SS / TT / FF         +2,581.8 / +2,699.8 /   +2,588.9 / +2,702.7 /
                                         +2,762.2 ps             +2,761.1 ps
Hold WNS ``shift`` SS / TT / FF          +39.3 / +22.7 / +10.2   +41.5 / +26.1 / +12.8
                                         ps                      ps
Port slack, ``desc`` inputs, setup SS /  +61.1 / +15.6 ps        +67.0 / +15.8 ps
hold FF
Port slack, ``desc_ready``               +196.1 / +53.4 ps       +201.7 / +56.3 ps
Port slack, ``hdr_ready``                +74.4 / +38.1 ps        +62.8 / +32.7 ps
Port slack, ``hdr`` outputs              +82.9 / +44.1 ps        +115.8 / +44.1 ps
Insertion delay SS / FF (own check)      321.6 / 199.9 ps        308.4 / 195.3 ps
Skew SS / FF (own check), sign-off       37.0 / 28.2 ps, 29.9    33.7 / 29.9 ps, 25.9
skew                                     ps                      ps
Same-cycle address path, SS (flow)       +110.9 ps (release      +91.8 ps
                                         1.2)
Wire length                              383,188 um              373,308 um
Overflow at global route                 0                       0
M6 / M7 supply share (own check)         21.4% / 22.8%           21.6% / 22.7%
Power, of it leakage                     99.95 mW, 1.18 mW       100.23 mW, 1.19 mW
Clock power                              3.49 mW                 3.59 mW
IR drop VDD / VSS                        1.64% / 2.17%           1.79% / 1.95%
Spare cells                              1,261 (97 clusters)     1,430 (110 clusters)
Cell area (sign-off)                     4,688.0 um2             4,790.7 um2
=======================================  ======================  ======================

The compact outline shortens the wires by 3% and keeps every edge's
setup within a few ps of release 1.4, the descriptor inputs 6 ps better.
``hdr_ready`` loses 12 ps: its pin is second from the north end of the
east edge, and the holding-queue clock gates that it enables lie in the
south-east corner. The same-cycle address path, from next-hop bank 0's
read data to template bank 1's address, keeps +91.8 ps, 46 ps less than
in run compact-9. Run compact-9's spare stage put no cluster into the pin
channels along the south edge, where this path turns; the paths were not
compared cell by cell, so that cause is not shown.

4. Worst paths
==============

The worst setup paths at SS in the layout tool's stage report on the
final database (``make compact-stage-slack``) are given in the following
table, one for each pipeline edge of the tightest five.

==================  ==========  ====================================================================
Edge                WNS         Worst endpoint, start point
==================  ==========  ====================================================================
holding queue       +62.8 ps    ``u_holdq.g_entry[2].u_entry_gate.u_icg/ENA`` from ``hdr_ready``
ingress             +67.0 ps    ``u_ingress.ingress_tag[10]`` D from ``desc_data[126]``
template SRAM       +91.6 ps    ``template_bank1`` address from ``nexthop_bank0`` read data
fixup               +109.2 ps   ``u_fixup.fixup_header[469]`` D from ``u_merge.merge_checksum_sum[1]``
merge               +111.4 ps   ``u_merge.merge_checksum_sum[16]`` D from ``stage3_inner_plus8[0]``
==================  ==========  ====================================================================

The picture of release 1.5 beside release 1.4's outline at the same scale
is ``runs/images/catamaran_enc_compact.png`` (run compact-12).

5. Own checks
=============

``make compact-checks`` in the run gave exit 0: the hold floor (12.8 ps
at FF, floor 5 ps), the pin files against the integration notes and its
bad input, the timing reach of the spares (11.7 ps left at the worst
endpoint after a change 12.58 um away), the floorplan check with the
compact targets (141 items, the worst register 13.10 um from a cluster)
and its bad inputs (the cases of release 1.3 and the grown die), the scan
shift through all 16 chains, the four-state reset, the clock, SLVT
(6.41%), track and layer targets, the hand-off SDCs against the committed
constraints and their bad inputs, the hold census, the port slack and the
stage slack.

6. Views
========

``make compact-views`` wrote release 1.5's hand-off views in the run's
clone. The folder was then moved aside and ``make views`` wrote them again
on the same build; every file of the two builds is byte for byte the
same. Their SHA-256 are given in the following table.

==================================  ================================================================
View                                SHA-256
==================================  ================================================================
catamaran_enc.func.ff.sdc           460d311629f2018cce6be0653d28858cd581e203a0537ca899f10ca088e51f0e
catamaran_enc.func.ss.sdc           ca0d874bce5870b26fb559631b51f2ac0c6bbdf2c9df3d5db7b11f60407620b5
catamaran_enc.func.tt.sdc           209b6f77e4b002a720aecebd42a7ebec56a19857ce91a2d76dbf045e873ea866
catamaran_enc.gds                   c40b9a356a8f840116ff2d2960be4ab064e9c0589da09937942a140a4e7664ee
catamaran_enc.lef                   b07fbbe7a976b378fba365bff58ceb1f33430c8ddb8341049d68a0e991d8811b
catamaran_enc.rcx_patterns.spef     308d251f58e7c016a431706b0a797223f0c44b7ccb176211c9211723fe14af59
catamaran_enc.scan_chains.txt       93d99a91ead0dcdc67edc44a2b61761475d494874f46bfea0778cc5413cab10f
catamaran_enc.shift.ff.sdc          b74f47dbf973e6f3a597d11e5fb52d82bfe8fde38ccf9bd2f9645952c85b9a45
catamaran_enc.shift.ss.sdc          6068187ddb4ff3c45c847d2a4e60e727ea0e93773ac0affad9c4f19aed8055c7
catamaran_enc.shift.tt.sdc          409030dc1790dbb10de695a167ae22e7c8d93e18116adbd973919de29f147aa2
catamaran_enc.v                     f3f18997c2dac37407b05787c9f571ecb2ffa1324bb86ef71ba623b5720010cc
catamaran_enc_ff.lib                cc77f5ee32efe23f1570747f95ad088126225539e8838e0b2d8d3edae2a5e043
catamaran_enc_ff.model.sdc          0f0ae594127d819d049d30f9b8db6701bf41c316d33162ec4bb8ccb9e70dbfa5
catamaran_enc_ss.lib                7fde6ded8b01ffaf43a8bfff87a58e60a2fcc41c032b40df2de7cbd66d4c4370
catamaran_enc_ss.model.sdc          cc8b639629fd8a00f2863eec90ffe2bb0f604d000d66f77beaedf4a98bf93cbe
catamaran_enc_tt.lib                6d82aebab4289d5a9bc3e407b81dd57407385611338c71a689c1f01f2fc2eeb1
catamaran_enc_tt.model.sdc          911f8b3e2ca3d27603bf9482d117c7708484b6f5037e19caadd6b1b9b56b0379
==================================  ================================================================

The GDS view is release 1.5's final GDS. The timing-model reports beside
the Liberty views repeat as well.

7. Not checked
==============

- The DRC deck ran on the windows that sign-off draws for each run; no
  further draws were made on release 1.5.
- As in every release: LVS is metal only, equivalence is proved with
  ``scan_en`` at 0, flat timing with a chip was not run, and the SRAM
  views are typical only.
- Release 1.5 does not meet the requirements' starting utilization of
  46%, which its die goal excludes (specification, section 18.1; design
  review, case R1).

8. Earlier run release-1.5
==========================

Commit b7e9751 was run the same way before (run release-1.5, 102 min
30 s), with the layout of run compact-9 (final DEF 79101c35...). The
command passed all six configurations, release 1.5 with 29 items and its
faults 4 of 4, and releases 1.0 to 1.4 signed off with their own checks,
but release 1.5's own floorplan check missed the spare reach of 15 um at
three units::

    FAIL: spares: registers of u_aligner within 17.31 um of a cluster (reach 15.0 um)
    FAIL: spares: registers of u_fixup within 16.66 um of a cluster (reach 15.0 um)
    FAIL: spares: registers of u_nexthop within 34.80 um of a cluster (reach 15.0 um)

so ``make signoff`` ended with an error, ``--release`` was not run, and
the views were built once. Its figures were: setup +62.3 / +144.9 /
+185.9 ps and hold +38.8 / +23.0 / +11.3 ps (SS / TT / FF), wire length
358,980 um, power 99.75 mW, IR drop 1.86% / 2.17%, 92 clusters (1,196
spare cells). Runs compact-11 and compact-12 then closed the miss.
