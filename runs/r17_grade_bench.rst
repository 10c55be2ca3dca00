.. ===========================================================================
.. r17_grade_bench.rst  Testbench of the 1.25 GHz grade at its own clocks
.. ===========================================================================

==============================================
r17 Testbench of the 1.25 GHz grade
==============================================

The speed grade pasubio_rx_1g25 runs the locked testbench with one patch,
bench/pasubio_rx_1g25.patch, which make bench-copy applies to a copy in
build/pasubio_rx_1g25/bench. The patch reads +lane_period_ns into the lane
period after the period has been derived from the core period at the ratio
of 1.125 GHz, and it adds nothing else. design_pasubio_rx_1g25.json runs
the twelve runs of the copy at 800 ps with +lane_period_ns=2.963. The RTL,
the reference model and the files in tb/ were not changed.

1 Patched bench at the base clocks
==================================

make bench-equal built the locked and the patched bench at -O0, side by
side, and ran the workload at 889 ps at seed 1, plainly and with +verbose,
which prints every pixel beat with its time. The patched bench ran each
twice, without +lane_period_ns and with it at 2.963. Every comparison
matched line for line, the finish line and time included.

.. code-block:: text

   same: test=workload locked and test=workload patched, 8 lines
   same: test=workload locked and test=workload,lane_period_ns=2.963 patched, 8 lines
   same: test=workload,verbose locked and test=workload,verbose patched, 1806 lines
   same: test=workload,verbose locked and test=workload,verbose,lane_period_ns=2.963 patched, 1806 lines

With both benches built from scratch on two CPUs it took 7 min 7 s, and
6 min 27 s when the locked build was reused. That is over the 5 minutes
planned for CI. Each build spends about 2 minutes in the simulator's
translation and 3 to 5 in compiling the bench's single initial process,
one function of 566,000 lines, on one CPU. make bench-equal-case applies a
copy of the patch that also raises the throughput threshold to 0.37. It
failed as expected, with the workload's ERROR line and BENCH FAIL as the
only differences in both runs.

2 Sign-off bench at 800 ps and 2,963 ps
=======================================

``make bench-copy`` and then ``signoff run signoff/pasubio_rx_1g25.toml
--only lock,design,bench`` were run on the files of commit e88c8c6 and
again on commit 3356a64 with the pending row of section 4. lock and
design passed. The bench check applied 0.8 ns to core_clk, 1.6 ns to
ctl_clk and 2.966 to 2.968 ns to the lane clocks, and the twelve runs took
17.0 s and 16.4 s together against the 40 s allowed. Eleven runs passed.
The workload run failed on its own throughput check, the same in both runs.
The first run ended SIGNOFF FAIL. The second ended SIGNOFF PARTIAL, with
the bench check open on the row of the pending list that covers this run.

.. code-block:: text

   FIGURE lane_blocks_per_cycle 0.3267
   FIGURE latency_ns 16.903
   ERROR: 6853.800 ns: throughput 0.3267 lane blocks per core cycle
   1763 beats and 63 descriptors checked, 1 alignments, 0 losses

The workload's figures against the grade's goals are given below, from the
sign-off run and from the regression of section 3.

========================= ========== ============== ========================
Figure                    Goal       Sign-off run   Regression, seeds 1-50
========================= ========== ============== ========================
lane_blocks_per_cycle     >= 0.324   0.3267         0.3264 to 0.3268
latency_ns                <= 24.415  16.903         15.291 to 16.916
drain_blocks_per_cycle    >= 0.98    1.0152         1.0000 to 1.0466
========================= ========== ============== ========================

The workload miss is a fault of the locked testbench. Its workload run
compares the rate with 0.36 and the worst latency with 25.483 ns, the base
level's figures, written into it. The lane source sends one 132-bit block a
lane every 3.3 lane cycles, and the lane clocks run at most 0.3% slow on a
triangle, 0.15% on average. At 2,963 ps the four lanes therefore offer
4 blocks every 9.793 ns, which is 0.3268 lane blocks a core cycle of
800 ps. The measured 0.3267 is all that is offered, and the worst latency,
16.903 ns, stays close to the base level's 16.019 ns, so no backlog builds
at the pixel port. The run cannot pass at these clocks whatever the design
does, and it was not worked round. Sign-off takes no figure from a failed
run, so the throughput and latency goals are not judged by it.

3 Regression at the grade's clocks
==================================

``make regress REGRESS_LEVELS=pasubio_rx_1g25`` on commit e7adaba built the
patched copy at -O0 in 6 minutes and ran the twelve bench runs and the whole
reset sweep at +period_ns=0.8 and +lane_period_ns=2.963, seeds 1 to 50,
with 6 jobs on CPUs 9 to 14 (on 9 to 12 for the first 35 minutes, while
bench-equal ran). It took 90 minutes, of which the runs took 39,113 s
together, and other work shared the CPUs. It passed 900 of 950 runs, and the
rows stand in runs/regress.csv under the level pasubio_rx_1g25. The results
by run are given below.

============================================ ======= ============
Run (all with lane_period_ns=2.963)          Passed  Mean time (s)
============================================ ======= ============
test=workload                                0 of 50 6.2
test=backpressure                            50      2.8
test=wake_skew                               50      89.5
test=lock_search                             50      15.9
test=lock_sweep                              50      74.3
test=sdp_rect                                50      4.2
test=regs                                    50      5.2
test=resets                                  50      51.6
test=reset_random                            50      2.1
test=overflow                                50      11.4
test=sleep_stopped                           50      3.7
test=murphi_cases                            50      18.0
test=reset_sweep, sweep_reset=lane0          50      82.9
test=reset_sweep, sweep_reset=lane1          50      77.8
test=reset_sweep, sweep_reset=lane2          50      49.3
test=reset_sweep, sweep_reset=lane3          50      50.4
test=reset_sweep, sweep_reset=core           50      73.5
test=reset_sweep, sweep_reset=ctl            50      74.2
test=reset_sweep, sweep_reset=all            50      89.1
============================================ ======= ============

The 50 misses are the workload run at every seed, each with the throughput
check as its only error (0.3264 to 0.3268), for the cause of section 2.
No run showed a fault that depends on the ratio of 3.70 core cycles a lane
cycle, so nothing points at the RTL. Every reset was swept at its minimum
length at that ratio, in the stream and in the alignment, with every
counter, INT_STATUS and the stream checked after each release. The
tracker drop that the base level's regression met at lane 3, seed 22, did
not occur at the grade's clocks.

4 Open items and what was not run
=================================

The sign-off workload miss is listed in tb/pending under
pasubio_rx_1g25:bench, with its gate-level, coverage, mutants and goal
rows, and the regression's workload misses under regress_grade_workload.

The base level's part of the regression was not run again, and its rows of
commit adcb5ba stand. Gate-level runs, coverage, mutants and the goals
check of the grade were not run here. make bench-equal was run by hand and
not yet in a CI run. No -O1 build of the grade's bench was made for the
regression, because it builds for about an hour.
