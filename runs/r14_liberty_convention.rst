.. ===========================================================================
.. r14_liberty_convention.rst  Derated timing model pairs of the r13 layout
.. ===========================================================================

==========================================
r14 Derated timing model pairs
==========================================

The release models (r13) held the block's 5% derates in their setup and hold
arcs but not in their clock-to-output arcs and clock tree paths, so a chip
had to derate one kind of arc of the instance and not the other. Their check
missed on one port, axi_arvalid setup at SS, 12.3 ps pessimistic. This run
settles one derate convention for every arc and looks again at that port.
Every figure comes from the r13 database (layout of 6fc8b3d, with the
release SPEF), with ``make views-timing``, ``make views-liberty-check`` and
``make views-liberty-check-case``.

1 Derate-free models, rejected
==============================

The models were first written with every derate removed, and the check's
harness set the block's derates on the instance as a chip would (cell delay
0.95 and 1.05, late check derate 1.05). This read optimistic at every
corner, up to 12.9 ps at an interface and 19.8 ps at a port at SS, and the
check failed on 902 figures. A check arc holds a data path D and a clock
path C inside the block in one value, and sign-off derates them in opposite
directions. Against the flat setup of 1.05 D - 0.95 C + S, the derated arc
1.05 (D - C + S) falls short by 0.10 C - 0.05 S, and a hold arc by
0.05 (C + D), so no derate on the instance can restore both.

2 OpenSTA's writer, rejected
============================

The writer's timer times cell ``_76086_`` (OA33x2) on axi_arvalid's worst
path at 91.95 ps, where OpenSTA and the cell's own tables give 80.5 ps
(tools/README.rst, section 7). OpenSTA's own writer matched flat timing
within 0.5 ps on 912 of 964 setup and hold arcs, so it was tried in its
place. It leaves out every set_timing_derate, so the derates came from
copies of the cell libraries with scaled delay tables, and it writes scalar
arcs at the zero port slew of the view constraints and one clock-to-output
table from the longest path only. Its pair missed on 670 port figures and
one interface figure, all optimistic. The worst port was pix_valid hold,
16.1 ps at SS, whose shortest path the early model did not hold, and the
clock-to-output arcs read about 10 ps short at SS, because the harness
drives the clock ports with the constraints' BUFx4.

3 Convention and result
=======================

Every arc now carries the block's derates, and each mode and corner is a
pair: a late model for max analysis and an early one for min analysis, with
no derate on the instance. The model is written as before, with the
derates in its setup and hold arcs, and scripts/liberty_model_pair.py scales
its clock-to-output tables by 1.05 into the late model and by 0.95 into the
early one, and its clock tree paths by 1.05 (maximum) and 0.95 (minimum)
into both. The harness reads the pair with -max and -min and holds the
instance at derate 1.0. The worst differences, model slack less flat slack,
are given below in ps. Positive figures are optimistic.

======= ======= =================== =================== ============
Mode    Corner  Setup, worst        Hold, worst         axi_arvalid
                interface           interface           setup
======= ======= =================== =================== ============
func    SS      -1.40 axi, sb       +1.54 phy_lane      -12.29
func    TT      -1.08 phy_lane      +1.50 phy_lane      -8.82
func    FF      -1.44 axi, sb       +1.41 phy_lane      -6.64
shift   SS      -1.40 axi, sb       +1.54 phy_lane      -12.28
shift   TT      -1.08 phy_lane      +1.50 phy_lane      -8.82
shift   FF      -1.44 axi, sb       +1.42 phy_lane      -6.64
======= ======= =================== =================== ============

.. code-block:: text

   MISS func SS: axi_arvalid setup: model 476.94, flat 489.23 ps, beyond 10.0 ps
   MISS shift SS: axi_arvalid setup: model 3337.97, flat 3350.25 ps, beyond 10.0 ps
   FAIL: 2 differences, missing figures or failed sessions

The figures equal those of r13, because the instance derates of r13's
harness made up exactly the tables that are now scaled. The miss on
axi_arvalid stays, pessimistic, and its cause is the writer's timer on one
cell. It stays open in signoff/pending.

4 Bad case
==========

The check lists missing arcs and figures ahead of differences, so that the
bad case shows its message when many ports differ. It also checks that the
late and early models hold the same cell, ports and area.

.. code-block:: text

   MISS func SS: phy_lane0_data[5]: no setup arc against lane_clk0
   PASS: the bad case failed as expected

5 Not checked
=============

The pulse width and period tables are not compared with the flat block. No
chip-level timing was run with the models. OpenSTA's writer was not tried
with input transitions set at the drivers' slew.
