.. ===========================================================================
.. r20_search_gate.rst  Search clock gate checks and drawn mutant 15
.. ===========================================================================

=====================================
r20 Search clock gate checks
=====================================

Drawn mutant 15 holds the test enable of the lane search clock gates high,
so the search clocks run while the lanes are locked. It survived every
mutants run since it was drawn. The plan's lock search section now states
when each lane's search clock runs, from the RTL, which was not changed.
This run looked for a check of that statement that catches the mutant.

1 A checker bound in the sign-off bench
=======================================

No port shows the mutant. Every search register loads only under lane
reset, flush or a search cut, and each of these also opens the gate, so an
edge that passes while the lane is locked reloads the value held. The only
view of it is the gate cell itself. A checker bound to the cell type
ICGx1_ASAP7_75t_R from the testbench, with no path into the design, was
refused by the design check of sign-off, which fails every bind statement
in the bench:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 8 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/tb_pasubio_rx.sv:173 bind ICGx1_ASAP7_75t_R

The testbench therefore holds no bind, and the checkers became a check of
the project's own.

2 The checkers outside sign-off
===============================

make check-search-gate compiles the testbench with two checkers bound by
module type, one to every clock gate cell and one to the top level, and
reads only their verdict. The gate checker samples the enable at each
falling edge of the lane clock, where the latch opens, and requires the
gated clock to rise at the next rising edge exactly when the enable was
high, while scan_en and test_mode are low. The link checker fails any
search clock edge while sb_link_up is high, apart from the last five core
cycles before it falls (4.445 ns at 889 ps), which the plan derives from
the synchronizers. The latest edge seen before a link drop came 1.396 ns
ahead of it, against 5 core cycles less a lane cycle (1.482 ns) from the
derivation.

The same check passed at seeds 2 to 9 in the resets, lock search, overflow
and wake skew runs, where the latest edge came 1.477 ns ahead of a drop,
and at the grade's clocks (800 ps, lanes 2,963 ps) in the resets, overflow,
lock search and Murphi runs, at most 1.022 ns ahead against a bound of
4.000 ns.

The table gives the runs on the RTL in the simulator at seed 1. The lock
sweep is left out because the link never comes up in it. The same eleven
runs on the synthesized netlist of this branch (make check-search-gate-
netlist) gave the same counts and passed.

============== ============ ============ ========= ==================
Run            Edges passed Edges held   Link-ups  Latest edge (ns)
============== ============ ============ ========= ==================
workload       487          8,876        1         --
backpressure   487          3,845        1         --
wake_skew      31,311       103,672      96        --
lock_search    2,798        20,226       16        1.371
sdp_rect       507          8,353        1         --
regs           2,051        10,148       1         --
resets         30,630       68,845       91        1.380
reset_random   646          3,617        1         --
overflow       1,837        21,674       10        1.396
sleep_stopped  1,309        6,966        4         --
murphi_cases   6,412        30,676       17        --
============== ============ ============ ========= ==================

3 Bad inputs
============

make check-search-gate-case runs the back-pressure run on two copies of the
RTL. With lane 0's test enable tied high, lane 0's gate checker failed from
350.088 ns on, once the lane had locked, and the link checker failed on the
same gate. With every search gate enable tied high, which no gate checker
can see, the link checker alone failed, and no gate held an edge.

.. code-block:: text

   ERROR: 350.088 ns: tb_pasubio_rx.dut.u_lane0.u_search_gate.u_icg.u_search_gate_check: gated clock rose with the enable low (test enable 1)
   ERROR: 3220.958 ns: search clock ran at 422.635 ns (tb_pasubio_rx.dut.u_lane3.u_search_gate.u_icg.u_search_gate_check) while the link was up from 422.386 ns
   search gates: 4 bound, 4336 edges passed and 0 held, 1 link-up intervals

The checkers were also run, in the same simulator, on the flat mutated RTL
of release 1.2's mutants run with +signoff_mutant=15, in the back-pressure
run. The four gates share one test enable net there, which Yosys names
after lane 0's, so each of the four gates failed the gate check once its
lane had locked (lane 0 first, at 350.088 ns), and the link check failed.
With no mutant selected the same build passed, with the counts of the RTL.

4 Sign-off runs
===============

The first bench and mutants runs of this branch under sign-off both
stopped at the bench build:

.. code-block:: text

   error run: make had not finished after 60 minutes (patience = 3 triples every time-out); see .../so_bench/bench/compile.log

The fork that the workload's stall case had added inside the workload task
kept the simulator from flattening the bench into its root module, so the
bench's single initial process, about 565,000 lines of C++, was compiled at
the fast optimization level instead of as a slow function, as in release
1.2. The stall case now runs as a process of its own, and the bench
flattens as before. The workload also computed its bounds before the run
set its clocks, so its latency bound read 10.668 ns at the base clocks, and
the run failed its latency check at 17.797 ns. The bounds are now taken
after the run starts, and read 0.3600 and 25.483 ns.

With both changes the bench passed under sign-off (--only
lock,design,bench), with its twelve runs taking 19.9 s together. The
whole run took 7 min 33 s, most of it in the build.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 19 s
   PASS  bench        20 of 20 items passed, 449 s
   figures: bench_lane_blocks_per_cycle=0.363 bench_latency_ns=16.019 bench_drain_blocks_per_cycle=1

The mutants run of this branch (--only mutants -j 4) took 13 min 8 s and
gave the score of release run r16, with mutant 15 the only survivor.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 784 s
           note: survivor 15 (all): rtl/pasubio_rx.sv:119: u_rst_core.test_mode stuck at 1 in 'scan_en | test_mode', in the logic of u_lane0.u_search_gate.test_enable

=============== ======================= =======================
Draw            Release run r16         This run
=============== ======================= =======================
all modules     29 of 30 (96.7%)        29 of 30 (96.7%)
control logic   20 of 20 (100%)         20 of 20 (100%)
=============== ======================= =======================

The gate-level runs of sign-off were not run.

5 Open
======

Mutant 15 stays a survivor of sign-off's mutants run, because the testbench
that it runs may not hold the checkers, and the row mutant_search_gate stays
in the pending list with make check-search-gate standing in.
