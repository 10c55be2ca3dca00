.. ===========================================================================
.. r22_power_split.rst  Power of release 1.3 by part, workload and idle
.. ===========================================================================

====================================
r22 Power split of release 1.3
====================================

Before any RTL change for release 1.4, the power of release 1.3 (commit
5f5d739, the databases and sign-off output of release run r21) was split
by part and by unit, at the workload and at idle, at both levels. The
workload figures are sign-off's own (report.json and power/instances.tsv of
r21). make power-split attributes each unnamed cell to the unit that its
output reaches first, else to the unit that drives it, and checks that the
split sums to the instance table and to power_mw. make idle-power measures
the idle window on the final netlist with the hand-off parasitics at TT
(specification, section 19.5).

1 Workload
==========

The table gives sign-off's figures in mW. The memories' figure holds the
fixed power that the limits add to each memory instance (2.0 mW for each
register file and 3.5 mW for the queue memory at 1.125 GHz, 2.23 and 3.89
mW at 1.25 GHz).

=================================== ============== ================
Figure                              pasubio_rx     pasubio_rx_1g25
=================================== ============== ================
power                               64.60          70.08
internal / switching / leakage      40.64 / 3.26   43.87 / 3.27
                                    / 1.20         / 1.21
clock tree                          2.26           2.34
flip-flops                          4.97           5.23
combinational                       2.17           2.04
memories, library                   35.71          38.74
memories, fixed                     19.50          21.73
=================================== ============== ================

By unit at 1.125 GHz, without the fixed memory power, the four lane FIFOs
draw 8.35 mW each, 8.14 of it in their two memories, and the descriptor
queue 3.51 mW, 3.15 of it in its memory. Each register file's read clock
pin takes 1.345 pJ at every rising and falling edge of core_clk whether it
reads or not, about 3.0 mW a memory, and its write clock pin about 0.9 mW
at the lane clock. The rest is small: clock tree buffers 2.26 mW, the
pixel FIFO 1.29 mW (1.14 of it in its 791 flip-flops), each lane front end
0.55 mW (0.23 of it in logic, the search slots included), the deskew
controller 0.50 mW, the parser 0.46 mW, the event counters 0.41 mW and
timing repair buffers 0.50 mW. The grade's split has the same shape, with
9.03 mW for each FIFO and 3.84 mW for the queue.

2 Idle
======

The testbench's sleep run as written holds every lane clock stopped for at
most 339 core cycles at a time (222, 339, 144 and 234 at 889 ps), below the
1,000 asked for, so make idle-power runs a copy of the testbench whose wait
before the core reset with the lane clocks stopped is 1,200 ns instead of
200 ns. make idle-window-case shows the written run failing the window
search. The timer takes each clock network's activity from the SDC period
even where the dump shows no edge, so the script removes the four lane
clocks after reading the constraints, and checks that their ports read no
activity and that every pin is annotated (217,307 pins).

=================================== ============== ================
Figure                              pasubio_rx     pasubio_rx_1g25
=================================== ============== ================
window                              1,389.6 to     1,348.2 to
                                    2,587.1 ns     2,545.8 ns
core cycles                         1,347          1,497
power with the fixed memory power   52.32          57.98
power without it                    32.82          36.25
memories, library                   28.39          31.42
flip-flops                          2.84           3.15
clock tree                          1.55           1.63
combinational                       0.04           0.05
leakage                             1.21           1.21
=================================== ============== ================

At idle each lane FIFO still draws 6.41 mW and the queue 3.38 mW, nearly
all of it in the memories' read clock pins, because core_clk runs. The
idle target of release 1.4 is at most half of these figures: 26.16 mW at
1.125 GHz and 28.99 mW at 1.25 GHz with the fixed memory power, 16.41 and
18.13 mW without it.

3 What followed
===============

The memories' clock pins are 35.7 of the 45.1 mW that the library gives at
the workload and 28.4 of the 32.8 mW at idle, so the memory clocks are
gated first: each lane FIFO's read clock with its read enable, its write
clock with its write, and the queue memory's clock with its writes and its
stored entries. The pixel FIFO entries are the largest register bank of the
core domain under one enable, and the search slots' logic is under 1 mW in
all four lanes. Banks of the parser, deskew controller and event counters
draw under 0.5 mW each and were left with their hold multiplexers.

Not done here: the split of the idle figure was not checked against a run
of sign-off's own power step on the same activity, and the idle figure uses
the hand-off parasitics, not sign-off's extraction.
