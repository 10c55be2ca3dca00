.. ===========================================================================
.. r14_liberty_convention.rst  Derated timing model pairs of the r13 layout
.. ===========================================================================

==========================================
r14 Derated timing model pairs
==========================================

The release models (r13) held the block's 5% derates in their setup and hold
arcs but not in their clock-to-output arcs, so a chip had to derate one kind
of arc of the instance and not the other. Their check missed on one port,
axi_arvalid setup at SS, 12.3 ps pessimistic. This run settles the derate
convention of the models and moves their writing from the router's timer to
OpenSTA. Every figure comes from the r13 database (layout of 6fc8b3d, with
the release SPEF), with ``make views-timing``, ``make views-liberty-check``
and ``make views-liberty-check-case``.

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
0.05 (C + D), so no derate on the instance can restore both. The r13 model
with its clock-to-output and clock tree path tables scaled by hand to the
derates, and the instance at 1.0, gave r13's figures, within 1.54 ps at
every interface of func SS.

2 Convention and writer
=======================

Every arc now carries the block's derates, and each mode and corner is
written as a pair: a late model for max analysis and an early one for min
analysis, with no derate on the instance. The router's timer times cell
``_76086_`` (OA33x2) on axi_arvalid's worst path at 91.95 ps, where OpenSTA
and the cell's own tables give 80.5 ps, which put 11.6 ps too much into
that arc and 4.6 to 11.1 ps into 19 others (tools/README.rst, section 7).
OpenSTA's writer matched flat timing within 0.5 ps on 912 of 964 arcs, so it
writes the models now.

OpenSTA's writer leaves out set_timing_derate. Written with the sign-off
derates set globally, on every instance and library cell, and on every net,
the func SS model was equal to the derate-free one arc for arc. The derates
therefore come from copies of the corner's cell libraries with cell_rise
and cell_fall scaled (``make liberty-derates``), read with ``-max`` at 1.05
and ``-min`` at 0.95 (memories 1.10 and 0.90). The setup and hold arcs then
hold each path derated as sign-off times it. The writer gives each output
the longest path from its clock, so a second session reads the early copies
alone for the early clock-to-output arcs, and liberty_model_pair.py joins
the two. Net delays are not derated by the copies. In a trial session with
the copies and no derate, axi_awready's latest output arrival read
338.65 ps, against 339.21 ps with sign-off's derates.

3 Results
=========

The worst difference of each mode and corner, model slack less flat slack,
is given below in ps, with that of axi_arvalid's setup. Positive figures
are optimistic. The pair's check failed on 670 port figures and one
interface figure.

======= ======= ================ ================ ============ ============ ============
Mode    Corner  Worst interface  Worst interface  axi_arvalid  axi_arvalid  Ports over
                derate-free      pair             setup r13    setup pair   10 ps, pair
======= ======= ================ ================ ============ ============ ============
func    SS      +12.87 scan hold +9.19 phy setup  -12.29       +3.89        332
func    TT      +9.81 pix setup  +4.89 phy setup  -8.82        +3.23        3
func    FF      +8.03 pix setup  +2.98 scan setup -6.64        +2.81        0
shift   SS      +12.75 pix setup +11.10 scan setup -12.28      +3.89        332
shift   TT      +9.80 pix setup  +7.44 scan hold  -8.82        +3.23        3
shift   FF      +8.03 pix setup  +5.88 scan hold  -6.64        +2.81        0
======= ======= ================ ================ ============ ============ ============

At SS the misses are 233 output setup, 59 input setup and 40 output hold
figures, all optimistic. The worst port is pix_valid hold, 16.13 ps at SS.

.. code-block:: text

   MISS func SS: axi_arready setup: model 850.60, flat 840.25 ps, beyond 10.0 ps
   MISS func SS: desc_data[0] setup: model 356.12, flat 345.22 ps, beyond 10.0 ps
   MISS ... and 631 more
   FAIL: 671 differences, missing figures or failed sessions

Two causes were found. OpenSTA writes scalar setup and hold arcs and
clock-to-output tables on the output load only, at the zero slew of the
view constraints, which leave the drivers out because a driving cell would
be counted into every arc. The harness drives every port with the
constraints' BUFx4, so the clock tree's first stage is slower than the
model holds, and the clock-to-output arcs read about 10 ps short at SS. The
early clock-to-output arcs follow the longest path at the early derate, so
pix_valid, whose shortest path is another one, reads 16.1 ps optimistic on
hold.

4 Bad case
==========

The check lists missing arcs and figures ahead of differences, so that the
bad case shows its message when many ports differ.

.. code-block:: text

   case: setup_rising arc of phy_lane0_data[5] against lane_clk0 removed from a copy of the func SS model (10 lines)
   MISS func SS: phy_lane0_data[5]: no setup arc against lane_clk0
   MISS func SS: phy_lane0_data[5] setup: no figure from the model
   PASS: the bad case failed as expected

5 Not checked
=============

Net delays are not derated in the models, and their share was measured
on one output only. Writing the arcs at the drivers' slew was not tried.
The clock tree path, pulse width and period tables are not compared with
the flat block. No chip-level timing was run with the models.
