.. ===========================================================================
.. r14_liberty_convention.rst  Derate-free timing models of the r13 layout
.. ===========================================================================

==========================================
r14 Derate-free timing models
==========================================

The release models (r13) held the block's 5% derates in their setup, hold,
pulse width and period arcs, but not in their clock-to-output arcs and
clock tree paths, so a chip had to derate one kind of arc of the instance
and not the other. The model session now removes every derate just before
the model is written, and the check's harness sets the block's derates on
the model instance as a chip would. The six models were written again from
the r13 database (layout of 6fc8b3d, with the release SPEF) by
``make views-timing``, and ``make views-liberty-check`` and
``make views-liberty-check-case`` ran on them. The check took 7 minutes on
three cores.

1 Change
========

Only the check arcs changed. The clock-to-output arcs and the clock tree
path tables of all six models are equal to r13's, because the writer never
put derates into them. Written with only the memories' own derates set, the
functional SS model was equal to the derate-free one, so no path of an arc
passes a memory. Each session read one corner's libraries, and the view
constraints set no driving cell, where the functional sign-off constraints
read in the same trial session did.

Which instance derates reach which arcs was read from the timer on the
functional SS model, at axi_arvalid. The constraints' derates, which name
no kind, scaled the clock-to-output arc (329.18 to 345.64 ps) but no check.
On the instance, a late check derate of 1.05 scaled the setup arc (322.07 to
338.18 ps) and an early one of 0.95 the hold arc (38.82 to 36.88 ps). The
early one therefore shrinks hold and is not set. The choice was measured on
the functional SS model as given below, as model slack less flat slack
(positive is optimistic). The last row is the r13 model with its
clock-to-output and clock tree path tables scaled by hand (late by 1.05,
early by 0.95), so that every arc holds the derates, and the instance at
1.0.

====================================== ============ ============ ==========
Derates on the instance                Setup, worst Hold, worst  Port figs.
                                       interface    interface    over 10 ps
====================================== ============ ============ ==========
cell delay 0.95 / 1.05                 +37.70       +12.87       414
and cell check late 1.05 (chosen)      +12.75       +12.87       306
and cell check early 1.05 as well      +12.75       +10.69       257
none, every arc derated in the model   -1.40        +1.54        1
====================================== ============ ============ ==========

A check arc holds a data path D and a clock path C inside the block in one
value, and sign-off derates them in opposite directions. Against the flat
setup of 1.05 D - 0.95 C + S, the derated arc 1.05 (D - C + S) falls short
by 0.10 C - 0.05 S, and the hold arc, with no check derate, by 0.05 (C + D).
No single derate on the instance can restore both, so the derate-free
models read optimistic at every corner.

2 Results
=========

The worst interface difference of each mode and corner, the worst of setup
and hold, and that of axi_arvalid's setup are given below, in ps, model
less flat.

======= ======= ================ ================ ============ ============
Mode    Corner  Worst interface  Worst interface  axi_arvalid  axi_arvalid
                r13              r14              setup r13    setup r14
======= ======= ================ ================ ============ ============
func    SS      +1.54 phy hold   +12.87 scan hold -12.29       +1.19
func    TT      +1.50 phy hold   +9.81 pix setup  -8.82        +1.33
func    FF      -1.44 axi setup  +8.03 pix setup  -6.64        +1.40
shift   SS      +1.54 phy hold   +12.75 pix setup -12.28       +1.19
shift   TT      +1.50 phy hold   +9.80 pix setup  -8.82        +1.33
shift   FF      -1.44 axi setup  +8.03 pix setup  -6.64        +1.40
======= ======= ================ ================ ============ ============

The check failed on 892 port figures and 10 interface figures, every one
optimistic, up to +19.84 ps at a port (axi_araddr[3] hold, SS) and
+12.87 ps at an interface. The clock-to-output figures stayed within 0.6 ps.

.. code-block:: text

   MISS func SS: axi_araddr[10] setup: model 312.24, flat 299.24 ps, beyond 10.0 ps
   MISS ... and 862 more
   FAIL: 902 differences, missing figures or failed sessions

3 axi_arvalid
=============

axi_arvalid now reads 1.19 ps optimistic, but only because two errors
cancel. Its flat worst setup path at SS ends at u_regs.axi_rresp[1], and is
split below against the model's setup arc at the harness's slews (clock
31.9 ps, data 32.8 ps). The flat report gives 0.00 ps of clock
reconvergence pessimism on the path.

============================================ ============ ============
Part                                         Derate-free  Sign-off
============================================ ============ ============
data path, port to D                         425.65       446.93
capture clock latency, clock pin to CK       153.64       145.95
setup time                                   37.93        37.93
flat arc, data - clock + setup               309.94       338.91
derate share, data +21.28, clock +7.69                    28.97
model arc, r13 (derated by the writer)                    351.66
model arc, r14                               322.08
model arc, r14, times the check derate 1.05               338.18
============================================ ============ ============

The writer's derate share of the r13 arc, 29.58 ps, equals the flat path's
(28.97 ps) within 0.6 ps, so derates did not cause the r13 miss. The
derate-free arc itself is 12.1 ps too large. At zero slew the writer gives
319.30 ps, where the flat path and OpenSTA's own model writer both give
307.72 ps. The router's timer, which the writer follows, times the OA33x2
stage ``_76086_`` on this path at 91.95 ps against 80.52 ps in OpenSTA and
at most 80.49 ps in its own reading of the cell's tables (tools/README.rst,
section 7). In r14 that pessimism, 12.7 ps once the check derate scales it,
offsets the 13.5 ps of derate that the arc cannot carry.

4 Bad case
==========

The bad case first failed without its message, because the 40 lines shown
held only differences. The check now lists missing arcs and figures first,
and the case then failed as it must.

.. code-block:: text

   MISS func SS: phy_lane0_data[5]: no setup arc against lane_clk0
   MISS func SS: phy_lane0_data[5] setup: no figure from the model
   PASS: the bad case failed as expected

5 Not checked
=============

The instance derates were chosen on the functional SS model alone, and the
model with every arc derated was measured only there. The router's arcs
were compared with OpenSTA's only on that model. The clock tree path, pulse
width and period tables are not compared with the flat block. No chip-level
timing was run with the models.
