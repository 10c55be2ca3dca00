# Pasubio-RX

Pasubio-RX is the Embedded DisplayPort 128b/132b link receiver of a laptop
timing controller, with Panel Replay. It takes four UHBR13.5 lanes of 40-bit
words from the PHY, each on its own recovered clock, finds block lock,
descrambles and deskews the lanes, and delivers a 128-bit valid/ready pixel
stream and 64-bit selective-update descriptors to the frame-buffer
controller. Registers and error counters sit behind a 32-bit AXI4-Lite port.
The block is built flat in ASAP7 with its core clock at 1.125 GHz, 48,489
placed cells and nine memories, on a die of 114.21 x 148.47 um.

<img src="runs/pictures/final.png" width="280" alt="Routed layout of Pasubio-RX">

The picture shows the routed block of release 1.1, whose layout is that of
release 1.0: the four lane front ends in bands on the west side, lane 0 to
the north, the column of four back-to-back memory pairs, the core logic to
the east and the descriptor queue memory in the south-east corner. The
placed layout is in runs/pictures/place.png.

## Release 1.1

Release 1.1 is commit 726a0ef. Run r16 built it from a clean checkout of
that commit with an empty build folder: make signoff (with --record) and
make views. The whole sign-off gave SIGNOFF PASS, the project's own checks
and their bad cases passed, and every hand-off view was built. One view
check missed, as given below the table. Later commits add the run's records
and these documents. Every figure below comes from r16, whose record is
runs/r16_release.rst.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func, SS / TT / FF | met | +116.2 / +228.3 / +275.4 ps | sign-off |
| Hold, func, SS / TT / FF | met | +40.1 / +23.2 / +11.3 ps | sign-off |
| Setup, shift, SS / TT / FF | met | +1.95 / +2.08 / +2.15 ns | sign-off |
| Hold, shift, SS / TT / FF | met | +47.2 / +21.8 / +6.4 ps | sign-off |
| Hold buffers | under 8% of cell area | 99.9 um2, 1.53% | own check |
| Insertion delay, worst clock and corner | at most 350 ps | 180.3 ps (core_clk, SS) | own check |
| Skew within a domain | at most 80 ps | 24.5 ps (lane_clk1, SS); 51.5 ps for scan_clk over all six trees | own check |
| SLVT share | at most 25% of cells | 5.21% | own check |
| Static IR drop, VDD / VSS | at most 3% | 2.27% / 2.20% | sign-off |
| Die outline | at most 16,960 um2 | 16,957 um2 | sign-off |
| Utilization at the start of placement | 54% | 53.80% | own check |
| Placed cells | about 48,000 | 48,489 | sign-off |
| Lane blocks per core cycle, workload | at least 0.36 | 0.363 | bench |
| Aligned latency | at most 25.48 ns | 16.02 ns | bench |
| Drain rate of a backlog | at least 0.98 | 1.00 | bench |
| Mutants caught, all modules / control | 85% / 70% | 96.7% / 100% | sign-off |
| Line and branch coverage | at least 90% | 99.7% / 99.7% | sign-off |

The block is signed off. The timing models agree with flat timing within
1.6 ps on every interface, but one port, axi_arvalid, reads 12.3 ps less
setup slack from the model than flat at SS, against the check's 10 ps
tolerance; the model is pessimistic there. Every bench run and the whole
reset sweep passed 949 of 950 runs at seeds 1 to 50 on the RTL (make
regress on commit adcb5ba, whose bench equals the release's;
runs/regress.csv). The one miss is a dropped tracker pass that the
specification allows and the bench did not expect, given below. The
protocol models of doc/models.rst run over their whole state space.

What changed from 1.0. The RTL, the constraints and the layout are those
of release 1.0, so every layout, timing, clock and IR figure above equals
that of run r13; only the mutants figure moved (93.3% to 96.7%), and the
workload's power by 0.4 uW with the bench's drawn stream.

* The bench sweeps every reset at its minimum length across each transfer
  between clocks, in the stream and in the alignment after a wake, with an
  access in the first cycle after the reset and every counter, INT_STATUS,
  sb_irq and the stream checked (run r15). The resets run
  of the sign-off bench holds a short part of it, and make regress runs all
  of it.
* The counter mismatch after a core reset that 1.0 listed was a fault of
  the bench: a chance lock at a wrong offset, which the specification
  allows and the bench did not expect. The RTL counted what it received.
  The fix is in the bench, so no ECO was made. The other faults of the bench that the sweep and the
  regression found are fixed too, each given in run r15 with its seed,
  but for the tracker drop listed below.
* The specification states which events each counter and INT_STATUS bit
  counts around each reset, and the rule for an event in flight in its
  synchronizer (section 5.5), with a corrected chance of a wrong-offset
  lock (section 3.1). The interface notes say that a one-cycle stay in
  ALIGNED may not show at sb_link_up (section 2.4).
* Drawn mutant 6 is now caught, by the resets run.
* The timing models are a late and early pair per mode and corner, with
  every arc derated and the instance at derate 1.0 (run r14, and the
  integration notes, section 8.1).
* Run excerpts give paths relative to the checkout.

Three items stay open, as the project's own rows in tb/pending: the
axi_arvalid timing-model miss, whose cause is the model writer's timing of
one cell (run r14); drawn mutant 15, the test enable of one lane's search
clock gate held high, which changes only clock power; and the regression's
one miss, where a lane searching after another lane's reset met 13 passes
in one search block with 6 trackers busy, dropped one and counted it in
CNT_TRK_BUSY as the specification asks, while the bench, which redraws
streams that would lock by chance but not streams that would drop a pass,
expected 0 (run r15, section 3). The memories have only a typical timing
and power view, which sign-off derates by 10%, so the timing, power and IR
figures are estimates in that respect. The block is flat, so there is no
flat-timing script across a hierarchy. The RTL was frozen at commit
5f0ebaa, and the two later changes to its logic are named in the
specification, section 16. The integration notes (doc/integration.rst)
give the views, the figures that come with them and what the chip must
provide.

## Release 1.0

Release 1.0 is commit 6fc8b3d, built from a clean checkout by run r13
(runs/r13_release.rst). It gave SIGNOFF PASS with the figures above but
mutants at 93.3%, and two view checks missed: the same axi_arvalid model
miss, and the SDC read-back's bad input, which dropped a constraint that
no longer held a worst path and so did not fail; that input now drops the
late derate, and fails.

## Repository

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/, model/ | self-checking testbench and reference model, protocol models |
| constraints/ | SDC of the functional and shift modes, the flow and the views |
| flow/ | floorplan, grid, pins, scan, clock-tree, routing, report and view scripts |
| scripts/ | die sizing, IR feed points, floorplan check and the project's own checks |
| signoff/ | sign-off configuration, locked limits, feed points, open items |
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

It runs the bench, mutants and coverage under sign-off, synthesizes the
block, takes it through placement, stops on open constraints, a constraint
that matches nothing, an illegal macro or an unconnected supply, proves the
placed netlist equal to the RTL, runs the early sign-off on the placed
layout and checks the floorplan and scan targets, each check with a bad
case that it must fail on. Other targets are listed below.

| Target | Purpose |
|---|---|
| make bench | the testbench under sign-off |
| make synth | synthesis to build/synth |
| make layout | synthesis and the layout flow to GDS in build/layout |
| make signoff | the layout from a clean checkout, the whole sign-off and the own checks (SIGNOFF_ARGS=--record renews runs/signoff.csv) |
| make equivalence | equivalence of a netlist with the RTL |
| make check-all | the project's own checks of the targets that sign-off does not measure |
| make views | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode of both levels, in build/views and build/pasubio_rx_1g25/views from their routed layouts, then every view's check and bad case (make views-level LEVEL=... builds one level) |
| make model | the protocol models over their whole state space (outside CI); make model-case runs their bad copies |
| make pictures | the pictures in runs/pictures, scaled from the flow's stage pictures (needs ImageMagick) |
| make assert-cases | the crossing assertions, each seen to fail once on a mutated RTL copy |
| make regress | every bench run and the whole reset sweep at seeds 1 to 50 on the RTL, in parallel (REGRESS_JOBS, 6 by default; REGRESS_OPT=-O1 builds for an hour and runs in a quarter of an hour, -O0 the other way round), with the table in runs/regress.csv (outside CI) |
