.. ============================================================================
.. eleventh_pass.rst: runs 22 and 23, the changes after release 1.0
.. ============================================================================

=======================================================================
Runs 22 and 23: the top's placement repair, clock pins and flow records
=======================================================================

Release 1.0 (commit 97cc5b3, run 21) is signed off at every level. A reading
of its layouts, worst paths, scripts and records found ten weak points,
which this record takes one section each: the cause, the fix, and the
figures before and after. The fixes change the top's placement and clock
tree scripts, the masked ECO's make rules, the slice bench, the formal
proofs and the documents. The partitions' scripts and every RTL file are
unchanged.

Run 22 rebuilt the top alone from its placement to its final stage on run
21's partitions, to judge the placement and tree changes before a clean
build. Run 23 is one ``make -k -j3 CPUS=4-14 signoff`` from a fresh clone
of commit d9f0765, with ``build/`` a new link to an empty cache folder.

1 Top setup margin
==================

Run 21's top closed at +30.8 ps of setup slack at SS, against +75.3 ps in
run 19. Its worst path runs from ``core_synchronized_n`` to ``evt_ready``
through ``wire6719``, a BUFx12f on a 168 um wire in the west channel. The
buffer comes from the ``repair_design -max_wire_length 150 -slew_margin 20``
that ``place.tcl`` runs between its two calls of ``plan_hops``. That repair
covered every net of the top. Run 21's placement log reads:

.. code-block:: text

   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0037] Found 38 long wires.
   [INFO RSZ-0038] Inserted 41 buffers in 38 nets.

None of the 41 buffers is on a planned chain. They split configuration
relay wires and the worst path's wire, all of which the setup repairs
before it had timed, and no setup repair runs after it. The repair was meant
for the chains' own nets, so it is now held to them: every other net is
marked dont_touch for its duration. On run 21's floorplan it finds nothing
to do on the 124 chain nets:

.. code-block:: text

       final |     +0.0% |       0 |       0 |             0 |         0
   place: repair held to 124 chain nets
   hops: 0 hops round a partition, 0 repeaters, 0 with no free way

The top's setup slack at each step of run 22 is compared with run 21's
below (SS, func mode; the global route and ECO figures are the flow's own
reports, the last row sign-off's).

==============================  ==============  ==============
Step                            Run 21          Run 22
==============================  ==============  ==============
Global route, early views       -26.2 ps        -6.3 ps
ECO, before repair              +40.3 ps        +33.7 ps
ECO, after round 1              +28.7 ps        +45.3 ps
Sign-off, final layout          +30.8 ps        +48.7 ps (run 23)
==============================  ==============  ==============

The worst path is still ``core_synchronized_n`` to ``evt_ready``, now at
+48.7 ps. Without ``wire6719`` the wire from ``wire6059`` (131.4, 21.3 um)
to ``place5508`` (37.1, 95.6 um), which runs along the south rail and up
the west strip, is one stage of 96.9 ps again, where run 21's two stages
took 128.2 ps:

.. code-block:: text

        1   24.3   16.0   68.4  710.5 v wire6059/Y (BUFx16f_ASAP7_75t_R)
        1    1.9   16.3   96.9  807.5 v place5508/Y (BUFx6f_ASAP7_75t_L)
                                 48.7   slack (MET)

The change regains 17.9 ps of the 44.5 ps lost since run 19. Run 19's
record gives 69.7 ps for the same single stage; its database is not kept,
so why that stage now takes 27.2 ps more was not traced. The slack figures
of this section come from OpenSTA on each run's final database and
extraction with the sign-off constraints, which gave run 21's +30.8 ps to
the printed digit.

2 Top clock-pin slew
====================

Run 21's worst clock-pin slew at the top was 59.0 ps at TT (63.2 ps at SS),
against sign-off's 60 ps at TT, on ``u_tap0.source_valid``. Every other top
clock pin was at 32.0 ps or less. The register stands at (71.2, 201.0 um),
north of the west tree's other sinks, and the tree stage hung it alone on
the branch net ``clknet_3_7_0_region_clock_west_regs``, 65.9 um from the
branch buffer at (67.4, 138.0 um), beside six leaf buffers. The next
farthest register clock pins are 46.4 um from their drivers, at 26.6 ps.

The tree stage now gives every register clock pin over 50 um from its
driver a BUFx4f of its own beside it, on the same net, before the trunk is
built and the balance runs (``clock_top.tcl``). On run 22 it found the one
pin:

.. code-block:: text

   clock_top: u_tap0.source_valid$_SDFF_PN0_/CLK 65.9 um from its driver on clknet_3_7_0_region_clock_west_regs, on clkbuf_far_0

The worst clock-pin slew at the top's registers, SRAMs and partition pins,
from ``scripts/clock_report.tcl`` on each final layout (func mode), is
listed below. Every top clock pin now has at least 28% margin to 60 ps at
TT and SS; the worst are the register files' clock pins at SS and the
partitions' and register files' at TT, which the change did not touch.

======  =================  =================  ============================
Corner  Registers, run 21  Registers, run 22  SRAMs / partitions, run 22
======  =================  =================  ============================
SS      63.2 ps            28.2 ps            42.8 / 39.1 ps
TT      59.0 ps            24.7 ps            31.7 / 31.7 ps
FF      57.3 ps            23.3 ps            26.1 / 28.3 ps
======  =================  =================  ============================

3 ECO stages follow content
===========================

``flow/eco.mk`` remade the patched copy, and every ECO stage after it,
whenever a file under ``rtl/``, ``tb/``, ``models/``, ``designs/``,
``constraints/`` or ``flow/`` was newer than the copy. Each of its rules now
waits on a stamp that ``flow/scripts/stamp.py`` rewrites only when the
content of its inputs changes, as the Makefile's stages do. The copy's
stamp hashes the patches and the copied trees. The stamps of the stages run
in the copy (synthesis, ECO, final, GDS, views) hash the patched scripts
and RTL, so a new copy with the same content leaves them as they are. The
ECO stage also hashes the start's ``final.odb`` and ``6_final.spef`` and the
patched RTL. The top with the ECO slice and the ECO slice's hand-off views
have stamps of their own.

The rules were tried on a copy of run 21's slice and ECO folders, at two
threads. A ``touch`` of ``eco/01_rtl_masked_equality.patch``, of
``rtl/slice/predicate_compare.sv`` and of the start ``final.odb``, each
followed by ``make --trace eco-gds eco-abstract``, ran 13 stamp checks and
no tool, in 7 s each time:

.. code-block:: text

   flow/eco.mk:33: update target 'build/match_slice_eco/source.stamp' due to: FORCE
   flow/eco.mk:66: update target 'build/match_slice_eco/eco.stamp' due to: FORCE
   flow/eco.mk:76: update target 'build/match_slice_eco/final.stamp' due to: FORCE

A whitespace change in the RTL patch made the copy and the synthesis again,
and changed the ECO stage's stamp, so that make would run the ECO again:

.. code-block:: text

   flow/eco.mk:37: update target 'build/match_slice_eco/src/applied' due to: build/match_slice_eco/source.stamp
   flow/eco.mk:52: update target 'build/match_slice_eco/synth.stamp' due to: FORCE

The netlist of that synthesis equalled run 21's. The ECO itself was not
run again for this trial, because it takes about 2.5 hours on two threads;
after the change was taken back, the synthesis stamp returned to its
earlier content and ``make eco-gds eco-abstract`` ran stamp checks only. A
change to the bench patch alone makes the copy again and nothing after it,
as a bench change starts no synthesis in the Makefile. ``make -n`` lists
every stage under either set of rules, since a dry run checks no stamp.
Run 23 built the ECO under the new rules from an empty folder.

4 Row-gate proof assumption
===========================

The row-gate proof of the hit queue (``formal/hit_queue_row_gate.sby``)
assumes the sweep contract: hits and an event end reach a queue only three
cycles after a cycle in which it had room and was out of reset, and a
target write comes alone, with room. ``formal/sweep_contract.sby`` now
proves that contract of the slice's own logic, for each bank, with
``smtbmc z3`` in prove mode:

.. code-block:: systemverilog

   assert (hit_valid == '0 || room_history[LATENCY-1]);
   assert (!event_end || room_history[LATENCY-1]);
   assert (!target_take[b] || (hit_valid == '0 && !event_end && room[b]));

The proof reads the frozen ``match_slice`` with its sweep control, the
three predicate lanes' hit registers and the match engine's clear, bank
split and target intake. The input stage, clear, predicate SRAMs, hit
queues, counter banks, match FIFO and match order are black boxes whose
outputs are free in every cycle, so the queues' room is a free input. The
lanes' predicate and compare registers are cut as well. Each cut allows
more behaviour than the design has, so the proof holds for the design; the
script checks that both cuts took place and that no latch is left. The
tasks of ``make formal`` are listed below (times of one run on two cores).

================  ========================  =======================  ========
Task              Start, mode               Result                   Time
================  ========================  =======================  ========
prove             zeros, k-induction 4      pass                     1 s
reset             any state, checked after  pass                     1 s
                  the first reset
reach             zeros, cover 80           hits, end and target     115 s
                                            write of both banks
latency_control   LATENCY = 2, bmc 80       fails, as it must        30 s
room_control      ``sweep_go`` on one       fails, as it must        1 s
                  bank's room, bmc 80
================  ========================  =======================  ========

The latency control fails at step 68, on a word issued with both rooms high
whose hits arrive two cycles after bank 0's room fell. Induction closes at
depth 3 and is undecided at 2. The three older proofs gave their usual
results in the same run (20 minutes in all).

The proof covers the valids only, not the hit and target data, and the
queue's room is free rather than the real queue's. The row-gate wrapper
registers every queue input, while in the design the target write and the
bank hit valids are combinational from registers; they change only at the
clock edge, but their equivalence is not proved.

5 Hold-off terms at 155 and 156 entries
=======================================

Each hit queue holds off its row clocks within five entries of full
(``near_full[4:0]``), and no bench drove the terms for 155 and 156 entries.
They cannot be driven. Let t0 be the last cycle in which a bank held at most
130 entries. Words are issued only while both banks have room, and a word's
hits reach the queue three cycles later, so hits arrive only in cycles t0
to t0 + 3, at most six a cycle. An end marker is a flag on the newest hit,
or an entry of its own only in a cycle without hits, and a target write is
taken only with room, with no hits or end in its cycle and no word in
flight. A bank's count therefore never exceeds 130 + 4 x 6 = 154. The
row-gate proof's queue task proves the same bound (``count + 6 x pending
<= 154``) under the sweep contract, which section 4 proves of the slice.

The slice bench's backpressure run now fills each bank's queue to exactly
154 entries through the ports and checks what comes out:

- A first event gives 14 matches in the bank, so that the match FIFO fills
  and holds the hit queue while it is empty.
- A second event gives 130 hits in words 3 to 24 and six in each of words
  60 to 63. Its sweep ends under the hold, seen as its event credit coming
  back, only if the queue took 154 entries.
- A pass with 131 hits must stall the sweep, and the bench fails if the 130
  pass stalls or the 131 pass ends.
- A target write and an event queued behind the full queue must stay held
  until credits return.
- Every match of the bank comes out once and in sweep order (targets of 1
  and 2, and a bank-0 subscription that must never match).

.. code-block:: text

   queue peak: bank 0 held at 154 entries, 130 queued when word 63 was issued
   queue peak: bank 1 held at 154 entries, 130 queued when word 63 was issued

The run was tried against faults in scratch copies of the RTL, which are
not kept. Its results are listed below.

===========================  ======  ==============================================================
Fault                        Result  Line
===========================  ======  ==============================================================
none                         pass
``near_full[0]`` held low    pass    (the term is unreachable)
``near_full[1]`` held low    pass    (the term is unreachable)
``near_full[2]`` held low    fails   ``event 1: unexpected match of subscription 0``
room limit 129               fails   ``queue peak: bank 0: sweep stopped with 130 entries queued``
room limit 131               fails   ``queue peak: bank 0: sweep ended under hold with 131 entries``
lane 1's hits swapped        fails   ``queue peak: bank 0, fill 130: match 2 is subscription 14``
read pointer stalls at 140   fails   ``event 1: unexpected match of subscription 156``
===========================  ======  ==============================================================

``signoff run signoff/match_slice.toml --only bench,mutants,coverage`` on
the new bench passed: bench 14 of 14 items, lines 368 of 368 and branches
137 of 137, mutants 30 of 30 (one equivalent) and 19 of 20 in control. The
backpressure run grew from 117,940 to 128,368 cycles. The fill of 154 is
read through the ports, not from the count itself, and one write-slot
rotation a bank is filled to it. A target write wrongly taken at 154 entries
would bring the queue to 155, which the design stores correctly, so no port
shows that fault.

6 Broadcast hops
================

``plan_hops`` plans a repeater chain for each driver and group of loads
that one partition separates with over 120 um on the way round. The count
of hops that two partitions block together came from a script that was not
kept. The top's placement now writes every driver-to-load pair of its
signal nets and the partitions' outlines (``3_place_hops.txt``), and
``flow/scripts/hop_report.py`` finds each pair's shortest way round the
partitions on the grid of their edges. A pair whose way is longer than its
direct length by more than the plans' 2 um margin is blocked, by one
partition or by two or more together. The placement fails when a pair on a
planned chain's net (broadcast, scan, test and hop repeaters) is blocked.
Run 22's report reads:

.. code-block:: text

   hops     20779 driver-to-load pairs, 3720 on planned chains
   free     20778
   blocked  0 by one partition, 1 by two or more partitions together
   crossing 0 planned hops cross a partition

   kind     blocked by               direct_um  round_um  net / driver -> load
   open     two or more partitions        90.8     116.4  net6094 / wire6098/Y -> u_slice1/test_mode

The one blocked hop is a repair buffer in the channel between the slice
rows that drives ``test_mode`` at the north edge of ``u_slice1``. It is not
planned and its way round is under the 120 um limit. A first version of the
report took only monotone ways and failed on the chain past delivery's
south end: its repeaters stand in the first row, 0.135 um inside
delivery's outline, and its wire runs along the outline's edge.

The planted listing ``tests/cases/hop_report_crossing.txt`` holds a planned
hop across a partition, an open hop that one partition blocks and one that
two block together. ``make hop-report-case`` (part of ``make ci`` and of
``make signoff``) checks that the report fails on it with status 1, and on
the same listing cut short (no end line) with status 2.

7 Estimates
===========

Every SRAM of the design has a typical Liberty view only, and sign-off
derates its arcs 10% at SS and FF. The power of each SRAM and register file
is assumed (2 mW and 1.5 mW). The README and ``doc/integration.rst`` now
mark as estimates the SS and FF timing figures, which count those arcs, and
the power and IR drop figures, which count the assumed power.

8 Release names
===============

The README named release 1.0 by a tag, ``v1.0``, which the repository does
not hold. Each release is now named by its commit.

9 One copy of the clock balance
===============================

The mean clock arrival of a register group and the gate balance were written
out in both ``clock_top.tcl`` (tree stage) and ``clock_top_eco.tcl`` (ECO).
Both now source ``flow/scripts/clock_balance_top.tcl``, which holds the
clock arrival (at the scene that each caller names), the mean arrival, the
delay-step loop with its take-back, and the gate balance; each caller keeps
its own way of inserting and removing a step, since the ECO also takes the
routes off. Run 22's tree stage printed the same partition totals, register
means and delay steps as run 21's, the west region's mean aside (341.9
against 341.8 ps, with the new leaf of section 2):

.. code-block:: text

   clock_top: u_slice2 3 delay buffers, total 469.3 ps
   clock_top: 96 clock gates, 0 delay buffers, register means 443.7 to 472.7 ps

10 Worst flat path
==================

The worst flat setup path at SS (+13.9 ps in run 21, the same in all four
slice placements) is inside the slice:

.. code-block:: text

   Startpoint: u_slice1/g_lane[0].u_lane.g_compare[1].u_compare.select[2]$_DFF_P_
   Endpoint: u_slice1/g_lane[0].u_lane.hit_valid[1]$_SDFF_PN0_
                         392.0  392.0   clock network delay (propagated)
      79   67.6   94.3   53.2  518.9 ^ u_slice1/place3259/Y (BUFx10_ASAP7_75t_L)
                 195.9   60.0  578.9 ^ u_slice1/place3258/A (BUFx2_ASAP7_75t_SL)
      30   24.1  136.8   79.7  658.7 ^ u_slice1/place3258/Y (BUFx2_ASAP7_75t_SL)
                         326.5 1267.5   clock network delay (propagated)
                                13.9   slack (MET)

The comparator's field-select register drives 109 loads of the field
multiplexer through two placement buffers (190 ps from the register's
output to the BUFx2's), and it is clocked 65.5 ps later than the capture
register. It passes, and the slice's RTL is frozen, so it stays as it is.
The fix for the next netlist is a copy of the select register for each
group of loads, or the select decoded one cycle earlier. The README lists
it among the open items.

11 Runs
=======

Run 22 used run 21's partitions and views, with the top's stamps from
run 21, so make redid the top alone from its placement (``make
moat_egret-final``, four threads, 16:35 to 18:30). Its placement, tree,
routes, ECO and final layout are the same as run 23's top: the final DEF
and netlist compare equal, and the ECO logs differ only in their times.

Run 23 is ``make -k -j3 CPUS=4-14 signoff`` in a fresh clone of commit
d9f0765 beside the main working tree, with ``build/`` a new link to an
empty cache folder, four threads a tool. It started at 17:06 and ended at
21:39 with exit status 0. The release runs of the partitions and of
the ECO slice ran on cores 0 to 3 while it ran, and another make ran the CI
target on the same cores from 19:12 to 19:42, so its stages took longer
than run 21's.

==========================  ==============  ==============  ==============  ==============
Level                       Synthesis to    Detailed route  ECO and final   Sign-off ends
                            global route    ends            end
==========================  ==============  ==============  ==============  ==============
delivery                    17:06 to 17:11  17:29           17:53           18:19, PASS
match_slice                 17:06 to 17:19  18:22           19:21           19:41, PASS
match_slice_eco             \               \               19:21 to 20:21  20:43, PASS
moat_egret                  17:06 to 17:39  18:29           20:22           21:39, PASS
moat_egret_eco              \               \               GDS 20:39       21:39, PASS
==========================  ==============  ==============  ==============  ==============

The make's own sign-off lines:

.. code-block:: text

   SIGNOFF PASS delivery: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS match_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS match_slice_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS moat_egret: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS moat_egret_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partitions' and the ECO slice's sign-off figures equal run 21's in
every figure but the bench's simulation time. The own checks passed: scan
shift on every chain of every level, the clock reports at every corner and
mode, utilization, channels and SLVT share, the four-state simulation, the
ECO's instance count (3.27%), the hop report on the top's placement, and
every planted bad input, the two of the hop report included. Flat timing
passed at SS and FF in both modes:

======================  ==============  ==============  ==============  ==============
Flat timing             Run 21          Run 23          Run 23, ECO     Limit
                                                        slices
======================  ==============  ==============  ==============  ==============
Setup, SS               +13.9 ps        +13.9 ps        +10.9 ps           0
Hold, SS                +9.5 ps         +21.8 ps        +21.8 ps          0
Setup, FF               +194.9 ps       +197.3 ps       +197.0 ps           0
Hold, FF                +8.0 ps         +1.5 ps         +1.5 ps          0
Insertion, SS / FF      410.5 / 298.2   403.7 / 294.2   404.6 / 294.2           595 ps
Skew, SS / FF           84.2 / 77.8     74.5 / 73.4     75.4 / 73.4           100 ps
======================  ==============  ==============  ==============  ==============

The top's hold margin at FF fell from +8.3 ps to +1.5 ps, in sign-off and
in flat timing alike, on the scan path from
``u_cfg_relay.delivery_end_rdata[30]`` to the scan input of
``delivery_end_rdata[26]``, between two register groups of the east rail
whose clocks arrive 47.3 ps apart. In run 21 a hold buffer of the ECO
(``hold7809``, HB4xp67) stood in front of that scan input; in run 23 the
ECO left the path without one. Why the ECO's hold repair judged the path
differently was not traced. The path passes; it is listed as open.

The release runs, each with its own ``--out`` under ``build/release/`` in
the same clone at commit d9f0765, on run 23's layouts:

=================  ==========  ==============================================
Level              Commit      Result
=================  ==========  ==============================================
delivery           d9f0765     SIGNOFF PASS, 29 checks (18:43 to 19:12)
match_slice        d9f0765     SIGNOFF PASS, 29 checks (19:42 to 20:22)
match_slice_eco    d9f0765     SIGNOFF PASS, 31 checks (22:05 to 22:37)
moat_egret         d9f0765     SIGNOFF PASS, 30 checks (22:05 to 23:03)
moat_egret_eco     d9f0765     SIGNOFF PASS, 30 checks (22:05 to 23:03)
=================  ==========  ==============================================

The partitions' release runs ran on the day of run 23. The first release
runs of the ECO slice and of the top ran beside the make's own top
sign-offs and were stopped unfinished at 21:23 and 21:37, so that the make
could end within the session, and the top with the ECO slice was not
started then. On the next day the three ran again from the start on the
same clone, commit and layouts, side by side on cores 0 to 4, 5 to 9 and
10 to 14 (``taskset -c CORES signoff run signoff/LEVEL.toml --release -j 5
--out build/release/LEVEL``), each from an emptied folder. Their lines:

.. code-block:: text

   SIGNOFF PASS match_slice_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS moat_egret: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS moat_egret_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their figures equal the make's own sign-off of each configuration (top
setup 0.048668 ns, hold 0.001517 ns, power 200.84 mW, 200.92 mW with the
ECO slice). The tops' ``record`` check passed on the rows of run 21
(setup 0.048668 ns against the recorded 0.030828, hold 0.001517 against
0.008349, within 0.0188). The tops' rows of ``runs/signoff.csv`` were then
renewed from run 23's layouts by one ``signoff run signoff/LEVEL.toml
--record`` of each top in the same clone, from 23:04 to 23:46 (SIGNOFF
PASS, 29 checks each; ``record`` does not apply to the run that writes the
rows). The partitions' and the ECO slice's rows are run 21's, whose figures
run 23 repeats.

``make -k -j3 CPUS=0-14 views eco-views`` in the same clone after the make
wrote the hand-off views from run 23's layouts, from 21:41 to 21:43, exit
status 0: 45 files, each of which passed its check as it was written.

12 Still open
=============

- The top's hold margin at FF is +1.5 ps, because the ECO's second round
  times its hold repair on the extraction from before its own slew repair
  (section 13). The fix is for the next build.
- The top's setup margin is +48.7 ps, 26.6 ps below run 19's, on the same
  path, for a cause that was not traced (section 1).
- ``plan_hops`` plans only hops that one partition blocks. The hop report
  lists the others (one on run 23's placement, under the 120 um limit),
  and hops that the tree, global route and ECO stages make are judged by
  sign-off's ``electrical`` check only.
- The bench cannot fill a queue to 155 or 156 entries, since the design
  never reaches them (section 5), so ``near_full[0]`` and ``near_full[1]``
  stay untested.

13 The top's hold margin at FF, traced
======================================

Section 11 left open why run 23's top ends at +1.5 ps of hold at FF on the
scan path from ``u_cfg_relay.delivery_end_rdata[30]`` to the scan input of
``delivery_end_rdata[26]``, when the ECO repairs hold to a margin of 8 ps.
``scripts/eco_hold_view.tcl`` loads a routed database with its SPEF at
every corner as ``eco.tcl`` does, and prints that pin's hold slack on the
SPEF, after ``eco.tcl``'s slew repair (``repair_design -slew_margin 20
-cap_margin 20``), and on placement estimates. It was run on run 23's
databases in the same clone at commit d9f0765, one thread each; given a
pin that is not in the design it stops with an error, exit status 1.

==========================================  =========  ===============  =================
Database and parasitics                     On the     After the slew   On placement
                                            SPEF       repair           estimates
==========================================  =========  ===============  =================
``5_3_eco_round1.odb``, round 1's SPEF      +23.8 ps   +23.6 ps         -1.7 ps
``final.odb``, ``6_final.spef``             +1.5 ps    +1.5 ps          -1.4 ps
==========================================  =========  ===============  =================

After round 1, the launch register's output ``_0658_`` drives the scan
input and a long functional wire. Round 2's slew repair puts a BUFx2 on
that net (``wire8275`` in the final netlist), which takes the functional
wire off it. Round 2's hold repair runs right after the slew repair, and
the timer still reads the buffered net on the extraction made before the
buffer (``EST-0027``: no estimated parasitics): the script's path report
after the slew repair gives 30.8 fF on the register's output, 48.9 ps of
cell delay and 2.7 ps of wire to the scan input at FF, and +23.6 ps, so the
repair found nothing to mend there; its log ends at +8.06 ps over every
endpoint (``table_data[21]$_DFF_P_/SI``). In the final layout the register
drives 2.2 fF, with 32.3 ps of cell delay and 0.1 ps of wire, so the data
reach the scan input 19.1 ps sooner, and the slack is +1.5 ps. The ECO stage
does not extract after round 2's routes, so nothing in the flow read the
+1.5 ps before sign-off did. The two register groups' clocks arrive 47.3 ps
apart (``east_11`` launches at 266.8 ps, ``east_10`` captures at 314.1 ps,
less 28.7 ps of common path pessimism), which leaves the scan path little
room.

The fix, for the next build, since release 1.0.1's layouts stay as they
are: the ECO extracts after each routed round and runs another round while
an endpoint is under the hold margin on that extraction, and a round times
its hold repair on estimates for the nets that its own slew repair
changed. ``eco.tcl`` serves every level, so the fix rebuilds each level
from its ECO stage. Run 21's ECO had put a hold buffer (``hold7809``) on
this path; its databases were not traced.
