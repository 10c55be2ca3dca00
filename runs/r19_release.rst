.. ===========================================================================
.. r19_release.rst  Release 1.2 of both levels from a clean checkout
.. ===========================================================================

==================================================
r19 Release 1.2 of both levels from a clean checkout
==================================================

Commit e23986c was cloned into a new folder with an empty build folder, and
``make signoff SIGNOFF_ARGS=--record`` and ``make views`` ran there one after
the other. make signoff built both levels side by side, pasubio_rx pinned at
8 threads on CPUs 0-7 and pasubio_rx_1g25 at 6 threads on CPUs 8-13: for
each it synthesized the block, took it to GDS, compared the feed points, ran
the whole sign-off with --record and then the project's own checks and
their bad cases. It took 3,515 s. The run renewed runs/signoff.csv, which
now holds both levels. runs/r19_signoff_excerpt.txt, made by
scripts/report_excerpt.py from each level's part of the log, holds the
verdict lines and the worst paths.

1 Repeatability
===============

The base level's synthesized netlist and its floorplan, placement,
clock-tree, global-route, route and final DEF files equal those of release
1.1 (run r16) byte for byte, and every sign-off figure of pasubio_rx in
runs/signoff.csv is unchanged. The grade's DEF files equal those of run r18
byte for byte, so its figures equal r18's.

2 Verdicts
==========

================ ================================================================
Level            Verdict
================ ================================================================
pasubio_rx       SIGNOFF PASS: 28 passed; not applicable: frozen, antenna,
                 rebuilt, levels, faults, record
pasubio_rx_1g25  SIGNOFF OPEN: 23 passed; open: bench, coverage, mutants,
                 gatesim, goals; not applicable: frozen, antenna, rebuilt,
                 levels, faults, record
================ ================================================================

Every open item of the grade has one cause. The locked testbench's workload
run bounds the throughput at the base level's 0.36 lane blocks a core
cycle, and at the grade's clocks the lanes offer 0.327. The run printed
0.3267 and 16.903 ns, within the grade's goals of 0.324 and 24.415 ns, and
then failed its own check. The bench, gate-level, coverage and mutants
checks need that run to pass, and sign-off takes no goal figure from it.
Each item stands in tb/pending. The grade is therefore not signed off.

3 Figures
=========

The worst slack of each mode and corner is given below for both levels.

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
Static IR drop, VDD and VSS    2.27%, 2.20%              2.47%, 2.40%
Power                          64.6 mW (workload run)    70.03 mW (back-pressure
                                                         run, 500 to 1,800 ns)
Hold-buffer area               99.9 um2, 1.53%           98.95 um2, 1.53%
Insertion delay, worst         180.3 ps, core_clk, SS    185.8 ps, core_clk, SS
Skew, worst functional domain  24.5 ps                   23.4 ps
Skew of scan_clk, six trees    51.5 ps, SS               57.0 ps, SS
SLVT share                     5.21%                     6.16%
Scan chains                    16, 6,376 flops           16, 6,376 flops
Mutants, all and control       96.7%, 100%               not computed
Coverage, lines and branches   99.7%, 99.7%              not computed
Lane blocks per cycle          0.363                     0.3267 (failing run)
Latency, drain                 16.02 ns, 1.00            16.90 ns, 1.02
============================== ========================= =========================

All six own checks passed on each level, and each bad case failed as it
must on each level.

4 Views
=======

make views built both levels' GDS, LEF abstract, netlist, SPEF, Liberty
model pair of each mode and corner and SDC of each mode in 2,336 s, then
ran every view's check and bad case. It ended with one failure, the base
level's Liberty check, as in r16.

* pasubio_rx: views-liberty-check missed on axi_arvalid setup at SS,
  476.94 ps from the model against 489.23 ps flat in functional mode and
  3337.97 against 3350.25 ps in shift mode, 12.3 ps apart against the 10 ps
  tolerance (pessimistic; listed as views_liberty_port). Every other check
  passed.
* pasubio_rx_1g25: every check passed. Its Liberty models agree with flat
  timing within the tolerance on every interface and port, its SDC reads
  back every worst slack within 1.0 ps of its own sign-off run, and its LEF
  abstract equals the base level's in every pin, layer and the outline.

Every bad case failed as it must on both levels, the new comparison of
the grade's abstract with the base level's included.
