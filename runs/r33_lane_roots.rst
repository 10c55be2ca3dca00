.. ===========================================================================
.. r33_lane_roots.rst  Lane-root delay against the PHY inputs' hold cells
.. ===========================================================================

=======================================================
r33 Lane-root delay against the PHY inputs' hold cells
=======================================================

Run r33 rebuilt the base level's clock tree and later stages twice from the
placement of run r32, with the lane-root target of flow/clock_tree.tcl at
70 ps and at 85 ps, and ran the project's clock and hold-cell checks (make
check-clocks check-holdbuf) on each routed layout, and sign-off's slack,
electrical and clocks checks on the layout of 85 ps.

Cause
=====

The hold-cell check reports each class of hold cells against its budget
(specification, section 12.3), but fails only on the total. On run r32's
layout, as on release 1.5's, the PHY inputs took 53.19 um2 against their
40 um2. In shift mode one scan clock drives all six trees, and the tree
script delays each lane tree at its root until its earliest register lies
within a target of the core tree's latest. At 55 ps it placed three or four
BUFx6f at every lane root, which made the lane trees later than the core
tree, and every picosecond of lane insertion is hold delay that the PHY
inputs, timed against the lane clock at the pin, must add.

Results
=======

================ ============= ================ ================ ==============
Lane-root target Lane buffers  PHY inputs hold  All hold cells   scan_clk skew
                                                                 at SS
================ ============= ================ ================ ==============
55 ps (r32)      3, 4, 4, 4    53.19 um2        177.22 um2       61.0 ps
70 ps            2, 2, 3, 3    42.05 um2        168.33 um2       40.8 ps
85 ps            1, 1, 2, 2    34.66 um2        161.36 um2       53.3 ps
================ ============= ================ ================ ==============

At 85 ps every class is within its budget, and the scan clock's skew stays
well under its 80 ps limit at every corner (53.3, 39.9 and 34.0 ps at SS, TT
and FF). Sign-off's checks of that layout::

    PASS  electrical   13 of 13 items passed, 140 s
    PASS  slack        36 of 36 items passed, 140 s
    PASS  clocks       25 of 25 items passed, 403 s

with func setup at SS +45.6 ps and func hold at FF +13.0 ps. The target is
now 85 ps, and the specification's clock-tree section states the lane-root
buffers. The grade was not rebuilt in this run.
