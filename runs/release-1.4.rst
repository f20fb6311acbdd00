.. ==========================================================================
.. release-1.4.rst
.. Release run of version 1.4
.. ==========================================================================

====================================================================
release-1.4: make signoff on five releases and release 1.4's bars
====================================================================

1. Runs
=======

Commit 7919dc5 was cloned into an empty folder with an empty build folder
and an empty home folder, and ``make signoff SIGNOFF_ARGS="-j 4"
SIGNOFF_METAL_ARGS="--record"`` was started there at 15:31 and ran to its
end without a stop, on that commit alone. It rebuilt release 1.0, the ECO
of release 1.1 on it, the 1.25 GHz grade, release 1.3 and the metal-only
change of release 1.4 on release 1.3's final database one after another,
then ran the sign-off command whole on the five configurations in three
lanes side by side (1.0 then 1.1, 1.2 then 1.3, 1.4), four threads each,
beside the project's own checks of the five releases in turn. Release
1.4's figures were written to ``runs/signoff.csv``. The run took
82 min 53 s (4,973 s), exit 0. The layouts took 11 minutes of it.

Its final DEFs and GDS files are given in the following table.

=======  ==================================================================  ==================================================================  ==========================
Release  Final DEF, SHA-256                                                  GDS, SHA-256                                                        DEF against
=======  ==================================================================  ==================================================================  ==========================
1.0      c60bcf31c382d54981ced779f3a17b0eb168fc39b49ebe59df732bfb484fc034    7ab3708667d9283894327a6e844fbdc929f79a2e26394587516e77511b740ed1    release 1.0, byte for byte
1.1      9737dab7f868d2b465503b1475ae24c8ef987510fc1372760835652f3cdffa52    101071107e82a0c519b9f812047de1e9f8439bdc55a541bec7b69adb70dfa299    release 1.1, byte for byte
1.2      8aa8bbc1fa281998c6bed66b31be29f20f1ff51a1ad2935e19629c3082b9c8fb    5daba5dec1b1176bdec26ea774b44ca2d12bf4322f4eb4285369e15e2ec608fd    release 1.2, byte for byte
1.3      eed9fbb33594fda682b7224d01b6345f9e545d75c434cf0e8454fb6094aab6e1    761310f8f2c782e2f516c779041df158d39ea53ac508e06b765bfe13e90dd403    release 1.3, byte for byte
1.4      242aa8e33aaf4dfe5627d54c9c39c6299e9ca22f27edfacccdd010b19b20dc74    c9130dcbe258aa46eb4a06504bf10c2d5b459bb6b85bd7bda35c32d70755f970    working tree, byte for byte
=======  ==================================================================  ==================================================================  ==========================

The final DEF of release 1.3 is the one whose SHA-256 release 1.3's record
gives, and ``make metal-start`` checked it before the first stage of
release 1.4. The layout of release 1.4 in the working tree, on which the
plan's paths, the further DRC draws and the review were made, equals this
run's byte for byte in its DEF and GDS.
The GDS files of releases 1.0 to 1.3 equal those of run release-1.3 byte
for byte.

2. Verdicts
===========

The whole runs of ``make signoff`` gave the following verdicts.

.. code-block:: text

   SIGNOFF PASS catamaran_enc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS catamaran_enc_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS catamaran_enc_1250mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS catamaran_enc_spare: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF OPEN catamaran_enc_metal (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, record
   signoff: base exit 0, eco exit 0, grade exit 0, spare exit 0, metal exit 0
   signoff: base-checks exit 0, eco-checks exit 0, grade-checks exit 0, spare-checks exit 0, metal-checks exit 0

Releases 1.0 to 1.3 are signed off again, their records passing against
``runs/signoff.csv`` unchanged. Release 1.4 is not signed off: its run
ends SIGNOFF OPEN on one item that ``signoff/pending`` lists as a tool
row. Release 1.4's whole run gave the following lines, among others.

.. code-block:: text

   PASS  design       14 of 14 items passed, 108 s
   OPEN  frozen       7 of 8 items passed, 146 s
   PASS  lvs          7 of 7 items passed, 282 s
   PASS  equiv        6 of 6 items passed, 400 s
   PASS  bench        16 of 16 items passed, 734 s
   PASS  slack        36 of 36 items passed, 792 s
   PASS  rtl          6 of 6 items passed, 823 s
   PASS  ir           2 of 2 items passed, 1172 s
   PASS  gatesim      24 of 24 items passed, 1230 s
   PASS  mutants      2 of 2 items passed, 1511 s
   PASS  drc          3 of 3 items passed, 1518 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       4 of 4 items passed, 1442 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared

The frozen check held ports, pins, pin order, outline, clock tree,
placement and base layers to release 1.3's final DEF. The item that stays
open is the M1 layer, where it counted seven new V1 vias (VIA12) of the
changed nets as M1 changes, among them the vias on the spare cells'
inputs and outputs:

.. code-block:: text

   fail layer/M1: 7 changes: _00440_ (VIA12 new at 21.681 125.631), _07829_ (VIA12 new at
     18.117 125.631), _08042_ (VIA12 new at 21.735 125.667), spare_c010_low_net (VIA12 new
     at 19.845 125.739), ttl_bit0_n (VIA12 new at 18.225 125.631) and 2 more

A via's M1 enclosure (18 by 22 nm) lies inside the cell's M1 pin, and the
own GDS comparison (section 5) finds the M1 layer's geometry unchanged, so
the M1 mask is that of release 1.3. The goals bound cells added, removed,
resized and moved to 0 (each 0), nets rerouted to 9 (9) and hold at FF to
at least 5 ps (+10.2 ps); one header per cycle, a latency of at most 10
cycles and the die area passed as well. The faults of the three TTL
mutants (the old condition, TTL 0 sent as 0, TTL 1 sent) each failed the
limits run, and that of finding G1 the slack check. The bench ran its 12
runs; the limits run carries the TTL cases.

At 6ca1390, which adds release 1.4's figures to ``runs/signoff.csv`` and
nothing else, ``signoff run signoff/catamaran_enc_metal.toml --release
-j 8`` judged release 1.4 against the release bars on the same build
(section 9).

The own checks of release 1.4 passed: release 1.3's final DEF against its
SHA-256; the hold floor (10.2 ps against 5.0 ps); the netlist edit (13
endpoints differ from the patched RTL's netlist before the edit, none
after) and its proof (equivalent, scan_en at 0); 143 floorplan, pin,
bump, scan-chain and spare-cell checks on the routed DEF, with the three
used cells connected, failing as it must on a used cell with an open
input; 17 passed in the scan shift through every chain; 5 passed in the
four-state reset; 5 passed in the layout targets (insertion delay 321.6 /
199.9 ps and skew 37.0 / 28.2 ps at SS / FF, SLVT 2.69%, M6 / M7 supply
share 21.4% / 22.8%, nothing on V7 to M9); every port path of the
hand-off SDCs within 1 ps of the committed constraints and 3 of 3 bad
SDCs refused; the reach check (18.2 ps left at the worst endpoint,
``ingress_tag[8]``, after a change through its nearest spare NAND2); the
abstract and the pins equal to release 1.3's; and the GDS comparison with
its bad inputs (section 5).

3. Release 1.3 against release 1.4
==================================

The figures of release 1.3 (run release-1.3) and of release 1.4 (this
run) are given in the following table. Slacks, skew, power, wire length
and IR drop are sign-off's, port slack and insertion delay the layout
tool's on the same layouts (``make port-slack``, the own clock check).
Power is on the bench's workload at TT at 800 ps.

=======================================  ======================  ======================
Figure                                   Release 1.3             Release 1.4
=======================================  ======================  ======================
Setup WNS ``func`` SS / TT / FF          +74.5 / +154.2 /        +60.6 / +154.1 /
                                         +195.3 ps               +195.4 ps
Hold WNS ``func`` SS / TT / FF           +39.3 / +22.7 / +10.2   +39.3 / +22.7 / +10.2
                                         ps                      ps
Setup WNS ``shift`` SS / TT / FF         +2,597.5 / +2,709.2 /   +2,581.8 / +2,699.8 /
                                         +2,765.8 ps             +2,762.2 ps
Hold WNS ``shift`` SS / TT / FF          +39.3 / +22.7 / +10.2   +39.3 / +22.7 / +10.2
                                         ps                      ps
Port slack, ``desc`` inputs, setup SS /  +69.2 / +15.6 ps        +61.1 / +15.6 ps
hold FF
Port slack, ``desc_ready``               +196.2 / +53.4 ps       +196.1 / +53.4 ps
Port slack, ``hdr_ready``                +74.4 / +38.1 ps        +74.4 / +38.1 ps
Port slack, ``hdr`` outputs              +82.9 / +44.1 ps        +82.9 / +44.1 ps
Insertion delay SS / FF (own check)      321.6 / 199.9 ps        321.6 / 199.9 ps
Skew SS / FF (own check), sign-off       37.0 / 28.2 ps, 29.9    37.0 / 28.2 ps, 29.9
skew                                     ps                      ps
Cells, placed / changed                  31,329                  31,329 / 0 added,
                                                                 removed, moved or
                                                                 resized
Spare cells used                         0 of 1,261              3 of 1,261
Nets rerouted                            n/a                     9
Wire length                              383,158 um              383,188 um
Power, of it leakage                     99.95 mW, 1.18 mW       99.95 mW, 1.18 mW
Clock power                              3.49 mW                 3.49 mW
IR drop VDD / VSS                        1.64% / 2.17%           1.64% / 2.17%
=======================================  ======================  ======================

The change costs 13.9 ps of setup at SS on the descriptor input edge in
sign-off (+74.5 to +60.6 ps, ``desc_data[125]`` to ``ingress_tag[8]``) and
8.1 ps at the port group in the layout tool, and 30 um of wire. Nothing
else moved by more than 0.1 ps.

4. Paths through the change
===========================

The worst setup path at SS and hold path at FF through each cell of the
change, in the layout tool's timer on the extracted wires of this layout
(``make metal-paths``), are given below in ps. Sign-off's worst path of
the layout is the first, at +60.6 ps.

.. code-block:: text

   setup at SS
     _25262_/Y (OR4, 22.09, 124.47)           61.1  desc_data[125] -> ingress_tag[8]
     spare_c010_mux/Y (AO22, 21.55, 125.55)   89.9  desc_data[76]  -> ingress_tag[8]
     spare_c010_nor/Y (NOR2, 18.09, 125.55)   61.1  desc_data[125] -> ingress_tag[8]
     spare_c010_invb/Y (INVx2, 20.68, 125.55) 61.1  desc_data[125] -> ingress_tag[8]
   hold at FF
     _25262_/Y                                54.6  desc_data[78]  -> ingress_tag[2]
     spare_c010_mux/Y                         50.6  desc_data[76]  -> ingress_tag[1]
     spare_c010_nor/Y                         50.6  desc_data[76]  -> ingress_tag[1]
     spare_c010_invb/Y                        50.6  desc_data[76]  -> ingress_tag[1]

Before the change, the same OR4 output had +93.0 ps of setup at SS and
+39.9 ps of hold at FF (``make metal-plan-paths`` on release 1.3's final
database). The five worst setup paths at SS in sign-off all end at the
ingress registers, as given below.

.. code-block:: text

   func setup at SS
          60.6  desc_data[125] -> u_ingress.ingress_tag[8]$_DFF_P_
          65.2  desc_data[125] -> u_ingress.ingress_kind[0]$_DFF_P_
          71.4  desc_data[125] -> u_ingress.ingress_tag[2]$_DFF_P_
          73.9  hdr_ready -> u_holdq.g_entry[2].u_entry_gate.u_icg
          75.4  desc_data[125] -> u_ingress.ingress_tag[10]$_DFF_P_

5. Base layers and the GDS comparison
=====================================

``make check-metal-gds`` (``checks/compare_metal_gds.py``) compared the
GDS of release 1.3 and 1.4 layer by layer, flattened, and passed:

.. code-block:: text

   note: M1 (19/0) keeps its geometry, and 23 shapes that differ lie on the changed nets' wiring
   pass: 27 base layers are equal, and V7 M8 V8 M9 V9 are empty
   pass: 12 layers from V1 to M7 differ only on the wiring of 9 changed nets (tolerance 3 nm)

The nine nets whose routing changed are the nine of the plan. The layers
that differ are given in the following table; V5 to M7 are unchanged.

=====  ========  ==========  ==========================
Layer  XOR, um2  XOR shapes  Outside the changed nets
=====  ========  ==========  ==========================
V1     0.0075    23          0
M2     0.2934    37          0
V2     0.0188    58          0
M3     0.4688    31          0
V3     0.0078    18          0
M4     0.3071    10          0
V4     0.0012    2           0
M5     0.1013    1           0
=====  ========  ==========  ==========================

M1 holds 23 shapes that differ, the V1 via pads of the changed nets, but
its geometry is equal (XOR 0). The check failed, as it must, on a copy
with one cell moved by one site (``base layer BOUNDARY (100/0) differs``),
on a copy with one M1 rectangle added (``base layer M1 (19/0) differs``)
and on a missing GDS.

6. Spare cells
==============

The change uses ``spare_c010_mux`` (AO22x1), ``spare_c010_nor`` (NOR2x1)
and ``spare_c010_invb`` (INVx2) of cluster 10, and 1,258 spare cells are
left. ``doc/spare_clusters.rst`` marks them. The picture
``runs/images/catamaran_enc_metal.png`` draws the cells from x = 14 to
27 um and y = 118 to 131 um, the cluster in light red, the three used
cells in red, and the wires of the nine changed nets by layer (M2 blue,
M3 green, M4 orange, M5 violet).

7. Views
========

``make views`` wrote release 1.4's hand-off views in this run. Each equals
the working tree's build byte for byte, the SPEF too, whose ``*DATE`` line
is now empty. Their SHA-256 are given in the following table.

==================================  ==================================================================
View                                SHA-256
==================================  ==================================================================
catamaran_enc.gds                   c9130dcbe258aa46eb4a06504bf10c2d5b459bb6b85bd7bda35c32d70755f970
catamaran_enc.lef                   2c4d38fb46f2f3ab79262a947955c6c20d2876f501ee7142b41231eb5ed63d45
catamaran_enc.v                     b4c368d754ba84be82172b71a9d0675db54ae00dbef0ef25e446f9adec3de18d
catamaran_enc.rcx_patterns.spef     3cb774e03fe5e8ff5b977ab4addb16a0d9460436c948373eb3ebcaa7d0d765b3
catamaran_enc_ss.lib                6a9bb8091775d80de3f512f8c6c21bd70fa36cf1630dc500ade11c91feea9134
catamaran_enc_tt.lib                20b5135031729de414e3b33a2fbde6e777d4e9bbccdb3fec497b0c916531fae1
catamaran_enc_ff.lib                f4c47e328481c10ecd0d2366f0879568dbfbf265a223d8c9f82a676f627f8907
catamaran_enc.func.ss.sdc           6f471168fc60b6150bd47025aa550608f8d6e69ef302015a3c63325577bbdba2
catamaran_enc.func.tt.sdc           2819b3c19ba95f6a435dd2c80a6fd118895cb556a85c8c4a0b8d0944c2e546b0
catamaran_enc.func.ff.sdc           ab75e90f287928715ea8ed807b04a5f993090f18c13b62a1599c4f8f938efae3
catamaran_enc.shift.ss.sdc          4c3e99424a1f643a34188aec8ca4e1fc468956db32ceb92702906ec7956ea777
catamaran_enc.shift.tt.sdc          0883d13e856fce6cf7dc6d07a711f0f118076d6c703a767f89372abeebedb558
catamaran_enc.shift.ff.sdc          b67d20a58cc64ef9522db4ddcc4f532e634588b110b32a864e47e642dcef210b
catamaran_enc_ss.model.sdc          3586d6e9850d570bb2a7fb24c7574a505f84cb569d1c2fbe36eb0c3d9a465d34
catamaran_enc_tt.model.sdc          055a44448636b0f43087e93460c1b9b4a27620b3bd24c3a5c9798ae404bbbec7
catamaran_enc_ff.model.sdc          b7c67c1748a2dca83a4ea4fa5c125c607c1d56fbdbdbe9154e1fe6909f45ac9b
catamaran_enc.scan_chains.txt       0186f695bb28042638882303c0549437902beceafb76902c2b546d517aeee51f
==================================  ==================================================================

The LEF equals release 1.3's (and 1.1's) byte for byte. Each corner's
Liberty model was written in a session of its own.

8. Further DRC draws
====================

Sign-off's deck runs on 77 of the die's 384 windows in each run. The wires
of the nine changed nets lie in four windows (x = 9.7 to 29.2 um, y =
117.2 to 136.7 um). Draws were made on release 1.4's GDS in the working
tree, whose bytes equal this run's (``--only drc``, each with its own
output folder, four threads). Seeds 1 and 2 ran to their end and passed
with no judged marker; seed 2 reached one of the four windows and seed 1
none. Seeds 3 to 6 were started, the windows that each drew were read
from its clipped window files, and each was stopped. Seeds 3 and 5 hold
all four windows between them, so ``make metal-drc-draws`` ran them to
their end and joined them with the default draw of a whole run of the
same layout in the working tree. The draws that the report joins are
given in the following table.

==========================  =======  ========  ===========  ==========
Draw                        Verdict  Markers   New windows  Covered
                                                            together
==========================  =======  ========  ===========  ==========
default (whole run)         pass     0         77           77
``--seed 3``                pass     0         33           110
``--seed 5``                pass     0         20           130
==========================  =======  ========  ===========  ==========

Every window that holds a wire of a changed net was drawn: three by seed
3 and the fourth (x = 19.5 to 29.2 um, y = 126.9 to 136.7 um) by seed 5,
with no judged marker. 254 of the 384 windows were not reached by these
three draws. They hold no changed wire, and the draws of run release-1.3
on the same base layers are given in its record.

9. Release bars
===============

At 6ca1390, on the same build, ``signoff run
signoff/catamaran_enc_metal.toml --release -j 8`` started at 16:55 and
took 25 min 18 s. The release bars take no pending row, so the open M1
item fails there, and the run ended as follows.

.. code-block:: text

   FAIL  frozen       7 of 8 items passed, 153 s
         fail layer/M1: 7 changes: _00440_ (VIA12 new at 21.681 125.631), ...
   PASS  slack        36 of 36 items passed, 156 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       4 of 4 items passed, 734 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_headers_per_cycle=1 bench_latency_cycles=7 synth_cells=24372
     die_area_um2=36549 core_area_um2=35204 cell_area_um2=4688
     wire_length_um=3.8319e+05 power_mw=99.948 period_ns=0.8
     setup_slack_ns=0.060637 hold_slack_ns=0.010229 timed_endpoints=27823
     exceptions=9 excepted_endpoints=34 max_delays_ns=0.8
   SIGNOFF FAIL catamaran_enc_metal (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, levels

Every other item passed, and the record check found the 15 committed
figures of release 1.4 equal to the layout (17 of 17 items). The figures
line is wrapped here. Release 1.4 therefore does not pass its release
bars while the M1 item stands.

10. Run release-1.4b, the frozen M1 item with its exception
===========================================================

The frozen item ``layer/M1`` of run release-1.4 failed because the
configuration froze M1 with no exception, against the plan, which lets V1
change (design review, case L11). Commit bb9c391 names the seven nets that
the item reported under the check's exception, in
``signoff/catamaran_enc_metal.toml``::

    layers = ["M1"]
    except = ["_00440_", "_07829_", "_08042_", "spare_c010_low_net", "ttl_bit0_n", "ttl_expired",
              "ttl_expired_n"]

and adds two planted faults, a new V1 via and a new M1 wire on
``_07647_``, a rerouted net outside the seven. The tool row was removed.

Commit bb9c391 was cloned into an empty folder with an empty build folder
and an empty home folder, and ``make signoff SIGNOFF_ARGS="-j 4"
SIGNOFF_METAL_ARGS="--record"`` ran there from 18:57 to its end without a
stop, in 86 min 58 s, exit 0. The final DEFs of releases 1.0 to 1.4 and
the GDS files of releases 1.3 and 1.4 were byte for byte those of the table
in section 1, and the record left ``runs/signoff.csv`` unchanged. Its
verdict lines::

    base: SIGNOFF PASS catamaran_enc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    eco: SIGNOFF PASS catamaran_enc_eco: 31 passed; not applicable: antenna, rebuilt, levels
    grade: SIGNOFF PASS catamaran_enc_1250mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    spare: SIGNOFF PASS catamaran_enc_spare: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    metal: SIGNOFF PASS catamaran_enc_metal: 30 passed; not applicable: antenna, rebuilt, levels, record
    signoff: base-checks exit 0 ... metal-checks exit 0

Then ``signoff run signoff/catamaran_enc_metal.toml --release -j 4`` ran
on the same build in 47 min 29 s. The command refuses ``--record``
together with ``--release`` ("CI and releases compare figures with the
record; write it in a run of your own"), so the record was written by the
run above. Its frozen and fault lines, from its report::

    PASS  frozen       9 of 9 items passed, 164 s
            pass layer/M1: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: layer/M1: frozen.except allows 7 changes
    PASS  faults       6 of 6 items passed, 1307 s
            pass fault_L11_via_outside_exception: caught by frozen:layer/M1: 1 changes:
                 _07647_ (VIA12 new at 19.989 127.755)
            pass fault_L11_m1_wire_outside_exception: caught by frozen:layer/M1: 1 changes:
                 _07647_ (wire new at 19.953 127.755)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS catamaran_enc_metal: 31 passed; not applicable: antenna, rebuilt, levels

The fault lines are wrapped here. The item ``listed`` shows that each of
the seven excepted names matched a change. Release 1.4 passes its release
bars at commit bb9c391, with the layout of commit 7919dc5.

11. Not checked
===============

- Sign-off's M1 item excepts the seven nets as whole nets, so an M1 wire
  added on one of them would pass it; the own GDS comparison, which holds
  M1 equal whatever the net, covers that case.
- LVS traces metal and vias only, equivalence is proved with scan_en at 0,
  flat timing with a chip was not run, and the SRAM views are typical
  only, as in every release.
- The random-pattern evidence of the netlist edit misses
  ``ingress_tag[10]`` and 194 endpoints; the proof covers them.
- Stored test patterns of release 1.3 no longer match the capture of the
  ingress registers; the project generates none.
