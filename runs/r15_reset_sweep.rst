.. ===========================================================================
.. r15_reset_sweep.rst  Reset sweep of the testbench on the RTL
.. ===========================================================================

==================================
r15 Reset sweep of the testbench
==================================

The testbench run +test=reset_sweep releases every reset at its minimum
length at each cycle of one transfer across each clock boundary: a lane FIFO
write with its Gray pointer, a marker record handover, a lane event toggle,
each phase of the flush handshake, an AXI access and an output transfer
with pix_ready toggling. The lane resets, the core reset, the control reset
and all six together are each swept in the stream and in the alignment
after a wake, 1024 trials a seed. After each release a register is read in
the first cycle after the reset ends, then every counter, INT_STATUS and
sb_irq are read, and the scoreboard judges the stream against the reference
model. The sign-off bench's resets run holds a short part of it, each reset
against each transfer once at a random offset (49 trials). The RTL was not
changed.

1 The counter mismatch after a core reset
=========================================

Release 1.0 listed a mismatch of the parser's counters after core resets in
mid-traffic, seen in an ad hoc sweep on the released RTL and with drawn
mutant 6, and not diagnosed. A run of core resets at a random lane cycle 0
to 60 after a wake, 40 rounds a seed, reproduced it on the RTL at seeds 1
and 12 of 1 to 12: CNT_HDR_ERR1 or CNT_HDR_ERR3 read 4 where the bench
expected 0, and INT_STATUS bit 3 was set. The lane words captured at seed 1
show lane 1 searching again after the reset and meeting a real run of seven
valid sync headers at the true offset less two bits. The lane locked there,
as the specification allows, took four header errors, lost lock and locked
again at the true offset. The RTL counted exactly what it received.

The fault was in the testbench. The lane source redrew a stream that would
give such a chance lock only for the first search after a wake, not for the
searches that a reset starts in mid-stream. On every reset it now rebuilds
the blocks not yet sent, keeping the scrambler seed on the first try and
drawing a new one until no wrong offset passes LOCK_COUNT times in a row
over 24 blocks. No check was eased. After the fix the same run passed at
seeds 1 to 12, with 25 lane streams drawn again. The specification was
corrected with it. Section 3.1 had put the chance of a wrong offset passing
at 1/8, but offsets two bits from the true one hold two header bits and
pass with 1/4, so a chance lock is up to 2e-3 a search. Section 5.5 now
states which lane events the counters and INT_STATUS count around each
reset, and the rule for an event in flight in its synchronizer.

2 The sweep
===========

The whole sweep passed at seeds 1 to 3 on the RTL, each reset in its own
run, built at -O0. In the sign-off bench, built at -O1, the resets run
with its short sweep took 5.2 s instead of 1.4 s, and the twelve runs took
26.9 s together against the budget of 40 s.

Three faults of the testbench were found and fixed while the sweep was
brought up, and one behaviour of the RTL that the bench had not allowed
for. The table gives each one with its first failing seed.

====== ============================================ ==================================================
Seed   Failing check before the fix                 Cause and fix
====== ============================================ ==================================================
2      run died of memory after the lane 0 part     Every alignment trial after the first ran with the
                                                    source quiet, so no beat was checked and the
                                                    model's choices grew at the next beat. Each trial
                                                    now resumes the content and fails when no beat is
                                                    checked after its reset.
1      core reset, AXI access, alignment, offset    A link event that sb_link_up shows at the ctl_clk
       3: INT_STATUS bit 0 clear after its event    edge that accepts a read was set in the core at
                                                    that edge or one core cycle before. A read is now
                                                    held only to what was known before it was issued.
2      lane 0 reset, marker, alignment, offset 2:   ALIGNED lasted one core cycle from a ctl_clk edge
       counter 16 reads 74, expected 73             (u_deskew.link_up high from 51794.140 to
                                                    51795.029 ns), so sb_link_up never rose while the
                                                    core counted LINK_UP and CNT_REALIGN. A lane or
                                                    control reset in the alignment now allows that one
                                                    alignment, and the outcome is read back and pinned.
1      all resets, write, stream, offset 5: no      The check waited only eight groups for the first
       pixel beat checked after the reset           beat. It now waits up to 4000 core cycles.
====== ============================================ ==================================================

The interface notes now say that such a stay in ALIGNED may not show at
sb_link_up (section 2.4 of the ports and registers).

The control reset had been allowed to clear the counters and INT_STATUS.
The specification, section 5.5, says that it keeps both, and the bench now
holds it to that. No run failed on it.

3 Regression
============

The first regression with the whole sweep, make regress at -O1 on commit
4d79bec of the sweep's bring-up, passed 946 of its 950 runs. Each of the four
misses was traced at its cause from the lane words or the region tracker's
signals in a probed copy of the bench, and each was a fault of the
testbench. The RTL counted what the specification asks in every case.

=========================== ============================================= ===============================================
Run and seed                Failing check before the fix                  Cause and fix
=========================== ============================================= ===============================================
lock_search, 25             counter 2 reads 15, expected 8                After the flush that follows lane 1's injected
                                                                          loss of lock, lane 2 locked by chance 73 bits
                                                                          off the true offset on a real run of valid
                                                                          headers and counted 7 header errors before it
                                                                          lost that lock.
overflow, 43                counter 0 reads 4, expected 0                 After the flush that follows a marker error,
                                                                          lane 0 locked two bits before the true offset.
sleep_stopped, 3            counter 3 reads 4, expected 0, INT_STATUS     Lane 3's clock started about 20 blocks after
                            bit 3 set                                     the wake, past the window that the wake's
                                                                          redraw checks, and the lane locked 71 bits
                                                                          off.
reset_sweep ctl, 40         control reset, write, stream, offset 9:       Rectangle block 135, drawn before the sweep
                            counter 12 reads 14, more than the model's 13 switched to rejected rectangles and built
                                                                          ahead of the lanes, was decoded 6 ns after the
                                                                          control reset with PANEL at 0 and rejected, as
                                                                          the ports and registers (section 2.2) ask. The
                                                                          model took PANEL 0 only from the next block
                                                                          built and expected it accepted.
=========================== ============================================= ===============================================

The first three are the chance lock of section 1 at searches that no reset
starts. One fix redraws a lane's unsent blocks also when sb_link_up falls
outside a sleep or a reset, and when a stopped lane clock starts. The other
draws the rectangles still waiting in the content again as rejected ones,
and makes the first control reset wait until every block already built has
been decoded. Neither changes a check or bound. Each was tried on its own
branch at -O0: lock_search, overflow and sleep_stopped passed at seeds 1 to
50 with the first, and the control reset's sweep and the resets run passed
at seeds 1 to 50 with the second.

Together, at commit f21d104, the resets run reached no verdict: sign-off's
bench of a clean checkout stopped it after 10 minutes at seed 1, and an -O0
build timed out after 300 s at seeds 1 to 4. Run by hand at seed 1 with
+verbose, it printed its last line at 5516.356 ns, when sb_link_up fell
after the first wake, and its simulated time then stood still: a loop in
zero time. A backtrace of the stopped run put it in the lane source's start,
the redraw at a wake, inside its search for a chance lock. That loop had no
bound and kept every bit queued before the wake. The redraw at a link drop
queues some fourteen blocks of the old stream ahead, and a sleep that
follows within those blocks leaves them in front of the wake's new stream;
their headers, at an offset other than the new stream's, pass the search at
every draw, and no draw can change them. The wake now keeps only the rest
of a block already begun and drops the blocks not yet begun, which the
source never sends after a sleep and which the bench already counted as
lost, and it ends the run after 100 draws instead of looping (commit
9f32c00). The mechanism was read from the code and the backtrace; no run
printed the queued blocks. With the change, the resets run and the four
runs that had missed passed at seeds 1 to 12 at -O0, but for resets seed 2.

Resets seed 2 failed at 54180.438 ns: "core reset, output, stream, offset 6:
INT_STATUS bit 4 set without its event". A probe of the region checker's
inputs, added to a copy of the bench, showed the core parsing a rectangle
at x 1865, width 56 on a panel 1920 wide at 54168.659 ns, 8 ns after
sb_link_up rose again, and rejecting it as the specification asks. After a
core reset the scoreboard holds one placeholder for every marker group that
the next alignment may take, and until the first output picks the choices
that placeholder had parsed nothing, so the check between the realignment
and the first output allowed no event at all. A placeholder's bound on each
parser counter and parser interrupt bit is now a fresh parser run from its
first group over every group received in full, which no later alignment can
exceed (commit 46ebdf5). Checks at a quiet point, where an output has made
the choices, are unchanged. A first attempt made every alignment choice
before such a check instead; lock_search then reached no verdict at any
seed of 1 to 13, and a backtrace showed it growing choices. It was not
committed.

With both changes, resets, lock_search, overflow, sleep_stopped and the
sweep's control and core reset runs passed at seeds 1 to 13 at -O0. The
regression of this bench, make regress at -O1 on commit adcb5ba with seven
jobs, passed 949 of its 950 runs (runs/regress.csv), the four earlier misses
among them. The two rows of the pending list that held those misses were
closed.

The one miss is reset_sweep with sweep_reset=lane3 at seed 22: "lane3
reset, event, stream: counter 10 reads 1, expected 0 to 0", CNT_TRK_BUSY2,
and every later check of that run with it. A probe of lane 2's search, in a
copy of the bench built at -O0, where the run fails the same way, showed
lane 2 searching again after the flush that lane 3's reset starts. At
20243.693 ns one search block, schedule step 3 (offsets 87 to 115), passed
at 13 of its 29 offsets, on scrambled bits that ran close to 1100 repeated,
while 6 of the 16 trackers were busy. Only 12 trackers were free or freeing
themselves, so one pass was dropped and the block counted, as the
specification (section 3.1) asks. The RTL is not at fault. The bench
redraws a stream that would lock by chance at a wrong offset, but not one
that would drop a pass, and it expects CNT_TRK_BUSY at 0 outside its
tracker-fill case. A redraw for it needs the search's schedule phase and
block position, which the bench does not see from the ports, so it was not
made, and the miss stands in the pending list (regress_tracker_drop).

4 Mutants
=========

A mutants run under sign-off (--only mutants) at commit 9a3c050, with the
short sweep in the resets run, caught drawn mutant 6 (lane 2's flush
synchronizer kept out of its lane reset) in the resets run. Mutants rose
from 93.3% to 96.7%, with control modules at 100%. Mutant 15, the test
enable of lane 0's search clock gate held high, is the only survivor, and
its row stays in the pending list. The release run r16, with the bench of
section 3, gave the same: 29 of 30 drawn mutants caught, mutant 15 the only
survivor.

5 Open
======

Some outcomes are not fixed by the documents and are accepted either way. A
header error made within two lane cycles of a lane's entry into flush after
a core or control reset may be lost, because the documents give the edge at
which the lane stops making events only for its own reset. The edge at which
a block's header error leaves the lane is taken as any of the three after
its last word. After a control reset, every rectangle is sent as one that
fails the check, because the model cannot tell which blocks the core decodes
with PANEL already at 0. All six resets released together cannot each be at
exactly their minimum length, so the lane resets last 16 or 17 lane cycles.

Two weaknesses of the stimulus remain. A redraw happens at a link drop, a
reset, a wake and a clock start, but not when a flush starts again while the
link is still searching or aligning (an alignment refused on a stale marker
record), since the bench sees only the ports and has nothing to act on
there. No miss came from it. The model still takes a change of PANEL from
the next block built, not from the next one decoded, and is right only
because every rectangle near a control reset is sent as one to be rejected.
