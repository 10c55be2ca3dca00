.. ===========================================================================
.. models.rst  Protocol models of the lane link
.. ===========================================================================

=================
Protocol models
=================

The ordering and replay rules between the four lanes and the deskew
controller are checked with two Murphi models, run by the rumur model
checker. The message model (model/murphi/lane_link.m) holds the lane and
core state machines and the signals between them as ordered messages. The
pipeline model (model/murphi/deskew_pipe.m) steps the deskew pointer load
and the lane-order read path one core cycle at a time. Both are built and
run by ``make model`` to their full state space, with deadlock detection on.
The target fails when a property fails, the checker is missing, a run
exceeds five minutes or the checker does not report that no error was found.

1 Message model
===============

Each lane and the core run their own state machines, and every level or
toggle that crosses between them is sent as a message on an ordered queue
per lane. A message that the receiving state does not expect stops the
check. The core copies a marker record when the marker message arrives, and
it counts write pointer steps as they arrive. The environment can wake and
sleep the link, reset the core or a lane, stop and start a lane clock, and
drop the lock of a lane. A lane clock can also stop at any time while
sb_wake is low, as the lane clocks may in SLEEP, and such a stop is not
counted as an event. The source sends a block whenever every running
lane is locked, and block and marker numbers are kept relative to the next
block sent, so an endless stream needs no counter. The core is free to read
or trim in any order against the lanes, so a FIFO can overflow and a
realignment can start without an environment event.

The messages and the core states that accept them are listed below.

============= ============================== ==================================
Message       Sent by the lane when          Rejected by the core when
============= ============================== ==================================
LOCK          it locks, request low          already locked, in flush or reset
LOSS          it loses lock, enters flush,   not locked
              is reset or its clock restarts
MARKER        it writes a marker block       not locked, or in flush
WRITE         it writes any other block      not locked, or in flush
OVERFLOW      it drops a write into a full   not locked, or in flush
              FIFO
ACK_HIGH      it enters flush                acknowledgment already high,
                                             lane in reset
ACK_LOW       it leaves flush or is reset    acknowledgment already low
RESET_ON      its reset is asserted          lane already in reset
RESET_OFF     its reset ends                 lane not in reset
============= ============================== ==================================

The model is scaled down from the design as given below.

========================== ============= =========
Parameter                  Design        Model
========================== ============= =========
lanes                      4             2
FIFO entries               64            2
pointer values             128           4
blocks between markers     4             1
marker numbers             16            4
largest skew               8 blocks      1 block
trimming threshold         32 blocks     1 block
messages in flight a lane  not bounded   2
environment events a run   not bounded   1
blocks between two flushes not bounded   not bounded
exploration depth          none          none
========================== ============= =========

Fields that no later step reads are held undefined, so that states which
differ only there are stored once. The marker records and the core copies
are kept only from the read side reset to the pointer load, block numbers
only from the read side reset until the link leaves ALIGNED, the read order
and the expected block only in ALIGNED, and the synchronized write pointer
only from the acknowledgment to the next request. Outside these windows a
flush always clears the field before its next use. An assertion checks that
a marker message never arrives in the window without a record behind it.

The properties are given below.

============================================= ===================================
Property                                      Checked as
============================================= ===================================
pointers reset together                       every write pointer is 0 and
                                              unmoved when the core resets the
                                              read side
no write before the read side is reset        assertion on every lane write
no block lost or duplicated between flushes   every block read carries the
                                              expected number in lane order
no alignment on a FIFO with a hole            assertion at the pointer load,
                                              unless the overflow or loss of
                                              lock is still in flight
read address within the written range         invariant in ALIGNED
four-phase request                            the request never rises while an
                                              acknowledgment is high
no deadlock                                   every reachable state has a
                                              successor other than itself
the link can always align                     liveness: ALIGNED is reachable
                                              from every reachable state
============================================= ===================================

From a state with the request high, every path to ALIGNED passes a read
side reset, and that needs every acknowledgment high, so the liveness
property also shows that every flush request can be answered. Rumur checks
liveness as reachability from every reachable state and has no fairness
constraints. In a finite model this means that ALIGNED is reached under
every schedule that takes each transition enabled infinitely often.

2 Pipeline model
================

One rule is one core cycle. In each cycle every lane may write a block at
its clock edge, the write pointer synchronizer may miss that edge, pix_ready
may be high or low, and in ALIGN sb_wake may fall. The model holds the lane
memories, the marker records with their toggles, the core copies and their
snapshot, the read addresses, both crossing pointers with two synchronizer
stages each, the read data register, the output FIFO and its credits. It
has only the stalls and bypasses of the specification: a read is issued
only against a credit from registered state, a beat passes the output FIFO
when it is empty and pix_ready is high, the read addresses load in one
cycle from the snapshot of the copies taken in the cycle before, once every
copy was valid then, no read or trim is issued in the load cycle, and the
crossing read pointer steps by one per cycle toward the read address.
Before ALIGNED a lane holding more than the threshold is trimmed by one
block a cycle.

The link starts in ALIGN with both lanes locked, lane 1 starting 0 to 3
blocks after lane 0. When sb_wake falls, the link enters SLEEP with the
request low, as it stays while a lane outside the model keeps its
acknowledgment high, and the lanes go on writing and being trimmed for any
number of cycles. A flush then returns the pipeline to its start.

The pipeline model is scaled down as given below.

========================== ============= =========
Parameter                  Design        Model
========================== ============= =========
lanes                      4             2
FIFO entries               64            8
pointer values             128           16
blocks between markers     4             2
marker numbers             16            8
largest skew               8 blocks      3 blocks
trimming threshold         32 blocks     4 blocks
output FIFO entries        4             2
core cycles per lane block about 11      at least 3
========================== ============= =========

The properties are that every beat leaves in stream order with no block
lost or duplicated, that no read finds an entry without a block, that no
write lands on a block not yet read, that no lane finds its FIFO full before
ALIGNED, that the lane never sees its FIFO emptier than it is, that the
output FIFO never overruns, and that the link always reaches ALIGNED.

3 Results
=========

The figures below were produced by ``make model`` with two threads, rumur
2025.02.02 and the C compiler at -O2 -mcx16. Each model is explored over its
full state space with deadlock detection on, and each model's time includes
its liveness pass. The target was run once, beside a layout run, and took
257 s with the builds.

============= ============ ============= ========= ============================
Model         States       Rules fired   Time      Result
============= ============ ============= ========= ============================
lane_link     6,139,495    32,700,049    143 s     no error, no deadlock,
                                                   liveness holds
deskew_pipe   2,531,282    12,564,529    101 s     no error, no deadlock,
                                                   liveness holds
============= ============ ============= ========= ============================

The checks are seen to fail on bad inputs. ``make model-case`` applies each
sed script tests/cases/lane_link_*.sed to a copy of the message model and
passes only when the checker reports a counterexample of the expected kind.
The copies are listed below with what the checker reports.

=================== ======================================= ===================
Copy                Change                                  Reported
=================== ======================================= ===================
early_clear         the core resets the read side once any  error: a lane is
                    acknowledgment is high                  trimmed by a write
                                                            pointer that no
                                                            acknowledgment has
                                                            cleared
no_align            the core never loads the read addresses liveness failure
clock_stuck         a stopped lane clock never starts again deadlock
=================== ======================================= ===================

4 What the models leave out
===========================

The message model has one environment event a run, and a lane clock that
stops while sb_wake is low does not count as one. A run with two events and
the other sizes of section 1 found no error, but took 574 s on two threads
for 23,030,670 states, most of it in the liveness pass, which runs on one
thread. Sequences that need two events while the link is awake are
therefore outside the model. The stale lock of two stopped lane clocks and
a lane reset during a release that a stopped clock holds open are reached
when the first clock stops in SLEEP. When both clocks stop while the link
is awake, they stay covered by their testbench cases (section 6).

Requests still collide at this size, because a wake starts a flush without
an event and an overflow restarts it without one. A flush request meets
marker and write messages still in flight from both lanes, since every
block is a marker and each lane holds two messages. The two
acknowledgments rise and fall in either order, because each lane has its
own queue and the core takes messages from either. The single event can
fall in any phase of the handshake, so a lane reset meets a raised request,
a lane clock stops between the acknowledgment and the release, and a loss
of lock meets the release or the pointer load. A lane clock that stops in
SLEEP with its acknowledgment high holds the next release open. If the link
sleeps during that release, the request stays low in SLEEP, and after the
next wake in the request phase, until the clock starts again. The other
lane meanwhile locks, writes and is trimmed.

Messages from one lane arrive in the order in which they were sent, which
holds because the signals of one lane change at least one lane cycle apart
and every synchronizer takes less than a lane cycle. A lane clock that
stops while awake is taken to lose lock when it starts again.

The pipeline model starts in ALIGN with the lanes locked after a flush. Its
only flush is the one that ends SLEEP, and it has no reset, overflow or
loss of lock. A wait in SEARCH before ALIGN is represented by SLEEP,
because ALIGN entered from any cycle of such a wait takes the model to
15,715,501 states and 721 s on two threads. A lane that sees its FIFO full
in ALIGNED holds its block instead of dropping it. The lane samples the read
pointer on core cycles and only ever catches the value from the start of the
cycle.
The model computes a lane's level in the cycle that uses it. The RTL
registers the level for trimming and skips the cycle after a read side
clear or a pointer load, in which the registered level still follows the
old read address, and that skip has no counterpart in the model.

Markers come in every block of the message model and in every second block
of the pipeline model, and trimming keeps more blocks than that, so no trim
reaches a marker copy and the copy drop never acts in either model. A copy
passed by trimming needs the sparse markers of ALIGNED, and stays covered by
the testbench's marker_stale run. Neither model has the lock search, the
payload, the sparse markers and marker check of ALIGNED, or the event
counters.

5 Decisions
===========

The specification leaves the following points open, and the models take
them as stated here.

* The lane FIFO is full when the write pointer is exactly 64 ahead of the
  synchronized read pointer, as in the usual Gray comparison. A distance of
  120 to 127 means that the read address has been loaded ahead of the write
  pointer and is not full.
* A lane reset does not clear the write pointer. Only the flush clears it,
  because a cleared pointer would cross as a jump of several Gray bits while
  the core still reads the lane.
* Loss of lock, an overflow or a lane reset flushes the link again in SEARCH
  and ALIGN as well as in ALIGNED. During the flush release the new flush
  waits until every acknowledgment has fallen.
* In ALIGN, marker numbers further apart than the largest skew allows (more
  than three numbers in the design) are not aligned on. The link flushes
  again.
* Trimming runs in every cycle in which the request is low and the link is
  not ALIGNED, on every lane that the core does not take as in reset, so in
  SLEEP and in the request phase of SEARCH as well as in
  the release, the lock phase and ALIGN. A lane whose clock stops with its
  acknowledgment high therefore cannot let the other lanes overflow while
  the link waits for it. The request falls only after the read side reset,
  so trimming never acts on a write pointer from before the flush.
* A link that goes to sleep during the flush release raises the request only
  after every acknowledgment has fallen.
* The source never stops sending for good. A source that stopped after a
  fixed number of blocks left the full search in a deadlock of its own, in
  ALIGN with one lane still waiting for its first marker.
* The core copies a marker record in the cycle its toggle arrives, and the
  record holds for longer than that, so a copy is never taken while the
  record changes.
* A trim that passes the entry of a lane's marker copy drops the copy,
  which already reads as invalid in the cycle of that trim, so an alignment
  never rests on a block that has been discarded. A copy that arrives in
  the same cycle is kept.
* A lane reset lasts until the core sees it, and a lane cannot lock before
  it sees a raised request. Both rest on lengths in lane cycles (16 for the
  reset, at least LOCK_COUNT blocks for a lock) that are far longer than a
  synchronizer.

6 Counterexamples
=================

Each counterexample that pointed at the design is listed below with the
fix it led to and the test case that replays it.

======================================= ====================================== ============================
Failing case                            Fix                                    Test case
======================================= ====================================== ============================
A lane clock stops after the lane has   Marker numbers outside the skew        murphi_stale_lock.txt
acknowledged the flush, another stops   window restart the flush instead of
while locked. Its lock stays high, and  loading the read addresses.
ALIGN loads a record many markers old.
Trimming waited for the flush release.  Trimming starts after the read side    murphi_phase4_overflow.txt
A lane clock stopped in flush held the  is reset.
release, and the other lanes filled
their FIFOs and overflowed.
A lane reset during the flush release   A lane reset leaves the write pointer  murphi_lane_reset_release.txt
cleared the write pointer of a trimmed  as it is.
lane. It then wrote with its pointers
unequal until the next flush.
The read address was loaded ahead of    The FIFO is full only at a distance    murphi_read_ahead_full.txt
the write pointer, the lane read the    of exactly 64.
distance as full and stopped writing.
A lane locks during a release held      Fixed. A cause seen during the         murphi_release_lock_loss.txt
open by a stopped clock, loses lock     release is held and starts the flush
and locks again last. The RTL dropped   again once the release ends
the loss of lock outside the last       (section 6).
flush phase, and ALIGN loaded the lane
from its record from before the gap.
======================================= ====================================== ============================

The last case comes from a copy of the message model with the rule of the
RTL at RTL freeze, in which a loss of lock in the request or release phase
is not acted on. The copy fails in 46,292 states on an alignment on a FIFO
with a hole, while the message model itself, with the rule of section 6,
passes. The RTL now follows that rule. The murphi_cases run reaches the case
with marker numbers that wrap after 64 blocks, so that the stale record
passes the spread check, and it failed on the RTL before the change at
seeds 1 to 3 and passes after it.

7 Cases from the design review
==============================

A lane can rewrite its marker record (address 12, number 3 to address 16,
number 4) at the core edge that loads the read addresses. The load uses only
the snapshot of the core copies, so it uses one record or the other whole,
and both give the same start block (12 + 4 = 16 for a common number of 4).
The pipeline model covers every timing of the rewrite against the load and
finds no error.

A lane whose read pointer was 70 before sleep is handled by the flush. Lane
3 cannot acknowledge while its clock is stopped, so lane 0 stays in flush
and writes nothing until lane 3 acknowledges. Where lane 3 acknowledged
before its clock stopped, its write pointer is already 0, and the core
clears the read pointer of 70 in the same handshake. The cleared pointer is
a jump across the crossing, but lane 3 is in flush and needs at least
LOCK_COUNT blocks after leaving it before its first write. The testbench
check that a crossing pointer moves by at most one Gray code must therefore
allow the clear of the handshake. The message model covers clock stops in
every phase of the handshake.

More passes can meet in one search block than there are free confirm
trackers. The lower slots take the lower free trackers, the rest are
dropped and the block is counted in CNT_TRK_BUSY. A dropped true offset is
tested again B blocks later, and a false candidate frees its tracker at its
first invalid header (7 times in 8 after one block), so the search never
hangs but the lock bound of B + LOCK_COUNT - 1 blocks then does not hold.
This stays inside the lane and is not modelled.
