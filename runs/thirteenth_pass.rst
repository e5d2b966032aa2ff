.. ============================================================================
.. thirteenth_pass.rst: run 25, write point, neighbours' clock, top laid out
.. ============================================================================

=====================================================================
Run 25: the write-point mend, the neighbours' clock and the top again
=====================================================================

Run 25 lays the top out once more, for two changes of its RTL and clock
tree, and builds every other level from an empty build folder:

- The broadcast source holds back events accepted after a table write's
  COMMIT while the write waits in the host's holding register (section 1).
- The ``core_clk`` tree is delayed at its root so that the macro's
  registers are clocked at the neighbours' 595 ps, and the event and
  descriptor port budgets are timed from the neighbours' edge (section 2).

The slice's frozen RTL and the masked-equality ECO are unchanged.

1 Write point of a waiting table write
======================================

Section 5.3 of the interface specification says that events accepted
after COMMIT has completed are at or above the write point. A predicate or
target write took its write point when it left the holding register, and
a bitmap write when delivery's buffer was free and the broadcast was held
to stamp it. Until then the broadcast source sent every event in the FIFO,
and an event won every tie with the waiting write, so every event accepted
while a write waited went ahead of it and was filtered with the old entry.

The broadcast source now counts, when the holding register takes an entry,
the events in the FIFO and its pin register (less one sent in that cycle),
and while the entry waits it sends only those. Later events stay in the
FIFO until the entry leaves, and ``evt_ready`` falls when it fills.

The top bench's new run ``test=overtake`` stalls the DMA until the FIFO is
full, lets events and descriptors through at about one in 100 cycles, and
commits a second write while the first waits. It checks WRITE_POINT
against the events accepted when COMMIT completed, and every later event's
descriptor against the new entry.

=============  ======================  =====================  ===========  =======
Commit         Case                    Accepted at COMMIT     WRITE_POINT  Result
=============  ======================  =====================  ===========  =======
dfd4fa6        bitmap, slice 2         210                    244          FAIL
dfd4fa6        target, slice 1         383                    403          FAIL
dec21c4        bitmap, slice 2         210                    209          pass
dec21c4        target, slice 1         381                    381          pass
=============  ======================  =====================  ===========  =======

Before the mend, 34 and 20 events accepted after COMMIT took the old
entry. ``signoff run signoff/moat_egret.toml --only design,bench`` on
commit dfd4fa6 with the new bench failed ``test=overtake`` alone. With the
mend, the top's bench, mutants and coverage pass (29 of 30 mutants caught
in the general draw, 20 of 20 in control logic; survivor 19, a hit-queue
row gate clocked on the opposite edge, is the one listed in the README).
No mutant of the draw fell on the new lines. Changed by hand in copies of
the RTL, ``events_ahead`` never counted down and a fill one too high were
caught by ``test=overtake``, while ``holding_take`` stuck at 0 and a fill
without the pin register's beat survived: both hold back more events
while a write waits, which the interface leaves free.

The proof of top mutant 109 (``formal/host_write_done.sby``, whose mutant
lines moved by two) ran again on the new host engine: the proof passes by
k-induction, its control mutant fails, and its cover is reached.

2 Clock at the neighbours' 595 ps
=================================

The port budgets counted from the macro's mean ``core_clk`` arrival, which
run 23's sign-off read at 369.1 ps at SS, while the normalizer and the DMA
are balanced to 595 ps. The tree stage and the ECO now put BUFx4 delay
steps in front of the partition clock root, common to every sink, until
the mean arrival of the top's registers (midway between early and late,
as sign-off measures it) is no more than 10 ps below 595 ps at SS, taking
back a step that leaves it further from 595 ps:

.. code-block:: text

   clock_top: 6 root delay buffers, register mean 609.5 ps against 595.0 ps
   clock_top_eco: 6 root delay buffers added, register mean 596.9 ps against 595.0 ps

``scripts/flat_sta.tcl`` times the event and descriptor ports again in
func, on a virtual clock with the SDC's budgets, minimum delays of 0 ps and
uncertainty, whose latency is the neighbours' arrival at the 5% derates.
At FF the arrival is taken within 5% either way of 595 ps scaled as the
macro's own flat mean. The neighbours also count as sinks of the flat skew.
A first version subtracted the reference's offset from each port group's
slack; a review of the change showed that its FF offset was zero by
construction and that it missed the neighbours' early edge (findings R24
and R26 in ``doc/design_review.rst``).

The clock reports of the routed top (``scripts/clock_report.tcl``) and the
flat timing (``scripts/flat_sta.tcl``) read:

==============================================  ========  ========  =========
Figure                                          SS        FF        Limit
==============================================  ========  ========  =========
Mean arrival, top's registers                   604.7 ps  380.7 ps  595 at SS
Mean arrival, flat                              598.5 ps  371.5 ps  595 at SS
Flat arrivals                                   554.2 to  328.4 to  \
                                                626.5 ps  424.2 ps
Flat skew, the neighbours counted               72.3 ps   95.8 ps   100 ps
Neighbours' arrival taken                       595.0 ps  350.9 to  \
                                                          387.8 ps
Ports from the neighbours' edge, input setup    -12.8 ps  +160.5    0
Ports from the neighbours' edge, input hold     +68.8 ps  -6.7 ps   0
Ports from the neighbours' edge, output setup   -16.2 ps  +135.6    0
Ports from the neighbours' edge, output hold    +43.8 ps  +4.6 ps   0
Flat setup (the SDC's mean reference)           -27.0 ps  +172.1    0
Flat hold                                       +0.1 ps   -0.8 ps   0
==============================================  ========  ========  =========

The flat setup misses are on ``desc_ready`` into delivery's descriptor
registers (TNS -432.2 ps at SS):

.. code-block:: text

   638.9  638.9   clock network delay (propagated)
   470.0 1108.9 v input external delay
   58.5  1192.7 v hold_mend_1_08211/Y (HB2xp67_ASAP7_75t_L)
               1454.8   data arrival time
   543.4 1484.4   clock network delay (propagated)
               -27.0   slack (VIOLATED)

The input budget counts from the SDC's reference register at its late
arrival and the capture register at its early one, and with 595 ps of tree
the 5% derates alone part them by about 60 ps, where run 23's 369 ps parted
them by about 37 ps. The top's ECO put the HB2 on ``desc_ready`` for hold at
FF, where the same derates part the edges the other way. The output side
misses on the top's known worst path, ``core_synchronized_n`` to
``evt_ready`` (README, open items), and ``evt_ready`` is timed from the
neighbours' early edge. The flat hold miss at FF is one path, from
``u_slice3/match_end`` to the top's ``u_match_relay3.near_end``, whose
clocks differ by 83.3 ps with 13.9 ps of common path. The top's registers
spread over 95.8 ps at FF against 45.6 ps at SS; why was not traced.
These misses are listed in ``signoff/pending`` and in the README. Mending
them needs a layout round: more setup margin on ``desc_ready`` and
``evt_ready`` inside delivery and the top, or budgets that leave room for
the derates of a 595 ps tree.

3 Placement stop and a route violation at the power grid
========================================================

The top's first placement stopped in its repair:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'test_detour_112/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net test_mode

The first repeater of each planned ``test_mode`` branch loads the port's
net, which the repair now buffers. Those two repeaters are no longer kept
(commit d7efef3), and the placement passed.

The detailed route ended with one violation, which every pass of the
ECO's first round repeated:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:VSS net:net1341
     bbox = (46.3680, 130.1570) - (46.3860, 130.1710) on Layer M3

The scan-enable pin SE of ``table_data[230]`` lies under a VSS via stack
from the M2 rail to the M7 stripe at x = 46.2 um, and the router reaches
it past the stack's M3 pad. ``flow/scripts/route_fix_top.tcl`` now runs
after ``eco.tcl`` in the top's ECO stage: it takes the nearest pin of each
signal net that violates against VDD or VSS, moves the cell along its row
until the pin is 0.1 um clear of every power via stack, and routes its
nets again. On a copy of the routed top it moved ``table_data[230]`` by
-6.318 um and left no violation.

In run 25 the ECO's second round ended with the same violation after three
passes. The stage's fix then ran on the ECO's database:

.. code-block:: text

   route_fix_top: table_data\[230\]$_DFF_P_/SE of net1341 is 0.000 um from the violation at (46.3680, 130.1570)
   route_fix_top: table_data\[230\]$_DFF_P_ moved -6.318 um, pin SE clear of the power vias
   route_fix_top: 1 cells moved, 5 nets routed again, no violations left

The script and its place in the Makefile landed (commit 7820558) after
run 25's ECO stage had begun, so that stage's ``eco.tcl`` was not run
again: the script ran by hand on the stage's output, with the command that
make gives it, and ``make build/moat_egret/eco.stamp`` then wrote the
stage's stamp for its new inputs. A build from an empty folder runs both
in the stage.

4 ECO instance count
====================

``scripts/eco_touch.py`` also counts a start instance whose connections
changed, from both DEFs' NETS sections. Run 25's masked-equality ECO:

===============  =========
Class            Instances
===============  =========
Added            877
Removed          0
Resized          25
Moved            0
Reconnected      114
Touched          1,016 of 27,595 (3.68%, limit 5%)
===============  =========

Of the 114 reconnected instances, 110 are spare gates taken into the logic
(AND2, INV, NAND2, NOR2, OR2 and XOR2) and 4 are frozen OA21 gates. Run
23's figure, 3.27%, counted only the first three classes.
``tests/cases/eco_touch_rewired.def`` rewires two of twenty instances and
nothing else: the old script passed it at 0.00% and the new one fails it at
10.00%.

5 Event rate with one bank taking every hit
===========================================

The requirement asks for one event per 64 cycles with at most 128 hits and
32 matches per slice. The interface states the rate only while each
counter bank takes at most 64 hits. The top bench's ``test=limits`` now
sends 100 events that hit 128 always-hitting predicates on 32 even
subscriptions of slice 0 (target 4), and prints
``one_bank_event_cycles``: 128.00 cycles per event. With each
subscription's fourth hit bunched into the last 32 hits of the sweep, a
trial in a scratch copy of the bench gave 133.00.

The same scratch copy also gave 69.00 cycles per event for 64 hits in one
bank from 32 subscriptions of target 2, whose second hits come in 32
consecutive cycles of the sweep, so that 32 matches complete back to back.
That case is within the conditions under which the interface stated 64
cycles, and section 7 of the interface now gives the figure. It is not a
run of the committed bench, and it is listed as a miss in the README.

6 The run
=========

Run 25 began at 16:27 in a fresh clone of commit dfd4fa6, with ``build/``
a link to an empty cache folder, at four threads a tool. It ran as several
makes, and commits that change only the top, the ECO top and the records
were pulled into the clone as they landed; make redid only the stages whose
inputs changed. The partitions' inputs are the same at dfd4fa6 and at
26eb547, where every sign-off ran.

==================================================  ==============  ===================================
Step                                                Time            Result
==================================================  ==============  ===================================
Partitions to GDS, abstracts, sign-off (CPUS 4-14)  16:27 to 17:36  delivery and match_slice PASS
Top synthesis (1f34025), placement                  16:36 to 16:41  RSZ-3006, section 3
Top placement to detailed route (d7efef3)           16:43 to 17:18  no overflow, 1 violation
ECO slice layout (``make eco-gds``)                 17:45 to 18:49  \
Partitions' sign-off, measures, four-state          17:50 to 18:10  PASS, same figures
ECO slice sign-off (``make eco-signoff``)           18:50 to 19:01  PASS, 31 checks, 3.68% touched
Top ECO, ``eco.tcl`` (98b52cc)                      17:45 to 19:28  setup +24.3, hold +8.1 ps
Top route fix by hand, final, GDS                   19:28 to 19:38  no violation left
Top measures, flat timing, measure cases            19:38 to 19:57  flat timing FAIL, section 2
Top sign-off, first                                 19:38 to 19:56  stopped: crossings FAIL
Top sign-off at 26eb547, ``-j 6 --record``          19:57 to 20:27  PASS, 29 checks
ECO top sign-off at 26eb547, ``-j 5 --record``      19:57 to 20:33  PASS, 29 checks
Both tops' sign-offs again at 7a82bfb, ``-j``       20:53 to 21:27  PASS, 30 checks
==================================================  ==============  ===================================

The first top sign-off failed ``crossings`` alone: the holding flag now
reaches the fabric side's synchronizer from the top's ``holding_full``
rather than ``u_host.holding_full``, which the configuration named. Commit
26eb547 names it, and the sign-offs were run again. They ran by hand with
``-j`` and ``--record``, since the top's figures moved: ``record`` is then
not compared (N/A), and ``runs/signoff.csv`` carries the tops' new rows.
The partitions' and the ECO slice's sign-offs compared their rows and
passed ``record``. Both tops' sign-offs then ran again at commit 7a82bfb,
which adds the new rows, and the own checks' rows of ``signoff/pending``,
to what 26eb547 gives a sign-off: SIGNOFF PASS, 30 checks each, with ``record`` compared
(23 of 23 items).

=====================================  ===================  ===================
Top                                    Run 23               Run 25
=====================================  ===================  ===================
Sign-off setup, worst path             +48.7 ps             +22.2 ps
                                                            (``desc_ready``)
Sign-off hold                          +1.5 ps              +8.1 ps
Port registers from the mean, SS / FF  39.9 ps (worst)      10.9 / 37.9 ps
Mean ``core_clk`` arrival, SS          369.1 ps             604.7 ps
Power                                  200.84 mW            201.33 mW
IR drop, VDD / VSS                     1.42% / 1.28%        1.37% / 1.48%
Worst slew, SS                         257.0 ps             258.4 ps
Flat setup, SS / FF                    +13.9 / +197.3 ps    -27.0 / +172.1 ps
Flat hold, SS / FF                     +21.8 / +1.5 ps      +0.1 / -0.8 ps
Flat skew, SS / FF                     74.5 / 73.4 ps       72.3 / 95.8 ps
=====================================  ===================  ===================

``make -k CPUS=4-14 views eco-views`` in the same clone then wrote every
level's hand-off views from run 25's layouts, 45 files, each of which
passed its check as it was written (20:36 to 20:40). Not done in run 25: no
release runs were made, and ``make formal`` ran only the host-engine proof
(section 1).

