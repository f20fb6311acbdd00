.. ==========================================================================
.. lowpower-3.rst
.. Release 1.6 with the holding-queue gates locked beside hdr_ready
.. ==========================================================================

=====================================================================
lowpower-3: holding-queue gates locked beside the hdr_ready pin
=====================================================================

1. Cause
========

In run lowpower-2 the three holding-queue entry gates were placed beside
the ``hdr_ready`` pin before the clock tree, and a later step of the tree
stage took them back to within 1 um of their registers' centre, so
the edge kept release 1.5's structure (+63.5 ps against +62.8 ps).

2. Changes
==========

Run lowpower-2 with the gates locked once legalized beside the pin, so
that no later step moves them (a change of ``flow/cts.tcl`` that was
taken back after this run).

3. Result
=========

The tree stage stopped. With the gates 142 um north of their registers,
the tree builder balanced every register against the long gated branches,
and the tree came out over the 350 ps limit of section 6.3 of the
Catamaran-ENC specification::

    cts: 3 clock gates stand beside the hdr_ready pin
    cts: 6111 registers, mean arrival 367.9 ps at the slow corner
    8_cts_tree: slow latency 381.3 ps, skew 41.6 ps; fast latency 254.4 ps, skew 43.6 ps

The legalization after the hold repair then left one locked gate
(``u_holdq.g_entry[1].u_entry_gate.u_icg``) without the site that the
placement padding keeps beside every cell, and the stage's placement
check failed.

A gate beside the pin cannot gain in any case: its own clock pin, where
the gating check is timed, arrives earlier by as much as the gated branch
grows, and the enables also take the queue's own registers, whose paths
grow by the same distance. Run lowpower-4 left the gates at their
registers.
