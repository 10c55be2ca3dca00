# Pasubio-RX

Pasubio-RX is the Embedded DisplayPort 128b/132b link receiver of a laptop
timing controller, with Panel Replay. It takes four UHBR13.5 lanes of 40-bit
words from the PHY, each on its own recovered clock, finds block lock,
descrambles and deskews the lanes, and delivers a 128-bit valid/ready pixel
stream and 64-bit selective-update descriptors to the frame-buffer
controller. Registers and error counters sit behind a 32-bit AXI4-Lite port.
The block is built flat in ASAP7, with 48,489 placed cells and nine memories
on a die of 114.21 x 148.47 um, in two speed grades from the same RTL:
pasubio_rx with its core clock at 1.125 GHz, and pasubio_rx_1g25 at
1.25 GHz, with the same pins, outline and floorplan.

<img src="runs/pictures/pasubio_rx_units.png" width="280" alt="Floorplan of pasubio_rx by unit"> <img src="runs/pictures/pasubio_rx_1g25_units.png" width="280" alt="Floorplan of pasubio_rx_1g25 by unit">

The pictures show the routed cells of each grade by unit, with the power
grid and wires hidden: pasubio_rx as released (left) and pasubio_rx_1g25
(right). The four lane front ends lie in bands on the west side, lane 0 to
the north, beside the column of four back-to-back memory pairs, with the
core logic to the east, the descriptor queue memory in the south-east
corner and the registers along the south edge. The routed and placed base
layout with every layer is in runs/pictures/final.png and place.png.

## Release 1.2

Release 1.2 is commit e23986c. Run r19 built it from a clean checkout of
that commit with an empty build folder: make signoff (with --record), which
builds, signs off and checks both levels side by side, then make views. The
figures below come from r19 (runs/r19_release.rst), with the regression of
runs r15 and r17.

pasubio_rx gives SIGNOFF PASS, as in release 1.1. pasubio_rx_1g25 meets
every timing, clock, power and layout target, but it is not signed off:
its verdict is SIGNOFF OPEN, because the locked testbench's workload run
holds the base level's throughput bound of 0.36 lane blocks a core cycle,
and at the grade's clocks the lanes offer only 0.327. The run measures
0.3267 and 16.9 ns, within the grade's goals, and then fails its own
check, so the bench, gate-level, coverage, mutants and workload-goal items
of the grade stand open in tb/pending. The RTL and testbench are locked,
so neither can be changed in this release.

| Target | Limit | pasubio_rx (889 ps) | pasubio_rx_1g25 (800 ps) | Source |
|---|---|---|---|---|
| Setup, func, SS / TT / FF | met | +116.2 / +228.3 / +275.4 ps | +60.0 / +157.1 / +209.2 ps | sign-off |
| Hold, func, SS / TT / FF | met | +40.1 / +23.2 / +11.3 ps | +38.7 / +24.0 / +13.5 ps | sign-off |
| Setup, shift, SS / TT / FF | met | +1.95 / +2.08 / +2.15 ns | +1.93 / +2.06 / +2.14 ns | sign-off |
| Hold, shift, SS / TT / FF | met | +47.2 / +21.8 / +6.4 ps | +47.3 / +26.9 / +9.6 ps | sign-off |
| Hold buffers | under 8% of cell area | 99.9 um2, 1.53% | 99.0 um2, 1.53% | own check |
| Insertion delay, worst clock and corner | at most 350 ps | 180.3 ps (core_clk, SS) | 185.8 ps (core_clk, SS) | own check |
| Skew within a domain | at most 80 ps | 24.5 ps; scan_clk 51.5 ps | 23.4 ps; scan_clk 57.0 ps | own check |
| SLVT share | at most 25% of cells | 5.21% | 6.16% | own check |
| Static IR drop, VDD / VSS | at most 3% | 2.27% / 2.20% | 2.47% / 2.40% | sign-off |
| Die outline | at most 16,960 um2 | 16,957 um2 | 16,957 um2 | sign-off |
| Utilization at the start of placement | 54%, within one point | 53.80% | 53.80% | own check |
| Placed cells | about 48,000 | 48,489 | 48,387 | sign-off |
| Power | reported | 64.6 mW, workload run | 70.0 mW, streaming phase of the back-pressure run | sign-off |
| Lane blocks per core cycle, workload | 0.36 / 0.324 | 0.363 | 0.3267, printed by the failing run | bench |
| Aligned latency | 25.48 / 24.415 ns | 16.02 ns | 16.90 ns, printed by the failing run | bench |
| Drain rate of a backlog | at least 0.98 | 1.00 | 1.02 | bench |
| Mutants caught, all modules / control | 85% / 70% | 96.7% / 100% | not computed: the workload run fails | sign-off |
| Line and branch coverage | at least 90% | 99.7% / 99.7% | not computed: the workload run fails | sign-off |
| Regression, every run at seeds 1 to 50 | all pass | 949 of 950 | 900 of 950: the workload's bound at every seed | make regress |

The grade's power is taken from the back-pressure run between 500 and
1,800 ns, where it streams all four lanes at full rate with the output
ready, as the workload does, because sign-off takes no activity from a
failing run. The base level's figure is the mean over its whole workload
run, so the two are not taken over the same span.

What changed from 1.1. The RTL, the testbench and the reference model are
unchanged, and the base level's netlist, layout and every sign-off figure
repeat release 1.1's exactly (the GDS differs only in its date stamps).

* The speed grade pasubio_rx_1g25 is a second level with its own design
  file, sign-off configuration (signoff/pasubio_rx_1g25.toml) and build
  folder. It is synthesized at 800 ps, which gives a netlist of the base
  level's size, and laid out with the base level's scripts and settings.
  It met every timing target in its first layout (run r18), so no path
  class needed an attempt: the worst core_clk path is desc_ready into the
  queue memory (+60.0 ps), the pointer decode into the deskew controller
  keeps +141.7 ps, and the ctl_clk and south-port paths keep more than
  240 ps.
* Both levels take their constraints from the same files. Each level's
  periods are given once, in constraints/level_LEVEL.sdc, and every other
  figure (waveforms, setup uncertainty, the crossings' and resets' bounds,
  the scan ports' budget, the tester budgets) is derived from them.
* The grade's bench is the locked bench with one patch
  (bench/pasubio_rx_1g25.patch) that sets the lane period apart from the
  core period. make bench-equal shows in CI that the patched bench prints
  what the locked one prints at the base clocks.
* The specification has a section for the grade and gives each reset's
  minimum length at both grades, with what it must cover (sections 5.4,
  5.6 and 17). The review table holds the grade's findings S1 to S4.
* The integration notes give the grade beside the base level (section 9).
* make pictures draws each level's floorplan by unit; make path-classes
  reports the worst path of each timing budget class.
* The open items moved to tb/pending, the one list that sign-off keeps.

What is closed and what is open. pasubio_rx is signed off. pasubio_rx_1g25
meets every implementation target, but its verdict is open on the locked
workload run's fixed bound, with seven rows in tb/pending and the
regression row regress_grade_workload; the grade is not signed off. The
rows of release 1.1 stay open: the axi_arvalid timing-model miss of the
base level (12.3 ps pessimistic against the check's 10 ps; the grade's
models agree within 6.1 ps on every port), drawn mutant 15, which changes
only clock power and which the testbench may not see (make
check-search-gate catches it outside sign-off, run r20), and the regression's dropped tracker pass (run r15,
section 3), which cannot be fixed while the bench is locked. make
bench-equal takes about 7 minutes in CI, over the 5 planned. The memories
have only a typical timing and power view, so the timing, power and IR
figures are estimates in that respect. The integration notes
(doc/integration.rst) give the views of each grade and what the chip must
provide.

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
| make check-search-gate | the lane search clock gates against their enable and the link state, on the RTL in every run in which the link comes up, with checkers bound by type outside sign-off; make check-search-gate-case runs them on two bad RTL copies, and make check-search-gate-netlist on the synthesized netlist |
| make regress | every bench run and the whole reset sweep at seeds 1 to 50 on the RTL, at each level's clocks, in parallel (REGRESS_JOBS, 6 by default; REGRESS_OPT=-O1 builds for an hour and runs in a quarter of an hour, -O0 the other way round), with the table in runs/regress.csv (outside CI) |
