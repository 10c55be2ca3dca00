.. ===========================================================================
.. r21_release.rst  Release 1.3 of both levels from a clean checkout
.. ===========================================================================

====================================================
r21 Release 1.3 of both levels from a clean checkout
====================================================

Commit 5f5d739 was cloned into a new folder with an empty build folder, and
``make signoff SIGNOFF_ARGS=--record`` and ``make views`` ran there one after
the other. make signoff built both levels side by side, pasubio_rx pinned at
8 threads on CPUs 0-7 and pasubio_rx_1g25 at 6 threads on CPUs 8-13: for
each it synthesized the block, took it to GDS, compared the feed points, ran
the whole sign-off with --record and then the project's own checks and
their bad cases. It took 3,855 s and ended with exit status 0. The run
renewed runs/signoff.csv: the grade gained its two workload figures, 0.3267
lane blocks a core cycle and 16.903 ns, and its power moved from 70.0285 to
70.0762 mW; every other figure of both levels is unchanged.
runs/r21_signoff_excerpt.txt, made by scripts/report_excerpt.py from each
level's part of the log, holds the verdict lines, the own checks and the
worst paths.

1 Repeatability
===============

The RTL, constraints and flow did not change from release 1.2. Both levels'
synthesized netlists and their floorplan, placement, clock-tree,
global-route, route, fill and final DEF files equal those of release 1.2
(run r19) byte for byte, compared with cmp in the two build folders; the
GDS files differ only in their date stamps. The SHA-256 sums are:

=================================== ==================================================================
File                                SHA-256
=================================== ==================================================================
pasubio_rx netlist                  39d1a8818bc57c4a29787f709d1ec209b232e86583a35dcdc73a9d5613611034
pasubio_rx 6_final.def              f56d57cf62e54b2b3ae869d5b10e6073a4661ec10d9363d7c12d1beb168811df
pasubio_rx_1g25 netlist             60002c074a6454529e97c42cd13553408d89dc53460a1376eb36ef8584e11ab6
pasubio_rx_1g25 6_final.def         fcd2ab91fa7481f5bfd99ff5ccb1e8e3bbbfe91f8ddfd05725d1500874049670
=================================== ==================================================================

2 Verdicts
==========

================ ================================================================
Level            Verdict
================ ================================================================
pasubio_rx       SIGNOFF PASS: 28 passed; not applicable: frozen, antenna,
                 rebuilt, levels, faults, record
pasubio_rx_1g25  SIGNOFF PASS: 28 passed; not applicable: frozen, antenna,
                 rebuilt, levels, faults, record
================ ================================================================

The grade's workload run now derives its bounds from its clocks and passes
at 800 ps and 2,963 ps, so its bench, gate-level, coverage, mutants and
goal items, open in release 1.2, pass. Drawn mutant 15 survives at both
levels, the only survivor of 30, as listed in tb/pending
(mutant_search_gate); make check-search-gate, which ran among the own
checks of each level, stands in for it.

3 Figures
=========

The worst slack of each mode and corner is given below for both levels. It
equals run r19's.

======= ======= ==================== ====================
Mode    Corner  pasubio_rx           pasubio_rx_1g25
                setup / hold (ps)    setup / hold (ps)
======= ======= ==================== ====================
func    SS      +116.2 / +40.1       +60.0 / +38.7
func    TT      +228.3 / +23.2       +157.1 / +24.0
func    FF      +275.4 / +11.3       +209.2 / +13.5
shift   SS      +1949 / +47.2        +1930 / +47.3
shift   TT      +2077 / +21.8        +2065 / +26.9
shift   FF      +2150 / +6.4         +2142 / +9.6
======= ======= ==================== ====================

The other figures of sign-off and of the own checks are given below.

============================== ========================= =========================
Figure                         pasubio_rx                pasubio_rx_1g25
============================== ========================= =========================
Placed cells, cell area        48,489, 6,524 um2         48,387, 6,487 um2
Utilization, start             53.80%                    53.80%
Static IR drop, worst rail     2.27%                     2.47%
Power, workload run            64.60 mW                  70.08 mW
Hold-buffer share              1.53%                     1.53%
Insertion delay, worst         180.3 ps, core_clk, SS    185.8 ps, core_clk, SS
Skew, worst functional domain  24.5 ps, lane_clk1, SS    23.4 ps, core_clk, SS
Skew of scan_clk, six trees    51.5 ps, SS               57.0 ps, SS
SLVT share                     5.21%                     6.16%
Scan chains                    16, 6,376 flops           16, 6,376 flops
Mutants, all and control       96.7%, 100%               96.7%, 100%
Coverage, lines and branches   99.7%, 99.7%              99.7%, 99.7%
Lane blocks per cycle          0.363 (bound 0.36)        0.3267 (bound 0.324)
Latency, workload              16.02 ns (bound 25.483)   16.90 ns (bound 24.415)
Drain rate                     1.00                      1.02
============================== ========================= =========================

The grade's power now comes from its own workload run, the mean over the
run as for the base level: 70.08 mW, against 70.03 mW taken in release 1.2
from the back-pressure run between 500 and 1,800 ns. Both windows stream
the four lanes at full rate with the output ready, so the two agree within
0.07%.

Every own check passed on each level, make check-search-gate included, and
each bad case failed as it must on each level.

4 Views
=======

make views built both levels' GDS, LEF abstract, netlist, SPEF, Liberty
model pair of each mode and corner and SDC of each mode in 2,373 s, then
ran every view's check and bad case. It ended with exit status 2 on one
failure, the base level's Liberty check, as in r16 and r19.

* pasubio_rx: views-liberty-check missed on axi_arvalid setup at SS,
  476.94 ps from the model against 489.23 ps flat in functional mode and
  3337.97 against 3350.25 ps in shift mode, 12.3 ps apart against the 10 ps
  tolerance (pessimistic; listed as views_liberty_port). Every other check
  passed.
* pasubio_rx_1g25: every check passed. Its Liberty models agree with flat
  timing within the tolerance on every interface and port, its SDC reads
  back every worst slack within 1.0 ps of its own sign-off run, and its LEF
  abstract equals the base level's in all 521 pins, every layer's
  obstruction and the outline.

Every bad case failed as it must on both levels.

CI (.ci/run on a fresh clone of commit 5f5d739, empty HOME) exited 0 in
24 min 17 s, while the views and the regression ran beside it on the same
machine; it no longer builds a bench copy or runs the equality run.
A second CI run, on commit 7f56fd1 (records only after 5f5d739) with the
machine otherwise idle, exited 0 in 25 min 1 s. CI is therefore over the
20 minutes aimed at, although the equality run is gone; where its time goes
was not measured.

5 Bench bad cases and regression
================================

make workload-bounds-case ran on the release commit's bench and passed (each
bad case failed): at 889 ps, a stall of 40 core cycles gave 46.669 ns
against 25.483 ns and failed the latency bound alone (throughput 0.3630),
and a stall of 150 core cycles before the window's end gave 0.3558 against
0.36 and failed the throughput bound; at 800 ps and 2,963 ps they gave
39.525 ns against 24.415 ns (throughput 0.3267) and 0.3208 against
0.323959505. At the base clocks the bounds print as 0.360000000 and
25.483000.

make tracker-case, on a copy of the RTL whose top tracker never takes a
pass, failed as it must: "lock_search: counter 8 reads 4, expected 3 to 3".
On the unchanged RTL the same run predicts 3, 2, 2 and 2 search blocks with
a dropped pass on lanes 0 to 3 and reads them. The miss of run r15,
reset_sweep with +sweep_reset=lane3 at seed 22, passes on the release
commit's bench at 889 ps: at 20,083.156 ns lane 2's possible search starts
gave 0 to 1 blocks with a dropped pass, its unsent blocks were drawn again
once, and counter 10 read the predicted 0.

make regress ran on commit 5f5d739 at seeds 1 to 10 only (REGRESS_SEEDS=1-10,
-O0, 6 jobs a level), the two levels as separate make calls side by side:
every bench run and the seven reset sweeps, 190 runs a level. All 190 passed
at 889 ps, and all 190 at 800 ps with lanes of 2,963 ps, the grade's
workload included (runs/regress.csv). The base level took 24 min and the
grade 32 min, beside the views and CI. An -O1 build of the regression's
bench, with the bench split into functions and four groups as sign-off
builds it, had not ended after 66 minutes and was stopped, so the runs used
-O0. Seeds 11 to 50 were not run on the release's bench for lack of time;
tb/pending lists them (regress_seeds). The bench with the tracker drop
prediction, before its merge, also passed every run at seeds 11 to 14 and
22 at 889 ps, the workload excepted, whose bounds that copy took before the
run set its lane period.
