.. ===========================================================================
.. integration.rst  Pasubio-RX chip integration notes
.. ===========================================================================

================================
Pasubio-RX integration notes
================================

Pasubio-RX is delivered as one hard block, pasubio_rx, placed between the
PHY on its west side and the frame-buffer controller on its east side, with
its control and test ports on the south edge. These notes give what the chip
must provide at the block's boundary. The ports, registers and their timing
are specified in Pasubio-RX ports and registers, and the design in the
Pasubio-RX specification. Figures marked open are not yet measured and are
filled in from the signed-off layout.

1 Clocks
========

The block takes six clocks, as given in the Pasubio-RX specification,
section 5.1. core_clk comes from the controller PLL and is shared with the
frame-buffer neighbors. ctl_clk is the same PLL output divided by two
outside the block. The four lane clocks come from the PHY's clock recovery,
with spread spectrum, and are asynchronous to the core and to each other.

ctl_clk and core_clk are timed against each other inside the block in both
directions, so their phase at the boundary is part of the block's timing.
Every rising edge of ctl_clk must reach the ctl_clk port together with a
rising edge of core_clk at the core_clk port, within the tolerance given in
the specification, section 12.2. The divider and the chip's clock tree must
hold that tolerance at every corner.

The block's own trees reach every register and memory clock pin within the
insertion limit of the specification, section 11, which matches the
neighbors' trees. The chip should therefore deliver core_clk to the block's
port at the same time as to the neighbors' ports. The Liberty model gives
the block's insertion delay at each corner.

In shift mode the tester drives one clock on all six clock ports.

2 Resets
========

Each domain has its own asynchronous, active-low reset port, synchronized
inside the block. The resets may be asserted and released in any order and
at any time, alone or together. Each must be held low for at least its
minimum length with its clock running (specification, section 5.4). A reset
asserted while its clock is stopped takes effect only once the clock runs,
so at power-up every reset is held until its clock has run for that length.

A typical start-up sequence is as follows.

1. Hold all six resets low, start core_clk and ctl_clk, and release
   core_rst_n and ctl_rst_n after their minimum lengths. The receiver is
   disabled and the link is in SLEEP.
2. Release each lane reset once its lane clock has run for the lane
   reset's minimum length.
3. Write PANEL and, where needed, LOCK, then set CTRL.ENABLE.
4. Raise sb_wake. The lane clocks may be running already or start later,
   in any order, because the link waits in its flush handshake until every
   lane clock runs.

After power-up the lane resets are rarely needed, since every wake resets
the lane FIFOs and the lock search through the flush handshake.

3 Sleep and lane clocks
=======================

A lane clock may stop only after sb_wake has fallen and the link has reached
SLEEP (STATUS.STATE reads 0). A lane clock that stops while the link is
awake stalls the stream at that lane's next block. Once the link is in
SLEEP, the lane clocks may stay stopped for any time, and core resets may be
applied meanwhile.

4 Power
=======

The block has one supply, VDD, and one ground, VSS, with its supply pins on
M9. The chip's bump array feeds both nets directly over the block's M9
straps at the points given in the specification, section 10.2. The 3%
static IR drop allowed on each rail is divided between the block and the
chip as given in section 10.3 of that document, and the chip's share must
cover every drop from its supply down to the feed points.

The power and IR figures are given below.

=================================== =======================================
Figure                              Value
=================================== =======================================
block power at the workload         open
static IR drop, VDD                 open
static IR drop, VSS                 open
=================================== =======================================

5 Test
======

The block has 16 scan chains between scan_in[15:0] and scan_out[15:0],
shifted at 200 MHz in shift mode (scan_en = 1, test_mode = 1). Every chain
inverts, because the scan cells have only an inverted output. In test mode
the reset synchronizers are bypassed, so the tester drives each domain's
reset directly through its port. The length of each chain is open until the
chains are stitched.

6 Hand-off views
================

The views delivered for chip integration are given below. Each is built by
the Makefile from the routed layout, and each is open until the block
signs off.

=============== =================================================== =======
View            Contents                                            Status
=============== =================================================== =======
GDS             the merged layout of pasubio_rx                     open
LEF             abstract with pins, blockages and M9 supply pins    open
Liberty         timing model at the slow, typical and fast corners  open
netlist         the routed Verilog netlist with scan chains         open
SPEF            extracted parasitics at each corner                 open
SDC             constraints for the func and shift modes            open
=============== =================================================== =======

The figures that come with the views are given below.

=============================================== ===========================
Figure                                          Value
=============================================== ===========================
outline (width x height)                        open
placed cells                                    open
hold-buffer area, share of standard-cell area   open
insertion delay, each clock and corner          open
skew, each domain and corner                    open
=============================================== ===========================
