.. ===========================================================================
.. r31_release.rst  Release run of 1.5, both levels signed off
.. ===========================================================================

====================================
r31 Release 1.5
====================================

Run r31 built commit 0c226f4 from a clean checkout with an empty build
folder: make signoff SIGNOFF_ARGS=--record JOBS=7, both levels side by
side, in 110 min 4 s while DRC draws and a bench check shared the machine.
make views started beside it once both layouts were written; its SDC
read-backs, which need sign-off's figures, ran again after sign-off had
ended. make regress (seeds 1 to 50, both levels, six jobs) and make
idle-power then ran on the same checkout. Both levels' DEFs equal those of
run r30 on which the DRC windows were drawn (the DEFs but for their date
lines, the GDS files by KLayout's layout comparison).

1 Verdicts
==========

Both levels give SIGNOFF PASS (28 passed each); runs/r31_signoff_excerpt.txt
holds the check lines and the worst path of each mode, corner and check.
Sign-off's DRC check found no marker of a judged rule in its 36 windows at
either level, with 26,154 (base) and 25,754 (grade) markers of the rules
that stock blocks also break, which it does not judge. The own checks of
make signoff passed at both levels (check-all 7 of 7, check-cases 7 of 7).

2 Figures
=========

The table gives each figure beside release 1.4's (run r28).

=================================== ================= ================= ================= =================
Figure                              pasubio_rx r28    pasubio_rx r31    1g25 r28          1g25 r31
=================================== ================= ================= ================= =================
workload power (goal 58.1, 63.0)    34.07 mW          34.07 mW          36.56 mW          36.59 mW
setup, func, SS / TT / FF (ps)      +45.9 / +196.2    +56.3 / +202.4    +43.3 / +155.1    +43.0 / +144.6
                                    / +273.5          / +270.3          / +210.7          / +199.2
hold, func, SS / TT / FF (ps)       +42.5 / +23.0     +44.1 / +23.9     +39.4 / +20.6     +33.6 / +20.4
                                    / +13.1           / +13.4           / +11.4           / +12.2
setup, shift, SS / TT / FF (ns)     +1.30 / +2.07     +1.32 / +2.05     +1.31 / +2.11     +1.34 / +2.08
                                    / +2.15           / +2.14           / +2.18           / +2.15
hold, shift, SS / TT / FF (ps)      +46.2 / +25.0     +44.8 / +27.6     +42.6 / +26.1     +33.6 / +20.4
                                    / +13.3           / +13.4           / +13.8           / +12.2
static IR drop                      1.09%             1.09%             1.18%             1.18%
placed cells                        47,974            48,207            47,992            48,290
cell area                           6,468 um2         6,459 um2         6,466 um2         6,494 um2
barred masters outside their roles  9                 0                 1,648             0
coverage, lines / branches          99.7% / 99.7%     99.7% / 99.7%     99.7% / 99.7%     99.7% / 99.7%
mutants, all / control              100% / 100%       100% / 100%       100% / 100%       100% / 100%
hold buffers (own check)            2.49%             2.82%             2.54%             2.81%
SLVT share (own check)              0.05%             0.28%             0.04%             0.10%
utilization at placement start      53.20%            53.20%            53.47%            53.47%
worst insertion at SS (own check)   233.9 ps          249.3 ps          223.8 ps          251.0 ps
worst domain skew at SS (own check) 49.5 ps           50.2 ps           45.3 ps           41.0 ps
scan_clk skew at SS (own check)     64.4 ps           63.0 ps           47.6 ps           56.7 ps
=================================== ================= ================= ================= =================

With every clock gate at ICGx1, the gated trees are built behind the
gate, and the worst insertion grew by 15 and 27 ps. Without the xp sizes,
hold repair used about 300 more delay cells at the base level and 130 at
the grade. Every figure stays within its target.

make idle-power with the hand-off SPEF of these views, over the same
window as release 1.4's (1,347 core cycles at 889 ps, 1,497 at 800 ps), at
TT:

=================================== ============== ================
Idle                                pasubio_rx     pasubio_rx_1g25
=================================== ============== ================
with the fixed memory power         23.84 mW       26.33 mW
at most (half of release 1.3)       26.16 mW       28.99 mW
without it                          4.34 mW        4.60 mW
at most (half of release 1.3)       16.41 mW       18.13 mW
r28, with and without it            23.83, 4.33 mW 26.41, 4.68 mW
=================================== ============== ================

3 Regression
============

make regress on the same checkout, seeds 1 to 50, every run and the seven
reset sweeps at each level's clocks, six jobs, passed 950 of 950 runs at
889 ps and 950 of 950 at 800 ps with lanes of 2,963 ps, in 13 min 9 s
(runs/regress.csv). Its header reads "with uncommitted changes" because
sign-off's --record had rewritten runs/signoff.csv in the checkout before.
The three control-reset runs of release 1.4 pass, as named cases too
(run r29). Seeds 51 to 100, run once on the same bench in run r29, fail
one run at each level on a race of the bench's wake trial, listed in
tb/pending as sweep_wake_edge_race.

4 Views
=======

make views wrote every view of both levels. The GDS, abstract, netlist and
timing model checks and their bad cases passed at both levels, the netlist
check with no barred master outside its roles and the new bad case with
one barred inverter failing as it must. The SDC read-back ran in the views
run before sign-off had written its figures, so it failed there for lack of
them, and was run again (make views-sdc-check and views-sdc-check-case for
each level) once sign-off had ended.

Each level's six scenario SDCs read back within 0.001 ps of sign-off in
every mode, corner and check, and the copy without the late derate fails
as it must:

.. code-block:: text

   pasubio_rx       func   FF     setup       0.270251     0.270251         +0.000
   pasubio_rx       shift  SS     setup       1.321002     1.321002         -0.000
   PASS: every worst slack within 1.0 ps of sign-off
   pasubio_rx_1g25  func   TT     setup       0.144587     0.144586         +0.001
   PASS: every worst slack within 1.0 ps of sign-off

The views_sdc_readback row has left tb/pending.

5 DRC windows
=============

The draws of run r30 on layouts equal to these (runs/r30_drc_draws.txt)
cover all 180 windows of each level, with seed 0 the sign-off run of r31,
and found no marker of a judged rule.

6 CI
====

make ci (both levels), through .ci/run on a clean clone of the records
commit 318bf4a with an empty HOME and build folder, passed in 17 min 26 s.
The commits after it change only the integration notes, this record and
the README.
