.. ===========================================================================
.. r10_liberty_models.rst  Timing models of the r09 layout and their check
.. ===========================================================================

==========================================
r10 Timing models and their check
==========================================

The Liberty models were written from the routed r09 database with
``make views-timing VIEW_WORK=<r09 layout>``, one session for each mode and
corner, with sign-off's parasitics of that layout (one extraction serves
every corner on this platform) and the SEQ libraries that sign-off reads.
Sign-off's copies of those libraries differ from the kit's only in the clock
gates' enabled CLK to GCLK arc, whose ``when`` condition is removed, and
scripts/liberty_clock_gates.py makes copies that are byte-equal to them.
``make views-liberty-check`` and ``make views-liberty-check-case`` then ran
on the six models. The six sessions took 40 s and the check 9 minutes on
three cores.

1 Models
========

Each corner has a functional model (pasubio_rx_SS.lib and so on, from the
functional constraints without port drivers) and a scan shift model
(pasubio_rx_shift_SS.lib, from the shift constraints without port drivers).
Both carry the block's outline, 16,957 um2, as the cell's area. The arcs of
the functional model at SS are given below. TT and FF have the same arcs,
and the shift model differs only in the reset ports, which are timed
against the tester's clock there and so have hold arcs too.

====================== ===== ============================================
Port group             Ports Arcs (clock pin)
====================== ===== ============================================
phy_lane0..3_data      160   setup, hold (own lane_clk)
pix_ready, desc_ready  2     setup, hold (core_clk)
pix_*, desc_* outputs  196   clock to output (core_clk)
axi_* inputs           71    setup, hold (ctl_clk), except 12 unused bits
axi_* outputs          41    clock to output (ctl_clk)
sb_wake                1     setup, hold (ctl_clk)
sb_irq, sb_link_up     2     clock to output (ctl_clk)
scan_in                16    setup, hold (ctl_clk, the chain heads)
scan_out               16    clock to output (core_clk, the chain tails)
resets                 6     setup (own clock), from the reset bounds
scan_en, test_mode     2     none
clocks                 6     min and max clock tree path, pulse width,
                             period
====================== ===== ============================================

The 12 axi inputs without arcs (axi_araddr[1:0], axi_awaddr[1:0],
axi_arprot, axi_awprot and two axi_wdata bits) reach no register in the
flat analysis either. scan_en and test_mode are held by case analysis in
both sign-off modes and are timed in neither, so no model has arcs on them.
A separate shift model was chosen over one model with both modes, because a
model is written under one set of constraints and the two modes hold those
ports at opposite values.

2 Insertion delay
=================

The models give each clock pin its insertion delay as min_clock_tree_path
and max_clock_tree_path tables against the slew at the pin. The values for
an ideal edge are given below, beside the flat analysis's earliest and
latest arrival at the flip-flop and memory clock pins (with the port driver
of the functional constraints and the 5% derates), in ps. The flat figures
marked estimate are set by a memory clock pin, whose load comes from the
typical-only memory view.

========= ====== ========= ========= ========== ==========
Clock     Corner Model min Model max Flat early Flat late
========= ====== ========= ========= ========== ==========
core_clk  SS     122.6     158.6     139.2      192.7 (estimate)
ctl_clk   SS     140.9     160.6     154.4      181.7
lane_clk0 SS     94.1      118.0     122.9      161.3 (estimate)
lane_clk1 SS     90.7      111.0     118.6      164.6 (estimate)
lane_clk2 SS     95.2      118.3     121.1      157.7 (estimate)
lane_clk3 SS     102.0     128.0     128.4      179.9 (estimate)
core_clk  TT     92.9      122.3     102.5      142.0 (estimate)
ctl_clk   TT     104.0     115.7     111.5      131.0
lane_clk0 TT     70.4      86.5      87.6       113.9 (estimate)
lane_clk1 TT     66.5      82.3      83.8       115.5 (estimate)
lane_clk2 TT     71.1      86.8      86.5       111.7 (estimate)
lane_clk3 TT     74.4      93.0      90.1       125.5 (estimate)
core_clk  FF     76.6      101.8     82.5       114.5 (estimate)
ctl_clk   FF     82.8      91.2      87.3       102.9
lane_clk0 FF     56.8      69.4      67.7       87.7 (estimate)
lane_clk1 FF     53.0      66.8      64.4       88.3 (estimate)
lane_clk2 FF     56.9      69.5      67.0       86.1 (estimate)
lane_clk3 FF     59.0      73.2      69.1       95.5 (estimate)
========= ====== ========= ========= ========== ==========

The model's range is not the flat one. Beside the missing port driver and
derates, its minimum lies below the earliest flip-flop, and its maximum
below the memory clock pins, which are the latest sinks of five of the six
trees. Which clock pins the model's writer counts was not established. The
shift model gives the same values at each of its six clock pins.

3 Comparison
============

The check times each model in a harness (a top netlist with one pasubio_rx
from the model) and the routed netlist with its parasitics, each in a fresh
sta session for each mode and corner, under the committed sign-off
constraints. The harness counts the port budgets from the same register as
the flat analysis, by adding that register's late clock arrival to -max
input delays and its early arrival to -min ones, and taking them from
output delays. The worst slack of each interface, in ps, is given below for
the functional mode. The flat figures equal sign-off's r09 reports within
0.3 ps (setup 96.6 against 96.8 at SS, hold 13.6 at FF).

================== ====== ======= ======= ===== ======= ======= =====
Interface          Corner Setup   Setup   Diff  Hold    Hold    Diff
                          model   flat          model   flat
================== ====== ======= ======= ===== ======= ======= =====
phy_lane*          SS     1533.67 1535.45 -1.78 34.38   33.23   +1.15
pix_*, desc_*      SS     96.34   96.61   -0.27 52.39   52.23   +0.16
axi_*, sb_*        SS     265.43  269.98  -4.55 45.13   45.24   -0.11
scan_in, scan_out  SS     146.99  147.19  -0.20 43.97   43.04   +0.93
phy_lane*          TT     1597.43 1599.59 -2.16 50.21   49.05   +1.16
pix_*, desc_*      TT     229.85  230.09  -0.24 29.56   29.38   +0.18
axi_*, sb_*        TT     510.95  513.92  -2.97 24.49   24.65   -0.16
scan_in, scan_out  TT     237.53  237.89  -0.36 28.65   27.80   +0.85
phy_lane*          FF     1629.04 1630.78 -1.74 55.68   54.57   +1.11
pix_*, desc_*      FF     301.38  301.53  -0.15 14.98   14.87   +0.11
axi_*, sb_*        FF     643.72  645.91  -2.19 13.86   13.63   +0.23
scan_in, scan_out  FF     283.50  283.76  -0.26 18.43   17.79   +0.64
================== ====== ======= ======= ===== ======= ======= =====

In shift mode every interface also agreed within 4.55 ps at every corner
(scan ports at SS: setup 3561.90 against 3562.10, hold 157.59 against
157.79). Port by port, the largest difference was 8.44 ps (axi_arvalid,
hold, SS), and every other port stayed within 7.7 ps. No port's worst path
in the flat analysis passes through a memory, so none of these figures
rests on the typical-only memory views.

4 Tolerance
===========

The check allows 10 ps on every port and interface, at every corner. The
sources of difference add up as follows.

- Table interpolation, 8 ps. The harness's slews at the model's pins fall
  between the 20 and 40 ps points of the check tables (31 to 36 ps at
  axi_arvalid and ctl_clk at SS). A check that is the worst of several
  registers is convex in the slews, so a straight line between two points
  overestimates it by up to a quarter of the interval times the spread of
  the registers' slew sensitivities. Taking that spread as 0.8 ps per ps,
  an estimate that was not measured here, gives 4 ps on each of the clock
  and data axes. The error is pessimistic, and it
  grows with a port's fanout, which is why axi_arvalid and desc_ready show
  the largest differences.
- Driver and load, 1 ps. The harness's BUFx4 drives the model's lumped
  pin capacitance, and the flat one the routed net, whose port wires are
  short and end at an input buffer. The clock port driver differed by
  0.8 ps (13.71 against 12.92 ps at ctl_clk, SS).
- Derates, 0 ps. The model holds the 5% derates inside its setup and hold
  arcs, but its clock-to-output arcs and clock tree paths come without
  them, and the constraints' own derates are applied on top in the
  harness, as the chip's will be. A path through a memory would differ by
  the other 5% of the memory's delay, but no port's worst path has one,
  and the check marks such a figure as an estimate.
- Clock latency, 0 ps. The harness uses the flat analysis's own reference
  arrival, late for setup and early for hold.

The sum is 9 ps, rounded up to 10 ps.

5 Faults found on the way
=========================

The first harness added the reference arrival to output delays as well,
and every output read 330 to 345 ps off. The timer takes a reference pin's
arrival from an output delay, so the harness now subtracts it.

With the constraints' derates removed in the harness, on the belief that
the model held them, every output read 16 to 17 ps optimistic at SS (the
model's clock-to-output arcs are 5% short of the flat ones). A model
written with and without derates differs only in its setup, hold, pulse
width and period tables, so the harness keeps the derates on.

The first shift model took scan_clk on all six clock ports, and the writer
related every arc to core_clk alone. The other five clock pins had no
arcs or insertion delay, and the lane and control ports read up to 27 ps
off. The shift model is now written with one clock of the same waveform on
each clock port (constraints/views_shift.sdc), and agrees within 4.55 ps.

The patched SEQ copies matter for the block but hardly for its ports. A
flat session with the kit's own SEQ files gave the same port figures in the
functional mode at SS. In shift mode at SS the registers behind clock gates
lost their clock, the worst hold inside the block read 45.81 ps against
43.30 ps, and the port figures moved by up to 0.26 ps with the reference
register.

The writer reported that it leaves out exceptions with -to, which here are
the clock-to-clock bounds of the crossings. They bound no port path, and
the port figures above agree.

6 Bad case
==========

tests/cases/liberty_arc_removed.txt names the setup arc of
phy_lane0_data[5] against lane_clk0 in the functional SS model. The check
on a copy without that arc failed as it must:

.. code-block:: text

   MISS func SS: phy_lane0_data[5]: no setup arc against lane_clk0
   MISS func SS: phy_lane0_data[5] setup: no figure from the model
   FAIL: 2 differences, missing figures or failed sessions

7 Not checked
=============

The models were written from sign-off's parasitics of the r09 layout,
named by VIEW_SPEF, since the hand-off SPEF is not yet built with the
views. The reset ports and the six clock pins are not compared with the
flat analysis, only listed. The models were timed only with the
constraints' own drivers and loads (BUFx4 and 5 fF), not across the range
of their tables.
