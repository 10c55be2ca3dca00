# Pasubio-RX

Pasubio-RX is the Embedded DisplayPort 128b/132b link receiver of a laptop
timing controller, with Panel Replay. It takes four UHBR13.5 lanes of 40-bit
words from the PHY, each on its own recovered clock, finds block lock,
descrambles and deskews the lanes, and delivers a 128-bit valid/ready pixel
stream and 64-bit selective-update descriptors to the frame-buffer
controller. Registers and error counters sit behind a 32-bit AXI4-Lite port.
The block is built flat in ASAP7, with 48,207 placed cells (release 1.5, base level) and nine memories
on a die of 114.21 x 148.47 um, in two speed grades from the same RTL:
pasubio_rx with its core clock at 1.125 GHz, and pasubio_rx_1g25 at
1.25 GHz, with the same pins, outline and floorplan.

<img src="runs/pictures/pasubio_rx_units.png" width="280" alt="Floorplan of pasubio_rx by unit"> <img src="runs/pictures/pasubio_rx_1g25_units.png" width="280" alt="Floorplan of pasubio_rx_1g25 by unit">

The pictures show the routed cells of each grade by unit, with the power
grid and wires hidden, from run r30, whose layouts equal release run r31's (release 1.5): pasubio_rx
(left) and pasubio_rx_1g25 (right). The four lane front ends lie in bands on the west side, lane 0 to
the north, beside the column of four back-to-back memory pairs, with the
core logic to the east, the descriptor queue memory in the south-east
corner and the registers along the south edge. The routed and placed base
layout with every layer is in runs/pictures/final.png and place.png.

## Release 1.5

Release 1.5 is commit 0c226f4, built by run r31 (runs/r31_release.rst) from
a clean checkout of that commit with an empty build folder: make signoff
(with --record), which builds, signs off and checks both levels side by
side, with make views beside it, then make regress and make idle-power on
the same checkout. It closes the open items of 1.4 at their causes, with
the function at the ports, the pins and the outline unchanged. The figures
below come from r31 unless a row names another run; 1.4's are from r28.

Both levels give SIGNOFF PASS (28 passed each): pasubio_rx and
pasubio_rx_1g25 are signed off in 1.5.

| Target | Limit | pasubio_rx (889 ps) | pasubio_rx_1g25 (800 ps) | Source |
|---|---|---|---|---|
| Power, workload run | at most 58.1 / 63.0 mW | 34.07 mW (34.07 in 1.4) | 36.59 mW (36.56 in 1.4) | sign-off |
| Power, idle window | at most 26.16 / 28.99 mW | 23.84 mW (23.83 in 1.4) | 26.33 mW (26.41 in 1.4) | make idle-power |
| Idle, without the limits' fixed memory power | at most 16.41 / 18.13 mW | 4.34 mW (4.33 in 1.4) | 4.60 mW (4.68 in 1.4) | make idle-power |
| Setup, func, SS / TT / FF | met | +56.3 / +202.4 / +270.3 ps | +43.0 / +144.6 / +199.2 ps | sign-off |
| Hold, func, SS / TT / FF | met | +44.1 / +23.9 / +13.4 ps | +33.6 / +20.4 / +12.2 ps | sign-off |
| Setup, shift, SS / TT / FF | met | +1.32 / +2.05 / +2.14 ns | +1.34 / +2.08 / +2.15 ns | sign-off |
| Hold, shift, SS / TT / FF | met | +44.8 / +27.6 / +13.4 ps | +33.6 / +20.4 / +12.2 ps | sign-off |
| DRC, judged rules | no marker | none in 180 of 180 windows (r31 and the draws of r30) | none in 180 of 180 windows (r31 and the draws of r30) | sign-off |
| Hold buffers | under 8% of cell area | 2.82% | 2.81% | own check |
| Insertion delay, worst clock and corner | at most 350 ps | 249.3 ps (lane_clk2 and scan_clk, SS) | 251.0 ps (lane_clk2 and scan_clk, SS) | own check |
| Skew within a domain | at most 80 ps | 50.2 ps (core_clk, SS); scan_clk 63.0 ps | 41.0 ps (lane_clk2, SS); scan_clk 56.7 ps | own check |
| SLVT share | at most 25% of cells | 0.28% | 0.10% | own check |
| Static IR drop, VDD | at most 3% | 1.09% | 1.18% | sign-off |
| Die outline | at most 16,960 um2 | 16,957 um2 | 16,957 um2 | sign-off |
| Utilization at the start of placement | 54%, within one point | 53.20% | 53.47% | own check |
| Placed cells | about 48,000 | 48,207 | 48,290 | sign-off |
| Barred masters outside their roles, final netlist | none | none | none | make views |
| Lane blocks per core cycle, workload | at least 0.36 / 0.324 | 0.363 | 0.3267 | bench |
| Aligned latency, workload | at most 25.483 / 24.415 ns | 16.02 ns | 16.90 ns | bench |
| Drain rate of a backlog | at least 0.98 | 1.00 | 1.02 | bench |
| Line and branch coverage | at least 90% | 99.7% / 99.7% | 99.7% / 99.7% | sign-off |
| Mutants caught, all modules / control | 85% / 70% | 100% / 100% | 100% / 100% | sign-off |
| Hand-off SDC read back against sign-off | within 1.0 ps, every scenario | within 0.001 ps, 12 of 12 | within 0.001 ps, 12 of 12 | make views |
| Regression, every run and reset sweep | all pass | 950 of 950, seeds 1 to 50 | 950 of 950, seeds 1 to 50 | make regress |

What changed from 1.4.

* The flow bars its list of cells at every repair (run r30). The floorplan
  stage repaired timing before any cell was barred, which took 3,527 cells
  of the barred xp sizes into the grade's layout (1,648 in its final
  netlist), and the tree builder sized nine clock gates at each level to
  barred ICGx3 and ICGx8DC. The bar is now set ahead of both, and the
  repair on the global routes frees the delay cells for hold repair
  alone. The netlist check of make views fails on a barred master outside
  the roles in which the flow places scan flip-flops, clock gates and
  delay cells, and is seen to fail on a copy with one barred inverter.
* The hand-off SDC is written per scenario, a mode at a corner, each
  naming the reference register that sign-off names at that corner
  (run r30). One SDC for all corners had read the base level's functional
  setup at FF back 1.056 ps from sign-off in 1.4.
* The specification states the rectangle check at a control reset
  (sections 5.6 and 7.2): a rectangle checked from the core cycle that
  starts at the reset's action on is judged against a panel of 0, with no
  window between at either level. The bench's model now takes the reset's
  values there, and judges the rectangles around the action from the
  pixel beats that bound their check cycle (run r29). The three failing
  runs of 1.4 are named cases that pass, and two bad RTL copies fail the
  new check (make bench-guard-cases).
* Every one of the 180 DRC windows of each level was drawn by sign-off's
  DRC check at some seed, on layouts equal to r31's (run r30).

What is closed and what is open. Both levels are signed off, and every
target above holds at both levels. The own checks of make signoff
(check-all and check-cases, 7 and 7 at each level) passed at both levels,
and make views wrote every view of both levels and passed every check and
bad case, the SDC read-back of all six scenarios of each level among them.
Every run of make regress at seeds 1 to 50 passed at both levels. The
open items stand in tb/pending:

* sweep_wake_edge_race: seeds 51 to 100 of the regression, run once on
  the finished bench, fail one run at each level (the lane 2 reset sweep
  at seed 62 at 889 ps, the resets run at seed 96 at 800 ps). The wake
  trial of a lane reset plans the reset from a count of lane edges taken
  in a time step in which that lane rises, so the pulse starts one edge
  late. It is a race of the bench, which the bench of 1.4 has at seed 62
  too; seeds 1 to 50 do not draw it.

The guard cases of the bench (make bench-guard-cases, the two new bad RTL
copies among them) and the named control-reset cases run outside CI.

The memories have only a typical timing and power view, so the timing,
power and IR figures are estimates in that respect. The integration notes
(doc/integration.rst) give the views of each grade and what the chip must
provide.

CI (make ci, both levels) passed on the records commit 318bf4a of this
release in 17 min 26 s, on a clean clone with an empty HOME
(runs/r31_release.rst); the commits after it change only the integration
notes, the records and this README.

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
