.. ==========================================================================
.. compact-8.rst
.. Release 1.5 with a routability target of 0.9
.. ==========================================================================

===============================================
compact-8: routability target of 0.9
===============================================

1. Changes
==========

Run compact-6 with the placer's routability target at 0.9 of what the
detailed router can fill, instead of 1.0, so that it swells the cells
where the global routes of runs compact-2 and compact-5 to compact-7
reached 103 to 108%.

2. Result
=========

Global routing ended with no overflow (35,293 tracks at the first routes,
wire length 432,605 um), the tightest area at 104%; the last extra
iteration left 2 tracks over on 2 edges, with no edge short of tracks
(Catamaran-ENC tool log excerpts, section 3).

Setup was +57.3 ps at detailed placement, -79.4 ps after the clock tree
and -44.4 ps after the repair at global routing. The two misses run from
``scan_en`` into the SE pins of the fixup and aligner clock gates, whose
enable tree the scan stitching builds of BUFx4 cells and marks
dont-touch::

    16   67.1  282.4  126.5  517.3 ^ scan_enable_2_0_buffer/Y (BUFx4_ASAP7_75t_R)

Timing repair reported the slew limit still missed at that driver
(Catamaran-ENC tool log excerpts, section 3).

Sign-off holds ``scan_en`` at 0 in the functional mode, but the flow's
view leaves it free for hold repair, and timing repair goes by the worst
end, so it stopped there and left the descriptor inputs at +15.4 ps, the
merge at +18.1 ps and ``hdr_ready`` at +23.3 ps, short of the 70 ps of
section 16.4. The enable tree was built of BUFx8 cells next.
