.. ===========================================================================
.. r25_release.rst  Release run of 1.4, both levels from a clean checkout
.. ===========================================================================

====================================
r25 Release 1.4
====================================

Run r25 built commit 5befdfc from a clean checkout with an empty build
folder: make signoff SIGNOFF_ARGS=--record, both levels side by side, then
make views. The layouts took 22 minutes and sign-off about 85 minutes, with
the regression of the same commit running beside them.

1 Verdicts
==========

pasubio_rx_1g25 gives SIGNOFF PASS (28 passed). pasubio_rx fails one check,
with the 27 others passing:

.. code-block:: text

   FAIL  drc
           fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the
           direction perpendicular to the M1 length' at (28.75, 75.47) in pasubio_rx,
           (102.14, 56.84) in pasubio_rx; stock blocks have none
           note: the deck ran on 36 of the die's 180 windows; --seed draws others

Each marker is an 18 nm box on a V0 of a logic cell's input pin: at
(28.75, 75.47) on OAI22x1 _67202_ pin A2 (net _31522_), at (102.14, 56.84)
on AOI21x1 _45011_ pin A2 (net _08572_). In both, the router had drawn M1 wires
against the pin's M1 over the V0, and the merged M1 there is wider than
the V0 on every side. The wires were drawn by detailed routing and stayed
through the power recovery stage and the finish unchanged. The signal
routing started at M1. Run r26 (runs/r26_v0_markers.rst) records the
cause, the further draws on this layout and the fix; this section first
said that the cells around the markers were INVx1, AO32x1, OR2x2 and
NOR2x1 and that the cause was not found, which r26's reading of the GDS
replaced.

2 Figures
=========

=================================== ============== ================
Figure                              pasubio_rx     pasubio_rx_1g25
=================================== ============== ================
workload power                      34.10 mW       36.61 mW
goal                                58.1 mW        63.0 mW
release 1.3 (run r21)               64.60 mW       70.08 mW
clock / sequential / combinational  1.88 / 4.25    2.00 / 4.40
                                    / 1.90 mW      / 1.78 mW
memories, library / fixed           6.58 / 19.50   6.71 / 21.73
setup, func, SS / TT / FF           +48.7 / +194.1 +46.5 / +154.8
                                    / +257.1 ps    / +211.2 ps
hold, func, SS / TT / FF            +45.2 / +25.3  +42.3 / +22.4
                                    / +13.8 ps     / +11.6 ps
setup, shift, SS / TT / FF          +1.33 / +2.07  +1.31 / +2.10
                                    / +2.15 ns     / +2.17 ns
hold, shift, SS / TT / FF           +45.2 / +27.1  +44.4 / +25.8
                                    / +13.8 ps     / +13.9 ps
static IR drop                      1.09%          1.18%
placed cells                        48,018         48,036
coverage, lines / branches          99.7% / 99.7%  99.7% / 99.7%
mutants, all / control              100% / 100%    100% / 100%
hold buffers (own check)            2.65%          2.57%
SLVT share (own check)              0.31%          0.09%
utilization at placement start      53.20%         53.47%
=================================== ============== ================

By unit at the base level without the fixed memory power, each lane FIFO
now draws 1.79 mW (8.35 in release 1.3), the queue 0.58 mW (3.51), the
pixel FIFO 0.56 mW (1.29) and the clock tree buffers 1.86 mW (2.26); the
memories' library power fell from 35.71 to 6.58 mW.

The idle figure of make idle-power on r25's final netlists, over the same
window as release 1.3's (1,347 core cycles at 889 ps, 1,497 at 800 ps), at
TT, is given below, first with the flow's own extracted parasitics
(6_final.spef), which were ready before the views; section 4 gives the
figures with the hand-off SPEF, as release 1.3's were taken.

=================================== ============== ================
Idle                                pasubio_rx     pasubio_rx_1g25
=================================== ============== ================
with the fixed memory power         23.90 mW       26.47 mW
at most (half of release 1.3)       26.16 mW       28.99 mW
without it                          4.40 mW        4.74 mW
at most (half of release 1.3)       16.41 mW       18.13 mW
memories, library                   1.16 mW        1.16 mW
=================================== ============== ================

Every clock gate lies within 11.4 um of the centre of the cells that it
drives in the base layout, each memory gate within 4.1 um.

3 Regression
============

make regress on the same commit, seeds 1 to 50, every run and the seven
reset sweeps at each level's clocks, passed 949 of 950 runs at 889 ps and
948 of 950 at 800 ps with lanes of 2,963 ps (runs/regress.csv; the grade's
header reads "with uncommitted changes" because the table itself had been
rewritten by the base level). The three misses are the control-reset runs
of tb/pending row regress_control_reset, which release 1.3's RTL repeats.

4 Own checks
============

The own checks of make signoff passed at both levels (check-all 7 of 7,
check-cases 7 of 7). The clock check gave, at SS, a worst insertion of
239.6 ps (base) and 244.6 ps (grade), both on scan_clk, a worst functional
skew of 48.9 and 46.5 ps (core_clk), and scan_clk's skew over the six trees
of 71.9 and 70.9 ps. The hold cells take 2.65% and 2.57% of the cell area;
at the base level the PHY inputs' share, 42.79 um2, goes over its 40 um2
budget line, because the lane trees now start later (run r23), within the
8% limit as a whole. make check-clock-gates passed all 11 runs at each
level, with 18 gates bound and judged and 0 errors.

make views (35 minutes, started beside sign-off once the layouts were
written) wrote every view of both levels. Every check passed at the grade
and all but one at the base level, whose hand-off SDC, read back on the
hand-off netlist and SPEF, gives shift-mode setup at SS of 1.331096 ns
against sign-off's 1.329755 ns, 1.341 ps apart against the check's 1.0 ps
(tb/pending views_sdc_readback). Both levels' timing models pass their
check, the base level's axi_arvalid miss of release 1.3 included.

make idle-power with the hand-off SPEF of these views, as release 1.3's
figures were taken, gave 23.88 mW (4.38 mW without the fixed memory power)
at the base level and 26.44 mW (4.71 mW) at the grade, within 0.03 mW of
the figures with the flow's parasitics above.
