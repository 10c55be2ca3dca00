.. ===========================================================================
.. r30_barred_masters.rst  Barred masters, scenario SDC and DRC windows
.. ===========================================================================

=================================================
r30 Barred masters, scenario SDC and DRC windows
=================================================

Run r30 rebuilt both levels after the flow was changed to keep the masters
that its cell list bars (DONT_USE_CELLS in flow/config.mk) out of every
repair, wrote the hand-off SDC per scenario, and drew DRC windows on the
rebuilt layouts until every window of both dies had been drawn. The
layouts are those of release run r31 (runs/r31_release.rst).

1 Barred masters
================

scripts/barred_masters.py counts, after each stage, the masters that match
the list (\*x1p\*_ASAP7\*, \*xp\*_ASAP7\*, SDF\*, ICG\*, DFFHQx4_ASAP7\*) and
sorts them into the roles in which the flow places such masters by name:
the scan flip-flops of the scan swap (SDFHx1 to SDFHx3), the RTL's clock
gates (ICGx1), the memory clock gates that the tree script sizes to ICGx2,
delay cells (HB1xp67 to HB4xp67) and fillers. Any other instance is a
fault. The stages read are the synthesized netlist, the DEFs of floorplan,
placement, clock tree, global route, detailed route and power recovery,
and the final netlist. Release run r28's layouts gave the counts below of
instances outside every role, with the masters that each stage added.

============= =========== ================ ======================================================
Stage         pasubio_rx  pasubio_rx_1g25  Added at the grade (base)
============= =========== ================ ======================================================
synthesis     0           0
floorplan     0           3,527            2,294 INVxp33, 496 NOR2xp67, 465 INVxp67,
                                           183 NAND2xp67, 22 NAND2x1p5, 18 NOR2xp67 (SL)
placement     0           1,725            none (placement resized 1,802 of them)
clock tree    9           1,650            5 ICGx8DC (L), 3 ICGx3 (SL), 1 ICGx8DC (SL);
                                           base: 8 ICGx8DC (SL), 1 ICGx3 (SL)
global route  9           1,648            none
detailed      9           1,648            none
power         9           1,648            1 NAND2xp67 (R), 1 NAND2xp67 (L), threshold swaps
                                           of barred cells already placed
final         9           1,648            873 INVxp33, 423 NOR2xp67, 189 INVxp67,
                                           153 NAND2xp67, 5 ICGx8DC, 3 ICGx3
============= =========== ================ ======================================================

The NOR2xp67 _73299_ of run r26's marker table is one of them, so that
record named a barred master correctly. Three commands took barred masters:

* The flow's floorplan stage repairs setup (repair_timing with the sequence
  unbuffer, sizeup, swap and vt_swap) before any cell is barred, since
  that stage sets no list. At the grade it repaired 12 endpoints and sized
  6,291 cells, 3,527 of them to xp masters and 17 to delay cells. At the
  base level it found no violation and changed nothing.
* The clock tree hook (flow/clock_tree.tcl) builds the trees before the
  flow bars the list for its own step, and the tree builder sized the
  lanes' search gates and the pixel FIFO's entry gates to ICGx3 and ICGx8DC
  at both levels.
* On the global routes, the flow's repair takes slew, setup and hold under
  one list, and the hook had freed the delay cells for all of it. The
  counts cannot tell a delay cell of setup repair from one of hold repair,
  so this was a hazard rather than a count.

The fix (commit 9c2990c) bars the list ahead of the floorplan stage
(flow/cell_bar.tcl) and at the start of the tree hook, and runs the repair
on the global routes after the routes (flow/route_repair.tcl) with the
delay cells freed for hold repair alone, as after the tree and in the
power stage. The rebuilt layouts hold no barred master outside its role at
any stage:

============= =========================================== ===========================================
Stage         pasubio_rx: cells, scan, gates, delay       pasubio_rx_1g25: cells, scan, gates, delay
============= =========================================== ===========================================
synthesis     41,966, 0, 18, 0                            42,138, 0, 18, 0
floorplan     45,259, 6,376, 18, 0                        45,581, 6,376, 18, 0
placement     47,691, 6,376, 18, 0                        47,695, 6,376, 18, 0
clock tree    50,044, 6,376, 18, 1,562                    50,087, 6,376, 18, 1,551
global route  50,974, 6,376, 18, 2,625                    51,062, 6,376, 18, 2,513
detailed      50,974, 6,376, 18, 2,625                    51,062, 6,376, 18, 2,513
power         109,355, 6,376, 18, 2,625                   108,835, 6,376, 18, 2,513
final         48,216, 6,376, 18, 2,625                    48,299, 6,376, 18, 2,513
============= =========================================== ===========================================

Gates count the RTL's 18 clock gates, nine of them the memory gates at
ICGx2 from the tree on. The power stage's cell count holds its fillers,
which the final netlist does not. The netlist check of make views
(scripts/check_netlist.py) now fails on a barred master outside its roles.
It fails on release 1.4's netlists (1,648 instances at the grade, 9 at
the base level), and make views runs it on a copy of each level's netlist
in which one INVx1 is made INVxp33 (tests/cases/netlist_barred_master.py),
which must fail.

The rebuild moved both levels' figures a little. Sign-off's layout checks
(every check but the bench, coverage, mutants, gate-level simulation, RTL
and crossing checks, run as signoff run --only on the rebuilt layouts)
passed at both levels, as did the project's own checks (make check-all,
7 of 7 at each level):

=================================== ================= ================= ================= =================
Figure                              pasubio_rx r28    pasubio_rx r30    1g25 r28          1g25 r30
=================================== ================= ================= ================= =================
setup, func, SS                     +45.9 ps          +56.3 ps          +43.3 ps          +43.0 ps
hold, func, FF                      +13.1 ps          +13.4 ps          +11.4 ps          +12.2 ps
workload power                      34.07 mW          34.07 mW          36.56 mW          36.59 mW
static IR drop                      1.09%             1.09%             1.18%             1.18%
placed cells                        47,974            48,207            47,992            48,290
hold buffers (own check)            2.49%             2.82%             2.54%             2.81%
worst insertion at SS (own check)   233.9 ps          249.3 ps          223.8 ps          251.0 ps
core_clk skew at SS (own check)     49.5 ps           50.2 ps           45.3 ps           27.8 ps
=================================== ================= ================= ================= =================

2 Scenario SDC
==============

The hand-off SDC named one reference register for each clock's mean
arrival at all three corners, while sign-off's helper names, in each
corner's session, the register nearest that corner's mean. On r28's base
layout that left functional setup at FF 1.056 ps from sign-off. make views
now writes one SDC a scenario, LEVEL_MODE_CORNER.sdc, in a session of that
corner alone, so that each file names the register of its own corner, and
the read-back reads each scenario's file at its corner. On r28's base
layout, views, SPEF and sign-off report, every scenario read back within
0.001 ps:

.. code-block:: text

   func   FF     setup       0.273531     0.273531         +0.000
   shift  SS     setup       1.301416     1.301417         -0.001
   PASS: every worst slack within 1.0 ps of sign-off
   pasubio_rx_func_SS.sdc: line 289 dropped: set_timing_derate -late 1.05
   PASS: the bad case failed as expected

3 DRC windows
=============

Each draw is 'signoff run signoff/LEVEL.toml --only drc --seed N' on run
r30's layouts, which equal release run r31's, each with its own --out, at
-j 2 to 4 beside other runs. Seed 0 is r31's own sign-off run. The seeds
were chosen to reach windows not yet drawn: sign-off's draw favours
windows with more signal wire, so the memory column, the queue memory and
the die corners are drawn rarely, and seeds that draw several of them were
picked from the layouts' own wire counts. scripts/drc_windows.py places
each run's windows on the die's 12 x 15 grid and lists the markers of the
rules that sign-off judges. It had placed the windows over the queue
memory (column 10, lines 2 and 3) one column west, by the median of their
few short shapes; it now takes the square near the median that the most
of the window's shapes touch, and its places then agreed with the seeds'
expected windows in every draw. Its full output is in
runs/r30_drc_draws.txt.

================ ====== ============== ============= ========================
Level            Draws  Seeds beyond 0 Windows drawn Markers of judged rules
================ ====== ============== ============= ========================
pasubio_rx       15     14             180 of 180    none
pasubio_rx_1g25  14     13             180 of 180    none
================ ====== ============== ============= ========================

Every window of both levels has been drawn, and no draw found a marker of a
judged rule. The stock rules' markers (24,000 to 27,000 a draw) are counted
by sign-off and not judged.

4 Open
======

Nothing of this run is open. The delay cells that hold repair places are
allowed anywhere by the netlist check, since a final netlist cannot tell
the repair that placed a cell; the flow frees them for hold repair alone.
