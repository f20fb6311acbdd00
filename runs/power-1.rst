.. ==========================================================================
.. power-1.rst
.. Workload power of release 1.5 by class and unit
.. ==========================================================================

================================================
power-1: workload power of release 1.5 by unit
================================================

1. Run
======

Sign-off's power check alone on release 1.5's final layout (DEF
14be9293..., the layout of run release-1.5b), in the working build::

    signoff run signoff/catamaran_enc_compact.toml --only power --out build/so_power15 -j 4

The check ran the bench's workload on the final netlist, annotated 100%
of 139,894 pins and passed with 100.23 mW at TT, the figure of run
release-1.5b. ``make compact-power-breakdown POWER_SIGNOFF=build/so_power15``
then wrote ``runs/power/power-1.txt`` from its instance table, its
activity and the final netlist.

2. Findings
===========

The macro figure of 77.58 mW holds the fixed 45.0 mW of the nine SRAMs
and 32.58 mW that their Liberty model states, 3.36 mW of it for each
SRAM's clock pin, charged on every edge whatever the chip enable. The
logic's own power is 22.65 mW::

    instances (sum)               55.233
    SRAM model (Liberty)          32.579   9 instances
    SRAM fixed figure             45.000   power_mw less the instances
    logic (no SRAM)               22.654

Every pipeline gate is open in 99.3% of the workload's cycles, so the
flip-flops' 10.37 mW is spent on data that changes in almost every
cycle. 2,217 flip-flops never toggle, at 1.21 mW, 1,312 of them in the
two holding-queue entries that the workload never opens. The ECO stage's
872 hold buffers take 0.078 mW.

The figures are used in the Catamaran-ENC specification, sections 19.2
to 19.5. They rest on the SRAM's typical-only model and are estimates.
