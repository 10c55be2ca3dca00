.. ===========================================================================
.. r28_release.rst  Release run of 1.4, both levels signed off
.. ===========================================================================

====================================
r28 Release 1.4
====================================

Run r28 built commit a898fcb from a clean checkout with an empty build
folder: make signoff SIGNOFF_ARGS=--record JOBS=7, both levels side by
side, in 68 min 44 s. make views started beside it once both layouts were
written (30 min); its SDC read-back checks, which need sign-off's
figures, ran again after sign-off had ended. make regress (seeds 1 to 50,
both levels, three jobs, 27 min) and make idle-power ran on the same
checkout. Both levels' DEFs and GDS files equal run r27's (DEFs but for
their date lines; KLayout's layout comparison for the GDS files), and the
base level's equal the rebuild of run r26 on which the DRC draws after the
fix were made (runs/r26_v0_markers.rst).

1 Verdicts
==========

Both levels give SIGNOFF PASS (28 passed each); runs/r28_signoff_excerpt.txt
holds the check lines and the worst path of each mode, corner and check.
sign-off's DRC check found no marker of a judged rule in its 36 windows at
either level, with 25,910 (base) and 25,875 (grade) markers of the 13 rules
that stock blocks also break, which it does not judge. With the draws of
run r26 on the same layouts, 164 of the base level's 180 windows and 163
of the grade's have been checked, all without a marker of a judged rule.
The router's check is clean at both levels. Every figure of both reports
equals r27's but the RTL simulation's time.

2 Figures
=========

=================================== ============== ================
Figure                              pasubio_rx     pasubio_rx_1g25
=================================== ============== ================
workload power                      34.07 mW       36.56 mW
goal                                58.1 mW        63.0 mW
setup, func, SS / TT / FF           +45.9 / +196.2 +43.3 / +155.1
                                    / +273.5 ps    / +210.7 ps
hold, func, SS / TT / FF            +42.5 / +23.0  +39.4 / +20.6
                                    / +13.1 ps     / +11.4 ps
setup, shift, SS / TT / FF          +1.30 / +2.07  +1.31 / +2.11
                                    / +2.15 ns     / +2.18 ns
hold, shift, SS / TT / FF           +46.2 / +25.0  +42.6 / +26.1
                                    / +13.3 ps     / +13.8 ps
static IR drop                      1.09%          1.18%
placed cells                        47,974         47,992
M1 signal wire length               0 um           0 um
coverage, lines / branches          99.7% / 99.7%  99.7% / 99.7%
mutants, all / control              100% / 100%    100% / 100%
hold buffers (own check)            2.49%          2.54%
SLVT share (own check)              0.05%          0.04%
utilization at placement start      53.20%         53.47%
worst insertion at SS (own check)   233.9 ps       223.8 ps
core_clk skew at SS (own check)     49.5 ps        45.3 ps
scan_clk skew at SS (own check)     64.4 ps        47.6 ps
=================================== ============== ================

Against r25 (signals from M1), setup at SS lost 2.8 and 3.2 ps, hold at
FF 0.7 and 0.2 ps, and the workload power fell by 0.03 and 0.05 mW; the
worst insertion is 5.7 and 20.8 ps shorter and scan_clk's skew over the
six trees 7.5 and 23.3 ps smaller.

make idle-power with the hand-off SPEF of these views, over the same
window as releases 1.3 and 1.4's earlier runs (1,347 core cycles at
889 ps, 1,497 at 800 ps), at TT:

=================================== ============== ================
Idle                                pasubio_rx     pasubio_rx_1g25
=================================== ============== ================
with the fixed memory power         23.83 mW       26.41 mW
at most (half of release 1.3)       26.16 mW       28.99 mW
without it                          4.33 mW        4.68 mW
at most (half of release 1.3)       16.41 mW       18.13 mW
=================================== ============== ================

3 Regression
============

make regress on the same checkout, seeds 1 to 50, every run and the seven
reset sweeps at each level's clocks, passed 949 of 950 runs at 889 ps and
948 of 950 at 800 ps with lanes of 2,963 ps (runs/regress.csv; the grade's
header reads "with uncommitted changes" because the table itself had been
rewritten by the base level). The three misses are the control-reset runs
of tb/pending row regress_control_reset, as in r25: the RTL, bench and
model are unchanged since commit 5befdfc.

4 Own checks and views
======================

The own checks of make signoff passed at both levels (check-all 7 of 7,
check-cases 7 of 7), make check-clock-gates among them.

make views wrote every view of both levels. The GDS, abstract, netlist and
timing model checks and their bad cases passed at both levels. The SDC
read-back ran in the views run before sign-off had written its figures,
so it failed there for lack of them, and was run again (make
views-sdc-check and views-sdc-check-case for each level) once sign-off had
ended. The grade's read-back agrees with sign-off within 0.548 ps in every
mode, corner and check, and its bad case fails as it must. The base
level's agrees within 0.665 ps everywhere but functional setup at FF:

.. code-block:: text

   mode   corner check   read-back ns  sign-off ns  difference ps
   func   FF     setup       0.274587     0.273531         +1.056
   shift  SS     setup       1.300752     1.301417         -0.665
   FAIL: read-back differs from sign-off by more than 1.0 ps

The path is input pix_ready to u_pix_fifo.count[2]. At FF sign-off's
helper sets pix_ready's budget against u_pix_fifo.pix_data[78]; the
hand-off SDC names u_events.counters[226] for all three corners, the
register whose early and late arrivals lie nearest those of each corner's
own choice, within 1.005 ps of them at worst on this layout. The rest of
the 1.056 ps is the clock pessimism removed between the reference and the
capture register, which differs with the reference. One SDC for all
corners cannot name each corner's register, so views_sdc_readback stays
listed in tb/pending, with the check's 1.0 ps tolerance unchanged. Shift
setup at SS, the item of r25, now reads back 0.665 ps off (1.341 in r25).

5 CI
====

make ci (both levels), through .ci/run on a clean clone of commit 2c4d564
with an empty HOME and build folder, passed in 14 min 55 s on an otherwise
idle machine. The commits after it change only this record and the README.
