.. ===========================================================================
.. r24_release_attempt.rst  First release run of 1.4, grade crossings miss
.. ===========================================================================

=============================================
r24 First release run of 1.4
=============================================

Run r24 built commit 8c429c8 from a clean checkout with an empty build
folder (make signoff SIGNOFF_ARGS=--record, both levels side by side). The
base level gave SIGNOFF PASS (28 passed). The 1.25 GHz grade failed one
check, with every other check passing (27 passed):

.. code-block:: text

   FAIL  crossings
           fail reset/core_rst_n: lane_rst_n0 to u_lane0.ev_trk_busy: logic between stage 1
           (u_lane0.ev_trk_busy) and u_fifo0.event_toggle[1] takes u_fifo0.event_toggle[1]
           (a clear or an enable goes under gated_by), lane_rst_n0 to u_lane0.locked: stage 1
           of 2 (u_lane0.locked) must feed one flip-flop of its own clock and nothing else

1 Cause
=======

The reset synchronizer's test-mode bypass, rst = test_mode ? ~rst_n_async
: stage2, had been merged by synthesis into the logic of the registers that
the reset clears. In the grade's netlist lane_rst_n0 had a second load,
OA211x2 _53624_, whose output feeds lane 0's target, locked and
ev_trk_busy registers with the raw pin ANDed in a term that test_mode = 0
does not block. The function is unchanged, which equivalence proves, but
the asynchronous pin reaches lane-clock registers through logic, where a
change of the pin can glitch their inputs. The base level's netlist had
merged the bypass too, without such a term, and passed. Neither netlist
held a net for the bypass or for the synchronizer's output.

2 Fix
=====

The bypass is now written as test_mode & ~rst_n_async into a net of its
own, ORed with ~test_mode & stage2 (the same function), and synthesis keeps
the six bypass nets under dont_touch. Each reset pin then feeds only its
synchronizer's first stage and its bypass gate, at both levels, and the
cell count and area stay within 0.1% (42,138 cells at the grade against
42,162). Keeping the whole output net of each synchronizer instead added
14% of cells, and was not taken. The locked bench passes every run on the
changed RTL at both levels' clocks. Release run r25 rebuilt both levels.

3 Figures of r24
================

=================================== ============== ================
Figure                              pasubio_rx     pasubio_rx_1g25
=================================== ============== ================
verdict                             SIGNOFF PASS   SIGNOFF FAIL
workload power                      34.00 mW       36.65 mW
setup, func, SS / TT / FF           +44.6 / +192.6 +45.3 / +152.3
                                    / +253.1 ps    / +204.6 ps
hold, func, SS / TT / FF            +44.4 / +24.4  +45.0 / +25.1
                                    / +11.3 ps     / +11.5 ps
hold, shift, SS / TT / FF           +45.3 / +26.6  +45.0 / +26.0
                                    / +12.4 ps     / +11.5 ps
mutants, all / control              100% / 100%    100% / 100%
placed cells                        47,737         48,235
=================================== ============== ================

The regression of commit 8c429c8 (make regress, seeds 1 to 50 at both
levels' clocks) passed 949 of 950 runs at 889 ps and 948 of 950 at 800 ps,
failing only the three control-reset runs listed in tb/pending. The own
checks of make signoff were stopped when the grade's miss was found.
