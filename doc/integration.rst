.. ===========================================================================
.. integration.rst  Pasubio-RX chip integration notes
.. ===========================================================================

================================
Pasubio-RX integration notes
================================

Pasubio-RX is delivered as one hard block, pasubio_rx, placed between the
PHY on its west side and the frame-buffer controller on its east side, with
its control and test ports on the south edge. These notes give what the chip
must provide at the block's boundary and the figures of the delivered
layout. The ports, registers and their timing are specified in Pasubio-RX
ports and registers, and the design in the Pasubio-RX specification.

The block comes in two speed grades, built from the same RTL and scripts.
The base level, pasubio_rx, runs core_clk at 1.125 GHz. The speed grade,
pasubio_rx_1g25, runs it at 1.25 GHz and drops into the same place, with the
same pins, outline, floorplan and power grid. Sections 1 to 8 describe the
base level, and section 9 gives what differs for the grade.

Every figure of sections 1 to 8 comes from release run r16, which built the
block of release 1.1 from a clean checkout of the release commit, 726a0ef,
with make signoff and make views, unless a row names another run. The layout of 1.1
is that of release 1.0 (run r13), and every figure below is the same in
both runs. Figures that rest on the memories'
typical-only timing and power views are estimates in that respect.

1 Outline and pins
==================

The block is a rectangle of 114.21 x 148.47 um (16,957 um2), with its core
from (1.080, 1.350) to (113.130, 146.880) um. Signals route on M2 to M7 and
the supplies on M8 and M9; M1 holds only the cells' own metal and the
router's via landings on cell pins. The signal pins are grouped by edge and interface
as given below.

====== ============================================= ====== ====== =========
Edge   Interface                                     Pins   Layer  Clock
====== ============================================= ====== ====== =========
West   lane_clk0 to lane_clk3                        4      M4     own
West   lane_rst_n0 to lane_rst_n3                    4      M4     async
West   phy_lane0_data to phy_lane3_data, 40 each     160    M4     lane_clkN
East   pix_valid, pix_ready, pix_sof, pix_eol,       132    M4     core_clk
       pix_data[127:0]
East   desc_valid, desc_ready, desc_data[63:0]       66     M4     core_clk
South  core_clk, ctl_clk                             2      M5     own
South  core_rst_n, ctl_rst_n                         2      M5     async
South  AXI4-Lite (axi_aw*, axi_w*, axi_b*, axi_ar*,  112    M5     ctl_clk
       axi_r*)
South  sb_wake, sb_irq, sb_link_up                   3      M5     ctl_clk
South  scan_en, test_mode, scan_in[15:0],            34     M5     scan_clk
       scan_out[15:0]
====== ============================================= ====== ====== =========

Each lane's pins sit at the middle of its band on the west edge, lane 0 to
the north. The descriptor pins lie at the south end of the east edge, beside
the queue memory. core_clk and ctl_clk enter side by side at the middle of
the south edge. VDD and VSS are pins on the M9 straps (section 5).

2 Clocks
========

The block takes six clocks, as given in the Pasubio-RX specification,
section 5.1. core_clk comes from the controller PLL and is shared with the
frame-buffer neighbors. ctl_clk is the same PLL output divided by two
outside the block. The four lane clocks come from the PHY's clock recovery,
with spread spectrum, and are asynchronous to the core and to each other.
In shift mode the tester drives one clock, scan_clk, on all six clock ports.

ctl_clk and core_clk are timed against each other inside the block in both
directions, so their phase at the boundary is part of the block's timing.
The chip must hold the tolerance below at every corner, with the divider
and its own clock tree included.

=============================================== ==========================
Requirement at the ports                        Value
=============================================== ==========================
ctl_clk rising edge against the core_clk edge   within +-10 ps
it coincides with
core_clk and ctl_clk arrival against the        equal, within the same
neighbors' ports                                10 ps
=============================================== ==========================

The block's constraints add the 10 ps to the setup and hold uncertainty of
every path between the two domains (specification, section 12.2). The
block's own trees reach every register and memory clock pin within the
insertion limit of the specification, section 11, which matches the
neighbors' trees, so the chip delivers core_clk to the block's port at the
same time as to the neighbors' ports.

The insertion delay of each clock, from its port to the latest flip-flop or
memory clock pin, and the skew within each domain are given below for each
level and corner, as insertion / skew in ps. They were measured by the
project's clock check (make check-clocks) on the routed layouts of release
run r37 with the flow's parasitics, at the late arrival with the port
driver of the sign-off modes. scan_clk spans all six trees, so its skew is
the spread between them.

=============== ========= ===== ============ ============ ============
Level           Clock     Mode  SS (ps)      TT (ps)      FF (ps)
=============== ========= ===== ============ ============ ============
pasubio_rx      core_clk  func  232.1 / 44.5 166.1 / 29.1 130.1 / 21.2
pasubio_rx      ctl_clk   func  218.3 / 5.7  158.3 / 5.4  124.5 / 5.2
pasubio_rx      lane_clk0 func  216.7 / 27.8 152.5 / 19.0 117.0 / 13.9
pasubio_rx      lane_clk1 func  224.6 / 33.2 158.4 / 22.5 121.5 / 16.7
pasubio_rx      lane_clk2 func  228.9 / 38.1 161.3 / 26.5 123.3 / 19.7
pasubio_rx      lane_clk3 func  230.1 / 36.5 161.4 / 25.0 123.0 / 17.9
pasubio_rx      scan_clk  shift 232.1 / 44.5 166.1 / 32.6 130.1 / 27.0
pasubio_rx_1g25 core_clk  func  234.4 / 42.4 167.2 / 28.8 130.7 / 21.7
pasubio_rx_1g25 ctl_clk   func  211.3 / 1.8  153.1 / 2.3  120.6 / 2.6
pasubio_rx_1g25 lane_clk0 func  214.7 / 22.2 151.3 / 15.8 116.0 / 12.0
pasubio_rx_1g25 lane_clk1 func  214.6 / 31.0 150.1 / 21.1 114.2 / 15.0
pasubio_rx_1g25 lane_clk2 func  245.1 / 49.7 170.7 / 31.1 128.9 / 21.2
pasubio_rx_1g25 lane_clk3 func  219.9 / 25.3 154.6 / 17.6 118.2 / 12.8
pasubio_rx_1g25 scan_clk  shift 245.1 / 61.5 170.7 / 41.7 130.7 / 31.6
=============== ========= ===== ============ ============ ============

Every figure is within the specification's 350 ps of insertion and 80 ps of
skew. The Liberty models carry the clock latency of each clock pin
(section 8).

3 Resets
========

Each domain has its own asynchronous, active-low reset port, synchronized
inside the block. The resets may be asserted and released in any order and
at any time, alone or together. Each must be held low for at least its
minimum length with its clock running, as given below (specification,
section 5.4). A reset asserted while its clock is stopped takes effect only
once the clock runs, so at power-up every reset is held until its clock has
run for that length.

=============== ======================== ====================================
Reset           Minimum length           What it clears
=============== ======================== ====================================
lane_rst_nN     16 lane_clkN cycles      lane front end, marker record, lane
                                         toggles; the link realigns
core_rst_n      16 core_clk cycles       deskew, parser, region tracker,
                                         queue, output FIFO, counters; every
                                         lane flushes
ctl_rst_n       16 ctl_clk cycles        registers to their reset values,
                                         AXI handshake; the stream ends
=============== ======================== ====================================

A typical start-up sequence is as follows.

1. Hold all six resets low, start core_clk and ctl_clk, and release
   core_rst_n and ctl_rst_n after their minimum lengths. The receiver is
   disabled and the link is in SLEEP.
2. Release each lane reset once its lane clock has run for the lane
   reset's minimum length.
3. Write PANEL and, where needed, LOCK, then set CTRL.ENABLE.
4. Raise sb_wake. The lane clocks may be running already or start later,
   in any order, because the link waits in its flush handshake until every
   lane clock runs. Where a lane clock stopped after its lane acknowledged
   the flush of SLEEP, the running lanes lock meanwhile, so STATUS reads
   SEARCH with their LOCKED bits set (0x1C with lanes 0 and 1 stopped)
   until the stopped clocks start (specification, section 4.2).

After power-up the lane resets are rarely needed, since every wake resets
the lane FIFOs and the lock search through the flush handshake. In test mode
the reset synchronizers are bypassed, so the tester drives each domain's
reset directly through its port.

4 Sleep and lane clocks
=======================

A lane clock may stop only after sb_wake has fallen and the link has reached
SLEEP (STATUS.STATE reads 0). A lane clock that stops while the link is
awake stalls the stream at that lane's next block. Once the link is in
SLEEP, the lane clocks may stay stopped for any time, and core resets may be
applied meanwhile.

5 Power
=======

The block has one supply, VDD, and one ground, VSS, with its supply pins on
the M9 straps. The chip's bump array feeds both nets directly over those
straps, and the block needs no other feed. The bumps stand on a 30 um pitch
from the lower-left corner of the die, with VDD and VSS in alternate
columns, and the chip must place them at the points below (specification,
section 10.2). These are the feed points that the IR analysis used, one
point a bump on the M9 strap of its net under it.

====== ==================== ===============================================
Net    x (um)               y (um)
====== ==================== ===============================================
VDD    15, 75               15, 45, 75, 105, 135
VSS    45, 105              15, 45, 75, 105, 135
====== ==================== ===============================================

The 3% static IR drop allowed on each rail is divided between the block and
the chip as given in the specification, section 10.3. The block keeps 2.5%
from its feed points to every cell and memory supply pin, and the chip's
0.5% must cover every drop from its supply down to the bumps. The power and
IR figures of sign-off in release run r37 are given below. The memories are
counted at 2.0 mW for each two-clock memory and 3.5 mW for the queue memory,
as the specification states, so these figures are estimates.

=================================== ================= =================
Figure                              pasubio_rx        pasubio_rx_1g25
=================================== ================= =================
block power at the workload         34.25 mW          36.68 mW
block power with the link asleep    23.89 mW          26.41 mW
static IR drop, VDD (limit 2.5%)    1.152% (8.07 mV)  1.250% (8.75 mV)
static IR drop, VSS (limit 2.5%)    1.174% (8.21 mV)  1.268% (8.88 mV)
=================================== ================= =================

The idle figure is that of make idle-power on the final netlist
(specification, section 19.5), with the fixed memory power of the limits
included. The block gates the clocks of its nine memories and of its pixel
FIFO entries inside, with ICG cells whose test enable is scan_en |
test_mode, so every gate is open in shift and capture. The chip needs no
clock gating of its own on the block's clock ports, and with the link
asleep only core_clk and ctl_clk need to run.

6 Test
======

The block has 16 scan chains between scan_in[15:0] and scan_out[15:0],
shifted at 200 MHz in shift mode (scan_en = 1, test_mode = 1). Every chain
inverts, because the scan cells have only an inverted output. A lockup latch
(DLLx1) stands at every change of clock domain in a chain. The chains are
given below, as the project's scan shift simulation of the routed netlist
traced them.

=========== ============= ================ ==============================
Chains      Scan flops    Lockup latches   Length (cells)
=========== ============= ================ ==============================
0 to 6      399 each      8 each           407 each
7           400           8                408
8           397           8                405
9 to 15     398 each      8 each           406 each
all 16      6,376         128              6,504
=========== ============= ================ ==============================

The simulation shifted a pattern through every chain of the routed netlist
and found no broken chain.

7 Timing at the boundary and hold buffers
=========================================

Port budgets are the specification's (section 12.1). PHY inputs are timed
against their lane clock at the pin, and the east and south ports against
the mean clock arrival of their domain's registers, which the hand-off SDC
gives as a reference pin. The worst slack of sign-off in release run r37
is given below for each level, mode and corner.

===== ====== ===================== ==================== ========================== =========================
Mode  Corner pasubio_rx setup (ps) pasubio_rx hold (ps) pasubio_rx_1g25 setup (ps) pasubio_rx_1g25 hold (ps)
===== ====== ===================== ==================== ========================== =========================
func  SS     +46.3                 +42.4                +43.4                      +40.5
func  TT     +192.7                +24.6                +157.3                     +26.3
func  FF     +262.0                +14.1                +213.7                     +13.0
shift SS     +1334.1               +42.4                +1333.7                    +40.5
shift TT     +2092.1               +26.0                +2102.9                    +26.3
shift FF     +2163.0               +14.1                +2172.6                    +13.0
===== ====== ===================== ==================== ========================== =========================

Hold is fixed with data delay only, since the insertion cap leaves no room
to skew clocks. The hold cells of each level are given below by class of
the hold budget (specification, section 12.3), as make check-holdbuf
counted them on the routed layouts of run r37. The total is within 8% of
the standard-cell area at both levels, and every class is within its
budget but the PHY inputs, which exceed theirs by 0.94 um2 at the base
level and 3.11 um2 at the grade (an open item of the release).

================= ============ ================ =====================
Class             Budget (um2) pasubio_rx (um2) pasubio_rx_1g25 (um2)
================= ============ ================ =====================
PHY inputs        40           40.94            43.11
memory inputs     160          78.60            68.69
east outputs      40           3.32             0.23
core to ctl paths 40           0.13             0.87
scan shift        200          50.49            49.50
reserve           60           0.42             1.44
total             8% of cells  173.91 (2.69%)   163.85 (2.51%)
================= ============ ================ =====================

8 Hand-off views
================

make views builds the views of both levels from their routed databases,
those of pasubio_rx into build/views and those of pasubio_rx_1g25 into
build/pasubio_rx_1g25/views, and runs the check that each view has, with a
bad input that the check must fail on. What each check compares, and what is left unchecked,
is given in the table.

=============== ====================================== =============================
View            Checked                                Not checked
=============== ====================================== =============================
GDS             one top cell on the die, the nine      DRC and LVS of this file
                memories placed, a label for every     (sign-off runs them on the
                port on its edge's layer; sign-off     layout it merges itself);
                DRC and LVS on the layout              the memories are abstract
                                                       kit views without layout
LEF             read with the kit's technology LEF;    antenna data, which the kit's
                every pin against the netlist by name, technology LEF does not hold
                direction, edge and layer; lane order
                and clock pin places; the outline;
                M9 supply pins; M1 to M9 closed
Liberty         per mode and corner, the late and      reset ports and clock pins
                early model timed together in a        are listed, not compared;
                harness against flat timing of the     only the constraints' own
                routed block, instance at derate 1.0   driver and load were tried
                (run r37): every port within 10 ps
                at the grade; at the base level the
                hold of axi_araddr[2], [3], [10] and
                [11] at SS and TT, 12 to 20 ps
                pessimistic (a listed miss)
netlist         16 chains traced from scan_in to       equivalence and the scan
                scan_out against the stitch order;     shift simulation run on the
                128 lockup latches; nine memories;     flow's netlist of the same
                no master that the flow's cell list    database, not on this file
                bars, outside the roles in which the
                flow places scan flip-flops, clock
                gates and delay cells
SPEF            equal to the parasitics that sign-off  a second extraction corner,
                extracted, apart from its date line    which the kit does not have
SDC             each scenario's file read back in a    paths beyond the worst ones
                fresh session of its corner on the
                netlist and SPEF: worst setup and
                hold equal to sign-off's within 1 ps
=============== ====================================== =============================

The LEF abstract closes M1 to M9 over the whole outline, pins included, so
the chip routes nothing over the block. In a routing trial with a small
test top, both the flow's detailed router and OpenROAD's reached pins that
lie under the block's own obstruction with no fault, while pins cut out of
full-area obstructions left OpenROAD's router without an access point. The
block's supplies are reached only on its M9 pins, and its M8 straps are
internal.

The SPEF is extracted with the platform's single rules file and the via
resistances of its RC settings. ASAP7 has one extraction corner, so the same
SPEF serves the SS, TT and FF timing views. Each scenario, a mode at a
corner, has its own self-contained SDC, which loads in OpenSTA and
OpenROAD without any source command or sign-off helper. The port budgets
of the east and south edges, and every port in shift mode, count from the
mean register arrival of their clock, which the SDC gives as a reference
register clock pin of the routed layout. Sign-off names at each corner the
register nearest that corner's mean, and two such registers can differ by
a picosecond in their early and late arrivals, so each scenario's file
names the register of its own corner. A consumer reads, for each corner
that it times, the file of that corner and mode, as listed below, and never
a file of another corner. The block must be timed with every clock
propagated.

========= ======= ============================ ================================
Mode      Corner  pasubio_rx                   pasubio_rx_1g25
========= ======= ============================ ================================
func      SS      pasubio_rx_func_SS.sdc       pasubio_rx_1g25_func_SS.sdc
func      TT      pasubio_rx_func_TT.sdc       pasubio_rx_1g25_func_TT.sdc
func      FF      pasubio_rx_func_FF.sdc       pasubio_rx_1g25_func_FF.sdc
shift     SS      pasubio_rx_shift_SS.sdc      pasubio_rx_1g25_shift_SS.sdc
shift     TT      pasubio_rx_shift_TT.sdc      pasubio_rx_1g25_shift_TT.sdc
shift     FF      pasubio_rx_shift_FF.sdc      pasubio_rx_1g25_shift_FF.sdc
========= ======= ============================ ================================

Each mode and corner has a pair of Liberty models, a late one for max
analysis and an early one for min analysis, as listed below. Both hold the
same cell, pasubio_rx, with the same pins and the outline area. Each holds
setup and hold arcs on every timed input against its own clock pin,
clock-to-output arcs on every output, and the insertion delay of each clock
pin as minimum and maximum clock tree path tables. scan_en and test_mode
have no arcs, because both modes hold them constant. The shift models carry
one clock a port, so that every clock pin keeps its arcs.

===== ====== ========================= ===============================
Mode  Corner Late model (max analysis) Early model (min analysis)
===== ====== ========================= ===============================
func  SS     pasubio_rx_SS.lib         pasubio_rx_SS_early.lib
func  TT     pasubio_rx_TT.lib         pasubio_rx_TT_early.lib
func  FF     pasubio_rx_FF.lib         pasubio_rx_FF_early.lib
shift SS     pasubio_rx_shift_SS.lib   pasubio_rx_shift_SS_early.lib
shift TT     pasubio_rx_shift_TT.lib   pasubio_rx_shift_TT_early.lib
shift FF     pasubio_rx_shift_FF.lib   pasubio_rx_shift_FF_early.lib
===== ====== ========================= ===============================

The port budgets count from the block's mean clock arrival, which a model
cannot carry, so a top that times the block from these models adds that
arrival to each input delay and subtracts it from each output delay. The
10 ps tolerance of the comparison is derived in the run record of the
models (table interpolation about 8 ps, driver and load about 1 ps). Figures
of paths through a memory rest on its typical-only view and are estimates.

8.1 Derates of the timing models
--------------------------------

Every arc of the models carries the block's own on-chip variation derates
(5% on cells and nets, 10% on the memories), applied as sign-off applies
them to each check. The late model holds setup arcs with the data path late
and the clock path inside the block early, and clock-to-output arcs at the
late derate. The early model holds hold arcs with the data path early and
the clock path late, and clock-to-output arcs at the early derate. Both hold
the clock tree paths with the minimum at the early derate and the maximum
at the late one. The chip reads the late model for max analysis and the
early one for min analysis (in OpenSTA, read_liberty -max and -min), and
sets no derate on the instance. Where the chip's constraints derate every
cell, the instance must be set back to 1.0.

The model writer puts the derates into the setup and hold arcs and writes
the clock-to-output arcs and clock tree paths without them. Those tables
are then scaled by 1.05 into the late model and by 0.95 into the early one
(scripts/liberty_model_pair.py). A clock-to-output path through a memory
would take 1.10 and 0.90 in sign-off. The check below times every output
against flat timing with the memories at 10%, and every output port is
within its tolerance.

A derate-free model with the chip's derates on the instance was tried first
and rejected. A check arc holds a data path and a clock path inside the
block in one value, and sign-off derates them in opposite directions, so no
derate on the instance gives the block's own result. In run r14 such models
read optimistic at every corner, up to 12.9 ps at an interface and 19.8 ps
at a port at SS, and 902 figures missed the 10 ps tolerance. Models written
by OpenSTA's writer, which leaves every derate out and writes its arcs at
zero port slew from the longest path only, missed on 670 port figures, all
optimistic, up to 16.1 ps.

The worst interface differences of the pair, model slack less flat slack,
are given below (run r14). Positive figures are optimistic. The release
models of r16 gave the same figures. They also equal those of the release
models of r13, whose convention differed only in the clock-to-output arcs
and clock tree paths that the instance derates made up.

======= ======= ==================== ==================== ================
Mode    Corner  Setup, worst         Hold, worst          axi_arvalid
                interface (ps)       interface (ps)       setup (ps)
======= ======= ==================== ==================== ================
func    SS      -1.40 (axi, sb)      +1.54 (phy_lane)     -12.29
func    TT      -1.08 (phy_lane)     +1.50 (phy_lane)     -8.82
func    FF      -1.44 (axi, sb)      +1.41 (phy_lane)     -6.64
shift   SS      -1.40 (axi, sb)      +1.54 (phy_lane)     -12.28
shift   TT      -1.08 (phy_lane)     +1.50 (phy_lane)     -8.82
shift   FF      -1.44 (axi, sb)      +1.42 (phy_lane)     -6.64
======= ======= ==================== ==================== ================

In run r14 every port was within the 10 ps tolerance but axi_arvalid's
setup at SS, which the model gave 12.3 ps less slack than flat timing. In
release run r37 every interface and every port of the grade is within it.
At the base level the hold of axi_araddr[2], [3], [10] and [11] at SS and
TT, in both modes, reads 12 to 20 ps less slack in the model than in flat
timing (a listed miss), so the model is pessimistic there and safe for the
chip.

9 1.25 GHz speed grade
======================

pasubio_rx_1g25 is the same design as pasubio_rx with core_clk at 1.25 GHz,
reached by implementation alone, for chips whose frame-buffer neighbors run
faster (specification, section 17). Its pins, outline, memory placement,
power grid, scan architecture, modes and clock names are those of
pasubio_rx. Its views hold the same cell, LEF macro and Verilog module,
pasubio_rx, so a chip takes either grade into the same instance under the
same name. The chip changes only the clock periods that it sets and the
view files that it reads. Sections 1, 3 and 4 apply to the grade as they
stand.

9.1 Clocks
----------

The chip sets the clock periods given below for each grade. ctl_clk is
still the controller PLL divided by two outside the block, so it stays
half of core_clk, and the two are timed against each other in both
directions. The tolerance of section 2 between their edges at the ports
(+-10 ps) holds for the grade too. The lane clocks and scan_clk do not
change.

====================== ====================== ======================
Clock                  pasubio_rx             pasubio_rx_1g25
====================== ====================== ======================
core_clk               889 ps (1.125 GHz)     800 ps (1.25 GHz)
ctl_clk                1,778 ps               1,600 ps
lane_clk0 to lane_clk3 2,963 ps               2,963 ps
scan_clk, shift mode   5,000 ps               5,000 ps
====================== ====================== ======================

Each reset keeps its minimum length in cycles of its own clock (section 3).
At 1.25 GHz, core_rst_n must be held for 12.80 ns and ctl_rst_n for
25.60 ns (specification, section 5.4).

9.2 Port budgets
----------------

The port budgets are those of pasubio_rx in ns, because they are the PHY's
and the neighbors' figures. The PHY inputs keep 1.19 ns maximum and 0.10 ns
minimum input delay against their lane clock. The east ports keep 355 ps in
and out with 25 ps of hold at the neighbor, and the AXI and sideband ports
keep 710 ps in and out. The chip must hold the same delays outside the
block at either grade, while the block keeps less of each cycle inside it
(specification, section 17.2). In functional mode the scan ports are timed
at half a core period, 400 ps instead of 444 ps.

9.3 Power
---------

The supply pins, the M9 straps and the bump feed points of section 5 are
those of pasubio_rx, so the chip connects the grade in the same way. The
split of the 3% IR limit between the block (2.5%) and the chip (0.5%) also
stands. For the grade's IR analysis each two-clock memory is counted at
2.23 mW and the queue memory at 3.89 mW, the base figures scaled by
1.25 / 1.125, so the grade's power and IR figures are estimates in the same
respect as the base level's.

9.4 Views of each grade
-----------------------

Each grade's view files are named after the grade, and the chip reads those
of the grade that it builds, as given below. Both sets hold the cell
pasubio_rx, so the instance and its connections stay the same. Because the
names inside are the same, the two grades' files must not be read into one
session together.

============== =============================== ========================================
View           pasubio_rx (build/views)        pasubio_rx_1g25
                                               (build/pasubio_rx_1g25/views)
============== =============================== ========================================
GDS            pasubio_rx.gds                  pasubio_rx_1g25.gds
LEF abstract   pasubio_rx.lef                  pasubio_rx_1g25.lef
netlist        pasubio_rx.v                    pasubio_rx_1g25.v
SPEF           pasubio_rx.spef                 pasubio_rx_1g25.spef
SDC            pasubio_rx_MODE_CORNER.sdc,     pasubio_rx_1g25_MODE_CORNER.sdc,
               one a scenario (section 8)      one a scenario
Liberty        the pairs of section 8          the same pairs with pasubio_rx_1g25 in
                                               place of pasubio_rx (pasubio_rx_1g25_SS.lib,
                                               pasubio_rx_1g25_shift_SS_early.lib)
============== =============================== ========================================

The grade's views are checked as in section 8, and its SDC is read back
against the grade's own sign-off run. Its LEF abstract is also compared
with that of pasubio_rx, which make views builds first. It must equal the
base level's abstract in every pin (name, direction, use, layer and
rectangles), in the macro's CLASS, FOREIGN, ORIGIN and SIZE, and in the
obstruction of every layer. A copy of the grade's abstract with pix_valid
moved one M4 track along the east edge passes every other check of the
abstract and must fail this comparison.

9.5 Figures
-----------

The grade's figures are given below beside those of pasubio_rx, from
release run r37 (release 1.7). Sections 2 and 7 give every clock at every
corner, the worst slack of each mode and corner and the hold cells by
class of both levels. Each level's power is the mean over its own workload
run, and the idle figure that of make idle-power over the idle window.

=================================== ======================== ========================
Figure                              pasubio_rx               pasubio_rx_1g25
=================================== ======================== ========================
worst setup slack, func, SS         +46.3 ps                 +43.4 ps
worst hold slack, func, FF          +14.1 ps                 +13.0 ps
insertion delay, worst              232.1 ps (core_clk, SS)  245.1 ps (lane_clk2, SS)
skew, worst functional domain       44.5 ps (core_clk, SS)   49.7 ps (lane_clk2, SS)
skew of scan_clk over the six trees 44.5 ps (SS)             61.5 ps (SS)
hold-cell area                      173.91 um2 (2.69%)       163.85 um2 (2.51%)
block power at the workload         34.25 mW                 36.68 mW
block power, link asleep            23.89 mW                 26.41 mW
static IR drop, VDD and VSS         1.152% and 1.174%        1.250% and 1.268%
timing models                       every port within the    every port within the
                                    check's tolerance but    check's tolerance
                                    four read address
                                    inputs' hold (section 8)
scenario SDC read-back              within 0.001 ps          within 0.001 ps
=================================== ======================== ========================

Both grades are signed off in release 1.7: each gives SIGNOFF PASS in run
r37, the grade with its own workload run at 800 ps and lanes of 2,963 ps
(0.3267 lane blocks a core cycle against 0.324, 16.90 ns against
24.415 ns). Release 1.7 keeps the outline and pins described above.
