.. ===========================================================================
.. interface.rst  Pasubio-RX ports and registers
.. ===========================================================================

====================================
Pasubio-RX ports and registers
====================================

1 Ports
=======

Pasubio-RX has 519 signal ports, grouped by die edge in the tables below.
Every input that is timed is sampled on the rising edge of the clock named
in its row, and every output is driven from a register on that clock.

1.1 West edge, PHY lanes
------------------------

The PHY lanes enter on the west edge. The lane index N runs from 0 to 3.

===================== ====== ========== =====================================
Port                  Dir    Clock      Function
===================== ====== ========== =====================================
lane_clkN             in     own        recovered clock of lane N, 337.5 MHz
lane_rst_nN           in     async      reset of lane N, active low
phy_laneN_data[39:0]  in     lane_clkN  lane word, bit 0 received first
===================== ====== ========== =====================================

1.2 East edge, pixel stream and descriptors
-------------------------------------------

The pixel stream and the descriptor port face the frame-buffer controller.
Both are valid/ready interfaces, and the rules below apply to a descriptor
as to a pixel beat. A beat is offered at the rising core_clk edge that
launches it, after which valid is high with the beat's data and side-band
bits. It transfers at the first later edge at which ready is high, so one
core cycle after it is offered when ready stays high. While valid is high
and ready is low, the data and side-band bits of the beat are held.

===================== ====== ========== =====================================
Port                  Dir    Clock      Function
===================== ====== ========== =====================================
pix_valid             out    core_clk   a pixel beat is offered
pix_ready             in     core_clk   the neighbor takes the beat
pix_sof               out    core_clk   first beat of a frame
pix_eol               out    core_clk   last beat of a line
pix_data[127:0]       out    core_clk   descrambled payload of a video block
desc_valid            out    core_clk   a descriptor is offered
desc_ready            in     core_clk   the neighbor takes the descriptor
desc_data[63:0]       out    core_clk   selective-update descriptor
===================== ====== ========== =====================================

The descriptor layout is given in the next table.

========== ======= ==========================================================
Bits       Field   Meaning
========== ======= ==========================================================
13:0       x       left column of the rectangle
27:14      y       top line of the rectangle
41:28      width   columns, 1 or more
55:42      height  lines, 1 or more
63:56      tag     frame tag of the frame in which the packet was received
========== ======= ==========================================================

1.3 South edge, control, sideband and test
------------------------------------------

The AXI4-Lite slave and the sideband signals are timed on ctl_clk.

===================== ====== ========== =====================================
Port                  Dir    Clock      Function
===================== ====== ========== =====================================
core_clk              in     own        core clock, 1.125 GHz
ctl_clk               in     own        control clock, core_clk divided by 2
core_rst_n            in     async      reset of the core domain, active low
ctl_rst_n             in     async      reset of the control domain, active low
axi_awaddr[11:0]      in     ctl_clk    write address, byte address
axi_awprot[2:0]       in     ctl_clk    ignored
axi_awvalid           in     ctl_clk    write address valid
axi_awready           out    ctl_clk    write address accepted
axi_wdata[31:0]       in     ctl_clk    write data
axi_wstrb[3:0]        in     ctl_clk    byte enables of the write data
axi_wvalid            in     ctl_clk    write data valid
axi_wready            out    ctl_clk    write data accepted
axi_bresp[1:0]        out    ctl_clk    OKAY (0) or SLVERR (2)
axi_bvalid            out    ctl_clk    write response valid
axi_bready            in     ctl_clk    write response accepted
axi_araddr[11:0]      in     ctl_clk    read address, byte address
axi_arprot[2:0]       in     ctl_clk    ignored
axi_arvalid           in     ctl_clk    read address valid
axi_arready           out    ctl_clk    read address accepted
axi_rdata[31:0]       out    ctl_clk    read data
axi_rresp[1:0]        out    ctl_clk    OKAY (0) or SLVERR (2)
axi_rvalid            out    ctl_clk    read data valid
axi_rready            in     ctl_clk    read data accepted
sb_wake               in     ctl_clk    link awake request from the source
sb_irq                out    ctl_clk    interrupt, active high level
sb_link_up            out    ctl_clk    the lanes are aligned
scan_en               in     static     scan shift enable
test_mode             in     static     test mode, bypasses reset synchronizers
scan_in[15:0]         in     scan_clk   scan chain inputs
scan_out[15:0]        out    scan_clk   scan chain outputs
===================== ====== ========== =====================================

In functional mode scan_en and test_mode are held at 0. Before the chains
are stitched, scan_out is driven low.

1.4 Reset at the ports
----------------------

Each reset port is asynchronous and active low. It is sampled by a
two-stage synchronizer on its own clock, so a reset takes effect two to
three cycles after the port falls and ends two to three cycles after the
port rises, with the clock running. A lane reset port is also sampled on
core_clk, so that the core takes a lane whose clock has not yet run as in
reset. While the core takes a lane as in reset, it shows and acts on
nothing that it takes from the lane, its lock and flush acknowledgment
included. The minimum lengths and the effect of
each reset alone are given in the Pasubio-RX specification, section 5. While the logic behind a
port is in reset, the port accepts no transfer.

* While the control domain is in reset, axi_awready, axi_wready,
  axi_arready, axi_bvalid, axi_rvalid and sb_irq are low, and sb_link_up is
  low.
* While the core domain is in reset, pix_valid, pix_sof, pix_eol and
  desc_valid are low.
* While lane N is in reset, phy_laneN_data is ignored.

An access that starts in the first ctl_clk cycle after the control reset
ends is served normally.

2 Registers
===========

The AXI4-Lite slave decodes the low 12 bits of the byte address. Only
aligned 32-bit accesses are defined. Addresses that are not in the
register map return SLVERR, read as 0, and ignore writes. A write changes
only the bytes whose axi_wstrb bit is 1, so W1C and CNT_CLEAR bits in a
byte whose strobe is 0 clear nothing, and the response does not depend on
the strobes. The table gives every register. RO bits ignore writes, and
reserved bits read 0.

======= ================ ====== ========== ==================================
Offset  Name             Access Reset      Contents
======= ================ ====== ========== ==================================
0x000   ID               RO     0x50525831 block identifier
0x004   CTRL             RW     0x00000000 bit 0 ENABLE
0x008   PANEL            RW     0x00000000 bits 13:0 WIDTH, bits 29:16 HEIGHT
0x00C   LOCK             RW     0x00000006 bits 3:0 LOCK_COUNT
0x010   STATUS           RO     0x00000000 link and lane state
0x014   INT_STATUS       W1C    0x00000000 interrupt events
0x018   INT_ENABLE       RW     0x00000000 interrupt mask, 1 enables
0x01C   QUEUE_LEVEL      RO     0x00000000 bits 8:0 descriptors held
0x020   CNT_CLEAR        WO     0x00000000 one clear bit for each counter
0x040   CNT_HDR_ERR0..3  RO     0x00000000 header errors, lanes 0 to 3
0x050   CNT_OVERFLOW0..3 RO     0x00000000 FIFO writes dropped, lanes 0 to 3
0x060   CNT_TRK_BUSY0..3 RO     0x00000000 search blocks with a dropped pass
0x070   CNT_RECT_REJECT  RO     0x00000000 rectangles rejected
0x074   CNT_DESC_DROP    RO     0x00000000 descriptors dropped, queue full
0x078   CNT_LINE_ERR     RO     0x00000000 line length errors
0x07C   CNT_SDP_OTHER    RO     0x00000000 other secondary-data packets
0x080   CNT_REALIGN      RO     0x00000000 alignments lost
0x084   CNT_MARKER_ERR   RO     0x00000000 failed marker checks
======= ================ ====== ========== ==================================

The four registers of a lane counter group are 4 bytes apart, lane 0 at
the lowest address.

2.1 CTRL
--------

ENABLE (bit 0) enables the receiver. While it is 0 the link stays in
SLEEP whatever sb_wake does. Clearing it ends the stream at a block
boundary, as a falling sb_wake does.

2.2 PANEL
---------

WIDTH and HEIGHT are the panel size in columns and lines, used by the
rectangle check of section 3.3. They may be changed at any time. A
rectangle is checked against the values in force in the core cycle in
which its packet is decoded.

2.3 LOCK
--------

LOCK_COUNT (bits 3:0) is the number of valid sync headers in a row at one
offset that locks a lane. A value below 2 is taken as 2. Each lane samples
the field while it is held in flush (Pasubio-RX specification, section 4.2), so a new value
takes effect at the next wake or realignment. It should be changed only
while ENABLE is 0.

2.4 STATUS
----------

The STATUS bits are given in the table below.

====== ============ ==========================================================
Bits   Name         Meaning
====== ============ ==========================================================
3:0    LOCKED       lane N is locked (bit N)
5:4    STATE        deskew state: 0 SLEEP, 1 SEARCH, 2 ALIGN, 3 ALIGNED
6      LINK_UP      the same as sb_link_up
====== ============ ==========================================================

Lane N locks at the second lane_clkN edge after the edge that samples the
word completing the lock, which is the word holding bit 134 of the search
block that finds it (Pasubio-RX specification, section 3.1). It loses its
lock on header errors at the second lane_clkN edge after the edge that
samples the word holding the last bit of the fourth block in a row with a
header error. A flush clears the lock at the lane edge at which it clears
the write pointer, and a lane reset at the first edge at which it acts
(that document, section 5.6). Bit N of LOCKED follows at the third core_clk
edge after the lane edge at which the lock changes, two to three core
cycles after it. While the core takes lane N as in reset (section 1.4),
bit N reads 0, also before lane_clkN has first run, so a lane reset clears
it at the third core_clk edge after the lane edge that asserts the reset.

sb_link_up and STATUS.LINK_UP show the ALIGNED state as the ctl_clk edges
sample it. A lane, control or core reset that meets the end of an alignment
can end the stay in ALIGNED after one core cycle, which then shows there for
one ctl_clk cycle or not at all. After a lane or control reset,
INT_STATUS.LINK_UP is still set, and a stay that a lane reset ends is a loss
of alignment as any other (LINK_DOWN and CNT_REALIGN). A core reset that
acts one core cycle after the link enters ALIGNED clears INT_STATUS at that
edge, so the stay leaves no LINK_UP event.

2.5 INT_STATUS and INT_ENABLE
-----------------------------

Each INT_STATUS bit is set by its event and stays set until software
writes 1 to it. sb_irq is the OR of the bits of INT_STATUS AND INT_ENABLE,
registered on ctl_clk, and takes a change of either register at the first
ctl_clk edge after it. The table gives the events.

==== ================ ========================================================
Bit  Name             Set when
==== ================ ========================================================
0    LINK_UP          the link enters ALIGNED
1    LINK_DOWN        the link leaves ALIGNED for any reason but SLEEP
2    OVERFLOW         a lane FIFO write is dropped
3    HDR_ERR          a lane receives a block with an invalid sync header
4    RECT_REJECT      a rectangle fails the check
5    DESC_DROP        a descriptor finds the queue full
6    LINE_ERR         a line length error is found
7    MARKER_ERR       a marker check fails in ALIGNED
==== ================ ========================================================

2.6 Counters
------------

Every counter is 16 bits wide, read in bits 15:0, and stops at 0xFFFF.
Writing 1 to bit K of CNT_CLEAR clears counter K, where K numbers the
counters in address order from 0 (CNT_HDR_ERR0) to 17 (CNT_MARKER_ERR).
CNT_CLEAR reads as 0. All counters are also cleared by a core reset.

3 Behaviour where requests meet
===============================

3.1 AXI read and write
----------------------

The slave serves one access at a time. A write needs both its address and
its data, in any order or in the same cycle. It takes effect at the ctl_clk
edge that launches axi_bvalid, one ctl_clk cycle after the edge that accepts
the later of the two, or later while a read response is still waiting to
be taken. When a read address and a
complete write are both pending in the same cycle, the read is served
first and returns the value from before the write, and the write follows.
A new access is accepted only after the response of the previous one has
been taken.

3.2 Counters and interrupt status
---------------------------------

A counter clear and an event of that counter in the same core cycle leave
the counter at 1: the clear acts first and the event is counted. An
INT_STATUS write of 1 and a new event of that bit in the same cycle leave
the bit set. A clear reaches the core domain in the core cycle after the
ctl_clk edge at which the write takes effect (section 3.1). A read samples
the register that it addresses, STATUS, INT_STATUS, QUEUE_LEVEL and the
counters included, at the ctl_clk edge that accepts the read address.

Lane events (header errors, overflows, dropped passes) reach the core
domain through toggle synchronizers and are counted at the third core_clk
edge after the lane clock edge of the event, two to three core cycles
after it. While either side of such a synchronizer is in reset, and for two
core cycles after, events are not counted, so that a reset never counts as
an event. A lane whose reset port is held low counts as in reset from the
end of a core reset until its own reset has ended, also before its clock
has run. Which events are counted around each reset, and the rule for an
event in flight when a reset ends, are given in the Pasubio-RX
specification, section 5.5.

3.3 Rectangle check and descriptor queue
----------------------------------------

A rectangle is accepted when width and height are not zero, x + width is
at most WIDTH and y + height is at most HEIGHT, with the sums taken
without overflow. An accepted rectangle is queued as a descriptor. The
queue holds up to 256 descriptors, counting those already offered at
desc_data. A descriptor that arrives while 256 are held is dropped,
counted in CNT_DESC_DROP and sets DESC_DROP.

The queue memory has one port. An enqueue takes the port in the cycle it
arrives, and a read that refills the output registers waits for the next
free cycle. Descriptors leave in the order in which they were queued.
When the queue is empty, a new descriptor is offered at desc_data at most
three core cycles after its packet is decoded.

3.4 Lane FIFO
-------------

A lane FIFO holds 64 blocks. A write that finds the FIFO full, as seen
through the synchronized read pointer, is dropped, counted in the lane's
CNT_OVERFLOW, sets OVERFLOW, and makes the link realign (Pasubio-RX specification, section 6).

3.5 Marker load and reads
-------------------------

The read pointers of all four lanes are loaded in one core cycle when the
link enters ALIGNED. No block is read in that cycle or the next, because
the test for a waiting block is registered. The first read of the aligned
stream is issued on lane 0, two core cycles after the load at the
earliest, and later when lane 0's start block has not yet arrived.
