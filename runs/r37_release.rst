.. ===========================================================================
.. r37_release.rst  Release run of 1.7, both levels signed off
.. ===========================================================================

===============
r37 Release 1.7
===============

Run r37 built commit b48da11 from a clean checkout with an empty build
folder: make signoff SIGNOFF_ARGS=--record JOBS=7, both levels side by
side, in 91 min 12 s, with make regress (four jobs) and four of the DRC
draws below beside it. make views, make pictures and make idle-power then
ran on the same checkout.

1 Cause and fix
===============

With every lane clock stopped since power-up, every lane reset port low
and the core and control resets ended, STATUS read 0x00000001 in SLEEP and
0x00000011 in SEARCH on the RTL of release 1.6, in the two-state run whose
power-up state is drawn from seed 2 (0x0000000x in the four-state run).
The lock register of a lane has a synchronous reset on lane_clk, so it
keeps its power-up value until that clock runs, and the deskew controller
registered STATUS.LOCKED from the synchronized lock whatever the core's
view of the lane's reset. The same cause reached the flush handshake,
which read the lane's acknowledgment, and the level registers, which read
its write pointer for reads and trimming.

Commit 515d34d masks each lane's lock, acknowledgment and level with the
core's view of its reset where the deskew controller takes them.
unclocked_status (d19dc7f) reads STATUS in SLEEP and SEARCH in that state:
it fails on 515d34d~1 at both levels' clocks and passes on 515d34d. make
release-fault-cases, which undoes each mend of releases 1.6 and 1.7 on a
copy, saw all five tests fail at both clocks (10 of 10).

2 Verdicts
==========

Both levels give SIGNOFF PASS (28 passed each); runs/r37_signoff_excerpt.txt
holds the check lines and the worst path of each mode, corner and check.
The own checks of make signoff passed at both levels (check-all 7 of 7,
check-cases 7 of 7). Sign-off's mutation check caught 30 of 30 mutants and
20 of 20 control mutants at each level. Its bench runs took 58 s (base)
and 57 s (grade) in all, over the 40 s that sign-off advises.

Sign-off's IR check fed each net at the ten bumps of the specification's
power grid section::

    pasubio_rx       drop/VDD  1.1524 % (at most 2.5), 8.07 mV at u_fifo3.u_mem_hi.u_macro (74.54, 18.576)
    pasubio_rx       drop/VSS  1.1736 % (at most 2.5), 8.21 mV at u_fifo1.u_mem_hi.u_macro (74.54, 92.544)
    pasubio_rx_1g25  drop/VDD  1.2501 % (at most 2.5), 8.75 mV at u_fifo3.u_mem_hi.u_macro (74.54, 18.576)
    pasubio_rx_1g25  drop/VSS  1.2679 % (at most 2.5), 8.88 mV at u_fifo3.u_mem_hi.u_macro (74.54, 18.576)

3 Figures
=========

The table gives each figure beside release 1.6's (run r34).

=================================== ================= ================= ================= =================
Figure                              pasubio_rx r34    pasubio_rx r37    1g25 r34          1g25 r37
=================================== ================= ================= ================= =================
workload power (goal 58.1, 63.0)    34.17 mW          34.25 mW          36.61 mW          36.68 mW
setup, func, SS / TT / FF (ps)      +46.3 / +193.6    +46.3 / +192.7    +44.0 / +159.2    +43.4 / +157.3
                                    / +265.5          / +262.0          / +219.1          / +213.7
hold, func, SS / TT / FF (ps)       +43.1 / +25.4     +42.4 / +24.6     +44.1 / +24.2     +40.5 / +26.3
                                    / +14.4           / +14.1           / +14.4           / +13.0
setup, shift, SS / TT / FF (ns)     +1.27 / +2.09     +1.33 / +2.09     +1.31 / +2.06     +1.33 / +2.10
                                    / +2.18           / +2.16           / +2.14           / +2.17
hold, shift, SS / TT / FF (ps)      +43.1 / +25.7     +42.4 / +26.0     +50.2 / +29.3     +40.5 / +26.3
                                    / +14.4           / +14.1           / +16.0           / +13.0
IR drop, VDD / VSS (limit 2.5%)     1.150% / 1.173%   1.152% / 1.174%   1.246% / 1.268%   1.250% / 1.268%
placed cells                        47,755            47,543            49,082            48,674
cell area                           6,477 um2         6,464 um2         6,544 um2         6,536 um2
coverage, lines / branches          99.71% / 99.66%   99.71% / 99.66%   99.71% / 99.66%   99.71% / 99.66%
mutants, all / control              96.7% / 85%       100% / 100%       96.7% / 85%       100% / 100%
hold cells (own check)              2.74%             2.69%             3.13%             2.51%
PHY inputs' hold cells (budget 40)  36.67 um2         40.94 um2         36.14 um2         43.11 um2
SLVT share (own check)              0.04%             0.02%             0.06%             0.03%
utilization at placement start      53.21%            53.45%            53.65%            53.55%
worst insertion at SS (own check)   228.0 ps          232.1 ps          222.5 ps          245.1 ps
worst domain skew at SS (own check) 43.5 ps           44.5 ps           39.7 ps           49.7 ps
scan_clk skew at SS (own check)     49.7 ps           44.5 ps           52.1 ps           61.5 ps
=================================== ================= ================= ================= =================

The hold cells of the PHY inputs exceed their class budget of the
specification's hold section at both levels, by 0.94 um2 (585 cells) at
the base level and 3.11 um2 (612 cells) at the grade; every other class
is within its budget and the totals (2.69% and 2.51%) are well within 8%.
The own check judges the total and prints each class against its budget,
so it passed. The PHY inputs are timed against their lane clock at the
pin, so their hold cells follow the insertion of the lane trees, and the
latest lane tree at SS came out 10 ps later than in r34 at the base level
(lane_clk3, 230.1 ps against 220.1) and 26 ps later at the grade
(lane_clk2, 245.1 ps against 219.5). The RTL change does not touch the
lanes, so this is the layout's spread between runs; it was not traced
further, and no ECO was made for it.

4 Regression
============

make regress on the same checkout, seeds 1 to 50, every run and the seven
reset sweeps at each level's clocks, four jobs, passed 950 of 950 runs at
889 ps and 950 of 950 at 800 ps with lanes of 2,963 ps, in 14 min 23 s,
while sign-off ran. Its table is runs/regress.csv.

5 Views and idle power
======================

make views wrote every view of both levels in 22 min 2 s. At the grade
every check and bad case passed. At the base level every check and bad
case passed but the timing model check, which found the same 16 port
figures as in r34 beyond its 10 ps tolerance, all hold of four read
address inputs at SS and TT in both modes, with the model's slack 12 to
20 ps below the flat block's::

    MISS func SS: axi_araddr[10] hold: model 234.37, flat 254.06 ps, beyond 10.0 ps
    MISS func SS: axi_araddr[11] hold: model 234.30, flat 253.99 ps, beyond 10.0 ps
    MISS func SS: axi_araddr[2] hold: model 218.54, flat 236.62 ps, beyond 10.0 ps
    MISS func SS: axi_araddr[3] hold: model 192.73, flat 210.76 ps, beyond 10.0 ps
    FAIL: 16 differences, missing figures or failed sessions

The miss stands in tb/pending as views_liberty_hold; its cause was not
looked into. The netlist check found no barred master outside its roles at
either level. Each level's six scenario SDCs read back within 0.001 ps of
sign-off, in each of the twelve worst slacks.

make idle-power with the hand-off SPEF of these views, at TT, over the
sleep run's longest idle stretch (1,347 core cycles at 889 ps and 1,497 at
800 ps, as in release 1.6):

=================================== ============== ================
Idle                                pasubio_rx     pasubio_rx_1g25
=================================== ============== ================
with the fixed memory power         23.89 mW       26.41 mW
at most (half of release 1.3)       26.16 mW       28.99 mW
without it                          4.39 mW        4.68 mW
at most (half of release 1.3)       16.41 mW       18.13 mW
r34, with and without it            23.83, 4.33 mW 26.38, 4.65 mW
=================================== ============== ================

make pictures drew runs/pictures from these layouts.

6 DRC draws
===========

Sign-off's DRC check drew 36 of the die's 180 windows at its default seed
and found no marker of a judged rule at either level. Twelve more draws of
each level (signoff run ... --only drc --seed N, each with its own --out;
seeds 15570, 275264, 1001, 2002 and 11 to 18 at the base level, 7420,
4185, 3003, 5005 and 21 to 28 at the grade) passed as well, and
scripts/drc_windows.py counts the windows of the thirteen draws
(runs/r37_drc_draws.txt): 145 of 180 at the base level and 149 of 180 at
the grade, with no marker of a judged rule. The last four draws of each
level added two windows or fewer each. Of the 35 and 31 windows never
drawn, 10 lie in column 7, over the memory column, and most of the rest in
columns 9 to 11 on the east side; they were not checked. A first attempt
of ten draws at once beside make views exhausted the machine's memory, and
those runs and make views were lost; make views and the draws were run
again, the draws two, four and six at a time.
