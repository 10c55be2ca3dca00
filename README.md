# Pasubio-RX

Pasubio-RX is the Embedded DisplayPort 128b/132b link receiver of a laptop
timing controller, with Panel Replay. It takes four UHBR13.5 lanes of 40-bit
words from the PHY, each on its own recovered clock, finds block lock,
descrambles and deskews the lanes, and delivers a 128-bit valid/ready pixel
stream and 64-bit selective-update descriptors to the frame-buffer
controller. Registers and error counters sit behind a 32-bit AXI4-Lite port.
The block is built flat in ASAP7, with 47,543 placed cells (release 1.7, base level) and nine memories
on a die of 114.21 x 148.47 um, in two speed grades from the same RTL:
pasubio_rx with its core clock at 1.125 GHz, and pasubio_rx_1g25 at
1.25 GHz, with the same pins, outline and floorplan.

<img src="runs/pictures/pasubio_rx_units.png" width="280" alt="Floorplan of pasubio_rx by unit"> <img src="runs/pictures/pasubio_rx_1g25_units.png" width="280" alt="Floorplan of pasubio_rx_1g25 by unit">

The pictures show the routed cells of each grade by unit, with the power
grid and wires hidden, from release run r37 (release 1.7): pasubio_rx
(left) and pasubio_rx_1g25 (right). The four lane front ends lie in bands on the west side, lane 0 to
the north, beside the column of four back-to-back memory pairs, with the
core logic to the east, the descriptor queue memory in the south-east
corner and the registers along the south edge. The routed and placed base
layout with every layer is in runs/pictures/final.png and place.png.

## Release 1.7

Release 1.7 is commit b48da11, built by run r37 (runs/r37_release.rst) from
a clean checkout of that commit with an empty build folder: make signoff
(with --record), which builds, signs off and checks both levels side by
side, then make regress, make views, make pictures and make idle-power on
the same checkout. It mends a fault found at the ports of release 1.6,
with the pins and the outline unchanged. The figures below come from r37
unless a row names another source.

Both levels give SIGNOFF PASS (28 passed each): pasubio_rx and
pasubio_rx_1g25 are signed off in 1.7.

| Target | Limit | pasubio_rx (889 ps) | pasubio_rx_1g25 (800 ps) | Source |
|---|---|---|---|---|
| Power, workload run | at most 58.1 / 63.0 mW | 34.25 mW | 36.68 mW | sign-off |
| Power, idle window | at most 26.16 / 28.99 mW | 23.89 mW | 26.41 mW | make idle-power |
| Idle, without the limits' fixed memory power | at most 16.41 / 18.13 mW | 4.39 mW | 4.68 mW | make idle-power |
| Setup, func, SS / TT / FF | met | +46.3 / +192.7 / +262.0 ps | +43.4 / +157.3 / +213.7 ps | sign-off |
| Hold, func, SS / TT / FF | met | +42.4 / +24.6 / +14.1 ps | +40.5 / +26.3 / +13.0 ps | sign-off |
| Setup, shift, SS / TT / FF | met | +1.33 / +2.09 / +2.16 ns | +1.33 / +2.10 / +2.17 ns | sign-off |
| Hold, shift, SS / TT / FF | met | +42.4 / +26.0 / +14.1 ps | +40.5 / +26.3 / +13.0 ps | sign-off |
| Static IR drop, VDD, fed at the ten VDD bumps | at most 2.5% | 1.152% (8.07 mV) | 1.250% (8.75 mV) | sign-off |
| Static IR drop, VSS, fed at the ten VSS bumps | at most 2.5% | 1.174% (8.21 mV) | 1.268% (8.88 mV) | sign-off |
| DRC, judged rules | no marker | none in 145 of 180 windows (13 draws), 35 not drawn | none in 149 of 180 windows (13 draws), 31 not drawn | sign-off |
| Hold buffers | under 8% of cell area | 2.69% | 2.51% | own check |
| Hold buffers by class | each class within its budget (specification, section 12.3) | PHY inputs 40.94 um2 over their 40; every other class within | PHY inputs 43.11 um2 over their 40; every other class within | own check |
| Insertion delay, worst clock and corner | at most 350 ps | 232.1 ps (core_clk and scan_clk, SS) | 245.1 ps (lane_clk2 and scan_clk, SS) | own check |
| Skew within a domain | at most 80 ps | 44.5 ps (core_clk, SS); scan_clk 44.5 ps | 49.7 ps (lane_clk2, SS); scan_clk 61.5 ps | own check |
| SLVT share | at most 25% of cells | 0.02% | 0.03% | own check |
| Die outline | at most 16,960 um2 | 16,957 um2 | 16,957 um2 | sign-off |
| Utilization at the start of placement | 54%, within one point | 53.45% | 53.55% | own check |
| Placed cells | about 48,000 | 47,543 | 48,674 | layout report |
| Barred masters outside their roles, final netlist | none | none | none | make views |
| Lane blocks per core cycle, workload | at least 0.36 / 0.324 | 0.363 | 0.3267 | bench |
| Aligned latency, workload | at most 25.483 / 24.415 ns | 16.02 ns | 16.90 ns | bench |
| Drain rate of a backlog | at least 0.98 | 1.00 | 1.02 | bench |
| Line and branch coverage | at least 90% | 99.71% / 99.66% | 99.71% / 99.66% | sign-off |
| Mutants caught, all modules / control | 85% / 70% | 100% / 100% | 100% / 100% | sign-off |
| Hand-off SDC read back against sign-off | within 1.0 ps, every scenario | within 0.001 ps, 12 of 12 | within 0.001 ps, 12 of 12 | make views |
| Regression, every run and reset sweep | all pass | 950 of 950, seeds 1 to 50 | 950 of 950, seeds 1 to 50 | make regress |

The integration notes (doc/integration.rst) give the insertion delay and
skew of every clock at SS, TT and FF, the worst slack of each mode and
corner, the hold cells by class, and the power and IR figures of both
levels, all from r37.

What changed from 1.6. A lane whose clock had never run showed its
power-up lock in STATUS.LOCKED once the core reset had ended, and the
core read that lane's flush acknowledgment and FIFO level as well. The
deskew controller now takes no lock, acknowledgment or level from a lane
that the core holds in reset, so STATUS reads 0 for such a lane. The test
unclocked_status reads STATUS in SLEEP and SEARCH with every lane clock
stopped since power-up: it fails on release 1.6's RTL at both levels'
clocks and passes on 1.7's (make release-fault-cases undoes each mend of
releases 1.6 and 1.7 on a copy). The specification and interface state
the mended behaviour.

No ECO and no metal change was needed for 1.7, and the tree holds none.

What is closed and what is open. Both levels are signed off, and every
target above holds at both levels but two: the hold cells of the PHY
inputs are over their class budget, and DRC was drawn on part of each die
only. The own checks of make signoff (check-all and check-cases, 7 and 7
at each level) passed at both levels. make views wrote every view of both
levels and passed every check and bad case, the SDC read-back of all six
scenarios of each level among them, but one: the base level's timing
models (listed below). Every run of make regress at seeds 1 to 50 passed
at both levels. The open items are these:

* Hold cells by class: the PHY inputs' hold cells take 40.94 um2 (585
  cells) at the base level and 43.11 um2 (612 cells) at the grade, over
  the 40 um2 that the specification, section 12.3, budgets for them. The
  own check judges only the total, which it passed (2.69% and 2.51% of the
  cell area, against 8%). The latest lane tree came out 10 ps (base) and
  26 ps (grade) later at SS than in release 1.6, which needs more hold
  delay at the PHY inputs, timed against their lane clock at the pin. No
  ECO or flow change was made for it in this release.
* views_liberty_hold (tb/pending): the base level's timing models give the
  hold slack of axi_araddr[2], [3], [10] and [11] 12 to 20 ps below flat
  timing of the routed block at SS and TT, beyond the check's 10 ps, as in
  release 1.6. The models are pessimistic there; the grade's models pass.
  The cause was not looked into.
* DRC: sign-off's check judges 36 of the 180 windows of each die at a
  seed. Its run and twelve more draws of each level
  (runs/r37_drc_draws.txt) covered 145 of 180 windows of the base level
  and 149 of the grade, with no marker of a judged rule. The other
  windows were not drawn; most of them lie over the memory column and
  along the east side, which the last draws seldom reached.
* sweep_wake_edge_race (tb/pending): seeds 51 to 100 of the regression,
  run once in release 1.5, fail one run at each level on a race of the
  bench's wake trial. They were not run again for 1.6 or 1.7.
* Weaknesses found and not mended: a lane reset port released before its
  clock ever ran is taken as out of reset (the integration notes, section
  3, rule that order out). When the bench's source sees the link drop, it
  sends a marker group in the next group with the next sequence number,
  1 to 256 groups after the last one, where specification section 2.5
  ties the number to the groups between markers fewer than 64 groups
  apart. The regression passes with it; whether a run has aligned on
  records of two such markers was not measured. The sign-off bench takes
  about 58 s over its twelve runs, over the 40 s that sign-off advises
  for its gate and mutant runs.

CI (make ci, both levels) passed on 64a58e4 in 24 min 23 s, on a clean
clone with an empty HOME; the commit after it changes only this README and
the run records.

The commits after b48da11 change only the protocol model, the
specification's marker section, the records, the integration notes and
this README; the RTL, bench, constraints, flow and sign-off configuration
are those of the release.

The memories have only a typical timing and power view, so the timing,
power and IR figures are estimates in that respect. The integration notes
give the views of each grade and what the chip must provide.

## Earlier releases

Each release's record under runs/ gives its figures and open items.

* Release 1.6 (commit 1703de5, run r34) signed off both levels. It mended
  four faults found at the ports of release 1.5, fed the power grid at the
  chip's bumps alone and gave the hand-off figures of its layout. A lane
  whose clock had never run still showed its power-up lock in STATUS,
  which release 1.7 mends.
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
| make release-fault-cases | each directed test of a fault found at the ports of releases 1.5 and 1.6, seen to fail at both levels' clocks on a copy with that fault's mend undone (outside CI) |
| make mutant-cases | each of three mutants that survived sign-off's draw in r34, seen to fail its bench run at both levels' clocks on an RTL copy (outside CI) |
| make lane-port-cases | lane_clock_late seen to fail at both levels' clocks on a copy with one lane's reset port tied high, for each lane (outside CI) |
| make regress | every bench run and the whole reset sweep at seeds 1 to 50 on the RTL, at each level's clocks, in parallel (REGRESS_JOBS, 6 by default; REGRESS_SEEDS, 1-50 by default), each run built and run in one step by the simulator, about 40 minutes for both levels on 5 cores, with the table in runs/regress.csv (outside CI) |
