# Pasubio-RX

Pasubio-RX is the Embedded DisplayPort 128b/132b link receiver of a laptop
timing controller, with Panel Replay. It takes four UHBR13.5 lanes of 40-bit
words from the PHY, each on its own recovered clock, finds block lock,
descrambles and deskews the lanes, and delivers a 128-bit valid/ready pixel
stream and 64-bit selective-update descriptors to the frame-buffer
controller. Registers and error counters sit behind a 32-bit AXI4-Lite port.
The block is built flat in ASAP7, with 47,755 placed cells (release 1.6, base level) and nine memories
on a die of 114.21 x 148.47 um, in two speed grades from the same RTL:
pasubio_rx with its core clock at 1.125 GHz, and pasubio_rx_1g25 at
1.25 GHz, with the same pins, outline and floorplan.

<img src="runs/pictures/pasubio_rx_units.png" width="280" alt="Floorplan of pasubio_rx by unit"> <img src="runs/pictures/pasubio_rx_1g25_units.png" width="280" alt="Floorplan of pasubio_rx_1g25 by unit">

The pictures show the routed cells of each grade by unit, with the power
grid and wires hidden, from release run r34 (release 1.6): pasubio_rx
(left) and pasubio_rx_1g25 (right). The four lane front ends lie in bands on the west side, lane 0 to
the north, beside the column of four back-to-back memory pairs, with the
core logic to the east, the descriptor queue memory in the south-east
corner and the registers along the south edge. The routed and placed base
layout with every layer is in runs/pictures/final.png and place.png.

## Release 1.6

Release 1.6 is commit 1703de5, built by run r34 (runs/r34_release.rst) from
a clean checkout of that commit with an empty build folder: make signoff
(with --record), which builds, signs off and checks both levels side by
side, then make regress, make views and make idle-power on the same
checkout. It mends four faults found at the ports of release 1.5, feeds
the power grid at the chip's bumps alone, and gives the hand-off figures
of the delivered layout, with the pins and the outline unchanged. The
figures below come from r34 unless a row names another source.

Both levels give SIGNOFF PASS (28 passed each): pasubio_rx and
pasubio_rx_1g25 are signed off in 1.6.

| Target | Limit | pasubio_rx (889 ps) | pasubio_rx_1g25 (800 ps) | Source |
|---|---|---|---|---|
| Power, workload run | at most 58.1 / 63.0 mW | 34.17 mW | 36.61 mW | sign-off |
| Power, idle window | at most 26.16 / 28.99 mW | 23.83 mW | 26.38 mW | make idle-power |
| Idle, without the limits' fixed memory power | at most 16.41 / 18.13 mW | 4.33 mW | 4.65 mW | make idle-power |
| Setup, func, SS / TT / FF | met | +46.3 / +193.6 / +265.5 ps | +44.0 / +159.2 / +219.1 ps | sign-off |
| Hold, func, SS / TT / FF | met | +43.1 / +25.4 / +14.4 ps | +44.1 / +24.2 / +14.4 ps | sign-off |
| Setup, shift, SS / TT / FF | met | +1.27 / +2.09 / +2.18 ns | +1.31 / +2.06 / +2.14 ns | sign-off |
| Hold, shift, SS / TT / FF | met | +43.1 / +25.7 / +14.4 ps | +50.2 / +29.3 / +16.0 ps | sign-off |
| Static IR drop, VDD, fed at the ten VDD bumps | at most 2.5% | 1.150% (8.05 mV) | 1.246% (8.72 mV) | sign-off |
| Static IR drop, VSS, fed at the ten VSS bumps | at most 2.5% | 1.173% (8.21 mV) | 1.268% (8.87 mV) | sign-off |
| DRC, judged rules | no marker | none in 96 of 180 windows (three draws) | none in 100 of 180 windows (three draws) | sign-off |
| Hold buffers | under 8% of cell area, each class within its budget | 2.74%, every class within | 3.13%, every class within | own check |
| Insertion delay, worst clock and corner | at most 350 ps | 228.0 ps (lane_clk2 and scan_clk, SS) | 222.5 ps (core_clk and scan_clk, SS) | own check |
| Skew within a domain | at most 80 ps | 43.5 ps (lane_clk1, SS); scan_clk 49.7 ps | 39.7 ps (lane_clk2, SS); scan_clk 52.1 ps | own check |
| SLVT share | at most 25% of cells | 0.04% | 0.06% | own check |
| Die outline | at most 16,960 um2 | 16,957 um2 | 16,957 um2 | sign-off |
| Utilization at the start of placement | 54%, within one point | 53.21% | 53.65% | own check |
| Placed cells | about 48,000 | 47,755 | 49,082 | layout report |
| Barred masters outside their roles, final netlist | none | none | none | make views |
| Lane blocks per core cycle, workload | at least 0.36 / 0.324 | 0.363 | 0.3267 | bench |
| Aligned latency, workload | at most 25.483 / 24.415 ns | 16.02 ns | 16.90 ns | bench |
| Drain rate of a backlog | at least 0.98 | 1.00 | 1.02 | bench |
| Line and branch coverage | at least 90% | 99.71% / 99.66% | 99.71% / 99.66% | sign-off |
| Mutants caught, all modules / control | 85% / 70% | 96.7% / 85% | 96.7% / 85% | sign-off |
| Hand-off SDC read back against sign-off | within 1.0 ps, every scenario | within 0.001 ps, 12 of 12 | within 0.001 ps, 12 of 12 | make views |
| Regression, every run and reset sweep | all pass | 950 of 950, seeds 1 to 50 | 950 of 950, seeds 1 to 50 | make mutant-cases | each of three mutants that survived sign-off's draw in r34, seen to fail its bench run at both levels' clocks on an RTL copy (outside CI) |
| make lane-port-cases | lane_clock_late seen to fail at both levels' clocks on a copy with one lane's reset port tied high, for each lane (outside CI) |
| make regress |

The integration notes (doc/integration.rst) give the insertion delay and
skew of every clock at SS, TT and FF, the worst slack of each mode and
corner, and the hold cells by class of both levels, all from r34.

What changed from 1.5.

* Four faults at the ports are mended, each with a directed test in the
  bench that fails on release 1.5's RTL and passes on 1.6's, at both
  levels' clocks (make release-fault-cases undoes each mend on a copy):
  a realignment no longer aligns on a marker copy whose block trimming
  has discarded (marker_stale); a counter or interrupt clear answered at
  the edge that asserts a control reset takes effect (clear_at_reset);
  running lanes are trimmed in SLEEP behind a lane stopped with its
  acknowledgment high (sleep_lane_stopped); and a lane whose clock first
  runs after the core reset counts no event and trips no assertion before
  its reset has acted (lane_clock_late). The specification and interface
  state the mended behaviour.
* The power grid is fed at the chip's bumps alone, ten a net, as the
  specification's power grid section gives them, and its M8 and M9
  straps are laid dense for it, with a strap of the right net under each
  bump column (run r32). Release 1.5's IR figures held only for a chip
  grid feeding every M9 strap. Both rails are now analysed and reported
  against the block's 2.5%.
* The lane trees are delayed at their roots only until their earliest
  register is within 85 ps of the core tree, which brought the PHY
  inputs' hold cells within their class budget (run r33).
* Power recovery repairs functional setup again after its shift-mode
  hold repair, which had left the grade 0.1 ps under the stage's own
  40 ps floor.
* The documents close eleven gaps and errors that a reader verifying the
  block from them alone met (interface sections 1.2, 2, 2.4, 2.5 and 3.2,
  specification sections 2.5, 4.2, 5.5, 5.6, 6, 7.1, 7.2, 8 and 8.2, the
  protocol models' decisions).

No ECO and no metal change was needed for 1.6, and the tree holds none.

What is closed and what is open. Both levels are signed off, and every
target above holds at both levels. The own checks of make signoff
(check-all and check-cases, 7 and 7 at each level) passed at both levels.
make views wrote every view of both levels and passed every check and bad
case, the SDC read-back of all six scenarios of each level among them, but
one: the base level's timing models (listed below). Every run of make regress at seeds 1 to 50 passed at both levels.
The open items are these:

* views_liberty_hold (tb/pending): the base level's timing models give the
  hold slack of axi_araddr[2], [3], [10] and [11] 17 to 19 ps below flat
  timing of the routed block at SS and TT, beyond the check's 10 ps. The
  models are pessimistic there; the grade's models pass. The cause was not
  looked into.
* Mutants: sign-off's mutation check of r34 left four survivors at each
  level (mutants 0, 96, 101 and 109, runs/r34_release.rst), above the bars
  (96.7% and 85%). The bench of 1703de5 cleared its error count at the
  start of each test in a run's test list, which hid three of them, and
  lane_clock_late judged lane 1 alone. The bench after the release keeps
  the count over a list, checks INT_ENABLE after a control reset and
  judges every lane (make mutant-cases and make lane-port-cases show each
  survivor caught on an RTL copy). Run r35 ran sign-off's bench,
  coverage, mutation and gate-level checks of both levels again at
  commit 4f83e9d, which keeps the error count: they pass, and each
  level's draw caught 30 of 30 and 19 of 20 control mutants, with only
  mutant 96 left. Run r36 ran the base level's bench and mutation check at
  c568519, whose lane_clock_late stops every lane out of reset: 30 of 30
  and 20 of 20, mutant 96 caught. The grade's draw was not rerun at
  c568519.
* sweep_wake_edge_race (tb/pending): seeds 51 to 100 of the regression,
  run once in release 1.5, fail one run at each level on a race of the
  bench's wake trial. They were not run again for 1.6.
* DRC: sign-off's check judges 36 of the 180 windows of each die at a
  seed. Its run and two more draws of each level (runs/r34_drc_draws.txt)
  covered 96 of 180 windows of the base level and 100 of the grade, with
  no marker of a judged rule; the other windows of these layouts were not
  drawn.
* Weaknesses found and not mended: a lane whose clock has never run still
  shows its power-up lock and acknowledgment in STATUS while the link
  sleeps, and a lane reset port released before its clock ever ran is
  taken as out of reset (the integration notes, section 3, rule that
  order out). The marker obligation of specification section 2.5 keeps
  markers a multiple of four groups apart, but does not tie a marker's
  number to the groups between neighbouring markers, so a record eight
  groups early and one number behind would align its lane four groups
  off until the first marker check. The sign-off bench takes about 57 s
  over its twelve runs, over the 40 s that sign-off advises for its gate
  and mutant runs.

CI (make ci, both levels) passed on 1581fa0 in 20 min 15 s, on a clean
clone with an empty HOME; the commits after it change only the integration
notes, the records and this README.

The commits after 1703de5 change only the bench and its cases, the
protocol models, scripts/handoff_tables.py, the documents and the records;
the RTL, constraints, flow and sign-off configuration are those of the
release.

The memories have only a typical timing and power view, so the timing,
power and IR figures are estimates in that respect. The integration notes
give the views of each grade and what the chip must provide.

## Earlier releases

Each release's record under runs/ gives its figures and open items.

* Release 1.5 (commit 0c226f4, run r31) signed off both levels. It barred
  the flow's cell list at every repair, wrote the hand-off SDC per
  scenario, and gave the rectangle check at a control reset. Its IR
  figures held only for a chip grid that fed every M9 strap, and directed
  tests later found four faults at its ports, which release 1.6 mends.
* Release 1.4 (commit a898fcb, run r28) signed off both levels. It gated
  the memory clocks and the pixel FIFO entries and added the power
  recovery stage, which cut the workload power from 64.60 to 34.07 mW at
  the base level.
* Release 1.3 (commit 5f5d739, run r21) signed off both levels, with the
  workload's bounds following each level's clocks.
* Release 1.2 (commit e23986c, run r19) signed off the base level; the
  grade stayed open on a throughput bound taken at the base clocks.
* Release 1.1 (commit 726a0ef, run r16) and release 1.0 (commit 6fc8b3d,
  run r13) signed off the base level.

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
