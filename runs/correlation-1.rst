.. ==========================================================================
.. correlation-1.rst
.. Setup and hold of the layout flow against sign-off
.. ==========================================================================

=======================================================
correlation-1: the layout flow's timer against sign-off
=======================================================

1. Comparison
=============

On the routed layout of release 1.1 the final stage read a worst setup
slack of +7.2 ps (SS corner, func mode), while sign-off read +50.9 ps.
Both routed layouts were loaded again as the final stage loads them, and
each endpoint was joined with sign-off's own slack for it. The inputs are
listed in the following table. All files are under ``build/`` of the clean
release 1.1 clone.

=============  ==========================  ===================================
Item           Release 1.0                 Release 1.1
=============  ==========================  ===================================
Layout         ``pnr/final.odb``           ``eco/pnr/final.odb``
Flow SPEF      ``pnr/final.spef``          ``eco/pnr/final.spef``
Sign-off run   ``signoff/catamaran_enc``   ``signoff/catamaran_enc_eco``
=============  ==========================  ===================================

The flow side was timed by ``flow/correlate.tcl`` in the layout tool's
timer, with slow and fast corners loaded together, ``scan_en`` free, the
kit's Liberty files and the SRAM hold check derate of 1.10. Setup was taken
at the slow corner and hold at the fast one, for the 200 worst endpoints of
each. Sign-off's slacks are the ``slack max`` rows of
``timing/func/SS/sta.tsv`` and the ``slack min`` rows of
``timing/func/FF/sta.tsv``, timed by OpenROAD's OpenSTA on sign-off's own
extraction (``parasitics/SS.spef`` and ``FF.spef``, which are the same
file). ``flow/correlate.py`` made the join. A difference is flow minus
sign-off, so a negative one means the flow is pessimistic.

2. Release 1.1 before the fix
=============================

The 20 worst setup endpoints at SS are given in the following table
(slacks in ps).

======================================= ======== ======== =======
Endpoint                                    Flow Sign-off   Diff.
======================================= ======== ======== =======
``u_fixup.fixup_header[412]$_DFF_P_/D``      7.2     55.6   -48.4
``u_fixup.fixup_header[278]$_DFF_P_/D``     11.6     52.8   -41.2
``u_fixup.fixup_header[273]$_DFF_P_/D``     12.9     53.9   -41.0
``u_fixup.fixup_header[460]$_DFF_P_/D``     13.6     52.6   -39.0
``u_fixup.fixup_header[548]$_DFF_P_/D``     14.1     66.6   -52.4
``u_fixup.fixup_header[461]$_DFF_P_/D``     14.4     56.3   -41.9
``u_fixup.fixup_header[417]$_DFF_P_/D``     14.8     63.1   -48.3
``u_fixup.fixup_header[401]$_DFF_P_/D``     15.4     56.1   -40.7
``u_fixup.fixup_header[465]$_DFF_P_/D``     16.0     55.2   -39.2
``u_fixup.fixup_header[356]$_DFF_P_/D``     16.4     50.9   -34.5
``u_fixup.fixup_header[413]$_DFF_P_/D``     16.9     61.4   -44.4
``u_fixup.fixup_header[140]$_DFF_P_/D``     17.5     51.2   -33.7
``u_fixup.fixup_header[591]$_DFF_P_/D``     19.6     61.4   -41.8
``u_fixup.fixup_header[402]$_DFF_P_/D``     20.1     64.5   -44.4
``u_fixup.fixup_header[149]$_DFF_P_/D``     21.5     55.3   -33.9
``u_fixup.fixup_header[512]$_DFF_P_/D``     22.0     57.0   -35.1
``u_fixup.fixup_header[404]$_DFF_P_/D``     22.5     59.3   -36.8
``u_fixup.fixup_header[421]$_DFF_P_/D``     22.5     75.8   -53.3
``u_fixup.fixup_header[357]$_DFF_P_/D``     23.1     66.9   -43.7
``u_fixup.fixup_header[488]$_DFF_P_/D``     23.4     64.8   -41.3
======================================= ======== ======== =======

The 20 worst hold endpoints at FF are given in the following table
(slacks in ps).

================================================ ======== ======== =======
Endpoint                                             Flow Sign-off   Diff.
================================================ ======== ======== =======
``u_template.stage2_nexthop_row[62]$_DFF_P_/SI``      8.4      8.5    -0.1
``u_fixup.fixup_header[78]$_DFF_P_/SI``               8.4      8.5    -0.1
``u_holdq.g_entry[0].data[407]$_DFF_P_/SI``           8.8      8.2    +0.6
``u_holdq.g_entry[0].data[421]$_DFF_P_/SI``           8.8      8.0    +0.8
``u_holdq.g_entry[0].data[413]$_DFF_P_/SI``           9.1      8.4    +0.7
``u_template.stage2_nexthop_row[30]$_DFF_P_/SI``      9.2      9.7    -0.6
``u_fixup.fixup_header[48]$_DFF_P_/SI``               9.2      9.1    +0.1
``u_fixup.fixup_header[570]$_DFF_P_/SI``              9.5     10.3    -0.8
``u_holdq.g_entry[0].data[165]$_DFF_P_/SI``           9.6      8.9    +0.8
``u_holdq.g_entry[0].data[410]$_DFF_P_/SI``           9.7      9.1    +0.6
``u_holdq.g_entry[0].data[443]$_DFF_P_/SI``           9.7      8.9    +0.8
``u_holdq.g_entry[0].data[438]$_DFF_P_/SI``           9.7      8.9    +0.8
``u_holdq.g_entry[0].data[433]$_DFF_P_/SI``           9.7      8.2    +1.5
``u_holdq.g_entry[0].data[465]$_DFF_P_/SI``           9.8      8.9    +0.9
``u_holdq.g_entry[2].data[279]$_DFF_P_/SI``           9.8      9.2    +0.6
``u_holdq.g_entry[0].data[448]$_DFF_P_/SI``           9.8      9.0    +0.8
``u_aligner.aligned_header[549]$_DFF_P_/SI``          9.8      9.1    +0.8
``u_holdq.g_entry[0].data[477]$_DFF_P_/SI``           9.8      8.7    +1.1
``u_holdq.g_entry[0].data[416]$_DFF_P_/SI``           9.9      9.1    +0.8
``u_holdq.g_entry[0].data[229]$_DFF_P_/SI``           9.9      9.3    +0.6
================================================ ======== ======== =======

Over the 200 endpoints of each kind the differences are as follows.

.. code-block:: text

   setup: 200 endpoints, difference max -22.4 ps, mean -38.1 ps, min -57.6 ps
   hold:  200 endpoints, difference max  +2.3 ps, mean  +0.5 ps, min  -4.0 ps

Release 1.0 gave setup -18.4 ps on average (from +0.8 to -43.8 ps) and hold
+0.6 ps (from +2.3 to -1.8 ps), with 198 of its 200 hold endpoints found in
sign-off.

3. Factors
==========

One factor at a time was changed from the flow's loading toward sign-off's.
The mean shift of the setup and hold differences over the 200 endpoints is
given in the following table, with the largest shift of one endpoint in
parentheses (ps).

==============================================  ================  ================  ===============  ===============
Factor                                          1.1 setup         1.0 setup         1.1 hold         1.0 hold
==============================================  ================  ================  ===============  ===============
SPEF (flow's extraction to sign-off's)          36.0 (48)         5.5 (18)          0.8 (4)          0.8 (2)
Tied gate inputs timed one by one               2.1 (14.6)        1.2 (14)          0                0
Port budgets by reference pin (ports only)      none in 200       19 to 28          0                0
SRAM hold check derate 1.10 taken off           0                 0                 0.3 (3.3)        0.1 (2.8)
``scan_en`` held at 0 instead of free           0                 0                 0                0
One corner loaded instead of two                0                 0.3               0                0
Sign-off's edited SEQ libraries                 0                 0                 0                0
SPEF read before the SDC as well                0                 0.3 to 0.8        0                0
==============================================  ================  ================  ===============  ===============

The parasitics are the main cause. The flow's own extraction of the 1.1
layout holds 70.3 pF of wire capacitance against 62.2 pF in sign-off's
(median +21 % by net, with less coupling and more grounded capacitance),
while the resistance is within 2 %. OpenSTA run on sign-off's loading with
the flow's ``final.spef`` read +7.4 ps at ``u_fixup.fixup_header[412]``,
where the flow reads +7.2 ps, so the two timers agree once they share the
parasitics. Extraction options (context depth, coupling reach and
threshold, V0 resistance and the engine versions) were tried and none
moved the capacitance toward sign-off's.

The worst path to ``u_fixup.fixup_header[406]$_DFF_P_/D`` showed the
second cause. Gate ``_34779_`` (OA33x2) has its three A inputs on one net.
The layout tool's timer takes them as switching together and gives the arc
A3 to Y 122.7 ps, where OpenSTA gives 108.7 ps at the same slew and load.

.. code-block:: text

   flow:      8    7.4   62.1  122.7  768.7 v _34779_/Y (OA33x2_ASAP7_75t_R)
   sign-off:  8  7.4345 0.0607 0.1087 0.7549 v _34779_/Y (OA33x2_ASAP7_75t_R)

The third cause only reaches ports, and in release 1.0 they are among the
200 worst. For an output delay with ``-reference_pin`` the layout tool's
timer takes the reference pin's early clock arrival and then gives back
reconvergence pessimism, while OpenSTA takes the late arrival with none.
At ``hdr_data[0]`` the flow required 1240.4 + 19.0 ps and sign-off 1285.9
ps, which is the 26.5 ps difference seen on every port. The register
chosen by ``at_mean_arrival`` also differs with the loading, by a few ps.
Clock paths, uncertainty and the reconvergence pessimism of register paths
were the same in both (24.2 ps on the worst path of each).

The flow keeps the SRAM hold check derate by design, so hold at the SRAM
inputs stays up to 5 ps below sign-off. The SDC that sign-off wrote
(``effective.sdc``) differs from the flow's only in the case analysis on
``scan_en`` and its false paths, which moved none of the endpoints.

4. Fix
======

The setting ``signoff_timing`` makes the flow time a routed layout as
sign-off does. The routed stages then write the DEF and extract it in
OpenROAD (``flow/extract.tcl``), with the kit's extraction rules and the
via resistances that sign-off sets, and ``read_timing`` has the layout
tool time the inputs of a gate that carry one signal one by one (a command
of the layout tool's own, in its hook file). Releases 1.0 and 1.1 keep the
setting off and rebuild byte for byte. The 1.25 GHz speed grade sets it.

With the layout tool's timer on sign-off's parasitics and the inputs timed
one by one, the difference over the 200 endpoints was as given in the
following table (ps). The extraction part of the fix is then the same
file as sign-off's, so these rows are the band of the fixed flow on
releases 1.0 and 1.1.

=========  ==========================  =====================  =====================
Release    Paths                       Setup at SS            Hold at FF
=========  ==========================  =====================  =====================
1.1        every endpoint              +0.4 to -0.3           +0.1 to -5.1
1.0        between registers           +0.2 to -0.2           +0.0 to -5.0
1.0        from input ports            +2.5 to +2.3           none in 200
1.0        to output ports             -26.3 to -26.6         none in 200
=========  ==========================  =====================  =====================

The hold rows below zero are the SRAM inputs, whose hold check the flow
raises by 10% on purpose. The output ports stay 26.5 ps pessimistic,
because the two timers treat the reference pin of an output delay
differently and no timing setting was found for it. The input ports read
up to 2.5 ps optimistic, which the grade's hold margin covers.

5. The grade's flow
===================

The fixed flow made the layout of run grade-2 at 800 ps. Its final stage's
view was joined with sign-off's timing of the same layout (``make
grade-correlation``), and the differences over the 200 endpoints of each
kind were as follows.

.. code-block:: text

   setup: 200 endpoints, difference flow - sign-off max +0.3 ps, mean -1.1 ps, min -3.6 ps
   hold:  198 endpoints, difference flow - sign-off max +1.7 ps, mean +0.3 ps, min -0.1 ps

The worst setup endpoints are descriptor inputs into the ingress register,
which the flow reads 3.6 ps pessimistic (+25.5 against +29.0 ps at
``u_ingress.ingress_tag[8]``), and the worst hold endpoints are scan
stitches in the holding queue, read the same by both. The grade was closed
against this flow, whose band is -4 to +0.5 ps on setup and -0.5 to +2 ps
on hold.

6. Runs
=======

Every run used four threads on the clean clone of release 1.1, with the
environment of ``flow/pnr.mk``. ``flow/correlate.tcl`` takes the layout and
its parasitics from ``PNR_CORRELATE_DB`` and ``PNR_CORRELATE_SPEF``, and one
further ``PNR_CORRELATE_*`` variable for each factor (``SPEF_FAST``,
``SCAN_EN=held``, ``CORNERS=slow`` or ``fast``, ``LIBERTY``,
``SRAM_CHECK=none``, ``SPEF_FIRST=1``). ``flow/correlate.py`` joins its
list with sign-off's ``sta.tsv`` tables. ``make correlation`` runs both on
a final layout and the sign-off run of the same configuration.

The OpenSTA cross-check ran sign-off's own ``sta.tcl`` in OpenROAD with
the flow's SPEF and a path report in place of the fact table. Sections 2
to 4 read the finished sign-off runs of releases 1.0 and 1.1, and section 5
read the sign-off run of grade-2's layout (``--only
slack,electrical,clocks,sdc``). Shift mode and the TT corner were not
compared.
