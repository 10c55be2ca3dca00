.. ===========================================================================
.. r23_power_layouts.rst  Layouts of the gated RTL, both levels
.. ===========================================================================

====================================
r23 Layouts of the gated RTL
====================================

The RTL of release 1.4 gates the nine memories' clocks and the five pixel
FIFO entries and isolates the lock search while its clock is held
(specification, section 19), as run r22 found the memory clock pins to be
most of the power. The locked testbench passed every run on it at both
levels' clocks before any layout. This run took the RTL through four
layouts of each level. Each idea was judged at the clock tree from the
sinks' arrival times, then after routing by sign-off's timing and power
steps alone, before the release run.

1 Memory clock gates in the tree
================================

The first layout hung each memory clock gate on the register tree where the
memory's own clock buffer had been, sized to ICGx4, and let it drive both
memory pins of its FIFO. At 4_cts, with placement parasitics at SS, the
gate gave 215 ps of slew into 53 fF and the read clocks reached the
memories at 276 to 291 ps, against 180 to 199 ps at the core registers, so
the core tree spread over 137 ps.

An ICGx2 fed from the net one level above the leaf buffers, with a BUFx6f
at each memory pin, brought the read clocks to 216 to 235 ps against
registers at 198 to 212 ps and the core spread to 69 ps (second layout).
The first two layouts gave the power below, from sign-off's power step on
the workload (the grade's from its first layout).

=========================== ============== ================
Figure                      pasubio_rx     pasubio_rx_1g25
=========================== ============== ================
workload power, release 1.3 64.60 mW       70.08 mW
workload power, gated RTL   34.04 mW       36.72 mW
goal                        58.1 mW        63.0 mW
=========================== ============== ================

The base level's idle figure on its second layout, with the flow's own
extracted parasitics in place of the hand-off ones, was 23.88 mW with the
fixed memory power and 4.38 mW without it, against 26.16 and 16.41 mW
allowed. The memories' part fell from 28.39 to 1.16 mW, their leakage.

2 Sign-off of the second layout
===============================

A whole sign-off run of the base level's second layout failed two checks
(the record check compares with release 1.3's figures, as expected):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1581 s
           fail slew/func/SS: 4 pins over; worst hold5268/Y 0.3253 ns (at most 0.32), hold5272/Y 0.3251 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 1589 s
           fail hold/shift/FF: -0.008041 ns (at least 0), u_fifo0.event_toggle[2]$_DFF_P_/QN to u_fifo0.u_sync_events.stage1[2]$_DFF_P_/D; 4 of 13596 endpoints miss, by 0.01638 ns in all

Every other check passed, the mutants among them: all 30 drawn mutants and
all 20 control mutants were caught or shown equivalent. The drawn mutant 15
is now test_mode inverted in 'scan_en | test_mode', which opens the pixel
FIFO entry gates, and backpressure catches it.

The slew misses are HB1xp67 hold buffers driving scan outputs, added after
the tree's slew repair. The hold misses come from the clock trees. In shift
mode scan_clk drives all six trees, and the lane FIFOs' event toggles
reach the core domain's synchronizers on a path that the functional
constraints leave untimed for hold. The gated branches of the core tree had
made it 15 to 35 ps later than in release 1.3, and the project's clock
check found scan_clk's skew over the six trees at 87.0 ps at SS, over the
80 ps limit (51.5 ps in release 1.3).

3 Fixes
=======

Each lane tree is now delayed at its root by BUFx6f buffers until its
earliest register is within 55 ps of the core tree's latest sink (three or
four buffers a lane), as the control tree already was against the core
tree. The power recovery stage after routing repairs slew once more, and
reads the shift constraints for a last hold repair before it reads the
flow's constraints again.

The fourth layout of each level, with both fixes and the power recovery
stage (setup margin 40 ps at SS, hold 10 ps at FF), passed sign-off's
slack and electrical checks at both levels (36 of 36 and 13 of 13 items),
and the project's clock check gave scan_clk a skew of 54.6 ps at SS, with
every functional domain within 37.4 ps.

============================== ============== ================
Power recovery stage           pasubio_rx     pasubio_rx_1g25
============================== ============== ================
threshold swaps                6,984          8,386
cells resized                  1,806          5
nets routed again              3,618          180
router violations after        0              0
setup at SS before, after      +101.1,        +52.4,
                               +42.4 ps       +42.0 ps
cell leakage at TT             66.4 to 9.4 uW 80.5 to 8.6 uW
shift hold at FF               +13.2 ps       +12.3 ps
stage time                     777 s          691 s
============================== ============== ================

The stage saves little power, because the standard cells leak only about
0.07 mW at TT against 1.16 mW in the memories, and it uses most of the
setup slack that the layouts had. Its margins are stated per corner in
flow/config.mk.

Not run here: a whole sign-off of the fourth layouts, which release runs
r24 and r25 give.
