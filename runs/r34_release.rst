.. ===========================================================================
.. r34_release.rst  Release run of 1.6, both levels signed off
.. ===========================================================================

===============
r34 Release 1.6
===============

Run r34 built commit 1703de5 from a clean checkout with an empty build
folder: make signoff SIGNOFF_ARGS=--record JOBS=7, both levels side by
side, in 73 min 51 s, with make regress (four jobs) beside it once the
layouts were written. make views, make pictures and make idle-power then
ran on the same checkout. Both levels' final DEFs equal, but for their
date lines, those of the trial layouts of the same RTL and flow on which
sign-off's slack, power and IR checks had been run before.

1 Verdicts
==========

Both levels give SIGNOFF PASS (28 passed each); runs/r34_signoff_excerpt.txt
holds the check lines and the worst path of each mode, corner and check.
The own checks of make signoff passed at both levels (check-all 7 of 7,
check-cases 7 of 7). Sign-off's DRC check drew 36 of the die's 180 windows
at its default seed and found no marker of a judged rule in them at either
level, with 34,327 (base) and 34,262 (grade) markers of the 13 rules that
stock blocks also break, which it does not judge. Two more draws of each
level (signoff run ... --only drc --seed N, seeds 15570 and 275264 at the
base level and 7420 and 4185 at the grade, each with its own --out) passed
as well, and scripts/drc_windows.py counts the windows of the three draws
(runs/r34_drc_draws.txt): 96 of 180 at the base level and 100 of 180 at
the grade, with no marker of a judged rule. The other windows of these
layouts were not drawn.

Sign-off's IR check fed each net at the ten bumps of the specification's
power grid section::

    pasubio_rx       drop/VDD  1.1503 % (at most 2.5), 8.05 mV at u_fifo3.u_mem_hi.u_macro (74.54, 18.576)
    pasubio_rx       drop/VSS  1.1727 % (at most 2.5), 8.21 mV at u_fifo1.u_mem_hi.u_macro (74.54, 92.544)
    pasubio_rx_1g25  drop/VDD  1.2459 % (at most 2.5), 8.72 mV at u_fifo3.u_mem_hi.u_macro (74.54, 18.576)
    pasubio_rx_1g25  drop/VSS  1.2677 % (at most 2.5), 8.87 mV at u_fifo1.u_mem_hi.u_macro (74.54, 92.544)

Sign-off's mutation check caught 29 of 30 mutants of all modules and 17 of
20 control mutants at each level, above the 85% and 70% bars. Four
survived, the same at both levels:

====== ======= =====================================================================
Mutant Draw    Change
====== ======= =====================================================================
0      all     u_fifo0.event_toggle[2] stuck at 0 (lane 0's overflow event)
96     control u_fifo2.lane_rst_n stuck at 1 (lane 2's reset port into the core)
101    control u_deskew.blk_valid stuck at 0 in the marker error event
109    control u_regs.write_go stuck at 1 as the write condition of INT_ENABLE
====== ======= =====================================================================

None of these shows at a port in any bench run of commit 1703de5 as it
ran. Mutants 0, 101 and 109 made a test fail, but in runs whose test list
held a later test, and the bench of 1703de5 cleared its error count at the
start of every test of a list, so the run ended BENCH PASS. Mutant 96 needs
a lane whose clock stopped out of reset while its port is low through a
core reset, which lane_clock_late did not make for lanes other than 1.
After the release the bench keeps its count over a list and checks
INT_ENABLE after a control reset (4f83e9d), and lane_clock_late stops every
lane out of reset before a core reset (c568519). make mutant-cases and make
lane-port-cases show each survivor caught on an RTL copy at both levels'
clocks. Run r35 ran sign-off's bench, coverage, mutation and gate-level
checks again at 4f83e9d on both levels (each passed): each level's draw
caught 30 of 30 mutants and 19 of 20 control mutants, mutant 96 the one
left. Run r36 ran the base level's bench and mutation check at c568519:
30 of 30 and 20 of 20, with mutant 96 caught by lane_clock_late. The
grade's draw was not run again at c568519.

2 Figures
=========

The table gives each figure beside release 1.5's (run r31).

=================================== ================= ================= ================= =================
Figure                              pasubio_rx r31    pasubio_rx r34    1g25 r31          1g25 r34
=================================== ================= ================= ================= =================
workload power (goal 58.1, 63.0)    34.07 mW          34.17 mW          36.59 mW          36.61 mW
setup, func, SS / TT / FF (ps)      +56.3 / +202.4    +46.3 / +193.6    +43.0 / +144.6    +44.0 / +159.2
                                    / +270.3          / +265.5          / +199.2          / +219.1
hold, func, SS / TT / FF (ps)       +44.1 / +23.9     +43.1 / +25.4     +33.6 / +20.4     +44.1 / +24.2
                                    / +13.4           / +14.4           / +12.2           / +14.4
setup, shift, SS / TT / FF (ns)     +1.32 / +2.05     +1.27 / +2.09     +1.34 / +2.08     +1.31 / +2.06
                                    / +2.14           / +2.18           / +2.15           / +2.14
hold, shift, SS / TT / FF (ps)      +44.8 / +27.6     +43.1 / +25.7     +33.6 / +20.4     +50.2 / +29.3
                                    / +13.4           / +14.4           / +12.2           / +16.0
IR drop, VDD / VSS, limit           1.09% / --, 3%    1.150% / 1.173%,  1.18% / --, 3%    1.246% / 1.268%,
                                    (chip straps)     2.5% (bumps)      (chip straps)     2.5% (bumps)
placed cells                        48,207            47,755            48,290            49,082
cell area                           6,459 um2         6,477 um2         6,494 um2         6,544 um2
coverage, lines / branches          99.7% / 99.7%     99.71% / 99.66%   99.7% / 99.7%     99.71% / 99.66%
mutants, all / control              100% / 100%       96.7% / 85%       100% / 100%       96.7% / 85%
hold cells (own check)              2.82%             2.74%             2.81%             3.13%
PHY inputs' hold cells (budget 40)  not recorded      36.67 um2         not recorded      36.14 um2
SLVT share (own check)              0.28%             0.04%             0.10%             0.06%
utilization at placement start      53.20%            53.21%            53.47%            53.65%
worst insertion at SS (own check)   249.3 ps          228.0 ps          251.0 ps          222.5 ps
worst domain skew at SS (own check) 50.2 ps           43.5 ps           41.0 ps           39.7 ps
scan_clk skew at SS (own check)     63.0 ps           49.7 ps           56.7 ps           52.1 ps
=================================== ================= ================= ================= =================

The lane trees hold one to three root buffers where release 1.5 had three
or four (run r33), which shortened every lane tree and the scan clock's
spread. The grade's power recovery took a second round after its
shift-mode hold repair, which added hold and repair cells (49,082 cells).
The integration notes, sections 2 and 7, give every clock at every corner,
the worst slack of each mode and corner and the hold cells by class, from
this run, as scripts/handoff_tables.py wrote them from the own checks'
output and sign-off's timing reports.

make idle-power with the hand-off SPEF of these views, at TT:

=================================== ============== ================
Idle                                pasubio_rx     pasubio_rx_1g25
=================================== ============== ================
with the fixed memory power         23.83 mW       26.38 mW
at most (half of release 1.3)       26.16 mW       28.99 mW
without it                          4.33 mW        4.65 mW
at most (half of release 1.3)       16.41 mW       18.13 mW
r31, with and without it            23.84, 4.34 mW 26.33, 4.60 mW
=================================== ============== ================

The window is the sleep run's longest idle stretch, 1,347 core cycles at
889 ps and 1,497 at 800 ps, as in release 1.5.

3 Regression
============

make regress on the same checkout, seeds 1 to 50, every run and the seven
reset sweeps at each level's clocks, four jobs, passed 950 of 950 runs at
889 ps and 950 of 950 at 800 ps with lanes of 2,963 ps, in 15 min 14 s,
while sign-off ran. Its table is runs/regress.csv.

4 Views
=======

make views wrote every view of both levels in 19 min 38 s. At the grade
every check and bad case passed. At the base level every check and bad
case passed but the timing model check, which found 16 port figures beyond
its 10 ps tolerance, all hold of four read address inputs at SS and TT in
both modes, with the model's slack below the flat block's::

    MISS func SS: axi_araddr[10] hold: model 237.54, flat 256.29 ps, beyond 10.0 ps
    MISS func SS: axi_araddr[11] hold: model 232.20, flat 250.94 ps, beyond 10.0 ps
    MISS func SS: axi_araddr[2] hold: model 201.00, flat 217.94 ps, beyond 10.0 ps
    MISS func SS: axi_araddr[3] hold: model 213.67, flat 231.70 ps, beyond 10.0 ps
    FAIL: 16 differences, missing figures or failed sessions

The models are pessimistic there, and the cause was not looked into; the
miss stands in tb/pending as views_liberty_hold. The netlist check found no
barred master outside its roles at either level (base: 9 clock gates,
2,466 delay cells, 9 memory clock gates and 6,389 scan flip-flops in their
roles; grade: 3,087 delay cells). Each level's six scenario SDCs read
back within 0.001 ps of sign-off, in each of the twelve worst slacks.
