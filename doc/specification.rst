.. ============================================================================
.. specification.rst: design specification, floorplan and clocking
.. ============================================================================

==================================
Moat-Egret design specification
==================================

Moat-Egret is the content-based subscription filter of one engine of a
market-data distribution NIC. It receives normalized events of eight 32-bit
fields on the west edge, tests each event against up to 512 predicates in each
of four match slices, counts the clauses of every subscription, maps the
matching subscriptions to host queues in the delivery partition, and sends one
64-bit descriptor per event east to the host DMA. An AHB-Lite slave on the
fabric clock loads the tables and reads the delivery counts. The engine is
built in ASAP7 at 1.0625 GHz, as a top level with two hardened partitions:
``match_slice`` (placed four times) and ``delivery``.

What is seen at the ports and registers is specified in doc/interface.rst. This
document gives the structure, the partition interfaces, the derived sizes and
margins, the floorplan, the clocking and the test structure.

1 Data flow
===========

An event moves from west to east through six steps.

1. The event FIFO in the west strip (four 64x64 register files side by side, 64
   entries of 256 bits) accepts one beat per cycle while ``evt_ready`` is high.
2. The broadcast source reads the FIFO head and sends the event to all four
   slices at once, through a register in the west strip and a tap register next
   to each slice. Table writes from the host bridge are sent on the same bus to
   one slice. Flow control is by credits, kept apart for events and writes.
3. In each slice, the sweep controller reads words 0 to 63 of every lane's
   predicate SRAM in 64 consecutive cycles. Each lane tests both predicates of
   the word against the event held for the sweep.
4. Hits go to two counter banks, selected by bit 0 of the subscription. Each
   bank has one hit queue, written in sweep order, and a read-modify-write
   pipeline on a 64x64 register file of four 16-bit counters per word.
5. Matches leave the slice in event order, with an end marker after the last
   match of each event.
6. Delivery looks up the queue bitmap of each match (slices 0 and 1 in bitmap
   SRAM 0, slices 2 and 3 in SRAM 1), merges the bitmaps of one event, sends a
   descriptor when the result is not zero, and counts descriptors per queue.

The SRAMs of the design are listed below. All are reached through wrappers in
``rtl/common`` and simulated with the project's own models in ``models/``.

=====================  ======  ===========  ============================================
Macro                  Count   Partition    Use
=====================  ======  ===========  ============================================
fakeregfile_64x64      4       top          event FIFO, 64 bits of each entry each
fakeram7_64x256        12      match_slice  predicate tables, one per lane (LANES = 3)
fakeregfile_64x64      8       match_slice  counter banks, two per slice
fakeram_256x128        2       delivery     queue bitmap tables
=====================  ======  ===========  ============================================

2 Units
=======

2.1 Event FIFO and broadcast
----------------------------

``evt_data`` is registered at the west pins and written into the FIFO in the
next cycle. ``evt_ready`` is the AND of the ready register and the flop of the
core reset synchronizer, so it comes from registers and is low from the first
edge of the synchronized reset. The ready register is cleared by the
synchronized reset and stays low until the top's reset register has released
and the tables are clear. After that it is high while the entries
written, the beat in the pin register and a beat accepted in this cycle leave
room in the 64 entries, so every entry is used and no beat is lost.

The broadcast source sends an event when the FIFO is not empty, it holds an
event credit from every slice, and the host bridge does not hold the broadcast
for a bitmap write. While the host bridge's holding register contains a table
entry, only the events ahead of that entry are sent. Their number is the fill
of the FIFO and its pin register in the cycle in which the holding register
takes the entry, less one if an event is sent in that cycle. Each event sent
lowers it, and later events wait in the FIFO until the entry leaves the holding
register. Every event accepted after COMMIT completes is therefore at or above
the write point, and ``evt_ready`` can fall while a write waits. A table write
is sent to one slice when that slice's write credit is free, in a cycle without
an event, because an event wins a tie with a waiting write. The broadcast count
(16 bits) counts the events sent since core reset and is the event sequence
number in delivery as well.

2.2 Match slice
---------------

The slice registers every functional input and output at its pins. It holds two
events (the one being swept and the next) and one table write, and returns an
event or write credit when an entry frees. The slice's position in the event
stream orders the write: the write applies to every event that arrived after it
and to none before.

The sweep controller reads one word of every lane per cycle. The read data is
registered, and both predicates of each lane are compared in the next cycle.
The comparator has three parts that are kept apart: the field select, the
equality path (``field == lower``), and the range path
(``lower <= field <= upper``), and a small op decode chooses the result. The
hits of one cycle (up to 2 x LANES) are registered and presented to the banks
in the order lane 0 predicate 0, lane 0 predicate 1, lane 1 predicate 0, and so
on.

Each bank's hit queue takes every hit of its bank in one cycle, in that order,
and gives one entry per cycle to the counter pipeline. Its entries are hits,
end-of-event markers and counter-target writes. The sweep controller starts a
word only while both queues have room for every hit that can still be in
flight, so nothing is ever dropped.

The counter pipeline reads the counter word in the first cycle and writes it
back in the second. The word written at the end of one cycle is forwarded to a
read of the same word in the next, so a hit always sees the newest count. A hit
writes the epoch and count fields of all four counters of its word through the
write mask and never a target. The hit counter gets the current epoch and its
count plus one (saturating at 15), and every other counter with a stale epoch
gets count 0. A target write sets one target and the four counts to 0. A 2-bit
age register per word counts the 128-event halves of the epoch range since the
word was last written, and a word whose age has reached 2 reads as all counts 0.
A stale count therefore never meets a reused epoch, and no bank cycle is spent
on scrubbing.

The match order unit sends every match of event N from both banks, then N's end
marker, then anything of N+1. It sends a beat only while it holds a match credit
from delivery.

2.3 Delivery
------------

Delivery registers every functional input and output at its pins. Each slice's
matches go into a queue of sixteen entries, and one credit returns per freed
entry. Seven further credits are returned once the table clear after reset has
ended, so a slice holds up to fifteen. Fifteen credits cover the round trip
through the top's relays, and a bank can complete matches in consecutive
cycles without waiting for one. Slices 0 and 1 share bitmap SRAM 0 and slices 2 and 3 share SRAM 1, and
each SRAM does one lookup per cycle. When both slices of a pair have a match
waiting, the SRAM serves them in turn, so neither waits for more than one
lookup of the other. The merge unit ORs the bitmaps of all
matches of one event and counts them. When the end markers of all four slices
have arrived, it sends a descriptor if the bitmap is not zero and adds one to the
count of every queue whose bit is set.

A bitmap write arrives over the register bus as four data words and a commit
with the word address and the stamp, the sequence number of the first event it
applies to. Delivery holds one pending write and applies it in the SRAM cycle
after it has merged event stamp - 1 and before the first lookup of event stamp.

2.4 Host bridge
---------------

The AHB-Lite slave on ``fabric_clk`` holds the staging registers (TABLE_ADDR and
DATA0 to DATA7). A commit or a read of a core register crosses into the core
domain by a four-phase request and acknowledge handshake, with the staged data
held stable in the fabric domain until the acknowledge. The core side takes the
entry into a holding register and acknowledges at once, and a read's data is
held in the core domain until the request falls. The holding register takes
one entry at a time and drives STATUS.COMMIT_BUSY. A predicate or target write
leaves it when the broadcast source sends the write to its slice, and the
broadcast count at that point is the write point. For a bitmap write, the core
side first reads delivery's status until its bitmap buffer is free, then holds
event broadcast, takes the broadcast count as the stamp, sends the write over the
register bus and releases the broadcast. The bitmap entry leaves the holding
register when delivery has taken the commit, with the stamp as its write point.
Count reads are never queued behind a bitmap write, because a write is sent only
when delivery can take it at once.

3 Partition interfaces
======================

Both partitions register every functional input and output at the pin, and the
top drives and captures them from registers placed next to the pins. One set of
slice constraints therefore holds in all four placements. ``scan_en`` and
``test_mode`` are not registered and reach every partition from the south pins.

``desc_ready`` is the one functional input that is used without a pin register.
The descriptor port is delivery's own, wired to the top's east pins (with
``desc_valid`` gated by the core reset synchronizer's flop),
and a registered ready would let ``desc_valid`` stay high for one cycle after a
transfer and send the descriptor twice. ``desc_ready`` drives about three gate
levels to the descriptor register's enable, within the 396 ps that delivery's
descriptor budget leaves inside (section 3.4).

3.1 Broadcast bus
-----------------

The broadcast bus runs from the top to each slice. Its signals are listed
below.

========================  =====  ======  ==================================================
Port                      Dir    Width   Meaning
========================  =====  ======  ==================================================
``bcast_valid``           in     1       a beat is present
``bcast_kind``            in     1       0 event, 1 table write
``bcast_addr``            in     10      write: [9] 0 predicate, 1 target; predicate: lane [8:6], word [5:0]; target: local subscription [8:0]
``bcast_data``            in     256     event fields, predicate word, or target in [3:0]
``bcast_event_credit``    out    1       one pulse per freed event entry
``bcast_write_credit``    out    1       one pulse per applied table write
========================  =====  ======  ==================================================

After a core reset the top holds no credit. Each slice clears its tables and then
gives two event credits and one write credit.

3.2 Match port
--------------

Each slice sends matches to delivery on the port below. The slice starts with
eight credits, and delivery returns seven more when its table clear ends.

========================  =====  ======  ==================================================
Port                      Dir    Width   Meaning
========================  =====  ======  ==================================================
``match_valid``           out    1       a beat is present
``match_end``             out    1       the beat is the end marker of the slice's current event
``match_sub``             out    9       local subscription of a match, 0 with an end marker
``match_credit``          in     1       one pulse per freed entry of delivery's queue
========================  =====  ======  ==================================================

Delivery takes the four slices' ports as ``match_valid[3:0]``,
``match_end[3:0]``, ``match_sub[35:0]`` (slice s in bits [9s+8:9s]) and
``match_credit[3:0]``.

3.3 Register bus
----------------

The host bridge reaches delivery's bitmap table and counters over the core-clock
register bus ``cfg_``. A request (``cfg_valid``, ``cfg_write``, ``cfg_addr[11:0]``,
``cfg_wdata[31:0]``) is held until ``cfg_ready`` pulses. A read is answered
later by ``cfg_rvalid`` with ``cfg_rdata[31:0]``. The bridge sends one request
at a time. Delivery's registers are listed below by word address.

===============  ================  ======  =====================================================
Address          Name              Access  Meaning
===============  ================  ======  =====================================================
0x000 - 0x01F    QUEUE_COUNT[q]    R       descriptors sent with queue bit q set
0x020            STATUS            R       bit 0 BITMAP_BUSY, bit 1 CLEAR_DONE, [31:16] next event sequence number
0x021            DESC_COUNT        R       descriptors sent
0x030 - 0x033    BITMAP_DATA0 - 3  W       staged 128-bit word, DATA0 = bits [31:0]
0x034            BITMAP_COMMIT     W       [8:0] word address, [8] selects the SRAM, [31:16] stamp
===============  ================  ======  =====================================================

Other addresses read as 0 and ignore writes. Reads of BITMAP_DATA0 to 3 and
BITMAP_COMMIT return 0, and a read of BITMAP_COMMIT commits nothing. Every read
is answered within 32 cycles, and a count read includes every descriptor sent
before the request and none sent after the answer.

A commit whose stamp lies 1 to 32,768 events behind the next event sequence
number (modulo 65,536) is applied at once and affects every later event. A
stamp 0 to 32,767 events ahead is applied once delivery has merged every event
before it, so a stamp equal to the next event sequence number is applied at
once. BITMAP_BUSY falls within 64 cycles of that. A commit made while the tables are
cleared after reset waits for the clear and is applied after it, and matches
that arrive during the clear are looked up in the cleared words once it ends.
No queue entry is taken before the clear ends, end markers included, so
``match_credit`` stays low for the 256 cycles of the clear.

Delivery registers ``core_rst_n`` once at its pin. ``desc_valid``,
``cfg_ready``, ``cfg_rvalid`` and ``match_credit`` are low from the second
``core_clk`` edge after the pin falls until the second edge after it rises,
and inputs are taken from that second edge on. A descriptor taken at the first
two edges after the fall is complete.

3.4 Port budgets
----------------

Every functional port of a partition is registered at its pin, and the top's
register for it is placed next to the pin, so one set of partition constraints
holds in every placement. The 941 ps period is shared as below, counting from
the mean clock arrival at the registers.

==================================  ==============  ==============  ==================================
Ports                               Outside (ps)    Inside (ps)     Reason
==================================  ==============  ==============  ==================================
slice and delivery, functional      660             281             the top's register, rail wire and repeaters outside, a pin buffer inside
delivery ``desc_*``                 545             396             the top's 470 ps east budget, 30 ps of wire to the east pins and 45 ps for the derates of the top's tree
every port in ``shift``             2,500           7,500           10 ns shift clock
==================================  ==============  ==============  ==================================

Minimum delays are 0 ps, except at delivery's ``desc_*`` ports, where they
are -45 ps. Delivery's budgets count from its own registers, about 300 ps
from its clock pin, while the macro's count from the neighbours' edge at
595 ps. Flat, the 5% derates put the reference's late edge 29.75 ps later
and delivery's registers' early edge 14.75 ps earlier (5% of the top's
295 ps of tree above them), so delivery's descriptor paths take those 45 ps
of setup and of hold themselves, and no hold delay is added on the top's
``desc_ready`` wire, which every descriptor register shares.

In the functional mode, paths between ``core_clk`` and ``fabric_clk`` are
bounded by a maximum delay of 941 ps with no hold check, because every such
path ends in a two-flop synchronizer or on data held stable by the handshake.
The reset pins enter through their synchronizers and take the 375 ps budget of
the top's other south pins. In ``shift`` both clocks come from the tester's one
scan clock, so paths between them are timed as synchronous at 10 ns.

4 Sizes and margins
===================

4.1 Latency
-----------

The slice latency is counted from the cycle in which the slice's input register
holds the event to the cycle in which the end marker leaves its output register.
It is at most 73 cycles when the slice is idle, no bank receives more than one
hit per cycle, and no match waits for the output port behind another match
except the two that the last word can give (one per bank). The planned
allocation below leaves two cycles in reserve.

==============================================  ======
Step                                            Cycles
==============================================  ======
Input register to sweep start                   1
Sweep of 64 words                               64
SRAM read data registered                       1
Compare and hit register                        1
Hit queue                                       1
Counter read                                    1
Increment, write-back and match decision        1
Match output register                           1
Reserve                                         2
Total                                           73
==============================================  ======

The built slice reads word 63 in cycle 64 and presents its hits and the end of
the sweep to the banks in cycle 67. The end marker leaves in cycle 71 when the
last word gives no match, 72 with one match and 73 with a match in each bank, so
the reserve is used by the match decision and the queue behind the output port.

4.2 Hit queue depth
-------------------

Each bank drains one entry per cycle, and a word cycle can give a bank up to
2 x LANES = 6 hits. The worst case for the queue is an event A whose 64 bank
hits all fall in its last words, followed by an event B whose 64 hits fall in
its first words. The bank then takes 128 hits in 22 word cycles while 21 drain,
so the queue peaks at 107 entries. Any window that spans two events holds at
most 128 hits of a bank in at least 22 cycles, so 107 bounds every pattern with
at most 64 hits per bank per event. The sweep controller must also be able to
stop with every hit in flight still accepted: HIT_LOOKAHEAD = 4 word cycles of 6
hits, plus one end marker and one target write, add 26 entries. The queue needs
133 entries and has 156 (six interleaved sub-queues of 26 rows, one per hit
position of a word cycle). ``sweep_go`` is high while both banks hold at most 130
entries. An end marker takes an entry of its own only in a cycle without
hits, and a target write is taken only with room and no word in flight, so a
bank's queue peaks at 130 + 4 x 6 = 154 entries and never reaches 155.

An end-of-event marker is a flag on the newest queued hit, so it costs no bank
cycle while the queue is backed up. It takes an entry of its own when the queue
is otherwise empty, or when the newest entry already ends the event before (an
event with no hit in that bank), which costs at most one entry per 64-cycle
sweep. A marker in an entry of its own in every event would grow a queue that
receives 64 hits per event without limit.

4.3 Credits
-----------

Each slice holds two events, so the next event is always in place when a sweep
ends and sweeps run back to back. The event credit of the first event returns
when its sweep ends, long before the second event's sweep ends 64 cycles later,
so the top can always refill the slice in time.

4.4 Cell counts and LANES
-------------------------

The number of comparator lanes per slice sets most of the slice's size. The
first synthesis gave 23,370 cells for the slice with LANES = 4 and 21,365 with
LANES = 3, against an estimate of 21,000, so LANES is 3 and each slice holds 384
predicates (runs/first_synthesis.rst). The counts of the first synthesis are
given below, without SRAMs.

============  =======  ========  ======  ===========
Level         Cells    Estimate  Flops   Clock gates
============  =======  ========  ======  ===========
match_slice   21,365   21,000    5,728   320
delivery      10,385   19,000    2,481   38
moat_egret    6,534    12,000    2,659   14
============  =======  ========  ======  ===========

The top's count is its own logic, with the partitions as black boxes.

5 Clocking
==========

The two clocks, ``core_clk`` at 941 ps and ``fabric_clk`` at 2.5 ns, are
asynchronous. In the scan shift mode both are 10 ns.

The normalizer and the DMA are balanced to 595 ps from their ``core_clk`` pin,
and the event and descriptor port budgets count from their edge. The macro's
``core_clk`` tree is therefore balanced to 595 ps at SS, with the flat skew at
most 100 ps counting the neighbours as sinks at that arrival. Inside a partition
the insertion delay from its clock pin must be at most 350 ps and the skew at
most 80 ps. The plan is about 300 ps inside each partition, about 220 ps from
the ``core_clk`` pin to each partition's clock pin through a balanced top tree,
and the top's own flops delayed to the same total, so that the broadcast taps
and the partitions' input registers see the same edge. Delay buffers at the
root, common to every sink, then bring the mean arrival at the top's registers
to 595 ps at SS. SRAM clock pins are taken off the macro tree and hung on the
register tree. ``fabric_clk`` has its own tree in the west strip.

Inside a partition, every clock gate with more than 24 registers is split into
clones over compact groups of its registers, and every gate sits at the centroid
of its registers, so that each gated branch is the root tree and one gate. At the
top, ``core_clk`` enters on the south edge below the south-west slice. A trunk
of its own takes it along the rails, the west strip and the channel between the
slice columns to a buffer beside each partition's clock pin. The top's own
registers are split into regions (the west strip, each rail and each channel),
each with a tree of its own whose root the trunk also feeds, so that no branch of
the top's tree crosses a partition. Delay buffers ahead of each region's root and
ahead of each early partition bring every register of the chip to one total,
counting each partition's inside insertion delay from its timing view.

The clock figures are measured by ``scripts/clock_report.tcl`` (inside a level)
and ``scripts/flat_sta.tcl`` (flat), on the extracted layout at each corner and
mode. A sink's arrival is the midpoint of its early and late rising arrival, so
that the 5% derates cancel. Insertion delay is the latest arrival at a register
or SRAM clock pin, and skew is the latest less the earliest arrival over those
pins of one clock. Clock gates and partition clock pins are not sinks. The flat
timing also times every event and descriptor port budget from the neighbours'
edge, a clock whose latency is their arrival with the 5% derates applied, and
counts the neighbours as sinks of the flat skew. The specification gives their
arrival at SS only. At FF it is taken as 595 ps scaled as the macro's own flat
mean, within 5% either way.

6 Floorplan
===========

The die is a 2:1 rectangle along the west-to-east flow, 444.96 um by 222.48 um.

- West strip. Event pins along the west edge, the four FIFO register files
  stacked with their pins facing the event pins, the broadcast source, and the
  host bridge at the north-west corner under the AHB pins.
- Slices in two rows and two columns. The south row is placed R0 and the north
  row MX, so every slice's pin edge faces the die edge next to it and its SRAMs
  face the middle. Channels between partitions are at most 12 um wide and carry
  no wide bus.
- North and south broadcast rails. A band of top logic between each slice row
  and the die edge carries the broadcast bus east from the west strip, with the
  tap registers of its two slices, and carries their matches east to delivery.
- Delivery at the east, full height, with bitmap SRAM 0 at its north end next to
  the north rail and SRAM 1 at its south end. Descriptor pins are on the east
  edge at mid height.
- ``core_rst_n`` on the south edge at 276 to 285 um from the west, below the
  south-east slice. Its synchronizer's flop gates both ``evt_ready`` on the
  west edge (375 ps budget) and ``desc_valid`` on the east edge (470 ps), and
  from there it is about 380 um of wire from the first and 220 um from the
  second, which shares the 95 ps between the two budgets at about 0.55 ps a
  micron of buffered wire.
- Inside a slice, the three predicate SRAMs sit in a row along the inner edge.
  Lanes 0 and 1 are a facing pair (MY and R0) sharing one logic column, and
  lane 2 (MY) has its own column at the east edge. The event registers, hit
  queues, counter logic and match order unit sit in the band between the SRAM
  row and the pin edge, and the two counter register files stand at the
  band's west and east ends with their pins facing inwards. A register file
  is as high as the band and blocks M1 to M4, so anywhere else it would wall
  off part of the band's logic from the rest. No slice pin is placed below a
  register file.

The outlines are derived from the cell area after scan insertion and the
macro area. The slice's height is set by its macro stack (a 46.8 um predicate
SRAM, a 2 um keep-out and a 28 um counter register file, rounded up to the row
grid), and its width by 54% utilization of the core less macros. Delivery takes
the top's core height, and its width by 52% utilization of the core less
macros. Each width is rounded up to the 0.432 um grid, unless that starts
the level more than a point under its target; then it takes the grid step
below. Rounded up, delivery's 1,959.2 um2 of cells would start at 50.99%,
so its core is 30.672 um wide and starts at 52.2%. The top is twice as
wide as it is high, and its west strip takes the width that is left. The outlines
are listed below.

=============  ====================  ====================  ==========================
Level          Die (um)              Core (um)             Derived from
=============  ====================  ====================  ==========================
match_slice    155.520 x 82.080      152.928 x 77.760      3,634.8 um2 of cells, 5,136.5 um2 of macros
delivery       33.264 x 218.160      30.672 x 213.840      1,959.2 um2 of cells, 2,809.0 um2 of macros
moat_egret     444.960 x 222.480     \                     two slice rows, a 10.8 um channel, two 21.6 um rails
=============  ====================  ====================  ==========================

The top's M7 supply straps come in pairs every 10.8 um, and a partition is
placed so that neither the edge of its supply grid's 2 um halo nor the end
of one of its supply pin pieces falls under a strap. The channels are
9.504 um between the slice columns, 10.8 um before delivery and 10.8 um
between the rows. A 10.8 um strip east of delivery holds the buffers of the
descriptor ports, and the west strip is 66.96 um wide.

The broadcast bus runs up to 445 um from the source's rows to the farthest
tap, about 100 um to a rail and 345 um east along it. Each net leaving for the
taps gets its own chain of BUFx6f repeaters on each rail, one beside the
driver and one every 90 um along the path, on a row of the rail that no other
net's chain uses. The spacing comes from the stage delay below, where the
repeater's intrinsic delay is t0 = 22.4 ps and its drive resistance
Rd = 0.93 kohm at SS (fitted to the stages of a placement trial at 60 um and
120 um), its input Cin = 0.9 fF, and r and c are the wire's resistance and
capacitance per um.

    t(L) = t0 + Rd (c L + Cin) + r c L^2 / 2

The optimum spacing is sqrt(2 (t0 + Rd Cin) / (r c)). It is 91 um on the
placement estimate's mean wire (32.3 ohm/um, 0.173 fF/um) and 150 um on M6
(11.9 ohm/um, 0.176 fF/um), where 90 um costs 0.52 ps/um against 0.48 ps/um
at the optimum. At 90 um, 445 um of bus costs 230 ps to 310 ps, which with
the source's clock-to-output, the tap's setup time and the uncertainty leaves
more than 450 ps of the 941 ps cycle for skew between source and taps and for
detours. The repeaters are fixed once legalized and kept from repair.

Wires elsewhere at the top that a partition separates from their loads go
round it by a channel, since no rows stand over a partition for a repeater.
The north slices' scan and ``test_mode`` nets take the nearest vertical
channel to the south edge, with a BUFx6f where they turn and at most every
80 um. After the placement's last repair, every other driver and group of
its loads that a partition separates, with over 120 um on the shortest way
round, gets such a chain along that way; the repair's own buffers stand on
the straight line and leave the wire between them to go round unbuffered.

Partitions route on M2 to M6 and the top on M2 to M7. M8 and M9 carry the top's
power. Each partition's grid ends on M6 and is joined from the top by M7 straps.
The static IR-drop limit of 3% per rail is shared out as 1% inside each
partition and 2% in the top's grid.

7 Test
======

Full scan uses the ASAP7 scan flop SDFH, which has only an inverted output, so
chains invert. Chains are stitched by location after placement, with each chain
on one clock and no chain ending on a synchronizer's first stage. There are 24
chains: four in each slice, four in delivery, and three on ``core_clk`` and one
on ``fabric_clk`` at the top. Top chain i runs from ``scan_in[i]`` to
``scan_out[i]``. Slice s has chains 4s to 4s+3, delivery has chains 16 to 19,
and the top's own chains are 20 to 23 (23 on ``fabric_clk``). ``scan_out`` is
held at 0 by ``test_mode`` in the functional mode.

Register groups with a common enable are gated by the ASAP7 integrated clock gate
ICGx1 behind the wrapper ``clock_gate``, with its test enable on ``scan_en``.
The layout resizes each gate by its load (ICGx2 to ICGx4) and clones gates with
more than 24 registers.

Each chain inverts once per flop, so a bit shifted in at ``scan_in`` comes out
of a chain of N flops after N clocks, inverted when N is odd. A partition's
``scan_out`` carries its chains' last flops in every mode once they are
stitched, and only the top holds its own ``scan_out`` at 0 outside test mode.
``scripts/scan_shift.py`` shifts a random pattern through every chain of a level
at once, on the final netlist, with ``scan_en`` and ``test_mode`` at 1, every
clock including ``fabric_clk`` pulsing together at 10 ns, and every other input
at 0. A chain passes when its length and inversion match the stitched chain.

8 The masked-equality change
============================

After sign-off, op code 3 becomes masked equality: the selected field AND the
upper bound equals the lower bound. The lower bound is not masked, so a
predicate whose value has a bit set outside its mask never hits. The change is
made as an ECO on the closed slice, with outline, pins and macro placement
unchanged, touching under 5% of the slice's instances. The equality path and the
op decode are a separate structure in the comparator, and spare cells are placed
beside each logic column from the first placement.
