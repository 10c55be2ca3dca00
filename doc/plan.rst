.. ===========================================================================
.. plan.rst  Pasubio-RX specification
.. ===========================================================================

==========================
Pasubio-RX specification
==========================

1 Design
========

Pasubio-RX is the Embedded DisplayPort 128b/132b link receiver, with Panel
Replay, of a laptop timing controller. A PHY outside the block recovers four
UHBR13.5 lanes and delivers each of them as 40-bit words on its own recovered
clock. The block finds block lock on every lane, aligns the lanes after each
wake, separates video from secondary data, and delivers a 128-bit valid/ready
pixel stream and 64-bit selective-update descriptors to the frame-buffer
controller. It is built in ASAP7 as the flat level pasubio_rx, with its
core at 1.125 GHz, about 48,000 placed cells and nine memories. The level
pasubio_rx_1g25 is the same design as a speed grade with its core at
1.25 GHz (section 17). Its ports and registers are specified in Pasubio-RX
ports and registers.

1.1 Data flow
-------------

Data flows from west to east. Each lane front end captures its PHY words at
the west edge, searches for block lock on the sync headers, gears the words
into 132-bit blocks, descrambles the payload and flags control, training and
resync blocks. It writes every 128-bit payload into its lane FIFO, a pair of
two-clock memories that is written on the lane clock and read on core_clk.

In the core domain the deskew controller aligns the four lanes on resync
markers after every wake and then reads them in stream order, one lane block
per core cycle. The parser sends video blocks through a five-entry output
FIFO to the pixel port and hands selective-update rectangles to the region
tracker. The region tracker checks each rectangle against the panel geometry
and queues it as a descriptor in a single-port memory in front of the
descriptor port. Registers and error counters are reached over AXI4-Lite on
ctl_clk.

The block is hardened flat. At this size a partition would add views, flat
timing and a divided IR budget for no gain, so the four lane front ends are
kept apart by placement regions instead.

1.2 Units
---------

The RTL has one module per file. The units are listed below with a first size
estimate at 33 search offsets, which the counts of the first synthesis
replace.

================ ============ ============================================ ============ ============
Unit             Domain       Function                                     Cells (est.) Flops (est.)
================ ============ ============================================ ============ ============
rx_lane (x4)     lane_clkN    word capture, lock search, gearbox,          4 x 10,000   4 x 1,300
                              descrambler, block flags
lane_fifo (x4)   lane_clkN,   two memories, 64 x 4 flag store, Gray        4 x 600      4 x 300
                 core_clk     pointers, flush handshake, synchronizers
rx_deskew        core_clk     marker alignment, read scheduler, read       1,200        250
                              data capture
rx_parser        core_clk     block decode, line count, frame tag,         1,500        300
                              rectangle extraction
pix_fifo         core_clk     five-entry output FIFO, pixel port           1,000        530
rx_region        core_clk     rectangle check against the panel size       500          150
desc_queue       core_clk     descriptor queue, prefetch registers,        600          200
                              descriptor port
rx_events        core_clk     error counters, interrupt status             1,500        350
rx_regs          ctl_clk      AXI4-Lite slave, registers, interrupt        1,500        350
Total                                                                      about 50,000 about 8,500
================ ============ ============================================ ============ ============

Every macro and special cell sits behind a wrapper: mem_2clk_64x64
(fakeregfile_64x64), mem_1p_256x64 (fakeram_256x64), clock_gate (ICGx1, with
its test enable driven in test mode and shift), sync_2ff and reset_sync.

1.3 Sizing parameter
--------------------

SEARCH_OFFSETS is the number of sync-header offsets that a lane tests per
block during lock search (section 3.1). It moves the size of the block more
than anything else, because each search slot follows its offset through the
word stream with its own bit pointer and header extraction, at about 200
cells a slot. It is planned at 33, which tests all 132 offsets in four
blocks, and is accepted from 12 to 66.

The parameter is set at the first synthesis, within its range, so that the
placed count with clock, repair and hold buffers comes nearest 48,000 cells.
The first synthesis at 33 offsets gave 48,385 cells (6,473 flip-flops), and
placement added about 6% to that. Synthesis at 22, 24 and 27 offsets gave
38,087, 39,910 and 41,508 cells, so each offset costs about 920 cells over
the four lanes. At 27 offsets placement held 44,418 standard cells before the clock trees
and hold repair, and the first routed layout 46,090 with them, fewer than
expected. At 29 offsets (43,222 cells after synthesis) the routed layout
holds 47,923 cells, the nearest to 48,000, so SEARCH_OFFSETS is set to 29.
The schedule then spans B = 5 blocks, with 13 idle tests in its last block,
and the lock bound is 10 blocks at LOCK_COUNT 6. The runs that measured
these counts are recorded with the project's runs.

The number of confirm trackers follows the parameter as
TRACKERS = SEARCH_OFFSETS / 2 + 2. Beside the true offset, a search block at
33 offsets tests 32 wrong ones, which pass with probability 1/8 on average
(section 3.1 gives the four next to the true offset).
With eight trackers, eight or more of them pass in about 4% of searches, fill
every tracker and drop the true pass, which then waits a whole schedule and
breaks the lock bound. With SEARCH_OFFSETS / 2 + 2 trackers such a drop is
far rarer than a false lock over the whole accepted range (section 14).

2 Link layer as received
========================

2.1 Lanes and blocks
--------------------

Each lane carries a serial stream of 132-bit blocks, delivered by the PHY
as 40-bit words on the lane's own clock. Bit 0 of phy_laneN_data is the
earliest bit in time. Ten blocks span 33 words.

A block is a 4-bit sync header followed by a 128-bit payload. Header bit 0
is the first bit of the block. The header value H is read with bit 0 as
its least significant bit. The two sync-header codes are given below. Any
other header value is a header error.

========= ========== ========================================================
H         Block      Payload
========= ========== ========================================================
4'h3      data       video data, or fill outside a line
4'hC      control    control block, type in payload bits 7:0
========= ========== ========================================================

2.2 Scrambling
--------------

Payloads are scrambled with the self-synchronizing polynomial
1 + x^39 + x^58, and headers are not scrambled. Payload bits are taken in
transmission order, across block boundaries, with headers left out. The
descrambled bit is d(n) = s(n) XOR s(n-39) XOR s(n-58), where s is the
received scrambled payload sequence. Payload bit 0 of a block is its first
payload bit in time.

2.3 Block striping and stream order
-----------------------------------

The stream is striped over the lanes in order, so stream block 4k + N is
carried on lane N. A group is the four blocks 4k to 4k + 3. Control blocks
that act on the link (training and resync markers) are sent in every lane of
a group at once.

2.4 Control block types
-----------------------

The control block types are given below. Payload fields are little-endian
bit fields. Types not in the table are dropped.

====== ================= ====================================================
Type   Name              Fields and action
====== ================= ====================================================
0x0F   TRAINING          consumed
0x1E   RESYNC_MARKER     bits 11:8 sequence number, consumed
0x2D   FRAME_START       frame tag increments, next video beat has pix_sof
0x3C   LINE_START        bits 23:8 beat count of the line
0x4B   LINE_END          the beat count must have reached 0
0x5A   SDP               bits 15:8 packet type, 0x01 is a rectangle
====== ================= ====================================================

A selective-update rectangle is an SDP of type 0x01 with x in bits 29:16,
y in bits 45:32, width in bits 61:48 and height in bits 77:64. The two bits
above each 14-bit field are ignored. Other SDP types are counted in
CNT_SDP_OTHER and dropped.

2.5 Resync markers
------------------

After a wake, the source sends a resync marker group in every fourth group,
for at least 128 groups. Once the link is aligned, the source sends a marker
group every 256 groups. Each marker group carries a 4-bit sequence number.
Two marker groups fewer than 64 groups apart differ in sequence number,
modulo 16, by one for every four groups between them, also across a wake
and where the sparse period begins, so such marker groups are a multiple of
four groups apart. In the dense period the number therefore counts up by
one from marker to marker; marker groups 64 or more groups apart, as those
of the sparse period are, are not bound. A lane can record a marker sent
before the wake once the wake's flush is done, and a loss of alignment can
fall between the last dense marker and the first sparse one, so an
alignment can meet a record of each of two such markers. The alignment
takes each number behind as four groups (section 6), and the receiver
cannot tell a record that breaks the rule from one that keeps it, so the
rule is an obligation of the source.

2.6 Lines and frames
--------------------

A line is a LINE_START block, then exactly its beat count of data blocks,
then a LINE_END block. Every data block in a line leaves as one pixel beat.
pix_eol is set on the beat that brings the count to 0, so the last beat of a
line never waits for the LINE_END block. A LINE_END that finds the count not
yet at 0, and a LINE_START inside an open line, are line length errors. A
line stays open from its LINE_START to its LINE_END, also after its last
beat. The
open line is closed without pix_eol. Data blocks outside a line are fill and
are dropped. Training blocks, markers and SDPs may stand between the blocks
of a line and do not count as beats.

The frame tag is an 8-bit counter, cleared by a core reset, that counts
FRAME_START blocks. The first video beat after a FRAME_START carries
pix_sof.

3 Lane front end
================

3.1 Capture and lock search
---------------------------

The lane captures each word in a register at the west edge. The lock search
tests the 132 possible header offsets on a fixed schedule. The flush
request reaches each lane through a two-stage synchronizer, and the lane
leaves flush at the second rising edge of its clock that samples the
request low. Search block 0 begins with bit 0 of the word sampled at that
edge, and search block b begins 132 x b bits later. A lane whose clock
starts while the request is already low therefore begins its search with
the second word that it samples. In
search block b, search slot i tests offset i + SEARCH_OFFSETS x (b mod B),
where B = ceil(132 / SEARCH_OFFSETS), and offsets of 132 or more are not
tested. The schedule repeats until the lane locks, so every offset is tested
once every B blocks.

A tested offset passes when its 4 header bits equal one of the two
sync-header codes. On scrambled payload a wrong offset passes with
probability 1/8, except near the true offset. The offsets one bit either
side of it never pass, because their three header bits fit neither code,
and the offsets two bits either side pass with probability 1/4, because two
of their four bits are header bits that always fit half of a code. A pass is
handed to a free confirm tracker. There are TRACKERS = SEARCH_OFFSETS / 2 + 2
trackers, rounded down (16 at 29), so that a true pass finds every tracker
busy far less often than a false lock occurs. A tracker checks the header at
its offset in each following block and frees itself at the first invalid
one. A tracker that frees itself in a block is free for the passes of that
same block. Where several passes meet in one block, the lower slot takes the
lower free tracker. A pass is handed over even when a tracker already follows
its offset. A pass that finds every tracker busy is dropped, and each search
block with a dropped pass is counted in the lane's CNT_TRK_BUSY. A tracker
that has seen LOCK_COUNT valid headers in a row, the first pass included,
locks the lane at its offset, and every other tracker is freed. The passes
of the block that locks are neither handed over nor counted.

The lane therefore locks within B + LOCK_COUNT - 1 blocks of its first word
when no pass is dropped, which is 10 blocks at 29 offsets and LOCK_COUNT 6.
Valid headers at the true offset in the data ahead of the stream count
toward LOCK_COUNT like any others, so after k such chance passes, which come
with probability 8^-k, the lane may lock at stream header LOCK_COUNT - k.

A wrong offset locks when its first pass and the LOCK_COUNT - 1 headers
after it are all valid, with probability 8^-LOCK_COUNT, or 4^-LOCK_COUNT at
the two offsets two bits from the true one. At 29 offsets and LOCK_COUNT 6
a search block tests at most 29 offsets, so the false-lock probability is
at most 2 x 4^-6 + 27 x 8^-6 = 5.9 x 10^-4 per search block. Before the true
offset locks, each wrong offset is tested at most twice, so a search locks
falsely with a probability of at most 2 x 2 x 4^-6 + 2 x 129 x 8^-6 =
2.0 x 10^-3, half of it at the two offsets next but one to the true one. A
false lock ends after four header errors (section 3.2), which are counted,
and the link realigns. The testbench accepts a lock only at the true offset, and only at
the word that completes the first run of LOCK_COUNT valid headers there,
counting the chance passes in the data it sent ahead of the stream.

The search logic runs on the search clock, which is the lane clock passed
through the lane's clock gate. The gate's enable is high while the lane
reset (the output of its synchronizer) is asserted, while the lane is in
flush, and while the lane is not locked. Its test enable is scan_en or
test_mode. The enable follows registers on the lane clock, and the gate
latches both inputs while the clock is low, so the state after one rising
edge decides whether the next rising edge reaches the search logic. With
scan_en and test_mode low, the search clock runs as given below.

=============================================== ============================
State after lane clock edge n                   Search clock at edge n + 1
=============================================== ============================
lane reset asserted                             rises
in flush                                        rises
not locked                                      rises
locked, with neither lane reset nor flush       held low
=============================================== ============================

The search clock therefore rises at the edge at which the lane locks,
which frees every tracker and restarts the schedule, and then stays low
until the lane loses its lock, enters flush or is reset. It rises again
from the first edge after any of these. With scan_en or test_mode high it
rises at every edge (section 13.1). Every search register loads only under
lane reset, flush or a search block, and search blocks are cut only while
the lane is not locked, so an edge that the gate holds would only reload
held values. The gate changes nothing at the ports and saves the clock
power of the search logic while the link is up.

A lane that loses its lock or is reset while the link is up runs its
search clock from its next edge, and sb_link_up falls at most five core
cycles after the lock was lost or the lane reset asserted (two
synchronizer stages, the link state and the ctl_clk register of
sb_link_up). While the link is up, a search
clock edge more than five core cycles before sb_link_up falls is therefore
a fault.

No port shows the search clock, and the testbench may not reach into the
design, so the testbench does not check this section's search clock. make
check-clock-gates checks it on the RTL in every bench run in which the link
comes up, outside sign-off, together with every other clock gate of section
19.2: no search clock may rise while sb_link_up is high, apart from the last
five core cycles before it falls. make check-clock-gates-case shows it
failing on a copy of the RTL with lane 0's test enable tied high and on one
with the enable tied high in every lane.

3.2 Gearbox, descrambler and flags
----------------------------------

Once locked, the gearbox cuts the stream into blocks at the lock offset.
The block whose header completed the lock only primes the descrambler and is
not written. Every later block is written into the lane FIFO, one 128-bit
payload and four flags an entry. The flags are given below.

====== ============ =========================================================
Flag   Name         Set for
====== ============ =========================================================
0      CONTROL      header 4'hC
1      TRAINING     control block of type TRAINING
2      MARKER       control block of type RESYNC_MARKER
3      HDR_ERR      header neither 4'h3 nor 4'hC
====== ============ =========================================================

A block with a header error is passed on as a data block. Its event, made
at the lane clock edge given in section 5.5, is counted in CNT_HDR_ERR and
sets HDR_ERR. Four blocks in a row with header errors lose the lock, and
the lane searches again.

3.3 Marker record
-----------------

Each lane keeps a record of its latest marker written since the last flush.
The record holds the 7-bit FIFO write pointer of the marker's entry and its
sequence number, with a valid bit that a flush clears. The record is handed
to the core by a toggle through a two-stage synchronizer, and the core
copies it when the toggle arrives. The record then stays unchanged for at
least three lane cycles, because blocks are at least three lane cycles
apart, while the copy is made within four core cycles of the toggle. The
core uses only its own copies of the records.

4 Lane FIFO and flush
=====================

4.1 FIFO
--------

Each lane FIFO stores payloads in two 64 x 64 two-clock memories at one
address (the low and high halves), and the four flags in a 64 x 4 flip-flop
store beside them. Write and read pointers are 7 bits wide and cross the
clock boundary in Gray code through two-stage synchronizers. The memory
words and the flag store are read only behind the synchronized write
pointer.

The core keeps its read address in binary and may load it in one cycle.
The read pointer that crosses to the lane steps by one Gray code per core
cycle until it equals the read address, so that the lane never samples a
jump. While it lags, the lane sees the FIFO fuller than it is, never
emptier.

A read address may be ahead of the write pointer by up to 8 blocks, when a
lane's start block has not arrived. The distance write pointer minus read
address, modulo 128, is then 120 or more, and the lane is read only once
the distance falls into 1 to 64. The lane takes its FIFO as full only when
the write pointer is exactly 64 ahead of the synchronized read pointer, so a
read pointer that leads the write pointer never blocks a write.

Whenever the flush request is low and the link is not ALIGNED, in SLEEP
and SEARCH as well as in ALIGN, the core advances the read address of every
lane whose FIFO holds more than 32 blocks, one block a cycle, and discards
what it passes. It skips the cycle after the read side is cleared and the
cycle after a pointer load, so trimming begins in the second cycle of
phase 3 of the flush handshake. Trimming starts before the handshake ends
and goes on while a new request waits for an acknowledgment to fall, so
that a lane whose clock stops before it lowers its acknowledgment cannot
let the other lanes overflow. The core drops its copy of a lane's marker
record (section 3.3) in the cycle in which a read passes the record's
entry, and that lane then waits for its next marker. The marker records
always point at blocks that are still held, and the FIFOs cannot overflow
while the link waits for a sparse marker.

4.2 Flush handshake
-------------------

The flush handshake resets both pointers of every lane FIFO together. It
has four phases.

1. The core raises flush request to all lanes.
2. Each lane, on its own clock, enters flush. It clears its lock, its
   search, its gearbox, its write pointer and its marker record, samples
   LOCK_COUNT, and raises its acknowledgment. It stays in flush while the
   request is high.
3. When every acknowledgment is high, the core clears its read address and
   crossing read pointer of every lane, then lowers the request.
4. Each lane leaves flush when it sees the request low, and lowers its
   acknowledgment. The core raises a new request only after every
   acknowledgment is low.

A lane whose clock stopped before it raised its acknowledgment holds the
handshake in phase 2, so every other lane stays in flush and writes
nothing. A lane whose clock stopped in SLEEP after raising it lets the
wake's handshake clear the read side and lower the request, and then holds
phase 4. The other lanes leave flush meanwhile and search, lock and write
under the trimming of section 4.1, so STATUS shows SEARCH with their
LOCKED bits, until the stopped lane's clock starts and it leaves flush in
turn. In both cases no write pointer can run ahead of a read pointer that
has not yet been reset. The request is high while the core is in reset,
and in SLEEP once every acknowledgment of the previous handshake is low.

A lane clock that stops while the link is awake, after its lane has locked
and written a marker, leaves the link waiting for that lane's blocks. An
alignment on that lane's old record is refused once the other lanes'
markers are more than three numbers ahead of it (section 6). The link recovers at the
next sleep, lane reset or core reset. Lane clocks must therefore stop only
in SLEEP.

5 Clocks, modes and resets
==========================

5.1 Clocks
----------

The block has six clock ports. In functional mode each port carries the
clock of its name, and in shift mode one test clock, scan_clk, is applied to
all six. The clocks are given below. Setup uncertainty is 3% of each period,
rounded up to 0.1 ps, and hold uncertainty is 10 ps on every clock. The
speed grade's clocks are given in section 17.1.

============== ========== =========== ======================================
Clock          Period     Setup unc.  Source and relation
============== ========== =========== ======================================
core_clk       889 ps     26.7 ps     controller PLL, shared with the
                                      frame-buffer neighbors
ctl_clk        1778 ps    53.4 ps     the same PLL divided by two outside
                                      the block, synchronous with core_clk
lane_clk0..3   2963 ps    88.9 ps     PHY clock recovery, down-spread
                                      spectrum, asynchronous to every
                                      other clock
scan_clk       5000 ps    150 ps      tester, shift mode only
============== ========== =========== ======================================

Every rising edge of ctl_clk coincides with a rising edge of core_clk at the
ports, and the two clocks are timed against each other in both directions.
A path from either domain to the other is a synchronous path of one core_clk
period and carries no exception. The lane clocks run at 337.5 MHz with spread
spectrum and have no phase relation to each other or to the core. Everything
that passes between a lane domain and the core passes through the lane FIFO
(section 4).

5.2 Modes
---------

The block has two modes, set by two static ports as given below. Case
analysis holds both ports in each sign-off mode.

====== ========= ========== =================================================
Mode   scan_en   test_mode  Use
====== ========= ========== =================================================
func   0         0          normal operation, the main mode
shift  1         1          scan shift at 200 MHz through 16 chains
====== ========= ========== =================================================

5.3 Reset synchronizers
-----------------------

Each domain has its own active-low reset port (core_rst_n, ctl_rst_n and
lane_rst_n0 to lane_rst_n3). The port is asynchronous and passes a
two-stage synchronizer on its own clock, whose output is the synchronous
reset of every register of that domain. Each lane reset port also passes a
two-stage synchronizer on core_clk (section 5.5). Registers use synchronous reset
because no ASAP7 scan flip-flop has an asynchronous one. In test mode the
synchronizer is bypassed, so the reset of each domain follows its port and
the tester controls it directly. Datapath registers that need no reset value
have none.

5.4 Effect of each reset
------------------------

A lane reset clears that lane's front end, its marker record and its
toggle synchronizers. It leaves the write pointer as it is, because a
pointer cleared by a reset would cross to a core that is still reading the
lane as a jump of several Gray bits. The flush that follows clears it
before the lane can write again. The core sees the lane's reset through a synchronizer as a
loss of lock and realigns the link. Lane events are not counted while the
lane is in reset and for two core cycles after.

A core reset clears the deskew controller, the parser, the region tracker,
the descriptor queue, the output FIFO, the counters and INT_STATUS. The
flush request is high during the reset, so every lane enters flush as soon
as its clock runs, and the link starts again from SLEEP.

A control reset returns every register to its reset value. ENABLE then
reads 0, so the core ends the stream at a block boundary and returns to
SLEEP.

The minimum length of each reset is given below, with its clock running,
in cycles of its own clock and in ns at both levels. The lengths are the
same in cycles at both levels. When resets are asserted together, each is
held for its own length. Section 5.6 shows what each length covers.

=============== ==================== ============ ============ ======================
Reset           Minimum length       At 1.125 GHz At 1.25 GHz  What it must cover
=============== ==================== ============ ============ ======================
lane_rst_nN     16 lane_clkN cycles  47.41 ns     47.41 ns     synchronizer, the
                                                               core's view of it
core_rst_n      16 core_clk cycles   14.22 ns     12.80 ns     synchronizer, the
                                                               flush request in
                                                               every lane
ctl_rst_n       16 ctl_clk cycles    28.45 ns     25.60 ns     synchronizer, the
                                                               clear toggles
=============== ==================== ============ ============ ======================

5.5 Events around a reset
-------------------------

The counters and INT_STATUS count events in the core domain. Core events
(line errors, rejected rectangles, dropped descriptors, other SDPs, link up,
link down and marker errors) are counted at the core_clk edge after they
occur. Lane events (header errors, FIFO overflows and search blocks with a
dropped pass) are made at a lane clock edge, which flips a toggle. A block's
header error, the dropped write of an overflow and the dropped pass of a
search block are made at the third lane clock edge after the edge that
samples the word holding the last bit of the block, which for a search
block is its bit 134, the last header bit of offset 131. The toggle passes a
two-stage synchronizer and a register that holds its last value, so the
event is counted at the third core_clk edge after its lane edge.

Each reset takes effect through its own two-stage synchronizer. The release
edge of a core reset is the second core_clk edge that samples core_rst_n
high, and the core logic runs normally from the next edge. The core sees a
lane reset, and the end of it, through one more two-stage synchronizer of
the lane's reset on core_clk. A lane's own synchronizer holds its power-up
value until the lane clock runs, so the core also samples each lane reset
port on core_clk. A lane whose port is low when a core reset ends is taken
as in reset while its port stays low, until the core has seen the lane's
own reset end, so none of its events is counted before its reset has
acted, also when its clock first runs after the core reset. While the core
takes a lane as in reset, it shows and acts on nothing that it takes from
the lane: the deskew controller reads the lane's lock, flush
acknowledgment and FIFO level as low, so STATUS shows no lock for it, the
flush handshake waits for its acknowledgment, and the lane is neither read
nor trimmed. After the core's reset or the core's view of a
lane reset ends, lane events of the affected lanes are held off for two more
core cycles, the settle cycles. The table gives what is counted in each
window.

=============== ======================== ========================= =========================
Reset           Window                   Lane events               Counters and INT_STATUS
=============== ======================== ========================= =========================
core_rst_n      in reset, to the         not counted               held at 0
                release edge
core_rst_n      two settle cycles        not counted               count core events
core_rst_n      after them               counted                   count every event
lane_rst_nN     lane N in reset, as the  lane N: not counted,      kept, and count every
                core sees it             other lanes: counted      other event
lane_rst_nN     two settle cycles        lane N: not counted       kept, as above
lane_rst_nN     after them               counted                   count every event
ctl_rst_n       any                      counted                   kept, never cleared
=============== ======================== ========================= =========================

The rule for an event in flight follows from these delays. After a core
reset, a lane event is counted exactly when its lane clock edge comes after
the release edge; an event made at or before that edge reaches the core in
reset or in the settle cycles and is lost. The flush request is high during
a core reset (section 5.4), so the lanes stop making events a few lane
cycles after the reset is asserted.

A lane reset is asserted at the second lane_clkN edge that samples
lane_rst_nN low. An event that the lane made at an earlier edge is counted,
also when it is still in its synchronizer, and an event made at that edge
is lost. The lane makes no event in its reset. Every event that it makes
after its reset is counted, because its first search block ends at least
three lane cycles after the release, later than the settle cycles. The
clear of the lane's toggle in its reset reaches the core while the core
sees the lane in reset, so it is never counted.

Core events need blocks or an aligned link, so none occur between a core
reset and the next alignment. A lane reset while the link is ALIGNED is a
loss of lock, and the link's leaving ALIGNED is counted in CNT_REALIGN
and sets LINK_DOWN. A control reset sets ENABLE to 0, so an aligned link
returns to SLEEP, which counts nothing. It leaves the counters and
INT_STATUS as they are, and it clears INT_ENABLE, so sb_irq is low until
INT_ENABLE is written again.

5.6 Reset lengths at both levels
--------------------------------

Each minimum length must outlast every effect of its reset that has to be
complete when the reset ends, at both levels. The core runs 3.33 cycles per
lane cycle at 1.125 GHz and 3.70 at 1.25 GHz. A reset is asserted at the
second edge of its clock that samples the port low (section 5.5) and acts on
the registers of its domain at the next edge. Times below are taken with each
synchronizer sample at its latest when the port falls and at its earliest
when it rises, so a port held low for L ns leaves L less two of its clock's
cycles from the first edge at which the reset acts to its release edge. The
lane period is taken at 2,978 ps, its longest at the bottom of a 0.5%
down-spread.

A core reset acts at its first edge by raising the flush request and
clearing every read address and crossing read pointer. Each lane whose
clock runs takes the request and the cleared pointer through its two-stage
synchronizers and is in flush at the second lane edge, which is its last
write. At the third it clears its write pointer, raises its acknowledgment
and makes its last event. All of this must be done by the core's release
edge, so that no overflow made from a half-changed read pointer is counted
and the acknowledgments and write pointers that the core samples after its
release answer the request of this reset. The core's own acknowledgment and
write pointer synchronizers are held in reset, and they refill in the two
cycles after the release while the link waits in SLEEP or for every
acknowledgment. A lane whose clock is stopped enters flush at the second
edge after its clock starts, before it can write, because a write needs a
lock.

A control reset acts at its first ctl_clk edge. It clears the AXI channel
registers and returns every register to its reset value, the two clear
toggles included. The core masks the toggles' change with the control reset
as it stood one core cycle earlier, so the change that the reset makes at
its first acting edge is masked, while a clear whose toggle flips at the
edge that asserts the reset still acts. The mask ends one core cycle after
the release edge.
ENABLE reads 0, and the link then returns to SLEEP, which needs nothing
more of the reset.

The core reads the control registers straight from their flops, because
every ctl_clk edge is a core_clk edge and the paths between the two clocks
are timed as synchronous (sections 5.1 and 12.2). The core cycle that starts
at the control reset's first edge therefore already sees every reset value.
The window between the reset's action and the core's use of the reset
values is zero core cycles at both levels, as the table below gives for
each register that the core uses.

============ ============================== ================ ================
Register     Used in the core by            Window at        Window at
                                            1.125 GHz        1.25 GHz
============ ============================== ================ ================
PANEL        region tracker, rectangle      0 core cycles    0 core cycles
             check
CTRL.ENABLE  deskew controller, with        0 core cycles    0 core cycles
             sb_wake
============ ============================== ================ ================

INT_ENABLE is used only in the control domain, where the reset clears it
and sb_irq at the same edge (Pasubio-RX ports and registers, section 2.5).
LOCK returns to 6 at the same edge, and each lane takes it only while it is
held in flush (Pasubio-RX ports and registers, section 2.3).

A rectangle checked (section 7.2) in the core cycle that starts at the
reset's first edge, or later, is judged against a panel of 0 by 0 and
rejected. CNT_RECT_REJECT (counter 12) counts it, INT_STATUS bit 4
(RECT_REJECT) is set, and no descriptor for it leaves the descriptor port.
A rectangle checked in the cycle before is judged against the old PANEL.
Every rectangle thus has one outcome. The link stops reading at the next
block boundary, so only the rectangles already read are checked after the
reset's action. The testbench cannot see the cycle in which a rectangle is
checked. It bounds that cycle from the beats of the data blocks around the
rectangle in stream order, and takes either outcome only for a rectangle
whose bounds span the reset's first edge.

A lane reset acts at its first lane edge. It clears the front end, the
marker record and the event toggles, and holds the lane's flush and read
pointer synchronizers at their reset values. The core sees the reset at
most three core edges after it is asserted, and the toggles' clear, made one
lane cycle after the assertion, reaches the core three core cycles later. It
therefore falls inside the window in which the core holds the lane's events
off (section 5.5) for any reset that acts at least once. After the release
the lane's synchronizers refill in two lane cycles, and the lane cannot
write until it locks, at least two search blocks later. The core holds the
lane's events off until at most four core cycles after the lane's release
edge (3.56 ns at 1.125 GHz, 3.20 ns at 1.25 GHz), well before the lane's
first event, at least three lane cycles (8.89 ns) after it.

When all six are asserted and released together, the lanes' flush
synchronizers are held in reset, so the lanes take the flush request at the
second edge after their release instead of within the core reset. The
control reset has cleared ENABLE, so the link waits in SLEEP meanwhile. The
core reset acts long before the common release, since it falls 16 core
cycles before it.

The chain that each reset must finish before its release is compared with its
length below. Each ns column gives the figure at 1.125 GHz first and at
1.25 GHz second.

============ ============================== ============== ============== ============== ==============
Reset        Chain finished by the release  Cycles         Chain (ns)     Length (ns)    Margin (ns)
============ ============================== ============== ============== ============== ==============
core_rst_n   own synchronizer, then the     2 core +       10.71, 10.53   14.22, 12.80   3.51, 2.27
             flush request and cleared      3 lane
             read pointer through each
             lane's synchronizer, and the
             lane's write pointer clear
             and acknowledgment
ctl_rst_n    own synchronizer, then the     2 ctl +        4.45, 4.00     28.45, 25.60   24.00, 21.60
             core cycle that masks the      1 core
             clear toggles
lane_rst_nN  own synchronizer and one       2 lane         5.96, 5.96     47.41, 47.41   41.45, 41.45
             reset edge, inside which the
             core sees the reset and the
             toggles' clear
all six      each reset's own               2 core on      1.78, 1.60     14.22, 12.80   12.45, 11.20
             synchronizer, with the core    core_rst_n,
             reset acting before the        the least
             lanes' release                 margin
============ ============================== ============== ============== ============== ==============

The core reset is the only one whose chain depends on the ratio of its
clock to another, since its length is counted in core cycles and must span
lane cycles. Its chain takes 12.1 core cycles at
1.125 GHz and 13.2 at 1.25 GHz, so 13 core cycles would cover the base level
(11.56 ns against 10.71 ns) but not the speed grade (10.40 ns against
10.53 ns), and 14 is the shortest length that covers both. The 16 core
cycles keep 3.9 core cycles (1.18 lane cycles) of margin at 1.125 GHz and
2.8 core cycles (0.76 lane cycles) at 1.25 GHz, so no length changes with
the grade.

The testbench's reset sweep releases each reset at these lengths: a lane
reset after 16 lane edges, the core and control resets after 16 periods of
their clocks, and, when all six are released together, the lanes after 17
lane periods at the slow end of the testbench's spread, so that 16 edges
sample them. With the speed grade's lane period of 2,963 ps (section 17.6)
none of these lengths is short at 3.70 core cycles a lane cycle. A sweep at
the locked ratio, with the lanes at 2,666.7 ps, would check the core reset
against a chain about 0.9 ns shorter than the chip's, which is why the grade
is simulated only at its own clocks.

6 Deskew controller
===================

The deskew controller has the states SLEEP, SEARCH, ALIGN and ALIGNED.

* SLEEP raises the flush request once every acknowledgment is low and
  holds it high, and trims the lane FIFOs while the request is still low
  (section 4.1). The link is awake while
  sb_wake and CTRL.ENABLE are both 1, and SLEEP then moves to SEARCH.
* SEARCH runs the flush handshake, then waits until all four lanes are
  locked, and moves to ALIGN.
* ALIGN waits until all four core copies of the marker records are valid.
  It takes the highest sequence number as the common one, reading the
  numbers as a window of at most 8 around lane 0's. No skew within the limit
  puts two lanes' latest markers more than three numbers apart, so a wider
  spread, which a stale record of a stopped lane clock gives, refuses the
  alignment, counts a marker error and starts the flush again. Each lane's read
  address is loaded with its marker's pointer plus 4 for each number that
  lane is behind, modulo 128, in one core cycle, and the state moves to
  ALIGNED. This is the lane's distance in groups from the common marker
  because the source numbers marker groups fewer than 64 groups apart by
  the groups between them (section 2.5); a source that breaks that rule
  makes the controller read blocks out of stream order until the first
  marker check fails.
* ALIGNED reads the lanes in lane order, one block a cycle, as long as the
  next lane holds its next block and the output FIFO has a credit.
  sb_link_up is high.

In ALIGNED, a marker read on lane 0 must be followed by markers with the
same sequence number on lanes 1, 2 and 3 in the same read round, and a
marker on another lane must have one on lane 0 in its round. A failed
check, the loss of lock of any lane, an overflow, or a lane reset flushes
all four FIFOs, clears the marker records and returns the link to SEARCH.
The same events in SEARCH or ALIGN start the flush again. One that comes
while the request is up is covered by the flush in progress, which clears
every lane after it. One that comes during the release is held, and starts
the flush again as soon as the release ends, because a lane that locked in
the release, lost its lock and locked again would otherwise align on its
marker record from before the gap. A new flush request, like the one of
SLEEP, rises only once every acknowledgment of the previous handshake is
low.
A link that is no longer awake stops reading at the next block boundary and
returns to SLEEP. When the link leaves ALIGNED for any reason but a core
reset, every block already read, the block that failed a marker check
included, is decoded as usual, and the beats among them leave through the
output FIFO.

A block's marker check is made two core cycles after its read, and only
while the link is ALIGNED. The first check that fails in a stay in ALIGNED
is counted in CNT_MARKER_ERR and sets MARKER_ERR, also in the last core
cycle of the stay, in which a loss of lock, an overflow, a lane reset or
the end of the wake takes the link out. The link leaves one core cycle
after a failed check, and no later check of that stay is counted.

The largest lane-to-lane skew is 8 blocks. The last lane to lock holds a
marker within 4 blocks of its lock, and the start block of the latest lane
arrives at most 8 blocks later, so the link aligns within 12 blocks of the
last lock. Alignment aliases only past 64 blocks of skew.

7 Parser, region tracker and descriptor queue
=============================================

7.1 Parser
----------

The parser takes the aligned stream from the deskew controller, at most one
block a cycle in stream order, and decodes each block by its flags and, for
a control block, by its type (section 2.4). A data block inside a line
becomes one 128-bit beat on pix_data, a block with a header error included.
Training blocks and markers are consumed here, since the deskew controller
has already checked the markers. Control blocks of other types are dropped.

A line is open from its LINE_START to its LINE_END. The beat count is loaded
from the LINE_START block and counts down with every beat, and the beat that
brings it to 0 carries pix_eol. Data blocks of an open line that arrive after
the count has reached 0 are dropped as fill. A LINE_END outside an open line
is ignored. When the link leaves ALIGNED, the parser closes an open line
without pix_eol and counts no line length error, because the loss of
alignment is counted in CNT_REALIGN. It keeps a pix_sof that a FRAME_START
has left pending, so the first beat after the next alignment carries it.

The frame tag is kept in the parser. An SDP of type 0x01 is handed to the
region tracker with its four fields and the frame tag in force when the SDP
is decoded.

7.2 Region tracker
------------------

The region tracker accepts a rectangle when its width and height are not
zero and it lies inside the panel, by the rule and with the PANEL values
given in Pasubio-RX ports and registers, section 3.3. An accepted rectangle
becomes one 64-bit descriptor in the layout of that document, section 1.2. A
rejected rectangle is counted in CNT_RECT_REJECT and sets RECT_REJECT.

The tracker checks a rectangle in stage C10 (section 8.1), the core cycle
after the parser decodes its block, against the PANEL values in force in
that cycle. This is the cycle in which its packet is decoded in the sense of
Pasubio-RX ports and registers, section 2.2. A data block in the rectangle's
place would be offered at pix_data (that document, section 1.2) at the edge
that ends that cycle, while the output FIFO is empty and pix_ready is high.
Section 5.6 gives the check around a control reset.

7.3 Descriptor queue
--------------------

The queue stores descriptors in one single-port fakeram_256x64 memory and
offers them at the descriptor port from a two-entry prefetch register, so
desc_valid streams without a gap while the memory port is free. An enqueue
takes the memory port in the cycle in which it arrives, and a read that
refills the prefetch register waits for the next free cycle. The capacity,
the order, the drop rule and the delay from an empty queue are given in
Pasubio-RX ports and registers, section 3.3.

8 Pipeline and latency
======================

The latency of a block is measured from the lane clock edge that samples
the last word needed for that block and for every block before it in stream
order, to the core clock edge at which it is offered at pix_data (Pasubio-RX
ports and registers, section 1.2) with pix_ready high. It is at most 5 lane
cycles plus 12 core cycles (25.48 ns).

8.1 Latency budget
------------------

The latency budget is divided into stages as given below. The core stages
count from the lane edge that ends the lane stages.

============ =========== =====================================================
Stage        Cycles      Work
============ =========== =====================================================
L1           1 lane      capture the word at the west edge
L2           1 lane      gearbox emits the 132-bit block
L3           1 lane      descramble the payload, decode the flags
L4           1 lane      memory write, flag store write, Gray write pointer
spare        1 lane
C1 to C3     3 core      two-stage pointer synchronizer and sampling phase
C4, C5       2 core      empty compare and read issue, memory read and
                         capture
C6 to C8     3 core      lane order, lane 3 being read three cycles after
                         lane 0
C9, C10      2 core      parser decode, pixel output register
spare        2 core
Total        5 lane,
             12 core
============ =========== =====================================================

The memories read synchronously, with data 218 ps after the read clock and
valid in that cycle only, so a read that has been issued cannot be held.
Reads are therefore issued against credits from the output FIFO, which holds
at least one entry for each read in flight and passes a beat straight
through while it is empty. Its five entries give six credits, which keep
one read a cycle going because the loop from read issue to the return of its
credit takes six core cycles. A fall of pix_ready, which arrives 355 ps into the cycle, never
loses a block already read, and the latency with the output ready is
unchanged.

8.2 Throughput
--------------

Each lane brings 40 bits per lane cycle and a block is 132 bits, so one lane
delivers a block every 3.3 lane cycles, which is 11 core cycles at the ratio
of 1125 to 337.5 MHz. The four lanes together deliver 4 blocks every 11 core
cycles. The core takes one lane block every cycle, control blocks included,
so it is busy about 36% of the time and drains a backlog at one block a
cycle.

The testbench measures both rates in the runs given below, and prints each
figure as a line FIGURE NAME VALUE.

========================== ============ ========= ===========================
Figure                     Run          Limit     Measured over
========================== ============ ========= ===========================
lane_blocks_per_cycle      workload     >= 0.36   lane blocks accounted for
                                                  at the outputs, control
                                                  blocks included, per core
                                                  cycle, over at least 2,000
                                                  lane blocks
latency_ns                 workload     <= 25.48  the worst aligned latency
                                                  of the run
drain_blocks_per_cycle     backpressure >= 0.98   lane blocks in stream
                                                  order, control blocks
                                                  included, per core cycle,
                                                  over the drain window
========================== ============ ========= ===========================

The workload runs all four lanes at full rate with the output ready. Its
limit lies 1% below 4/11, because the down-spread lowers the mean lane rate
by about 0.25% and the blocks in flight at both ends of the window are not
counted. The backpressure run holds pix_ready low until every FIFO holds
about 40 blocks, then raises it. The drain window runs from the first beat
that the port takes after the rise to the first beat whose latency is again
at most four core cycles over the latency limit, taken with lane cycles at
the slow end of the spread. The figure is the number of lane blocks after
the first beat's block up to the last beat's, over the core cycles between
the two transfers. It also counts blocks read before pix_ready rose, the
beats that wait in the output FIFO and the control blocks among them, so it
can exceed the rate of one block a cycle at which the core reads. Its limit
leaves 2% of a drain of about 250 core cycles for the restart of the reads
and the end of the backlog.

The workload run derives its two bounds from the run's own clocks, so that
they follow the lane rate that the clocks offer:

- throughput at least 0.36 x (core period / 0.889 ns) x (2.963 ns / lane
  period), rounded to 1e-9;
- worst aligned latency at most 5 lane periods and 12 core periods, rounded
  to 1 fs.

At 889 ps and 2,963 ps these are exactly 0.36 and 25.483 ns. The run prints
each bound on the line after its figure. The bounds use the nominal lane
period, without the down-spread. A stall of the pixel port, given by the
plusargs +workload_stall_beat and +workload_stall_cycles, is the bad input
on which make workload-bounds-case shows each bound fail at the clocks of
both levels (section 17.6).

9 Floorplan
===========

9.1 Outline
-----------

The outline is a rectangle 1.3 times as tall as it is wide. It is sized so
that cells and macros fill 54% of the core when placement starts, with
every flip-flop counted as its scan cell. The platform bars its smallest
cells (xp and x1p sizes), so a logic cell averages about 0.09 um2. By the
estimate of section 1.2, about 8,500 scan flip-flops of 0.3645 um2 and
41,700 other cells take about 6,850 um2. The eight fakeregfile_64x64
(8.36 x 28.0 um) and the fakeram_256x64 (16.72 x 42.0 um) take 2,575 um2.
The core then needs about 17,450 um2, which at 1.3 to 1 is about 116 um wide
and 150 um tall. The outline is recomputed from the cell count of the first
synthesis by the same rule, and the sections below scale with it.

9.2 Lane bands and memories
---------------------------

The west part of the core holds the four lane front ends in horizontal
bands of about 37 um each, with lane 0 to the north. Each lane's pins and
clock port lie at the middle of its band on the west edge, and each lane's
logic is kept in its band by a placement region.

Each lane's two memories stand back to back at the east end of its band,
with their west face about 62 um from the west edge of the core. The
memories have all their pins on one edge, so the low half is placed R0 with
its pins facing west to the lane logic, and the high half is placed MY with
its pins facing east to the core logic. The four pairs form a column about
16.7 um wide, with gaps of about 9 um between the pairs. The gaps carry the
wiring from the lanes to the core, so they get soft placement blockages, and
the memories get narrow halos.

By the estimate at 33 offsets, the lane logic with the write sides of the
FIFOs fills about 57% of the area west of the column, and the core logic
about 32% of the area east of it. The first placement's density map fixes
the final position of the column.

9.3 Core logic, queue and registers
-----------------------------------

The core logic fills the east part, with the pixel port registers along the
east edge. The queue memory stands in the south-east corner, placed R0 so
that its pins face the core logic, next to the descriptor pins. The register
block lies along the south edge next to its pins.

9.4 Pins
--------

The signal pins are placed by edge as given below, with the ports listed in
Pasubio-RX ports and registers, section 1.

====== ======================================= ====== ========================
Edge   Ports                                   Pins   Placement
====== ======================================= ====== ========================
West   lane clocks, lane resets, PHY data      168    each lane at the middle
                                                      of its band
East   pixel stream, descriptor port           198    descriptor pins to the
                                                      south, beside the queue
South  core_clk, ctl_clk, core and control     153    the two clocks side by
       resets, AXI4-Lite, sideband, scan              side at the middle
====== ======================================= ====== ========================

10 Power grid
=============

10.1 Layers
-----------

The cell rails run on M1 and M2. Straps on M5 cross every memory's M4 supply
pins, and straps on M6 and M7 carry the grid up to M8 and M9. Signals route
on M2 to M7, as on stock ASAP7 blocks. M8 and M9 carry only power, and the
block's supply pins are on M9. The block is fed only at the bumps of
section 10.2, so M8 and M9 are laid as dense straps, each below the 2 um
width limit of the layout rules. The straps above the rails are given below.

====== =========== =========== ===========================================
Layer  Direction   Width (um)  Arrangement
====== =========== =========== ===========================================
M5     vertical    0.120       a VSS and a VDD strap every 5.4 um
M6     horizontal  0.288       a VSS and a VDD strap every 5.4 um
M7     vertical    0.544       a VSS and a VDD strap every 10.8 um
M8     horizontal  1.600       a VSS and a VDD strap every 5.4 um, 2.7 um
                               apart
M9     vertical    1.800       straps every 3 um, VSS at x = 6 and 9 um and
                               VDD at x = 12 and 15 um in every 12 um
====== =========== =========== ===========================================

M9 therefore has a strap of each bump column's net centred under each bump
of section 10.2, at x = 15 and 75 um for VDD and x = 45 and 105 um for VSS.

10.2 Feed points
----------------

The chip's bump array feeds the block directly over its M9 straps. The bumps
stand on a 30 um pitch in both directions, at x = 15 + 30i um and
y = 15 + 30j um from the lower-left corner of the die, wherever such a point
lies inside the core. The columns alternate between the nets, with VDD where
i is even and VSS where i is odd. The feed points for the planned outline
are given below, and the IR analysis takes them as the points at which each
net is fed on M9.

====== ==================== ===============================================
Net    x (um)               y (um)
====== ==================== ===============================================
VDD    15, 75               15, 45, 75, 105, 135
VSS    45, 105              15, 45, 75, 105, 135
====== ==================== ===============================================

Each net is then fed at ten points. A recomputed outline gets its points by
the same rule.

10.3 IR drop
------------

The limit of 3% static IR drop on each rail covers the
drop from the chip's supply to every cell, and in a hierarchy the levels'
drops add. The block's own share is 2.5% of the supply, from its feed points
to every cell and memory supply pin, and the chip keeps 0.5% for its own
levels down to the feed points. The block is analysed at the workload's
power, with 2.0 mW on each fakeregfile_64x64 and 3.5 mW on the
fakeram_256x64. The memories alone draw 19.5 mW, so the grid over the memory
column is the densest.

11 Clock trees
==============

Every clock is built as its own tree. The limits below hold from the clock
port to every flip-flop and macro clock pin, at every corner and in both
modes.

=============================== ==========
Limit                           Value
=============================== ==========
insertion delay                 <= 350 ps
skew within each domain         <= 80 ps
=============================== ==========

The neighbors' trees are built to 350 ps as well, so no clock can be skewed
for hold beyond the window above. The memories' clock pins hang on the
register trees of their domains rather than on a tree of their own, and may
sit at the early end of the domain's window where that saves hold delay on
their inputs. Each lane tree is local to its band and kept shallow, because
the PHY inputs have only 100 ps of minimum input delay against the lane
clock at the pin. In shift mode scan_clk drives all six trees, and the core
tree, deepened by its gated branches, ends later than a shallow lane tree.
Each lane tree is therefore delayed at its root by up to four BUFx6f
buffers, until its earliest register is within 85 ps of the core tree's
latest as estimated before routing, which holds the skew of scan_clk under
80 ps. Every such buffer costs the PHY inputs hold cells, so the target is
the loosest that keeps that skew within its limit. The ctl_clk tree is matched to the insertion of the
core_clk tree, because the two domains are timed against each other. Clock
buffers are LVT cells, and the trunks are routed with a non-default rule.

12 Timing budgets and hold
==========================

12.1 Port budgets
-----------------

The port budgets are given below. The PHY inputs
are timed against the lane clock at the pin, and every other port against
the mean clock arrival at its registers, so port registers stay near the
middle of their domain's window.

===================== ========= ================ ================ ===========
Ports                 Clock     Input delay      Output delay     Reference
                                (max, min)       (max, min)
===================== ========= ================ ================ ===========
phy_laneN_data        lane_clkN 1.19 ns, 0.10 ns                  pin
pix_ready, desc_ready core_clk  355 ps, 0                         mean
pix and desc outputs  core_clk                   355 ps, -25 ps   mean
AXI and sideband      ctl_clk   710 ps, 0        710 ps, 0        mean
scan_in, scan_out     scan_clk  1.0 ns, 0.5 ns   1.0 ns, 0        mean
scan_in, scan_out     core_clk  444 ps, 0        444 ps, 0        mean
===================== ========= ================ ================ ===========

The -25 ps minimum output delay is the neighbor's 25 ps hold requirement.
Every port is driven by a BUFx4_ASAP7_75t_R and loaded with 5 fF in both
modes. The scan ports are timed against scan_clk in shift mode. In
functional mode the chains are idle, and the scan ports get half a core
period against core_clk so that no port is left unconstrained.

12.2 Clock-domain crossings
---------------------------

Paths between core_clk and ctl_clk are timed as synchronous paths in both
directions (section 5.1). The two clocks may reach their ports up to 10 ps
apart, so the constraints add 10 ps of setup and hold uncertainty between
them in both directions. Between a lane clock and core_clk, only the
synchronizers of the lane FIFO receive data, and every such path has a
maximum delay of one core period (889 ps) from launch to capture without
clock latency, with no hold check. This bounds the spread of the Gray
pointer bits and keeps the marker record settled long before the core copies
it. A reset port reaches the first stage of each of its synchronizers under
the same kind of bound, one period of the port's own clock.

The RTL holds assertions on these crossings, compiled only when the
testbench defines PASUBIO_RX_ASSERTIONS. Every Gray pointer steps by at most
one code for each edge of its own clock, both as registered and after its
two-stage synchronizer. The read pointer seen by a lane may step once for
each core edge within its sampling window, because the core steps it up to
four times in a lane cycle while it catches up. The marker record stays
unchanged from its toggle change until the core copies it, and the four
phases of the flush handshake come in order in the lane and in the core
domain. Each assertion is off while either side of its crossing is in reset,
and until both sides have been reset. A lane reset counts once it has held
for two lane edges in a row, and a lane that has never been clocked counts
as in reset (section 5.5). The testbench's RTL runs check them, and make
assert-cases shows each one failing on a mutated copy of the RTL. Synthesis,
equivalence and the gate-level runs of sign-off do not see them.

12.3 Hold
---------

Clock skew is not spent on hold beyond the window of section 11, so hold is
fixed with data delay. Hold buffers must stay under 8% of the standard-cell
area. The HB1xp67 to HB4xp67 delay cells are released from the platform's
bar for hold repair only, because they give about 1.7 times the delay per
area of BUFx2. The hold-buffer budget is divided by class as given below,
and the hold-buffer script reports each class against it on every routed
layout.

=============================================== ============ ==============
Class                                           Timed pins   Budget (um2)
=============================================== ============ ==============
PHY inputs against the lane clock at the pin    160          40
memory inputs (50 ps hold at every corner)      about 700    160
east outputs (25 ps hold at the neighbor)       196          40
paths between core_clk and ctl_clk              about 300    40
scan shift                                      about 8,500  200
reserve                                                      60
Total                                                        540
=============================================== ============ ==============

13 Scan
=======

13.1 Chains
-----------

Every flip-flop is swapped for an SDFH scan cell after the floorplan, and
the cells are stitched by placement after global placement into 16 chains
of about 530 flip-flops. Every chain spans several domains, and within a
domain it follows the leaves of the clock tree, so neighbors in a chain
share a leaf buffer. A lockup latch (DLLx1) stands at every change of domain
in a chain. No chain ends on the first stage of a synchronizer. SDFH has
only an inverted output, so every chain inverts. Clock gates are enabled in
shift mode through their test enable. Until the chains are stitched,
scan_out is driven low.

13.2 Shift mode in the flow
---------------------------

The flow's constraints leave scan_en and test_mode free, so that repair
sees both the functional and the shift paths, including those behind the
clock gates. Case analysis holds the two ports only in the two sign-off
modes of section 5.2.

14 Sizes and margins
====================

The main sizes and margins follow from the figures of the earlier sections
as given below. Figures marked (est.) rest on the unit estimate of section
1.2 and are replaced by those of the first synthesis and placement.

==================== ==================================================== ==================
Size or margin       Derivation                                           Value
==================== ==================================================== ==================
Final utilization    54% at the start of placement (section 9.1), plus    about 58% (est.)
                     about 7,000 clock, repair and hold buffers of about
                     0.09 um2, 630 um2 on a core of 17,450 um2
Hold-buffer budget   8% of 6,850 um2 of standard cells, of which section  548 um2 (est.)
                     12.3 assigns 540 um2
Latency limit        5 x 2963 ps + 12 x 889 ps                            25.483 ns
Latency margin       1 lane and 2 core spare stages (section 8.1)         4.74 ns
Stall absorbed       64 entries less 8 blocks of skew and 4 for the       572 core cycles
                     pointer crossing and the blocks in flight, at one
                     block per lane every 11 core cycles,
                     (64 - 8 - 4) x 11
Lock bound           B + LOCK_COUNT - 1, with B = ceil(132 / 29) = 5      10 blocks
Lock bound range     B = 11 at 12 offsets and B = 2 at 66                 16 to 7 blocks
False-lock rate      2 x 2 x 4^-6 + 2 x 129 x 8^-6 (section 3.1)          2 x 10^-3 a search
Drop, 8 trackers     8 or more passes among 32 wrong offsets at 1/8       4 x 10^-2 a search
Drop, TRACKERS       SEARCH_OFFSETS / 2 + 2 or more passes among          at most 2 x 10^-5
                     SEARCH_OFFSETS - 1 wrong offsets, worst at 13        a search
                     offsets, 5 x 10^-9 at 33
Skew limit           a marker every 4 blocks, so 4 + 8 = 12 blocks from   8 blocks
                     the last lock, which meets the requirement's 12
Read-ahead window    a start block up to 8 blocks ahead gives a distance  120 to 127
                     of 128 - 8 or more, apart from the readable 1 to 64
Pin pitch            150 um for 198 east pins, 116 um for 153 south pins  0.75 um or more
==================== ==================================================== ==================

15 Protocol models
==================

.. include:: models.rst

16 RTL freeze
=============

The RTL is frozen at commit 5f0ebaa, after the first whole sign-off runs
and the fixes they called for, with line and branch coverage above 99%.
From then on an RTL change needs a reason from a sign-off report, a review
or a failing test, and its commit message names it. Two changes to the
logic were made before release 1.4. The alignment is refused when the marker
numbers spread over more than three, after the gate-level run of
murphi_cases from seed 2 showed beats leaving from an alignment on a stopped
lane's stale record. A realignment cause seen during the flush release is
held until the release ends (section 6), after the exhaustive message model
reached an alignment on a FIFO with a hole (section 15). The crossing
assertions of section 12.2 were added later without changing the logic, and
synthesis gives the same netlist with them.

Release 1.4 changes the RTL for power alone (section 19), after the power
split of release 1.3 (run r22): the memory clocks and the pixel FIFO entries
are gated, and the lock search's input is isolated while its clock is held.
The function at the ports is unchanged, and the testbench and reference
model of release 1.3 pass on the new RTL at both levels' clocks.

Release 1.6 changes the logic in four places, each for a directed test at
the ports that fails on release 1.5: the core drops a marker copy whose
block a read has passed and trims in SLEEP (section 4.1), masks the clear
toggles with the control reset one core cycle late (section 5.6), and
takes a lane that has never been clocked as in reset (section 5.5).
Release 1.7 changes it in one place, for a directed test at the ports that
fails on release 1.6: the deskew controller takes no lock, acknowledgment
or FIFO level from a lane that the core takes as in reset (section 5.5).

17 1.25 GHz speed grade
=======================

The level pasubio_rx_1g25 is a speed grade of the block for timing
controllers whose frame-buffer neighbors run faster. It is the same design
as pasubio_rx with core_clk at 1.25 GHz, reached by implementation alone.
The RTL is the base level's, and the testbench and reference model are the
same for both levels. The ports, pin plan, outline, memory
placement, power grid, scan chains, modes, clock names and port prefixes
are those of pasubio_rx, so the grade drops into the same place in a chip
and its LEF abstract has the same pins. Its limits stand in
signoff/pasubio_rx_1g25.limits.toml.

17.1 Clocks
-----------

The clocks of the speed grade are given below. Setup uncertainty is 3% of
each period, rounded up to 0.1 ps, and hold uncertainty is 10 ps on every
clock.

============== ========== =========== ======================================
Clock          Period     Setup unc.  Source and relation
============== ========== =========== ======================================
core_clk       800 ps     24.0 ps     controller PLL, shared with the
                                      frame-buffer neighbors
ctl_clk        1600 ps    48.0 ps     the same PLL divided by two outside
                                      the block, synchronous with core_clk
lane_clk0..3   2963 ps    88.9 ps     unchanged, asynchronous to every
                                      other clock
scan_clk       5000 ps    150 ps      unchanged, shift mode only
============== ========== =========== ======================================

Every rising edge of ctl_clk coincides with a rising edge of core_clk, and
a path between the two domains is a synchronous path of one core period,
now 800 ps, timed in both directions. The core runs 3.70 cycles per lane
cycle instead of 3.33. Each lane delivers a block every
3.3 x 2963 / 800 = 12.22 core cycles, so the core is busy about 33% of the
time at full rate. Each reset's minimum length is given for both levels in
section 5.4, and section 5.6 shows what it covers at this ratio.

17.2 Port budgets
-----------------

The port budgets keep their values in ns, because they are the PHY's and the
neighbors' figures. Against the shorter periods the block keeps less of each
cycle, as given below, where the time inside the block is the period less
the delay outside and the setup uncertainty.

===================== ========= ================== ============ ============
Ports                 Clock     Outside the block  Inside at    Inside at
                                (max, min)         1.125 GHz    1.25 GHz
===================== ========= ================== ============ ============
phy_laneN_data        lane_clkN 1.19 ns, 0.10 ns   1684 ps      1684 ps
pix_ready, desc_ready core_clk  355 ps, 0          507 ps       421 ps
pix and desc outputs  core_clk  355 ps, -25 ps     507 ps       421 ps
AXI and sideband      ctl_clk   710 ps, 0          1015 ps      842 ps
===================== ========= ================== ============ ============

The neighbor still needs 25 ps of hold on the east outputs. The scan ports
keep their shift-mode budgets on scan_clk. In functional mode they get half
a core period against core_clk, 400 ps instead of 444 ps.

17.3 Constraints
----------------

Each level's periods are given once, in constraints/level_pasubio_rx.sdc
and constraints/level_pasubio_rx_1g25.sdc, for core_clk, the lane clocks and
scan_clk. The constraints of both modes read the file of the level being
built and derive every other figure from it by the rules given below. No
figure of 1.125 GHz therefore stands in the grade's constraints, and the
base level's figures do not move, so its layout must repeat run r16 exactly
at its pinned thread count.

=============================== ================================ ============== ==============
Figure                          Rule                             pasubio_rx     pasubio_rx_1g25
=============================== ================================ ============== ==============
core_clk period                 given in the level's file        889 ps         800 ps
lane and scan_clk periods       given in the level's file        2963, 5000 ps  2963, 5000 ps
ctl_clk period                  twice the core period            1778 ps        1600 ps
setup uncertainty               3% of the period, rounded up to  26.7, 53.4,    24.0, 48.0,
                                0.1 ps, on core_clk, ctl_clk,    88.9, 150 ps   88.9, 150 ps
                                the lane clocks and scan_clk
core_clk and ctl_clk paths      setup uncertainty of the         63.4, 36.7 ps  58.0, 34.0 ps
                                capturing clock plus 10 ps,
                                core to ctl and ctl to core
hold uncertainty                10 ps, and 20 ps between         10, 20 ps      10, 20 ps
                                core_clk and ctl_clk
lane and core crossings         maximum delay of one core        889 ps         800 ps
                                period, both directions
LOCK_COUNT into the lanes       maximum delay of one lane period 2963 ps        2963 ps
reset ports                     maximum delay of one period of   889, 1778,     800, 1600,
                                the reset's own clock (core,     2963 ps        2963 ps
                                ctl, lane)
scan ports, functional mode     half a core period, in whole ps  444 ps         400 ps
=============================== ================================ ============== ==============

17.4 Timing budget
------------------

A core_clk path loses 89 ps of period and gains 2.7 ps of uncertainty, so
86.3 ps in all. A ctl_clk path, or a south port path with its 710 ps outside
the block fixed, loses 178 ps and gains 5.4 ps, so 172.6 ps, and a core_clk
to ctl_clk path 83.6 ps. The table gives the effect on each class of path at
the slow corner with OCV, from the runs named, and the means by which each
class is to be closed at 800 ps. The pointer decode class runs from the lane
FIFOs' write pointer synchronizers through the Gray decode and the distance
compare into the deskew controller's lane tests. The ctl_clk endpoints take
the ctl to ctl paths, the core to ctl paths and the AXI and sideband ports.

=========================== ======== =============================== ========== ==============================
Path class                  Loses    At 889 ps (run)                 At 800 ps  Means at 800 ps
=========================== ======== =============================== ========== ==============================
every core_clk path         86.3 ps  at least +116.2 ps, routed      at least   repair at 800 ps, or
                                     (r16)                           +29.9 ps   resynthesis within the
                                                                                utilization bar (section 17.5)
pix_ready and desc_ready    86.3 ps  +116.2 ps, the worst            +29.9 ps   input flip-flops next to the
                                     functional path (r16)                      east pins
pointer decode to deskew    86.3 ps  +34.9 ps at placement, ideal    -51.4 ps   upsizing, placement next to
                                     clocks (r03)                               the FIFOs' read side, useful
                                                                                skew within the 80 ps window
every ctl_clk endpoint      83.6 to  +212.0 ps at placement, ideal   at least   input and output flip-flops
                            172.6 ps clocks (r03)                    +39.4 ps   next to the south pins
=========================== ======== =============================== ========== ==============================

Run r03 placed the netlist of 27 search offsets on an earlier outline, so
its figures only set the scale. The grade's placement and sign-off run
records must give the worst ctl to ctl and south port paths at both levels.
If three different, well-founded attempts leave a class negative, the grade
stays listed with its best figure and what limits it.

17.5 Floorplan and power grid
-----------------------------

The outline of 114.21 x 148.47 um (16,957 um2), the pins, the memory column,
the queue memory, the power grid and the feed points of section 10.2 are
those of pasubio_rx. The starting utilization must stay at 54%, within one
point, as at the base level. Run r16 started placement at 53.80%, with
6,118 um2 of standard cells, 81 um2 of taps and 2,575 um2 of memories on a
core of 16,307 um2. Each 1% of cell area adds 0.38 points, so the grade's
cells at the start of placement may exceed those of r16 by at most 195 um2
(3.2%), and a resynthesis at 800 ps that grew them by 5% would start at
55.7%. The grade therefore starts from a netlist of the base level's size
and closes timing in placement and repair, or recovers at synthesis the area
that it adds, for example in the lane logic, whose clock does not change.
The bar is not eased.

For the static IR analysis each fakeregfile_64x64 draws 2.23 mW and the
fakeram_256x64 3.89 mW, the base figures scaled by 1.25 / 1.125 and rounded
up, so the nine memories draw 21.73 mW instead of 19.5 mW. The limit of 3%
on each rail and the block's own share of 2.5% (section 10.3) stand. Run r16
gave 2.27% at 1.125 GHz, which would become 2.52% if all of the block's power
grew by 1.25 / 1.125, just over the block's share. The lane logic keeps its
clock, so the grade's figure is expected lower. It is a risk of the grade
that its sign-off IR run decides.

17.6 Testbench and goals
------------------------

The grade is simulated at its own clocks, 800 ps and 2,963 ps, because each
reset's length, the synchronizers' sampling and the latency depend on the
ratio between them. The testbench takes the lane period from the plusarg
+lane_period_ns; without it the lane period keeps the ratio of 1.125 GHz to
the core period. The grade's bench runs are given in
design_pasubio_rx_1g25.json at 800 ps with +lane_period_ns=2.963, and make
regress runs every bench run and the whole reset sweep at those clocks.

The grade's goals for the testbench figures are given below.

========================== ============ ========== ======================================
Figure                     Run          Goal       Derivation
========================== ============ ========== ======================================
lane_blocks_per_cycle      workload     >= 0.324   4 blocks every 12.22 core cycles
                                                   (0.327), less 1% as at 1.125 GHz
latency_ns                 workload     <= 24.415  5 x 2.963 ns + 12 x 0.800 ns
drain_blocks_per_cycle     backpressure >= 0.98    unchanged
========================== ============ ========== ======================================

The workload run derives its own bounds from the run's clocks (section 8.2):
at the grade's clocks they are 0.324 lane blocks a core cycle and
24.415 ns, the grade's goals. The lanes offer 4 blocks every 12.22 core
cycles (0.327), so the throughput bound leaves 0.9% for the down-spread and
the window's ends, as at 1.125 GHz. make workload-bounds-case holds the
pixel port low on a run at each level's clocks: 40 core cycles a third of
the way into the window must fail the latency bound, and 150 core cycles
just before the window's end must fail the throughput bound. The grade's
power is taken from its own workload run, as the base level's is.

17.7 Targets
------------

The grade's targets are the specification's at the new clock, in both modes
and at every corner, as given below, with the testbench goals of section
17.6.

=============================== ==============================================
Target                          Limit
=============================== ==============================================
setup and hold, both modes      met at SS (0.63 V, 100 C) with OCV
hold, both modes                also met at TT and FF
hold-buffer area                under 8% of the standard-cell area
insertion delay, every clock    at most 350 ps from the port to every
                                flip-flop and macro clock pin
skew within each domain         at most 80 ps
static IR drop, each rail       at most 3%, of which the block's share is
                                2.5% (section 10.3)
SLVT share                      at most 25% of cells
die area                        at most 16,960 um2
starting utilization            54%, within one point
=============================== ==============================================

18 Verification
===============

18.1 Tracker drop prediction
----------------------------

The testbench checks CNT_TRK_BUSY of each lane against an exact count at
every read. The reference model runs the search of section 3.1 over the
bits sent to the lane, from a search start until the lane locks, and counts
the search blocks with a dropped pass. Each count that a search start gives
is added to the lane's expected value when the search begins.

The start is the word sampled at the edge where the lane leaves flush. The
testbench does not see that edge, so it runs the model from every start word
that its stimulus allows, as given below.

============================================ ===================================================
Search begun by                              Start words run
============================================ ===================================================
a wake with the lane clocks running          every word from the next one sent to four blocks
                                             past the first header of the stream
a wake with the lane clocks stopped (the     the first word sent after the clock starts, or the
tracker fill of lock_search, the lock        second word of a probe whose first word is driven
probes)                                      before the clock starts
a lane reset, a core reset, sb_link_up       every word from the next one sent to 14 blocks
falling outside a sleep, a lane clock        later
starting
============================================ ===================================================

When two start words give different counts, the blocks not yet begun are
drawn again with a new scrambler seed, as for a stream that would lock by
chance at a wrong offset, until every start gives the same count. Each run
prints how many streams were drawn again for either reason. Bits already
sent and the rest of a block already begun cannot change, so a count that
still differs after 100 draws ends the run with an error.

A search that is still running when a reset or a flush starts another one
is cut at an edge that the testbench does not see either. Before a new
search is predicted, the searches that may still run are run again over the
bits as now drawn, and the stream is drawn again until none of them drops a
pass in a block that ends later than 8 words before the next word sent.
The run fails when a new search starts, or a counter is read, within 8 words
of the end of a block whose drop has been predicted, because the count is
not known at that point.

Two neighbouring offsets never both read a sync-header code, so at most 15
of the 29 offsets of a block pass, and the first block of a search, with all
16 trackers free, never drops a pass. A lane that loses its lock in
ALIGNED searches again at once, and the flush that follows reaches it about
five lane cycles later, before its second search block is evaluated at
about nine, so that search is not predicted.

The tracker fill of lock_search must predict at least one block with a
dropped pass on every lane, and its counters are checked like all others.


19 Power
========

Release 1.4 lowers the block's power at both levels with the function at the
ports unchanged. The workload draws at most 58.1 mW at 1.125 GHz and 63.0 mW
at 1.25 GHz, as sign-off measures it on the final netlist, and the idle
figure of section 19.5 is at most half of release 1.3's.

19.1 Where the power goes
-------------------------

Release 1.3's workload power, split from sign-off's figures and its instance
table (run r22), is given below for the base level. The fixed power that the
limits add to each memory instance is counted under the memories.

=================================== ==========
Part                                mW
=================================== ==========
memories, clock pins and leakage    35.7
memories, fixed per instance        19.5
flip-flops                          5.0
clock tree buffers                  2.3
combinational logic and buffers     2.2
=================================== ==========

The nine memories' clock pins draw an internal energy at every clock edge,
whether the port is enabled or not. Each lane FIFO memory is read about once
in every eleven core cycles and written once in every three lane cycles, so
their clocks are gated first. The pixel FIFO's five entries are the largest
register bank of the core domain that loads under one enable. Banks of the
parser, deskew and event units draw under 0.5 mW each and keep their hold
multiplexers.

19.2 Clock gates
----------------

Every gate is an instance of the clock_gate wrapper (ICGx1_ASAP7_75t_R, or a
larger ICG where section 11 places it in the tree) with the test enable
scan_en | test_mode. Each gate's enable is the bank's load condition OR the
synchronized reset of its domain, taken from the ungated reset synchronizer,
so a reset at its minimum length reaches every gated register. A gated bank
has no hold multiplexer, so the gate is its only hold. The gates are listed
below.

=================================== =========== ================================== =================== ===========================
Gate                                Clock       Enable                             Reset term          Bank
=================================== =========== ================================== =================== ===========================
u_laneN.u_search_gate (N = 0 to 3)  lane_clkN   not locked, or lane_flush          lane reset          search registers
u_fifoN.u_write_gate                lane_clkN   write                              lane reset          write port of u_mem_lo and
                                                                                                       u_mem_hi (2 x 64 bits)
u_fifoN.u_read_gate                 core_clk    rd_en                              core reset          read port of u_mem_lo and
                                                                                                       u_mem_hi (2 x 64 bits)
u_queue.u_memory_gate               core_clk    write_memory, or stored_count      core reset          queue memory (64 bits)
                                                not zero
u_pix_fifo.entries[K].u_entry_gate  core_clk    beat_valid and tail = K            core reset          entry K (130 bits)
(K = 0 to 4)
=================================== =========== ================================== =================== ===========================

No edge that a gate holds would change a bank register, for the reasons
below.

- Search registers: they load only under lane reset, flush or a search
  block, and search blocks are cut only while the lane is not locked
  (section 3.1).
- Lane FIFO memories: a write port writes only with wen, which is the gate's
  enable, and a read port updates its output only with ren, which is the
  read gate's enable. The read data are held between reads as before.
- Queue memory: its one port is enabled by ce, which is write_memory or
  read_memory. A read needs a stored entry, so the enable write_memory or a
  non-zero stored_count covers both without desc_ready, which arrives late
  at its pin. An enqueue takes the port in a cycle with no read, so a gate
  that followed the read enable alone would lose it.
- Pixel FIFO entries: an entry loads only at the tail, with beat_valid. In
  reset the gate also opens and the entries take the beat inputs, which no
  pointer reaches, because reset clears head, tail and count.

Synchronizers, Gray pointer registers, reset synchronizers and every other
register of a crossing stay on ungated clocks, and no gated clock feeds a
sync_2ff. make check-clock-gates binds checkers to the gate cell and to the
four units that hold gates. On the RTL, in every bench run in which the link
comes up, every gate's enable pin must equal the table's expression, every
gated clock must follow its latched enable, and exactly 18 gates must be
bound. On the synthesized netlist it checks the 18 gate cells against their
enables. The netlist carries no unit signals, so the table's expressions
reach it through the equivalence proof of synthesis.

19.3 Search isolation
---------------------

The 29 search slots take 135 bits of the gearbox's cut register. In each
lane, the search input is the cut bits ANDed with the search gate's enable,
so the slots see zeros while their registers are held, and live bits at every
edge at which the registers load. No header code is all zeros, so the slots'
logic stands still while the lane is locked. The search's outputs are read
only in a search block, which is never cut while the lane is locked, so the
isolation changes nothing at the ports. make check-clock-gates requires the
search input to be zero whenever the enable is low and equal to the cut bits
whenever it is high, and fails on a copy of the RTL with the isolation held
transparent.

19.4 Memory clocks
------------------

Every memory clock is gated. A memory's clock gate is placed at the middle
of its memory pins and fed one level above the leaf buffers of its clock's
tree, and each memory pin has a clock buffer of its own, so that the
memories stay at the depth of the registers (section 11).

=========================== ============ ============ =====================================
Memory                      Port         Clock        Gate enable
=========================== ============ ============ =====================================
u_fifoN.u_mem_lo, u_mem_hi  write        lane_clkN    write (wen), or lane reset
u_fifoN.u_mem_lo, u_mem_hi  read         core_clk     rd_en (ren), or core reset
u_queue.u_mem               read, write  core_clk     write_memory, or stored_count not
                                                      zero, or core reset
=========================== ============ ============ =====================================

19.5 Idle figure
----------------

The idle figure is the power of the final netlist, with the parasitics of
the hand-off views, at sign-off's power corner (TT, every threshold voltage,
func mode), with the activity of a netlist simulation of the testbench's
sleep_stopped run. It is taken over the window in which every lane clock is
stopped, no reset is asserted and core_clk and ctl_clk run, of at least
1,000 core cycles. The longest such window of the run as written is 339 core
cycles, so the run is made on a copy of the testbench in which the wait
before the core reset with the lane clocks stopped is 1,200 ns in place of
200 ns. That window is 1,349 core cycles at 1.125 GHz and 1,499 at
1.25 GHz, and the link is asleep with its receiver enabled. make
idle-power gives the figure with and without the fixed memory power of the
limits, and make idle-window-case shows that the written run has no window
long enough.

19.6 Power recovery
-------------------

After detailed routing, each level's flow runs a power recovery stage ahead
of the final report. Cells whose paths keep more slack than a margin stated
for each corner move to a higher threshold voltage or a smaller size, then
the touched nets are routed again and timing is repaired. It is an ordinary
stage of the flow, not an ECO. The margins are set in flow/config.mk.
