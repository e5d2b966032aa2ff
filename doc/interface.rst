.. ============================================================================
.. interface.rst: ports, registers, formats and ordering rules
.. ============================================================================

=====================================
Moat-Egret interface specification
=====================================

Moat-Egret filters normalized market-data events against the subscriptions of
one 25GbE feed. Each event is tested against up to 2,048 subscriptions held in
four match slices, and one 64-bit descriptor per event with at least one match
is sent to the host DMA, naming the queues that want the event. This document
gives everything that is seen at the ports and registers, fully enough to
verify the engine from it.

1 Ports
=======

1.1 Top-level ports
-------------------

The top level ``moat_egret`` has the following ports. All signals are active
high unless the name ends in ``_n``.

======================  =====  ======  ============  =========================================
Port                    Dir    Width   Clock         Function
======================  =====  ======  ============  =========================================
``core_clk``            in     1                     core clock, 1.0625 GHz (941 ps)
``fabric_clk``          in     1                     AHB clock, 400 MHz, asynchronous to core
``core_rst_n``          in     1       async         core domain reset
``fabric_rst_n``        in     1       async         fabric domain reset
``evt_valid``           in     1       core_clk      event beat valid
``evt_ready``           out    1       core_clk      event beat accepted when both are high
``evt_data``            in     256     core_clk      eight 32-bit fields
``desc_valid``          out    1       core_clk      descriptor valid
``desc_ready``          in     1       core_clk      descriptor accepted when both are high
``desc_data``           out    64      core_clk      descriptor
``ahb_hsel``            in     1       fabric_clk    AHB-Lite slave select
``ahb_haddr``           in     12      fabric_clk    byte address
``ahb_htrans``          in     2       fabric_clk    transfer type
``ahb_hwrite``          in     1       fabric_clk    write
``ahb_hsize``           in     3       fabric_clk    transfer size, only word (2) is accepted
``ahb_hburst``          in     3       fabric_clk    ignored
``ahb_hprot``           in     4       fabric_clk    ignored
``ahb_hmastlock``       in     1       fabric_clk    ignored
``ahb_hwdata``          in     32      fabric_clk    write data
``ahb_hready``          in     1       fabric_clk    bus ready
``ahb_hreadyout``       out    1       fabric_clk    slave ready
``ahb_hresp``           out    1       fabric_clk    0 OKAY, 1 ERROR
``ahb_hrdata``          out    32      fabric_clk    read data
``scan_en``             in     1       static        scan shift enable, also clock-gate test enable
``test_mode``           in     1       static        test mode
``scan_in``             in     24      core/fabric   scan chain inputs
``scan_out``            out    24      core/fabric   scan chain outputs, 0 while ``test_mode`` is 0
======================  =====  ======  ============  =========================================

Event field k is ``evt_data[32k+31:32k]`` (k = 0 to 7). Every handshake follows
the valid/ready rule: a beat is transferred on a rising ``core_clk`` edge at
which valid and ready are both high, valid is never withdrawn before the
transfer, and the data is held with it.

2 Clocks and resets
===================

``core_clk`` and ``fabric_clk`` are asynchronous. ``fabric_clk`` may stop while
no AHB access is in progress. Each reset pin is asserted and released
asynchronously. Inside, each reset passes through a two-flop synchronizer in its
own domain, so every flop sees reset on an edge of its own clock. With
``test_mode`` high the synchronizers are bypassed.

The minimum reset lengths below cover both synchronizers, the partitions' reset
registers and the clock crossing's handshake.

==================  ============================================  ======================================
Reset               Minimum low time                              Held inactive while in reset
==================  ============================================  ======================================
``core_rst_n``      16 ``core_clk`` cycles and 4 ``fabric_clk``   ``evt_ready`` = 0, ``desc_valid`` = 0
                    cycles
``fabric_rst_n``    8 ``fabric_clk`` cycles and 8 ``core_clk``    no AHB transfer is performed
                    cycles
==================  ============================================  ======================================

2.1 Core reset
--------------

A core reset clears the event FIFO, every event and match in flight, the
descriptor queue, the event sequence number, the queue counts and the
broadcast count. A table write still in the core's holding register is lost
with a core reset, and COMMIT_BUSY falls. Events accepted before the
synchronized reset took effect are lost, and no beat is accepted while it is
active. After the reset ends, the engine clears every predicate word (op 0),
every counter word (target 0, count 0) and every bitmap word (no queue) by
hardware, and the core polls delivery's status over the register bus until the
bitmap clear is done. Only then does ``evt_ready`` rise and STATUS.READY become
1, at most 280 ``core_clk`` cycles after the last edge of the synchronized reset
(the second edge after ``core_rst_n`` rises). The time is exactly 271 cycles when
no delivery register is read over AHB during the clear. Such a read takes the
register bus for 9 cycles ahead of the poll and can delay the end by one such
turn. STATUS.READY is set in the core one cycle before ``evt_ready`` rises and
reaches the fabric with the delay of section 5.1. Table commits before READY
end with ERROR.

The synchronized core reset is active from the third ``core_clk`` edge after
``core_rst_n`` falls to the second edge after it rises. ``evt_ready`` and
``desc_valid`` are low at every edge in that span, so no beat is transferred on
an edge at which the logic behind the port is in reset. A beat or descriptor can
still be transferred on the first two edges after ``core_rst_n`` falls, and such
a descriptor is complete. A descriptor still waiting in the engine when the
synchronized reset begins is lost.

A core reset alone leaves the fabric side working. An AHB access that needs the
core while the core is in reset, or that a core reset interrupts before the
core side has acknowledged it, ends with ERROR. Once the fabric side sees the
core out of reset, core register reads answer OKAY with their cleared values,
also during the clear. A request that the core side has already acknowledged
completes with the data held for it. The staged table entry (TABLE_ADDR and
DATA) is kept.

2.2 Fabric reset
----------------

A fabric reset clears the AHB slave's state but not the staging registers, which
have no reset. The core side is not reset. A commit or read that the core side
has already seen completes in the core domain with the data held for it, so a
table entry is never written with partial or cleared data. After its own reset,
each side waits until the other side's handshake signal is idle before it starts
a new transfer.

The synchronized fabric reset is active from the third ``fabric_clk`` edge
after ``fabric_rst_n`` falls to the second edge after it rises. While it is
active, ``ahb_hreadyout`` is high with an OKAY response when there is no access.
Any access that is accepted in that time (``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` high, for example in the first cycles after ``fabric_rst_n``
rises) is answered with the two-cycle ERROR response and has no effect. An
access that the synchronized fabric reset cuts in its data phase is lost,
whatever its response.

3 Events and descriptors
========================

3.1 Event input
---------------

The engine accepts one event per ``core_clk`` cycle while ``evt_ready`` is high
and holds up to 64 events in its FIFO. ``evt_ready`` is driven from a register
and falls early enough that no beat is lost. The sustained rate is one event per
64 cycles (16.6 M events/s) under the conditions of section 7.

3.2 Descriptor output
---------------------

For every event whose merged queue bitmap is not zero, exactly one descriptor is
sent, in event order. Events without a match produce no descriptor, but still
take a sequence number.

============  ======  =====================================================
Bits          Field   Meaning
============  ======  =====================================================
[63:48]       seq     event sequence number, 0 for the first event accepted after core reset, wraps at 65,536
[47:32]       count   number of subscriptions that matched the event
[31:0]        queues  bit q set: the event goes to host queue q
============  ======  =====================================================

``desc_valid`` stays high until ``desc_ready`` takes the beat. While
``desc_ready`` is low, events wait inside the engine and then in the FIFO, and
``evt_ready`` falls. Nothing is dropped.

4 Tables and matching
=====================

4.1 Subscriptions and predicates
--------------------------------

Each slice s (0 to 3) holds 128 x LANES predicates (384 with LANES = 3) and up
to 512 subscriptions with local numbers 0 to 511. The global subscription number
is ``{s[1:0], local[8:0]}``. Predicates are stored two to a 256-bit word, in
LANES tables of 64 words. Predicate 0 of a word is bits [127:0] and predicate 1
is bits [255:128]. The format of one predicate is given below.

==========  ============  ======================================================
Bits        Field         Meaning
==========  ============  ======================================================
[31:0]      lower         lower bound, or the value for equality (unsigned)
[63:32]     upper         upper bound (unsigned)
[66:64]     field         event field compared (0 to 7)
[69:67]     op            0 disabled, 1 equality, 2 range, 3 to 7 reserved
[78:70]     subscription  owning local subscription
[127:79]    reserved      write 0, ignored
==========  ============  ======================================================

A predicate hits an event when its op is 1 and the selected field equals
``lower``, or its op is 2 and ``lower <= field <= upper``. Ops 0 and 3 to 7 never
hit. Op 3 is reserved for masked equality, which will hit when
``(field AND upper) == lower``, with ``lower`` not masked, so a value with a bit
set outside the mask can never hit.

4.2 Counters
------------

Each subscription has a clause target t (0 to 15). For each event, every hit of
one of the subscription's predicates adds one to its count, which starts at 0
for every event and saturates at 15. The subscription matches the event exactly
once, on the hit that makes the count equal to t. Target 0 disables the
subscription. With t = 15, a 16th hit gives no second match. Counts never carry
from one event to the next.

Counters are stored four to a 64-bit word in two banks per slice. The bank is
``local[0]``, the word is ``local[8:3]`` and the counter is ``local[2:1]``. The
format of counter k is given below. Only the target is written by the host.

==============  ======  ==========================================
Bits            Field   Meaning
==============  ======  ==========================================
[16k+15:16k+8]  epoch   event number, modulo 256, of the count
[16k+7:16k+4]   count   hits counted in that event
[16k+3:16k]     target  clause target
==============  ======  ==========================================

4.3 Queue bitmaps
-----------------

Each global subscription has a 32-bit queue bitmap. Bitmaps of slices 0 and 1
are in bitmap table 0 and those of slices 2 and 3 in table 1. The 128-bit word
address within a table is ``{s[0], local[8:2]}`` (0 to 255), and the bitmap of
the subscription is word bits [32j+31:32j] with j = ``local[1:0]``. A bitmap
write replaces a whole word, that is the bitmaps of four subscriptions.

4.4 Descriptor contents
-----------------------

For event N, the descriptor's queue field is the OR of the bitmaps of every
subscription that matched N in any slice, and its count field is the number of
those subscriptions.

5 Host registers
================

5.1 AHB-Lite slave
------------------

The AHB-Lite slave decodes the low 12 bits of the address. Only word transfers
are supported. A transfer with ``ahb_hsize`` other than 2 gets the two-cycle
ERROR response. ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are ignored,
and bursts are taken as single transfers. The register map is given below.

==============  =================  ======  ===========  ====================================================
Address         Name               Access  Domain       Meaning
==============  =================  ======  ===========  ====================================================
0x000           STATUS             R       fabric       bit 0 COMMIT_BUSY, bit 1 READY
0x004           TABLE_ADDR         RW      fabric       staged table and address (below), no reset
0x008           COMMIT             W       core         commits the staged entry, data ignored
0x00C           WRITE_POINT        R       core         [15:0] first event sequence number of the last write to leave the holding register
0x020 - 0x03C   DATA0 - DATA7      RW      fabric       staged data, no reset
0x100 - 0x17C   QUEUE_COUNT0 - 31  R       core         descriptors sent with queue bit q set, wraps
0x180           DESC_COUNT         R       core         descriptors sent, wraps
0x184           DELIVERY_STATUS    R       core         bit 0 BITMAP_BUSY, bit 1 CLEAR_DONE, [31:16] sequence number of the next event that delivery merges
==============  =================  ======  ===========  ====================================================

Other addresses read as 0 and ignore writes, with OKAY. Register bits that are
not listed read as 0, and writes to them are ignored. Writes to read-only
registers are ignored with OKAY. Reads of write-only COMMIT return 0.
QUEUE_COUNT0 to 31 and DESC_COUNT count a descriptor when ``desc_ready`` takes
it.

STATUS.COMMIT_BUSY is 1 while the core's holding register holds an entry. It
falls when the entry leaves the holding register, with its write point fixed. A
bitmap word is written into delivery's table later, while
DELIVERY_STATUS.BITMAP_BUSY is 1. STATUS.READY is 1 when the core is out of
reset and its clear has finished. Both are synchronized into the fabric domain
and can be up to 4 ``fabric_clk`` cycles late. A STATUS read after COMMIT has
completed shows COMMIT_BUSY = 1 until that entry leaves the holding register.

5.2 Table entries
-----------------

TABLE_ADDR and DATA0 to DATA7 have no reset, so they read as undefined until
they are first written after power-up. TABLE_ADDR selects the table and the
address of the staged entry as follows.

==========  ========  ===================================================
Bits        Field     Meaning
==========  ========  ===================================================
[17:16]     table     0 predicate word, 1 counter target, 2 bitmap word, 3 reserved (commit gets ERROR)
[13:12]     slice     slice for predicate and target writes
[8:0]       address   predicate: lane [8:6] and word [5:0]; target: local subscription; bitmap: table [8] and word [7:0]
==========  ========  ===================================================

The data of a predicate word is DATA0 to DATA7, with DATAk holding word bits
[32k+31:32k]. A target write takes DATA0[3:0]. A bitmap word is DATA0 to DATA3,
with DATAj holding the bitmap of subscription j of the word. A commit of a
predicate word whose lane field is LANES or above, or of table code 3, ends with
ERROR and changes nothing.

To write an entry, the host writes TABLE_ADDR and DATA, then COMMIT. A commit
gets ERROR, and changes nothing, when the holding register is full
(COMMIT_BUSY), before READY, or while the core is in reset. Otherwise the entry
is taken into the holding register, COMMIT completes with OKAY, and
STATUS.COMMIT_BUSY stays 1 until the entry leaves the holding register. The
staged registers may be rewritten as soon as COMMIT has completed.

5.3 Ordering of table writes with events
----------------------------------------

A table write applies to every event broadcast to the slices after it and to
none broadcast before it, in every slice and in delivery alike. Its place in the
event stream is given by WRITE_POINT, which the host can read once COMMIT_BUSY
is 0: the write applies to the events with sequence numbers WRITE_POINT and
above. Events accepted on ``evt_data`` after COMMIT has completed are always
at or above the write point. For an event that was in the FIFO when COMMIT completed,
the order is free.

A counter-target write also sets to 0 the counts of the four counters of its
word, which only affects events already finished, because the write is applied
after every hit of earlier events and before any hit of later ones.

5.4 Wait states
---------------

Every access ends within a bounded number of wait states, because the core side
never waits on broadcast credits, descriptor back-pressure or a pending bitmap
write before it acknowledges. Registers served in the fabric domain (STATUS,
TABLE_ADDR, DATA) take no wait state. An access that crosses to the core takes at
most 20 ``fabric_clk`` wait states. The bound is reached by a delivery count read
that follows a fabric reset which cut a read short, and it assumes one lost
synchronizer cycle on each side of the crossing. Both clocks may run slower than
rated, at any ratio. The wait states of this section hold at the rated periods.

The number of cycles of the data phase, derived from the design, is given below
for each kind of access. Each figure is the most that the access takes at the
rated clocks. An ERROR response takes two cycles of its own.

==============================================================  ===============
Access                                                          Data phase
==============================================================  ===============
STATUS, TABLE_ADDR, DATA, unmapped address                      1
``ahb_hsize`` not word, core seen in reset, fabric reset        2 (ERROR)
COMMIT or WRITE_POINT, crossing idle                            6
delivery register read, crossing idle                           12
core access right after another core access                     16
first core access after a fabric reset cut a delivery read      18
==============================================================  ===============

6 Ordering and shared resources
================================

The following table gives the outcome wherever two requests can meet on one
address or resource.

============================================  =======================================================================
Case                                          Outcome
============================================  =======================================================================
Table write and events in the FIFO            order free for events in the FIFO at COMMIT completion, then fixed by WRITE_POINT
Two table writes                              applied in commit order (one at a time, COMMIT_BUSY)
Predicate write and a sweep                   the write takes one SRAM cycle between two sweeps
Target write and hits of one word             every hit of earlier events first, then the write, then hits of later events
Two hits of one counter in one event          both counted, in sweep order (word, then lane, then predicate 0 before 1)
Hits of events N and N+1 on one counter       every hit of N before any of N+1
Bitmap write and lookups                      every lookup of events below the write point uses the old word, all later ones the new word
Matches of events N and N+1                   every match of N from both banks and all slices is merged into N's descriptor, none of N+1
Count read and descriptor counting            a read returns a count that includes a whole number of descriptors
Commit and count read at the AHB port         one at a time (AHB-Lite has one outstanding transfer)
Core reset and a crossing request             ERROR, unless the core side acknowledged before the reset
Fabric reset and a crossing request           the core completes what it has seen, the AHB transfer is lost with the fabric reset
============================================  =======================================================================

7 Throughput and latency
========================

The sustained rate is one event per 64 ``core_clk`` cycles when each counter
bank receives at most 64 hits per event, each slice makes at most 32 matches per
event, no table write is waiting in the core's holding register, and
``desc_ready`` is high. While an entry waits there, events accepted after its
COMMIT are held in the FIFO until it leaves, and ``evt_ready`` can fall. A
predicate write adds one cycle between two sweeps of its slice, and a
counter-target write adds four. A bank that receives more than 64 hits in an
event, or a slice with more than 32 matches, slows the engine by back-pressure,
and nothing is dropped. One bank that receives all 128 hits of a slice takes
128 cycles per event.

A slice sends the last match and the end marker of an event at most 73 cycles
after the event reaches its input register, when the slice is idle and no
counter bank receives more than one hit per cycle.
