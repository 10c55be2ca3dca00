# Pasubio-RX

Pasubio-RX is the Embedded DisplayPort 128b/132b link receiver of a laptop
timing controller, with Panel Replay. It takes four UHBR13.5 lanes of 40-bit
words from the PHY, each on its own recovered clock, finds block lock,
descrambles and deskews the lanes, and delivers a 128-bit valid/ready pixel
stream and 64-bit selective-update descriptors to the frame-buffer
controller. Registers and error counters sit behind a 32-bit AXI4-Lite port.
The block is built flat in ASAP7 with its core clock at 1.125 GHz, about
48,000 placed cells and nine memories.

<img src="runs/pictures/place.png" width="300" alt="Placed layout">

The picture shows the placed block (run r03): the four lane front ends in
bands on the west side, the memory column of four back-to-back pairs, the
core logic to the east and the descriptor queue memory in the south-east
corner.

## Targets and results

The table compares the specification's targets with the latest measured
figures. Figures come from commit 58cf88b unless noted.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup slack at SS after placement | within 5% of 889 ps (-44 ps) | +34.9 ps | r03 |
| ctl_clk setup slack at SS after placement | within 5% of 1778 ps | +212.0 ps | r03 |
| lane clock setup slack at SS after placement | within 5% of 2963 ps | +264.9 ps worst | r03 |
| Placed standard cells | about 48,000 with all buffers | 44,327 before clock trees and hold | r03 |
| Utilization at the start of placement | 54% | 53.76% | r03 |
| Setup and hold at SS, TT and FF, both modes | met | open, not routed yet | |
| Hold buffers | under 8% of cell area | open | |
| Insertion delay, skew | 350 ps, 80 ps | open | |
| SLVT share | at most 25% | 0.2% after placement | r03 |
| Static IR drop | at most 3% per rail | open | |
| Lane blocks per core cycle (workload) | at least 0.36 | open | |
| Aligned latency | at most 25.48 ns | open | |
| Drain rate | at least 0.98 | open | |

The block is not signed off. What is still open is listed in
signoff/pending and tb/pending.

## Layout

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/, model/ | self-checking testbench and reference model |
| constraints/ | SDC for the functional and shift modes, and for the flow |
| flow/ | floorplan, grid, pins, scan, clock-tree and report scripts |
| scripts/ | die sizing and the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, plan review and integration notes |
| runs/ | table and records of the layout runs |
| tools/ | bindings of the synthesis, layout, simulation and equivalence tools |

## Use

The project needs the installed `signoff` command, which is its sign-off,
and the tools named in tools/README.rst, with OpenROAD-flow-scripts and the
ASAP7 platform under `$FLOW_HOME`.

The test command, which CI runs, is:

    make ci

It runs the testbench and mutants under sign-off, synthesizes the block,
takes it through placement, stops on open constraints, illegal macros or
unconnected supplies, proves the placed netlist equal to the RTL, runs the
early sign-off on the placed layout and checks the floorplan. Other targets:

| Target | Purpose |
|---|---|
| make bench | the testbench under sign-off |
| make synth | synthesis to build/synth |
| make floorplan place | the layout flow through placement |
| make model | the protocol models (outside CI) |
