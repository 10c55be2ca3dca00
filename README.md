# Pasubio-RX

Pasubio-RX is the Embedded DisplayPort 128b/132b link receiver of a laptop
timing controller, with Panel Replay. It takes four UHBR13.5 lanes of 40-bit
words from the PHY, each on its own recovered clock, finds block lock,
descrambles and deskews the lanes, and delivers a 128-bit valid/ready pixel
stream and 64-bit selective-update descriptors to the frame-buffer
controller. Registers and error counters sit behind a 32-bit AXI4-Lite port.
The block is built flat in ASAP7 with its core clock at 1.125 GHz, 47,798
placed cells and nine memories.

<img src="runs/pictures/place.png" width="280" alt="Placed layout of Pasubio-RX">

The picture shows the placed block: the four lane front ends in bands on
the west side, lane 0 to the north, the column of four back-to-back memory
pairs, the core logic to the east and the descriptor queue memory in the
south-east corner. The routed layout is in runs/pictures/final.png.

## Targets and results

The table compares the specification's targets with the figures measured
on the layout of run r08, built from commit bace1f1.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func, SS / TT / FF | met | +142 / +248 / +290 ps | sign-off, r08 |
| Hold, func, SS / TT / FF | met | +31.7 / +20.3 / +13.4 ps | sign-off, r08 |
| Setup, shift, SS / TT / FF | met | +2.03 / +2.13 / +2.18 ns | sign-off, r08 |
| Hold, shift, SS / TT / FF | met | +46.9 / +23.7 / +5.0 ps | sign-off, r08 |
| Hold buffers | under 8% of cell area | 94.4 um2, 1.45% | own check, r08 |
| Insertion delay, worst clock and corner | at most 350 ps | 185.7 ps (core_clk, SS) | own check, r08 |
| Skew within a domain | at most 80 ps | 22.8 ps (lane_clk3, SS) | own check, r08 |
| SLVT share | at most 25% of cells | 3.37% | own check, r08 |
| Static IR drop per rail | at most 3% | 2.26% | sign-off, r08 |
| Utilization at the start of placement | 54% | 53.84% | own check, r08 |
| Placed cells | about 48,000 | 47,798 | sign-off, r08 |
| Lane blocks per core cycle, workload | at least 0.36 | 0.363 | bench |
| Aligned latency | at most 25.48 ns | 16.02 ns | bench |
| Drain rate of a backlog | at least 0.98 | 1.00 | bench |
| Mutants caught, all modules | at least 85% | 73.3% (22 of 30) | sign-off, r08 |
| Mutants caught, control logic | at least 70% | 90% | sign-off, r08 |
| Line and branch coverage | at least 90% | 99.7% and 99.6% | sign-off, r08 |

Every sign-off check passes on r08 but the mutant score of all modules,
so the verdict is SIGNOFF OPEN and the block is not signed off. The miss
stands in signoff/pending. The protocol model of the lane link is checked
to a bounded depth only (specification, section 15). The block is flat, so there is
no flat-timing script across a hierarchy. The RTL is frozen at commit 5f0ebaa (specification,
section 16).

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
| make views | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in build/views |
| make model | the protocol models (outside CI) |
