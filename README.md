# Pasubio-RX

Pasubio-RX is the Embedded DisplayPort 128b/132b link receiver of a laptop
timing controller, with Panel Replay. It takes four UHBR13.5 lanes of 40-bit
words from the PHY, each on its own recovered clock, finds block lock,
descrambles and deskews the lanes, and delivers a 128-bit valid/ready pixel
stream and 64-bit selective-update descriptors to the frame-buffer
controller. Registers and error counters sit behind a 32-bit AXI4-Lite port.
The block is built flat in ASAP7 with its core clock at 1.125 GHz, 48,689
placed cells and nine memories.

<img src="runs/pictures/place.png" width="280" alt="Placed layout of Pasubio-RX">

The picture shows the placed block: the four lane front ends in bands on
the west side, lane 0 to the north, the column of four back-to-back memory
pairs, the core logic to the east and the descriptor queue memory in the
south-east corner. The routed layout is in runs/pictures/final.png.

## Targets and results

The table compares the specification's targets with the figures measured
on the layout of run r09, built from commit e8f9aca, on which the whole
sign-off gave SIGNOFF PASS.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func, SS / TT / FF | met | +96.8 / +230 / +284 ps | sign-off, r09 |
| Hold, func, SS / TT / FF | met | +33.2 / +24.7 / +13.6 ps | sign-off, r09 |
| Setup, shift, SS / TT / FF | met | +1.96 / +2.08 / +2.16 ns | sign-off, r09 |
| Hold, shift, SS / TT / FF | met | +43.3 / +26.3 / +13.6 ps | sign-off, r09 |
| Hold buffers | under 8% of cell area | 100.2 um2, 1.54% | own check, r09 |
| Insertion delay, worst clock and corner | at most 350 ps | 181.8 ps (core_clk, SS) | own check, r09 |
| Skew within a domain | at most 80 ps | 26.0 ps (lane_clk3, SS) | own check, r09 |
| SLVT share | at most 25% of cells | 4.39% | own check, r09 |
| Static IR drop, VDD / VSS | at most 3% | 2.27% / 2.20% | sign-off, r09 |
| Utilization at the start of placement | 54% | 53.88% | own check, r09 |
| Placed cells | about 48,000 | 48,689 | sign-off, r09 |
| Lane blocks per core cycle, workload | at least 0.36 | 0.363 | bench, r09 |
| Aligned latency | at most 25.48 ns | 16.02 ns | bench, r09 |
| Drain rate of a backlog | at least 0.98 | 1.00 | bench, r09 |
| Mutants caught, all modules / control | 85% / 70% | 86.7% / 100% | sign-off, r09 |
| Line and branch coverage | at least 90% | 99.7% / 99.6% | sign-off, r09 |

The block is signed off: every sign-off check passes on r09, and the
project's own checks (hold buffers, insertion delay and skew per corner,
SLVT share, utilization, the four-state run and the scan shift through all
16 chains) pass on the same layout. Every bench run also passes at seeds
1 to 50 on the RTL (make regress, runs/regress.csv). What is still open is
listed as the project's own rows in signoff/pending: two surviving mutants
whose effect does not reach the ports. The IR drop also
meets the block's 2.5% share of the chip's budget. The memories have only
a typical timing and power view, which sign-off derates by 10%, so the
timing, power and IR figures are estimates in that respect. The block is flat, so
there is no flat-timing script across a hierarchy. The RTL is frozen at
commit 5f0ebaa with one later change, whose reason the specification,
section 16, gives.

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
| make signoff | the layout from a clean checkout, the whole sign-off and the own checks |
| make check-all | the project's own checks of the targets that sign-off does not measure |
| make views | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode in build/views from the routed layout, then every view's check and bad case |
| make model | the protocol models (outside CI) |
| make assert-cases | the crossing assertions, each seen to fail once on a mutated RTL copy |
| make regress | every bench run at seeds 1 to 50 on the RTL, in parallel (REGRESS_JOBS, 6 by default), with the table in runs/regress.csv (outside CI) |
