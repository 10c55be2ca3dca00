.. ===========================================================================
.. design_review.rst  Pasubio-RX plan review findings
.. ===========================================================================

==============================
Pasubio-RX plan review
==============================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it step by step and recomputing its budgets.
Every fault that could be shown with a failing case is listed below, and
every one is fixed in the Pasubio-RX specification. In section 1, rows R1
to R13 come from that review and rows S1 to S3 from a second reading of the
plan. The 1.25 GHz speed grade (section 17) was reviewed later in the same
way, against the requirements, the whole plan and the limits of both levels.
Its findings stand in section 2, in a table of their own with rows S1 to S5,
which are named speed grade S1 to S5 wherever they could be taken for the
rows of section 1. Row S5 was found by the grade's runs, not by a review.
The power recovery of release 1.4 was reviewed before its RTL was written,
and its findings stand in section 3, rows P1 to P4.
Section numbers refer to the specification.

1 Findings
==========

The findings are given below with their severity, their fix and the
testbench run or layout run that covers each of them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one marker kept per lane and markers 8 blocks apart, a lane 10
       blocks ahead never holds the same marker number as the late lane, so
       alignment hangs. At 16 blocks of skew the late lane sees the common
       marker 16 blocks after the last lock, past the 12 allowed.
     - high
     - Markers every fourth block with a 4-bit sequence number, each lane's
       start taken from its latest marker, 8 blocks of skew at most, and a
       lane read once its start block has arrived (sections 2.5 and 6).
     - wake_skew, at skews of 0, 3, 4, 7 and 8 blocks with each lane last
       to lock, checking alignment within 12 blocks of the last lock
   * - R2
     - Taking pix_eol from the LINE_END block makes the last beat of a line
       wait for the next block in lane order, 26.96 to 29.93 ns after its
       word, against 25.48 ns.
     - high
     - pix_eol comes from a beat count loaded at LINE_START, and LINE_END
       only checks it (section 2.6).
     - workload, latency figure at zero skew with the line end on each lane
   * - R3
     - Loading the crossing read pointer in one cycle, from 63 to 68 for
       example, changes three Gray bits at once. A lane that samples it
       mid-change can decode up to 71, see a full FIFO and drop a block.
     - high
     - The core loads its own binary read address, and the crossing pointer
       steps one Gray code per core cycle until it catches up (section 4.1).
     - wake_skew, with an assertion that every crossing pointer moves by
       one Gray code or not at all, and marker loads of up to 63 entries
   * - R4
     - Counted at the pixel port with markers consumed, throughput reaches
       at most (4/11)(1 - 1/I) for a marker interval I, and the lane
       down-spread alone brings a full count to 0.3627, below 4/11.
     - medium
     - Every lane block accounted for at the outputs is counted over at
       least 2,000 blocks and held to 0.36, and a drain figure of 0.98 is
       added (section 8.2).
     - workload and backpressure, which print the two figures
   * - R5
     - A confirm tracker held by a false candidate stopped the search, so in
       about 9% of wakes the true offset was untested after four blocks,
       and at a lock count of 4 a wrong offset locked in 3.2% of lanes.
     - medium
     - Search slots on a fixed schedule, confirm trackers beside them, and
       LOCK_COUNT 6 by default (section 3.1).
     - lock_search, at random offsets of every class, with a case that
       fills the trackers and an assertion of the lock bound, and
       lock_sweep, with the true pass at every offset, search slot and
       in-block rank
   * - R6
     - Memory read data is valid for one cycle only, and pix_ready arrives
       355 ps into the cycle, too late to stop a read already issued, so a
       block read just before a stall is lost.
     - medium
     - Reads are issued against credits of a four-entry output FIFO that
       passes beats through when empty (section 8.1).
     - backpressure, dropping pix_ready in every phase of a group while
       the backlog drains
   * - R7
     - After an overflow under a 600-cycle stall, the leading lane realigns
       on a marker written before its first dropped block and then runs up
       to 16 blocks ahead while the link stays ALIGNED.
     - high
     - Any overflow flushes all four FIFOs and clears the marker records,
       only markers written after the flush are used, and the marker sent
       every 256 groups is checked on all lanes in one read round
       (section 6).
     - overflow, checking every delivered block against the model after
       realignment
   * - R8
     - A core reset while the lane clocks are stopped after sleep clears
       the read pointer but leaves the write pointer at its old value, so
       the lane overflows after the next wake.
     - high
     - Every wake and core reset begin with a flush handshake whose request
       stays pending while a lane clock is stopped (section 4.2).
     - sleep_stopped, pulsing core_rst_n with the lane clocks stopped, then
       waking and checking alignment and data
   * - R9
     - A lane reset clears the lane's toggle while the core's reference is
       1, so the core counts a header error that never happened.
     - medium
     - While either side is in reset and for two cycles after, the core
       reloads its reference and counts nothing (section 5.4).
     - resets and reset_random, reading every counter in the first cycle
       after each reset ends
   * - R10
     - The flip-flops added up to 8,300, not 7,500, and 5,800 um2 of cells
       left 0.066 um2 for each logic cell, below the smallest allowed. Sized
       before the scan swap, placement started at 57%.
     - medium
     - The outline is sized with scan cells in and recomputed from the
       first synthesis, and SEARCH_OFFSETS is set from the placed count with
       buffers (sections 1.3 and 9.1).
     - the first synthesis and placement run records in runs/, with the
       cell count and utilization
   * - R11
     - With the memories at x = 50 um, the lane logic needed 68 to 80%
       density west of them against 22% in the core area, and gaps of
       7.75 um between pairs left room only for halos under 3.9 um.
     - medium
     - Memory pairs with their west face near x = 62 um, 9 um gaps with
       soft blockages and narrow halos (section 9.2).
     - the placement run's density map and the floorplan check in CI
   * - R12
     - Hold buffers for memory inputs, scan shift, PHY inputs, east outputs
       and core to ctl paths came to 405 to 543 um2 against about 464 um2,
       with BUFx2 as the only delay cell.
     - medium
     - HB1xp67 to HB4xp67 released for hold, memory clock pins at the early
       end of the skew window, chains in clock-leaf order and a budget for
       each class (sections 11, 12.3 and 13.1).
     - the hold-buffer script on each routed layout, reporting every class
       against its budget
   * - R13
     - With scan_en and test_mode held at 1 in the flow, no clock edge
       passes the clock gates, so about 2,000 tracker flip-flops would show
       shift hold misses only at sign-off.
     - medium
     - The flow's constraints leave scan_en and test_mode free, and case
       analysis holds them only in the sign-off modes (section 13.2).
     - sign-off's shift-mode hold on the first routed layout
   * - S1
     - The marker address and sequence number had no safe crossing from the
       lane clock to core_clk, so the core could sample a record while it
       changed.
     - high
     - The record is held stable and handed over by a toggle, and the core
       uses only its own copies (section 3.3).
     - wake_skew, with markers arriving at every phase of the core clock,
       and reset_random
   * - S2
     - When the lane clocks start at different times, a lane could write
       after its flush while its FIFO's read pointer was still the old one.
     - high
     - A four-phase flush handshake in which no lane leaves flush before
       every read side is reset (section 4.2).
     - sleep_stopped, with the lane clocks started in turn, reset_random and
       murphi_cases
   * - S3
     - Eight confirm trackers can all be taken by wrong offsets in the
       block that tests the true one, so the lock bound did not hold.
     - medium
     - TRACKERS = SEARCH_OFFSETS / 2 + 2, and the search schedule repeats
       until the lane locks (section 3.1).
     - lock_search, with the case that fills the trackers, checking the
       lock bound and CNT_TRK_BUSY

2 Speed grade findings
======================

The findings on the speed grade are given below with their severity, their
fix and the testbench run, regression or layout run that covers each of
them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The locked testbench sets the lane period to 3.33 core periods, so at
       800 ps it runs the lanes at 2,666.7 ps instead of the PHY's 2,963 ps.
       A reset length in core cycles that must span lane cycles then covers
       more of them in the testbench than on the chip (10 core cycles give
       3.00 lane cycles against 2.70), and the reset sweep would pass a
       length too short for silicon.
     - high
     - The testbench takes the lane period from the plusarg
       +lane_period_ns, whose default keeps the ratio of 1.125 GHz, and
       every grade run is at 800 ps and 2,963 ps (release 1.2 applied a
       one-line patch to a copy of the then locked testbench instead).
       Section 5.4 gives each reset's minimum length at both levels, and
       section 5.6 shows what it covers at 3.70 core cycles a lane cycle
       (section 17.6).
     - the grade's bench runs of design_pasubio_rx_1g25.json in the
       sign-off bench check of signoff/pasubio_rx_1g25.toml, and the reset
       sweep at the grade's clocks under make regress (runs/regress.csv)
   * - S2
     - At 800 ps with the locked ratio, 5 lane cycles and 12 core cycles
       take 22.93 ns, so a goal of 24.415 ns would pass 5 lane cycles and
       13 core cycles, which take 25.22 ns at the grade's real clocks.
     - medium
     - The testbench runs at the grade's real clocks (speed grade S1),
       where 24.415 ns is the bound. The workload there offers only 0.327
       lane blocks per core cycle, so the throughput goal is the grade's
       own, 0.324 (section 17.6).
     - the grade's workload run, which prints both figures
   * - S3
     - The outline is fixed, and run r16 starts placement at 53.80%. Each
       1% of cell area adds 0.38 points, so a resynthesis at 800 ps whose
       cells grow by more than 3.2% starts outside the floorplan check's
       one point, at 55.7% for 5%.
     - medium
     - The grade starts from a netlist of the base level's size and closes
       timing in placement and repair, or recovers at synthesis the area
       that it adds. The bar is not eased (section 17.5).
     - the floorplan and utilization check on the grade's placement in CI
       (make ci)
   * - S4
     - The grade's timing budget left out the ctl_clk paths, which lose
       twice what a core_clk path loses. A ctl to ctl path or a south port
       path with 710 ps outside the block loses 172.6 ps at 1,600 ps,
       against 86.3 ps on core_clk, so a register read path at +150 ps in
       the base level would end at -22.6 ps.
     - medium
     - The budget has a row for the ctl_clk endpoints, closed with input
       and output flip-flops next to the south pins (section 17.4).
     - the grade's placement and sign-off run records in runs/, which give
       the worst ctl to ctl and south port paths at both levels
   * - S5
     - Found by the grade's runs (r17, r18), not by the plan review: the
       workload run held two figures of the base clocks as fixed bounds,
       0.36 lane blocks a core cycle and 25.483 ns. At 800 ps and 2,963 ps
       the lanes offer 0.3268, so the run failed on every netlist and at
       every seed, and the grade could not be signed off whatever its
       layout.
     - high
     - The workload derives both bounds from the run's clocks: throughput
       at least 0.36 x (core period / 0.889 ns) x (2.963 ns / lane period),
       latency at most 5 lane periods and 12 core periods, exactly 0.36 and
       25.483 ns at the base clocks, and prints them beside its figures
       (sections 8.2 and 17.6).
     - the grade's workload run at its clocks and the base level's
       workload with its bounds printed, in the sign-off bench check of
       each level, and make workload-bounds-case, where a stalled pixel
       port fails each bound at each level's clocks

One point was raised without a failing case: the grade's static IR drop on
the unchanged grid. Run r16 gave 2.27% at 1.125 GHz, which would grow to
about 2.5% with 11% more power, inside the 3% limit. Section 17.5 compares it
with the block's own share and leaves it to the grade's sign-off IR run.

3 Power findings
================

The power recovery of release 1.4 (section 19) was reviewed in the same way
before its RTL was written. Its findings, rows P1 to P4, are given below
with their severity, their fix and the run that covers each of them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A synchronous reset never reaches a bank behind a closed gate. Under
       back-pressure the pixel port's bank holds pix_valid = 1 with its
       enable at 0, so a core reset at its minimum length gives the bank no
       edge and the stale beat leaves when pix_ready rises. A control reset
       with AXI idle would leave the enable register set.
     - high
     - Every gate's enable is the bank's load condition OR its domain's
       synchronized reset, from the ungated reset synchronizer, and the
       table of gated banks gives each reset term (section 19.2). The pixel
       port registers and the control registers are not gated.
     - the resets and reset_random runs of both levels' sign-off bench
       check, the reset sweep at minimum length under make regress at both
       levels' clocks (runs/regress.csv), the four-state run after reset
       (make check-xprop), and make check-clock-gates, which compares every
       enable with the table, in release run r25
   * - P2
     - A mutant of a new gate or of the search isolation can survive the
       locked testbench, because a gate held open or the isolation held
       transparent may change only power, as drawn mutant 15 of the search
       gates does.
     - medium
     - A fine gate is its bank's only hold, so holding it open makes the
       bank load on every edge. The project's clock gate check binds
       checkers to the gate cell and to the units that hold gates and
       covers every gate and the isolation against the table; a survivor
       that changes only power stays listed with its cause. The testbench
       stays locked.
     - sign-off's mutants run at both levels in release run r25, and make
       check-clock-gates-case, where a pixel FIFO entry gate held open and
       the isolation held transparent fail the check
   * - P3
     - Gating the single-port queue memory's clock with its read enable
       loses every enqueue, because an enqueue wins the port in a cycle
       with no read.
     - medium
     - A memory clock is gated only with every enable of its port: the queue
       memory's with write_memory or a non-zero stored_count, which covers
       every read, and a lane FIFO memory's read clock with its read enable
       (section 19.4).
     - the sdp_rect and workload runs, which check every descriptor against
       the model, in both levels' sign-off bench and gate-level checks of
       release run r25
   * - P4
     - Calling the post-route power recovery the block's ECO stage breaks
       the ECO rule, because a late fix written into the level's own flow
       changes the frozen scripts and would be signed off without a frozen
       table of its own.
     - medium
     - Power recovery is an ordinary stage of each level's flow, after
       detailed routing and ahead of the final report, with its slack
       margins stated per corner (section 19.6). A late fix asked for as
       an ECO stays a separate script on the routed database, with any
       patch in eco/ and its own sign-off configuration.
     - the flow's stage list (flow/flow.mk) and release run r25
