# Pasubio-RX

Pasubio-RX is the Embedded DisplayPort 128b/132b link receiver of a laptop
timing controller, with Panel Replay. It takes four UHBR13.5 lanes of 40-bit
words from the PHY, each on its own recovered clock, finds block lock,
descrambles and deskews the lanes, and delivers a 128-bit valid/ready pixel
stream and 64-bit selective-update descriptors to the frame-buffer
controller. Registers and error counters sit behind a 32-bit AXI4-Lite port.
The block is built flat in ASAP7, with 47,974 placed cells (release 1.4, base level) and nine memories
on a die of 114.21 x 148.47 um, in two speed grades from the same RTL:
pasubio_rx with its core clock at 1.125 GHz, and pasubio_rx_1g25 at
1.25 GHz, with the same pins, outline and floorplan.

<img src="runs/pictures/pasubio_rx_units.png" width="280" alt="Floorplan of pasubio_rx by unit"> <img src="runs/pictures/pasubio_rx_1g25_units.png" width="280" alt="Floorplan of pasubio_rx_1g25 by unit">

The pictures show the routed cells of each grade by unit, with the power
grid and wires hidden, from release run r28 (release 1.4): pasubio_rx
(left) and pasubio_rx_1g25 (right). The four lane front ends lie in bands on the west side, lane 0 to
the north, beside the column of four back-to-back memory pairs, with the
core logic to the east, the descriptor queue memory in the south-east
corner and the registers along the south edge. The routed and placed base
layout with every layer is in runs/pictures/final.png and place.png.

## Release 1.4

Release 1.4 is commit a898fcb, built by run r28 (runs/r28_release.rst) from
a clean checkout of that commit with an empty build folder: make signoff
(with --record), which builds, signs off and checks both levels side by
side, with make views beside it. It lowers the block's power at both levels
with the function at the ports, the pins and the outline unchanged. The
figures below come from r28; the regression and the idle figures from the
same checkout (make regress, make idle-power with the hand-off SPEF); and
release 1.3's power from run r22. The README's figures are from r28 unless
a row names another run.

Both levels give SIGNOFF PASS (28 passed each): pasubio_rx and
pasubio_rx_1g25 are signed off in 1.4. The first release run of 1.4, r25,
signed off the grade only, as the base level's DRC check found two
markers of rule V0.M1.AUX.3; runs r26 to r28 found their cause and fixed
it at both levels.

| Target | Limit | pasubio_rx (889 ps) | pasubio_rx_1g25 (800 ps) | Source |
|---|---|---|---|---|
| Power, workload run | at most 58.1 / 63.0 mW | 34.07 mW (64.60 in 1.3) | 36.56 mW (70.08 in 1.3) | sign-off |
| Power, idle window | at most half of 1.3's | 23.83 mW (52.32 in 1.3) | 26.41 mW (57.98 in 1.3) | make idle-power |
| Idle, without the limits' fixed memory power | at most half of 1.3's | 4.33 mW (32.82 in 1.3) | 4.68 mW (36.25 in 1.3) | make idle-power |
| Setup, func, SS / TT / FF | met | +45.9 / +196.2 / +273.5 ps | +43.3 / +155.1 / +210.7 ps | sign-off |
| Hold, func, SS / TT / FF | met | +42.5 / +23.0 / +13.1 ps | +39.4 / +20.6 / +11.4 ps | sign-off |
| Setup, shift, SS / TT / FF | met | +1.30 / +2.07 / +2.15 ns | +1.31 / +2.11 / +2.18 ns | sign-off |
| Hold, shift, SS / TT / FF | met | +46.2 / +25.0 / +13.3 ps | +42.6 / +26.1 / +13.8 ps | sign-off |
| DRC, judged rules | no marker | none in 36 windows; none in 164 of 180 with run r26's draws | none in 36 windows; none in 163 of 180 with run r26's draws | sign-off |
| Hold buffers | under 8% of cell area | 2.49% | 2.54% | own check |
| Insertion delay, worst clock and corner | at most 350 ps | 233.9 ps (lane_clk0 and scan_clk, SS) | 223.8 ps (lane_clk3 and scan_clk, SS) | own check |
| Skew within a domain | at most 80 ps | 49.5 ps (core_clk, SS); scan_clk 64.4 ps | 45.3 ps (core_clk, SS); scan_clk 47.6 ps | own check |
| SLVT share | at most 25% of cells | 0.05% | 0.04% | own check |
| Static IR drop, VDD | at most 3% | 1.09% | 1.18% | sign-off |
| Die outline | at most 16,960 um2 | 16,957 um2 | 16,957 um2 | sign-off |
| Utilization at the start of placement | 54%, within one point | 53.20% | 53.47% | own check |
| Placed cells | about 48,000 | 47,974 | 47,992 | sign-off |
| Lane blocks per core cycle, workload | at least 0.36 / 0.324 | 0.363 | 0.3267 | bench |
| Aligned latency, workload | at most 25.483 / 24.415 ns | 16.02 ns | 16.90 ns | bench |
| Drain rate of a backlog | at least 0.98 | 1.00 | 1.02 | bench |
| Line and branch coverage | at least 90% | 99.7% / 99.7% | 99.7% / 99.7% | sign-off |
| Mutants caught, all modules / control | 85% / 70% | 100% / 100% | 100% / 100% | sign-off |
| Clock gates against their table | every enable as specified | pass, 11 runs | pass, 11 runs | make check-clock-gates |
| Regression, every run and reset sweep | all pass | 949 of 950, seeds 1 to 50 | 948 of 950, seeds 1 to 50 | make regress |

What changed from 1.3.

* Memory clocks are gated (specification, section 19). Each lane FIFO's
  read clock follows its read enable and its write clock its write, and the
  queue memory's clock runs while it is written or holds entries. Their
  clock pins drew 35.7 of the 45.1 mW that the library gives at the
  workload of 1.3, and 28.4 of 32.8 mW at idle (run r22).
* The five pixel FIFO entries load through clock gates in place of hold
  multiplexers, and the lock search sees zeros while its clock is held.
  Every gate's enable includes its domain's synchronized reset (review
  finding P1), and make check-clock-gates holds all 18 gates and the
  isolation to the specification's table on the RTL and the synthesized
  netlist, with four bad RTL copies that fail it.
* Each memory clock gate sits at its memory pins, fed a level above the
  leaf buffers, and each lane tree is delayed at its root so that scan_clk's
  skew over the six trees stays under 80 ps. A power recovery stage after
  detailed routing moves cells to higher threshold voltages and smaller
  sizes on spare slack (40 ps of setup at SS, 10 ps of hold at FF), repairs
  late slew and shift-mode hold, and reroutes the changed nets (finding
  P4). SLVT cells fell from 5.2% to 0.05% (base level, run r28).
* Each reset synchronizer's test-mode bypass is a net of its own that
  synthesis keeps, after the grade of release run r24 failed the crossings
  check on a bypass merged into lane 0's logic (runs/r24_release_attempt.rst).
* The regression builds and runs each run in one step in the simulator, so
  seeds 1 to 50 at both levels take about 40 minutes. The tracker drop
  prediction's guards are each shown failing on a bad bench copy (make
  bench-guard-cases). CI runs its sign-off function checks beside its
  layout steps.
* The specification gains its section 19 on power, and the review table
  findings P1 to P4 with their runs.
* Signals route from M2 up, as on stock ASAP7 blocks (run r26). Routed
  from M1, the router had drawn M1 wires beside and across cell pins,
  which merged with the pins' M1 over their V0 cuts: sign-off's DRC check
  marked four such V0s in the base layout of the first 1.4 release run and
  one in its grade, once the windows beyond its first draw were drawn.
  With M2 the lowest routing layer, the layouts hold no router M1, and
  draws over 164 and 163 of the 180 windows of each level found no marker
  of a judged rule.
* The hand-off SDC's reference pin for the sign-off helper's mean clock
  arrival is the register whose early and late arrivals lie nearest to
  those of the register that the helper names at each corner (run r26).

What is closed and what is open. Both levels are signed off, and every power target is met: 34.07 and 36.56 mW at the workload against 58.1 and 63.0, and 23.83 and 26.41 mW at idle against 26.16 and 28.99, with the hand-off parasitics as for release 1.3. The own checks of make signoff (check-all and check-cases, 7 and 7 at each level) passed at both levels. make views wrote every view of both levels and passed every check but one, the base level's SDC read-back. The open items stand in tb/pending:

* regress_control_reset: three runs of the regression fail, all in the
  resets run at its control reset (seed 34 at 889 ps, seeds 9 and 50 at
  800 ps). A rectangle decoded in the cycle at which the reset clears PANEL
  is rejected against a panel of 0, as the interface specifies, while the
  locked bench gives its model the new panel only after the reset. Release
  1.3's RTL fails the same runs in the same way.
* views_sdc_readback: the base level's hand-off SDC, read back on the
  hand-off netlist and SPEF, gives functional setup at FF 1.056 ps away
  from sign-off's, against the check's tolerance of 1.0 ps; every other
  mode, corner and check, and every one at the grade, agrees within
  0.665 ps. The hand-off SDC names one reference register for the sign-off
  helper's mean clock arrival at all corners, while the helper names its
  own at each corner; run r26 narrowed the gap (shift setup at SS, 1.341 ps
  in r25, now 0.665) but one SDC cannot close it on every layout.
* DRC windows: sign-off draws 36 of each level's 180 windows; with run
  r26's further draws on the same layouts, 16 windows of the base level
  and 17 of the grade's, those with the fewest signal wires, have not
  been checked. The router draws no M1 anywhere on either layout.

The drawn mutant 15 of release 1.3, the search gates' test enable held
high, survived there: sign-off's set-aside analysis for it (proof spread15
of run r21) ran out of its CPU time undecided. In release 1.4 the same draw
is test_mode inverted in the test enable that all 18 gates share, which
opens the pixel FIFO entry gates, and the back-pressure run catches it, so
the mutant_search_gate row is closed.

CI (make ci, both levels) passed on the records commit 2c4d564 of this
release in 14 min 55 s, on a clean clone with an empty HOME
(runs/r28_release.rst); the commits after it change only the records and
this README.

The memories have only a typical timing and power view, so the timing,
power and IR figures are estimates in that respect. The integration notes
(doc/integration.rst) give the views of each grade and what the chip must
provide.

## Release 1.3

Release 1.3 is commit 5f5d739. Run r21 built it from a clean checkout of
that commit with an empty build folder: make signoff (with --record), which
builds, signs off and checks both levels side by side, then make views. The
figures below come from r21 (runs/r21_release.rst), the regression from the
same commit (runs/regress.csv).

Both levels give SIGNOFF PASS (28 passed each). The RTL, constraints and
flow did not change, and both levels' netlists and every DEF from floorplan
to final equal release 1.2's byte for byte, so every timing, clock, IR and
layout figure repeats run r19.

| Target | Limit | pasubio_rx (889 ps) | pasubio_rx_1g25 (800 ps) | Source |
|---|---|---|---|---|
| Setup, func, SS / TT / FF | met | +116.2 / +228.3 / +275.4 ps | +60.0 / +157.1 / +209.2 ps | sign-off |
| Hold, func, SS / TT / FF | met | +40.1 / +23.2 / +11.3 ps | +38.7 / +24.0 / +13.5 ps | sign-off |
| Setup, shift, SS / TT / FF | met | +1.95 / +2.08 / +2.15 ns | +1.93 / +2.06 / +2.14 ns | sign-off |
| Hold, shift, SS / TT / FF | met | +47.2 / +21.8 / +6.4 ps | +47.3 / +26.9 / +9.6 ps | sign-off |
| Hold buffers | under 8% of cell area | 1.53% | 1.53% | own check |
| Insertion delay, worst clock and corner | at most 350 ps | 180.3 ps (core_clk, SS) | 185.8 ps (core_clk, SS) | own check |
| Skew within a domain | at most 80 ps | 24.5 ps; scan_clk 51.5 ps | 23.4 ps; scan_clk 57.0 ps | own check |
| SLVT share | at most 25% of cells | 5.21% | 6.16% | own check |
| Static IR drop, VDD | at most 3% | 2.27% | 2.47% | sign-off |
| Die outline | at most 16,960 um2 | 16,957 um2 | 16,957 um2 | sign-off |
| Utilization at the start of placement | 54%, within one point | 53.80% | 53.80% | own check |
| Placed cells | about 48,000 | 48,489 | 48,387 | sign-off |
| Power, workload run | reported | 64.60 mW | 70.08 mW | sign-off |
| Lane blocks per core cycle, workload | at least 0.36 / 0.324 | 0.363 | 0.3267 | bench |
| Aligned latency, workload | at most 25.483 / 24.415 ns | 16.02 ns | 16.90 ns | bench |
| Drain rate of a backlog | at least 0.98 | 1.00 | 1.02 | bench |
| Line and branch coverage | at least 90% | 99.7% / 99.7% | 99.7% / 99.7% | sign-off |
| Mutants caught, all modules / control | 85% / 70% | 96.7% / 100% | 96.7% / 100% | sign-off |
| Regression, every run and reset sweep | all pass | 190 of 190, seeds 1 to 10 | 190 of 190, seeds 1 to 10 | make regress |

What changed from 1.2. The RTL, constraints, flow and layouts are unchanged.

* The workload's two bounds follow the run's clocks (specification,
  sections 8.2 and 17.6): throughput at least 0.36 x (core period /
  0.889 ns) x (2.963 ns / lane period), and latency at most 5 lane periods
  and 12 core periods. They are exactly 0.36 and 25.483 ns at the base
  clocks and 0.324 and 24.415 ns at the grade's, and the run prints them
  beside its figures. make workload-bounds-case shows each bound fail on a
  stalled pixel port at both levels' clocks. This closes review finding
  S5, which held the grade open in release 1.2.
* The bench takes the lane period from its own plusarg +lane_period_ns, so
  the grade's patch, its bench copy and make bench-equal are gone, and CI
  no longer runs them.
* The reference model runs the lock search's schedule and counts the
  search blocks with a dropped pass, and the bench checks each lane's
  CNT_TRK_BUSY exactly in every run. Where it cannot see a search's start,
  it redraws the stream until every possible start gives the same count
  (specification, section 18.1). The tracker fill checks an exact nonzero
  count, and make tracker-case shows a search that drops a pass while a
  tracker is free caught.
* The specification states when each lane's search clock runs (section
  3.1). make check-search-gate, part of the own checks, binds checkers to
  the clock gate cell and to the block's ports and catches drawn mutant 15
  (run r20).
* The grade's power comes from its own workload run again (70.08 mW;
  release 1.2 took 70.03 mW from the back-pressure run's streaming phase).
* The regression builds its bench in split functions, as sign-off does; this
  did not shorten an -O1 build, so the regression stays at -O0.

What is closed and what is open. Both levels are signed off. The open items
stand in tb/pending:

* mutant_search_gate (tool): drawn mutant 15, the search clock gates' test
  enable held high, survives sign-off's mutants run at both levels
  (96.7%, above the 85% bar). No port shows it, and sign-off's design check
  refuses a checker bound inside the design from its bench, so make
  check-search-gate stands in for it outside sign-off.
* views_liberty_port: the base level's timing model reads axi_arvalid setup
  at SS 12.3 ps pessimistic against the check's 10 ps (run r14); the
  views are written one corner a session already, so that is not its cause.
* regress_seeds: the regression of the release ran at seeds 1 to 10 at both
  levels (380 runs, all pass); seeds 11 to 50 were not run on the
  release's bench for lack of time. The dropped tracker pass of run r15
  (reset_sweep, lane 3 reset, seed 22) is now predicted, and that run passes.
* bench_checks_unseen: three guards added with the tracker drop prediction
  (a count read before a predicted drop settles, a probe the model cannot
  lock, the 100-draw end) have not yet been seen to fail on a bad input.

CI (make ci, both levels) passed on the release commit in 24 min 17 s with
the views and the regression running beside it, and on the records commit
7f56fd1 in 25 min 1 s on an idle machine, over the 20 minutes aimed at
(run r21); where its time goes was not measured.

The memories have only a typical timing and power view, so the timing,
power and IR figures are estimates in that respect. The integration notes
(doc/integration.rst) give the views of each grade and what the chip must
provide.

## Release 1.2

Release 1.2 is commit e23986c, built from a clean checkout by run r19
(runs/r19_release.rst). It signed off pasubio_rx with the figures above.
pasubio_rx_1g25 met every implementation target but stayed SIGNOFF OPEN,
because the then locked workload run bounded the throughput at the base
level's 0.36 lane blocks a core cycle while the grade's lanes offer 0.327.

## Release 1.1

Release 1.1 is commit 726a0ef, built from a clean checkout by run r16
(runs/r16_release.rst). It gave SIGNOFF PASS with the base level's figures
above. Its bench swept every reset at its minimum length, and the counter
mismatch that 1.0 listed was found to be a fault of the bench, fixed there.

## Release 1.0

Release 1.0 is commit 6fc8b3d, built from a clean checkout by run r13
(runs/r13_release.rst). It gave SIGNOFF PASS with the same layout figures
but mutants at 93.3%.

## Repository

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/, model/ | self-checking testbench and reference model, protocol models; tb/pending lists the open items |
| constraints/ | SDC of the functional and shift modes, the flow and the views, and each level's periods |
| flow/ | floorplan, grid, pins, scan, clock-tree, routing, report and view scripts |
| scripts/ | die sizing, IR feed points, floorplan check and the project's own checks |
| signoff/ | sign-off configuration of each level, locked limits, feed points |
| doc/ | specification, interface, plan review, protocol models, integration notes |
| runs/ | table and records of the runs that decided something |
| tests/cases/ | bad inputs that each own check must fail on, and model traces |
| tools/ | bindings of the synthesis, layout, simulation and equivalence tools |

## Use

The project needs the installed `signoff` command, which is its sign-off,
the tools listed in tools/, OpenROAD with its flow scripts and the
ASAP7 platform under `$FLOW_HOME`, Yosys, Verilator and KLayout. The test
command, which CI runs, is:

    make ci

It runs both levels side by side. For each it runs the bench under
sign-off (with mutants and coverage for the base level), synthesizes the
block, takes it through placement, stops on open constraints, a constraint
that matches nothing, an illegal macro or an unconnected supply, proves the
placed netlist equal to the RTL, runs the early sign-off on the placed
layout and checks the floorplan, utilization and scan targets, each check
with a bad case that it must fail on. The grade's bench runs at its own
clocks, 800 ps and lanes of 2,963 ps. LEVEL=pasubio_rx_1g25 selects the
grade for the targets below that build one level.

| Target | Purpose |
|---|---|
| make bench | the testbench under sign-off |
| make workload-bounds-case | the workload's throughput and latency bounds, each seen to fail on a stalled pixel port at both levels' clocks (outside CI) |
| make synth | synthesis to build/synth, or build/pasubio_rx_1g25/synth for the grade |
| make layout | synthesis and the layout flow to GDS in the level's build folder |
| make signoff | both levels side by side from a clean checkout: layout, the whole sign-off and the own checks (SIGNOFF_ARGS=--record renews runs/signoff.csv) |
| make path-classes | the worst setup path of each timing budget class and of each clock at SS, on a level's sign-off database |
| make equivalence | equivalence of a netlist with the RTL |
| make check-all | the project's own checks of the targets that sign-off does not measure |
| make views | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode of both levels, in build/views and build/pasubio_rx_1g25/views from their routed layouts, then every view's check and bad case (make views-level LEVEL=... builds one level) |
| make model | the protocol models over their whole state space (outside CI); make model-case runs their bad copies |
| make pictures | the pictures in runs/pictures: each level's floorplan by unit, and the placed and routed base level scaled from the flow's stage pictures (needs ImageMagick) |
| make assert-cases | the crossing assertions, each seen to fail once on a mutated RTL copy |
| make check-clock-gates | the 18 clock gates against the specification's table of gated banks and the search isolation, on the RTL in every run in which the link comes up, with checkers bound by type outside sign-off; make check-clock-gates-case runs them on four bad RTL copies, and make check-clock-gates-netlist checks the gate cells on the synthesized netlist |
| make power-split | sign-off's workload power of a level split by part and by unit (POWER_TREE selects another build tree, such as a release's) |
| make idle-power | the idle power of a level's final netlist with its hand-off parasitics at TT, over the sleep run's window with every lane clock stopped (specification, section 19.5); make idle-window-case shows the bench's own run too short for it |
| make bench-guard-cases | the tracker drop prediction's guards, each seen to fail on a bad copy of the bench (outside CI) |
| make regress | every bench run and the whole reset sweep at seeds 1 to 50 on the RTL, at each level's clocks, in parallel (REGRESS_JOBS, 6 by default; REGRESS_SEEDS, 1-50 by default), each run built and run in one step by the simulator, about 40 minutes for both levels on 5 cores, with the table in runs/regress.csv (outside CI) |
