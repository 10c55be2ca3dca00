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
run by ``make model``, which fails when a property fails, a run exceeds five
minutes or the checker does not report that no error was found.

1 Message model
===============

Each lane and the core run their own state machines, and every level or
toggle that crosses between them is sent as a message on an ordered queue
per lane. A message that the receiving state does not expect stops the
check. The core copies a marker record when the marker message arrives, and
it counts write pointer steps as they arrive. The environment can wake and
sleep the link, reset the core or a lane, stop and start a lane clock, and
drop the lock of a lane.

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
environment events a run   not bounded   2
blocks between two flushes not bounded   6
exploration depth          none          50 rules
========================== ============= =========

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
============================================= ===================================

2 Pipeline model
================

One rule is one core cycle. In each cycle every lane may write a block at
its clock edge, the write pointer synchronizer may miss that edge, and
pix_ready may be high or low. The model holds the lane memories, the marker
records with their toggles, the core copies, the read addresses, both
crossing pointers with two synchronizer stages each, the read data register,
the output FIFO and its credits. It has only the stalls and bypasses of the
specification: a read is issued only against a credit from registered
state, a beat passes the output FIFO when it is empty and pix_ready is
high, the read addresses load in one cycle and no read is issued in that
cycle, the crossing read pointer steps by one per cycle toward the read
address, and before alignment a lane holding more than the threshold is
trimmed by one block a cycle. Lane 1 starts 0 to 3 blocks after lane 0.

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
write lands on a block not yet read, that the lane never sees its FIFO
emptier than it is, that the output FIFO never overruns, and that the link
always reaches ALIGNED.

3 Results
=========

The figures below were produced by ``make model`` with two threads, rumur
2025.02.02 and the C compiler at -O2 -mcx16.

============= ============ ============= ========= ============================
Model         States       Rules fired   Time      Result
============= ============ ============= ========= ============================
lane_link     27,819,984   96,917,965    164 s     no error, to depth 50
deskew_pipe   1,769,448    7,432,968     45 s      no error, full space
============= ============ ============= ========= ============================

The message model is explored with two threads to a fixed depth, so its
state count changes slightly from run to run.

4 What the models leave out
===========================

The message model does not reach its full state space within five minutes,
so it is explored to a depth of 50 rules. That covers a wake, the flush,
lock, alignment and some reads with up to two environment events, but not
longer runs. Deadlock detection and the progress property are off in it,
because a bounded run stops at states that still have successors. Progress
is checked only in the pipeline model. Messages from one lane arrive in the
order in which they were sent, which holds because the signals of one lane
change at least one lane cycle apart and every synchronizer takes less than
a lane cycle. A lane clock that stops while awake is taken to lose lock when
it starts again.

The pipeline model starts with the lanes locked after a flush and has no
flush, reset, sleep, overflow or loss of lock. A lane that sees its FIFO
full holds its block instead of dropping it. The lane samples the read
pointer on core cycles and only ever catches the value from the start of the
cycle. Neither model has the lock search, the payload, the marker check in
ALIGNED or the event counters.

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
  than 2 numbers in the design) are not aligned on. The link flushes again.
* Trimming starts once the read side has been reset, two core cycles after
  the last acknowledgment arrives, so that it never acts on a write pointer
  from before the flush.
* A link that goes to sleep during the flush release raises the request only
  after every acknowledgment has fallen.
* The core copies a marker record in the cycle its toggle arrives, and the
  record holds for longer than that, so a copy is never taken while the
  record changes.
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
======================================= ====================================== ============================

7 Cases from the design review
==============================

A lane can rewrite its marker record (address 12, number 3 to address 16,
number 4) at the core edge that loads the read addresses. The load uses only
the core copies, so it uses one record or the other whole, and both give the
same start block (12 + 4 = 16 for a common number of 4). The pipeline model
covers every timing of the rewrite against the load and finds no error.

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
