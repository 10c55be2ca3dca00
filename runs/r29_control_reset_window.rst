.. ===========================================================================
.. r29_control_reset_window.rst  Rectangle check at the control reset's action
.. ===========================================================================

==============================================
r29 Rectangle check at the control reset
==============================================

make regress at seeds 1 to 50 at both levels' clocks failed 3 of 1,900
runs, all in the resets run at its control reset: seed 34 at the base
clocks, and seeds 9 and 50 at the grade's. Each read counter 12
(CNT_RECT_REJECT) one above the model and INT_STATUS bit 4 set without its
event.

.. code-block:: text

   pasubio_rx,test=resets,34: ERROR: 3093.164 ns: control reset: counter 12 reads 1, more than the model's 0
   pasubio_rx_1g25,test=resets,9: ERROR: 3070.000 ns: control reset: counter 12 reads 2, more than the model's 1
   pasubio_rx_1g25,test=resets,50: ERROR: 3090.800 ns: control reset: counter 12 reads 2, more than the model's 1

1 Cause
=======

ctl_clk is core_clk divided by two, so every ctl_clk edge is a core_clk
edge, and PANEL reaches the region tracker's rectangle check straight from
its flops. The control reset acts on PANEL at the third ctl_clk edge after
its port falls, and the check in the core cycle that starts at that edge
already sees a panel of 0 by 0. In each failing run a rectangle was checked
in that cycle and rejected, as the rule of Pasubio-RX ports and registers,
section 2.2, requires. The model gave the reset's panel only to blocks that
the source drew after the reset had ended and a register read had
returned, so it expected the rectangle accepted. The RTL was right, and the
window between the reset's action and the core's use of the reset values
is zero core cycles at both levels, with one outcome for every rectangle.
The specification now says so (sections 5.6 and 7.2).

2 Fix
=====

The bench cannot see the cycle in which the core checks a rectangle. At the
reset's action it splits each model choice at every rectangle that the old
panel accepts and that no output has shown decoded yet, one choice giving
the reset's panel from that rectangle on, and one giving it to none of
them. The outputs drop the choices that disagree with the descriptors seen,
the counters and INT_STATUS. Once the core has stopped, the choices are
judged against the pixel beats around each rectangle: the parser takes one
block a cycle in stream order, and a data block's beat is offered at the
second edge after the parser takes it, so the beats bound the check cycle.
A choice stands only if its first rejected rectangle may have been checked
at or after the action, and every accepted one before it may have been
checked before the action. Where a
gap in the beats leaves the bound open across the action, either outcome
stands for that rectangle, and the counters, INT_STATUS and the descriptor
port must agree with the one taken. The reset also returns the model's
LOCK to 6.

The resets run now sends a line of 24 accepted rectangles, each before a
beat, and drops the control reset a few beats into it, so that in every
seed the action falls among rectangles that the old panel accepts. It also clears INT_STATUS
before the control resets that follow a counter clear, so that a stray
RECT_REJECT shows there. The reset sweep keeps its rejected rectangles
around the control reset and takes the reset's panel at the action too.

3 Cases
=======

The table gives the named runs and the bad RTL copies. The copies run as
the other bench guards do, in make bench-guard-cases, whose seven cases now
build and run each run in one step as the regression does.

==================== ============================= ===========================
Target               Input                         Result
==================== ============================= ===========================
control-reset-base   resets, seed 34, 889 ps       pass
control-reset-grade  resets, seeds 9 and 50,       pass, pass
                     800 ps, lanes 2,963 ps
bench-panel-late     old panel kept for 8 core     fails as expected
                     cycles after the action
bench-reject-flag    RECT_REJECT set by the        fails as expected
                     control reset, none counted
==================== ============================= ===========================

.. code-block:: text

   ERROR: 3091.386 ns: control reset: no model choice judges the rectangles around the
     control reset as the core did: block 1127's rectangle accepted, but checked at
     3068.050 ns or later, after the control reset acted at 3068.050 ns
   ERROR: 7984.442 ns: control reset after a clear, phase 0: INT_STATUS bit 4 set without its event

4 Runs
======

make regress (REGRESS_JOBS=4) on commit 278860b, whose table notes
uncommitted changes in files outside the bench, passed every run at seeds
1 to 50 at both levels' clocks, the resets run included. Seeds 51 to 100
ran once at both levels, written to their own table, and failed one run at
each level on another cause, given in section 5. The table compares the regression with
release run r28's.

==================== ================== ================== ==================
Level                r28, seeds 1-50    r29, seeds 1-50    r29, seeds 51-100
==================== ================== ================== ==================
pasubio_rx           949 of 950         950 of 950         949 of 950
pasubio_rx_1g25      948 of 950         950 of 950         949 of 950
==================== ================== ================== ==================

signoff run signoff/pasubio_rx.toml --only lock,design,bench,coverage,mutants
-j 4 ran the new bench at the base level into build/bench15/signoff_base.
Every check passed, and no figure fell below release run r28's.

.. code-block:: text

   PASS  bench        20 of 20 items passed, 1378 s
         note: the runs took 93 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 1394 s
   PASS  mutants      2 of 2 items passed, 1836 s

=========================== ============== ==============
Figure                      r28            r29
=========================== ============== ==============
line coverage               99.70%         99.70% (671 of 673)
branch coverage             99.65%         99.65% (288 of 289)
mutants caught, all         100%           100% (30 of 30)
mutants caught, control     100%           100% (20 of 20)
=========================== ============== ==============

The twelve runs took 93 s, over the 40 s that the check advises, while
layouts loaded the machine (load average 25 on 15 cores). The resets run
took 16.8 s of them. Their time was not measured on a quiet machine.

5 Open
======

Both failures at seeds 51 to 100 are one race of the bench in the wake
trial of a lane reset, unrelated to the control reset. The trial counts the
lane's rising edges at a core slot and plans the reset from that count. In
both runs the lane rose in the same time step, after the count, so the
pulse started one edge later than planned. The bench before this run fails
seed 62 in the same way. Seed 96 draws the coincidence only since the
resets run decodes its line of rectangles, which moves its later draws. The
row sweep_wake_edge_race in tb/pending keeps both runs, and the row
regress_control_reset is closed.

.. code-block:: text

   pasubio_rx, reset_sweep lane2, seed 62: lane 2 reset planned at edge 35343, after edge 35325
   pasubio_rx_1g25, resets, seed 96: lane 3 reset planned at edge 14484, after edge 14466

The reset sweep still sends only rectangles that the old panel rejects
around its control resets, so the accepted ones are judged in the resets
run alone. The guard cases, make bench-guard-cases, are not part of make ci.
The same sign-off checks at the grade (signoff/pasubio_rx_1g25.toml, into
build/bench15/signoff_grade) were started after the regression at seeds 51
to 100. Lock, design, bench (20 of 20, the twelve runs in 118 s) and
coverage passed, with the same two lines and one branch of lane_search.sv
uncovered as at the base level. Its mutants check had not ended when this
record was written, so the grade's mutant figures are not checked here.
