.. ==========================================================================
.. release-1.5.rst
.. Release run of version 1.5
.. ==========================================================================

=====================================================================
release-1.5: make signoff on six releases, release 1.5 not signed off
=====================================================================

1. Runs
=======

Commit b7e9751 was cloned into an empty folder with an empty build folder
and an empty home folder, and ``make signoff SIGNOFF_ARGS="-j 4"
SIGNOFF_COMPACT_ARGS="--record"`` was started there at 22:48 and ran to its
end without a stop, on that commit alone. It rebuilt the six releases one
after another, release 1.5 from its own synthesis, then ran the sign-off
command whole on the six configurations in three lanes side by side (1.0
then 1.1, 1.2 then 1.3, 1.4 then 1.5), four threads each, beside the own
checks of the six releases in turn. Release 1.5's figures were written to
``runs/signoff.csv``. The layouts took 13 minutes. Two earlier starts of
the same run were stopped, one by a full disk and one by a stray kill,
before any sign-off run began.

Its final DEFs are given in the following table. Releases 1.0 to 1.4 are
byte for byte those of their records, and release 1.5's DEF is that of run
compact-9 in the working tree.

=======  ==================================================================  ==========================
Release  Final DEF, SHA-256                                                  DEF against
=======  ==================================================================  ==========================
1.0      c60bcf31c382d54981ced779f3a17b0eb168fc39b49ebe59df732bfb484fc034    release 1.0, byte for byte
1.1      9737dab7f868d2b465503b1475ae24c8ef987510fc1372760835652f3cdffa52    release 1.1, byte for byte
1.2      8aa8bbc1fa281998c6bed66b31be29f20f1ff51a1ad2935e19629c3082b9c8fb    release 1.2, byte for byte
1.3      eed9fbb33594fda682b7224d01b6345f9e545d75c434cf0e8454fb6094aab6e1    release 1.3, byte for byte
1.4      242aa8e33aaf4dfe5627d54c9c39c6299e9ca22f27edfacccdd010b19b20dc74    release 1.4, byte for byte
1.5      79101c352446df1d7cb15b99b0d9b2afdb65a743a9d0f52111aeb126472a5268    run compact-9, byte for byte
=======  ==================================================================  ==========================

2. Verdicts
===========

The verdict lines of the run::

    base: SIGNOFF PASS catamaran_enc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    eco: SIGNOFF PASS catamaran_enc_eco: 31 passed; not applicable: antenna, rebuilt, levels
    grade: SIGNOFF PASS catamaran_enc_1250mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    spare: SIGNOFF PASS catamaran_enc_spare: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    metal: SIGNOFF PASS catamaran_enc_metal: 31 passed; not applicable: antenna, rebuilt, levels
    compact: SIGNOFF PASS catamaran_enc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    signoff: base-checks exit 0 ... metal-checks exit 0
    signoff: compact-checks exit 2

The run took 102 min 30 s. The sign-off command passes all six
configurations, release 1.5's faults G1 and T1 to T3 included (4 of 4).

Releases 1.0 to 1.4 sign off as before, with the own checks of each. Release
1.5's own checks stopped at the floorplan check, on the listed spare-reach
miss (``signoff/pending``)::

    FAIL: spares: registers of u_aligner within 17.31 um of a cluster (reach 15.0 um)
    FAIL: spares: registers of u_fixup within 16.66 um of a cluster (reach 15.0 um)
    FAIL: spares: registers of u_nexthop within 34.80 um of a cluster (reach 15.0 um)
    FAIL: spares: worst register u_nexthop.stage1_bank_select\[0\]\[2\]$_SDFFE_PP0P_ at 34.80 um from a cluster
    137 checks passed, 4 failed

so the run's ``make`` ended with an error, and release 1.5 is not signed
off. The own checks that follow the floorplan check in ``make
compact-checks`` were then run in the same clone, on the same build, by
``make -k`` with their targets: all passed (section 5). ``--release`` was
not run on release 1.5, because its own floorplan check fails.

3. Release 1.4 against release 1.5
==================================

The figures of release 1.4 (run release-1.4b) and of release 1.5 (this
run) are given in the following table. Slacks, skew, power, wire length
and IR drop are sign-off's; port slack, insertion delay, overflow and
track shares are the layout tool's and the own checks' on the same
layouts. Power is on the bench's workload at TT at 800 ps.

=======================================  ======================  ======================
Figure                                   Release 1.4             Release 1.5
=======================================  ======================  ======================
Die                                      155.952 x 234.360 um,   143.910 x 214.920 um,
                                         36,548.9 um2            30,929.1 um2 (-15.4%)
Core                                     153.036 x 230.040 um,   140.994 x 210.600 um,
                                         35,203.5 um2            29,693.3 um2
Utilization, cells and SRAMs             49.9%                   58.5%
Setup WNS ``func`` SS / TT / FF          +60.6 / +154.1 /        +62.3 / +144.9 /
                                         +195.4 ps               +185.9 ps
Hold WNS ``func`` SS / TT / FF           +39.3 / +22.7 / +10.2   +38.8 / +23.0 / +11.3
                                         ps                      ps
Setup WNS ``shift`` SS / TT / FF         +2,581.8 / +2,699.8 /   +2,597.0 / +2,710.7 /
                                         +2,762.2 ps             +2,767.1 ps
Hold WNS ``shift`` SS / TT / FF          +39.3 / +22.7 / +10.2   +38.8 / +23.0 / +11.3
                                         ps                      ps
Port slack, ``desc`` inputs, setup SS /  +61.1 / +15.6 ps        +75.5 / +15.4 ps
hold FF
Port slack, ``desc_ready``               +196.1 / +53.4 ps       +186.3 / +67.8 ps
Port slack, ``hdr_ready``                +74.4 / +38.1 ps        +62.1 / +25.8 ps
Port slack, ``hdr`` outputs              +82.9 / +44.1 ps        +130.8 / +40.0 ps
Insertion delay SS / FF (own check)      321.6 / 199.9 ps        306.2 / 193.0 ps
Skew SS / FF (own check), sign-off       37.0 / 28.2 ps, 29.9    37.9 / 31.6 ps, 28.3
skew                                     ps                      ps
Same-cycle address path, SS (flow)       +110.9 ps (release      +137.9 ps
                                         1.2)
Wire length                              383,188 um              358,980 um
Overflow at global route                 0                       0
M6 / M7 supply share (own check)         21.4% / 22.8%           21.6% / 22.7%
Power, of it leakage                     99.95 mW, 1.18 mW       99.75 mW, 1.18 mW
Clock power                              3.49 mW                 3.41 mW
IR drop VDD / VSS                        1.64% / 2.17%           1.86% / 2.17%
Spare cells                              1,261 (97 clusters)     1,196 (92 clusters)
=======================================  ======================  ======================

The compact outline shortens the wires by 6% and keeps every edge's
setup within a few ps of release 1.4, the descriptor inputs 14 ps better,
because the next-hop row moved west. ``hdr_ready`` loses 12 ps: its pin is
second from the north end of the east edge, and the holding-queue clock
gates that it enables now lie in the south-east corner.

4. Worst paths
==============

The worst setup paths at SS in the layout tool's stage report on the
final database (``make compact-stage-slack``) are given in the following
table, one for each pipeline edge of the tightest five.

==================  ==========  ====================================================================
Edge                WNS         Worst endpoint, start point
==================  ==========  ====================================================================
holding queue       +62.1 ps    ``u_holdq.g_entry[2].u_entry_gate.u_icg/ENA`` from ``hdr_ready``
ingress             +75.5 ps    ``u_ingress.ingress_word[79]`` D from ``desc_data[127]``
fixup               +106.1 ps   ``u_fixup.fixup_header[481]`` D from ``u_merge.merge_fix_ipv6``
template SRAM       +119.6 ps   ``template_bank0`` address from ``stage1_bank_select[3][1]``
merge               +132.1 ps   ``u_merge.merge_checksum_sum[16]`` D from ``stage3_header_gap[0]``
==================  ==========  ====================================================================

The picture of release 1.5 beside release 1.4's outline at the same scale
is ``runs/images/catamaran_enc_compact.png``.

5. Own checks
=============

The own checks of release 1.5 on the final layout gave the following:
the hold floor (``check-compact-hold``), the pin files against the
integration notes and its bad input, the timing reach of the spares
(13.9 ps left at the worst endpoint after a change 7.97 um away), the scan
shift through all 16 chains (374 and 375 flip-flops), the four-state
reset, the clock, SLVT (4.47%), track and layer targets, the hand-off
SDCs against the committed constraints and their three bad inputs, the
hold census, the port slack and the stage slack, all passed. The
floorplan check passed 137 items and failed the four spare-reach items
above, and its bad inputs (the cases of release 1.3 and the grown die)
each failed it as they must in CI.

6. Views
========

``make compact-views`` wrote release 1.5's hand-off views in this run's
clone. Their SHA-256 are given in the following table.

==================================  ==================================================================
View                                SHA-256
==================================  ==================================================================
catamaran_enc.gds                   0e1d6840e773f78681e2fc00779e898d49fe895f71a6aaf3426e60cebf4bfc61
catamaran_enc.lef                   b07fbbe7a976b378fba365bff58ceb1f33430c8ddb8341049d68a0e991d8811b
catamaran_enc.v                     7cc0efd7f7d8228c8efc25b118a60e99e92a9350f013aed23cf7151f644553ff
catamaran_enc.rcx_patterns.spef     ec9b4ffae7b769a276ff05aa9678d4dc6d5b7f6db637e9dc6b6252d57cd99c70
catamaran_enc_ss.lib                079cb9b9005b9c66b4da98db9ee348fe7c3c374128adee73ffc9f22a22e27767
catamaran_enc_tt.lib                abef1cbd3cffed6bedb5e80aa15d6af5190614e6243ff7d180eaf7159f755949
catamaran_enc_ff.lib                ac51ed742ccd5b9e8fe0161106321784a9e70a39104fe9976155c86f0cb270e5
catamaran_enc.func.ss.sdc           c5c5baa67c109b5ea20d20fae2928f3efad206b095cd5c47b01712c91a29904a
catamaran_enc.func.tt.sdc           ffa8c99771159feeaefbb43e15e898009f546c8ec001a623ed94e5abc7e99a35
catamaran_enc.func.ff.sdc           eac09aed9760b0d83daea42f0fac02081c21d35696b12802b915392c235a44f2
catamaran_enc.shift.ss.sdc          a280fc6731bff489eac203c85540b12dd7c3ec0a68888d4157a68fa755f36b7d
catamaran_enc.shift.tt.sdc          934e4190c42d604f1f0946b3bf3a39f6df204283ca0db67802824b8e630cb823
catamaran_enc.shift.ff.sdc          3e46f8d4b96e7593270e1a622d54e0525386c74a6e4e08204c783926270576bc
catamaran_enc_ss.model.sdc          0ff880b613cc09591279a414369387684207fda97167648245e3919fc0884c75
catamaran_enc_tt.model.sdc          bfcdee6f41e6b7373b4b8da71a36d195f5d6247c4e18d2c5ffcf24bc3f95654d
catamaran_enc_ff.model.sdc          3c77752efdca7b2cac232c52984a6ec85daad2acbc4185710127298b67fb7c50
catamaran_enc.scan_chains.txt       b12f47e844563a594243f32597c3afe37f64421ce68ed969ebd98fc4517c95a8
==================================  ==================================================================

The views were made once, in this clone, and were not compared with a
second build.

7. Not checked
==============

- The spare reach of 15 um is missed at three units on the final layout,
  listed in ``signoff/pending``; release 1.5 is not signed off.
- ``--release`` was not run on release 1.5.
- The views of release 1.5 were not built twice to show that they repeat.
- The DRC deck ran on the windows that sign-off draws for one run; no
  further draws were made on release 1.5.
- As in every release: LVS is metal only, equivalence is proved with
  ``scan_en`` at 0, flat timing with a chip was not run, and the SRAM
  views are typical only.
