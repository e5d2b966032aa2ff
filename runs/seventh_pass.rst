.. ============================================================================
.. seventh_pass.rst: run 18, the top's clock groups, scan detours and grid
.. ============================================================================

=================================
Run record: seventh pass, run 18
=================================

Run 18 took both partitions through the ECO again on the flow of commit
b7e878b (their run-17 ECOs were one commit behind it) and built the top
from its floorplan on commit ce2b594, by make in the main working tree:
the slice on CPUs 8-11, delivery on 12-14 and the top on 0-3, four threads
each. Figures on placement parasitics are estimates for judging a change,
never sign-off figures. This is not the `make -k signoff` from a clean
checkout that closure asks for.

1 Changes
=========

- The top's registers and clock gates on the rails and in the channels are
  split into compact groups, each behind a root on a shared rail chain and
  a leaf buffer (``clock_regions_top.tcl``, ``clock_top.tcl``).
- The west tree's leaves are clustered at 10 sinks within 20 um, the
  register files' clock pins get a buffer of their own, and every clock
  gate whose registers are early gets delay buffers in front of its clock
  pin, at the tree stage and in the ECO.
- Partition delays stand in front of the branch's last buffer, which keeps
  driving the partition's clock pin.
- The north slices' scan nets go round by the nearest vertical channel with
  planned repeaters (``broadcast_top.tcl``).
- The partitions' supply straps are written to their LEF in pieces
  (``abstract.tcl``), and the top's grid stage stops on a split V6 array
  (``pdn_top.tcl``).

2 Partitions
============

Both partitions' ECOs ran again from their routed databases of run 17, on
the ECO of commit 02e022f, then their final stages, GDS, views and sign-off.
Their figures moved by two cells in the slice and not at all in timing, and
``record`` passed on their rows of ``runs/signoff.csv`` as they stood.

================================  ==========================  ==========================
Figure                            match_slice                 delivery
================================  ==========================  ==========================
Sign-off                          SIGNOFF PASS, 29 checks     SIGNOFF PASS, 29 checks
Setup / hold, extracted           +10.7 / +8.0 ps             +16.0 / +2.1 ps
Cells (``layout_report.tcl``)     27,590                      12,401
Insertion SS / TT / FF            257.7 / 195.0 / 162.9 ps    231.8 / 183.1 / 159.6 ps
Skew SS / TT / FF                 52.1 / 38.7 / 31.5 ps       33.2 / 28.6 / 26.7 ps
================================  ==========================  ==========================

Their views were written again with the supply pins in pieces (section 5).

3 Class b: the top's clock pins
===============================

Run 17's sign-off (``runs/sixth_pass.rst``, section 8) read 144.8 ps of
clock-pin slew at TT on 83 of 2,659 pins and one port register 59.0 ps from
the mean arrival at SS. The tree builder's log of run 17 gives the cause of
the branch and wire-buffer nets:

.. code-block:: text

   [INFO CTS-0011]  Clock net "region_clock_north_regs" for registers has 53 sinks.
   [INFO CTS-0090]  Sinks will be clustered based on buffer max cap.
    Level 2
       Direction: Vertical
       Sinks per sub-region: 14
       Sub-region size: 113.1800 X 2.8959
   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.
   [INFO CTS-0100]  Leaf buffers 0
   [INFO CTS-0101]  Average sink wire length 145.38 um

The builder clusters no register net of 200 sinks or fewer, and its H-tree
stops once a sub-region holds under 15 sinks, however long it is: on a rail
6 um high that left 14 registers on one buffer across 113 um. Its clock gate
sinks were clustered in fours over up to 436 um. Only the west strip, with
534 registers, was clustered, and there its automatic choice of 50 um leaves
gave the four slow west leaves.

The rail and channel sinks are now split into compact groups (at most 14
sinks within 24 um, clock gates apart from registers), each with a root on
a rail chain whose repeaters the groups share, and a leaf buffer beside it
that drives the group. The west tree is built with leaves of 10 sinks
within 20 um. Three further causes showed on the tree stage's placement
estimates and were fixed in turn:

- The register files' clock pins (two of 25 fF each) sat on four west
  leaves, whose registers read 72.6 to 89.1 ps at TT. They get a buffer of
  their own, driven from the leaf's parent, as in the slice.
- With gated and ungated registers in one group the group's registers
  spread over 54 ps at SS (a gate and its buffer). Gates and registers now
  form separate groups, and each gate whose registers are early gets delay
  buffers in front of its clock pin.
- Balanced in front of the roots, the groups balanced first ended up to
  48 ps early (``south_20``: 453.4 ps when balanced, 405.4 ps at the end of
  the stage): each later delay buffer took a root's input load off the
  shared chain. The delays now stand in front of the leaf buffer, behind
  the root, so the chain's load does not change.

Partition delays stand in front of the branch's last buffer, not at the
partition's pin, where a delay cell of run 17's ECO drove the pin at 85 ps.

==============================================  =================  =================
Figure                                          Run 17             Run 18
==============================================  =================  =================
Groups                                          4 region trees     56 groups, west tree
Clock-pin slew at TT, sign-off ``clocks``       144.8 ps, 83 pins  52.2 ps, 0 over 60
Port register from the mean at SS               59.0 ps            42.9 ps (limit 47.1)
Top registers' skew SS / TT / FF (own report)   125.0 / 91.7 /     71.8 / 71.0 /
                                                81.7 ps            81.6 ps
Top registers' insertion at SS (own report)     447.2 ps           399.7 ps
Sign-off ``clocks``                             OPEN, 13 of 16     PASS, 16 of 16
==============================================  =================  =================

The ECO takes out the tree stage's delays and balances again on the routed
partitions' views: partition totals of 399.6 to 419.2 ps and group means of
389.9 to 422.1 ps at SS, against a target of 406.3 ps. One delay step (a
BUFx4) adds 20 to 38 ps, which sets that spread.

4 Class h: slew on the scan nets
================================

Run 17's ten pins over the slew limit (505.5 ps at ``_7171_/B``) were the
north slices' scan-out nets. The north row is mirrored, so those slices'
scan pins face the north rail, while every scan port stands on the south
edge, and the nets ran straight across two slices with repeaters only at
the channel ends. Each of the 16 scan nets of the north slices now goes
round by the nearest vertical channel, with a planned repeater at each turn
and at most every 80 um (112 repeaters, ``broadcast_top.tcl``).

Run 18's first sign-off (commit ce2b594) still failed ``electrical``:

.. code-block:: text

   fail slew/func/SS: 10 pins over; worst wire6048/A 0.4417 ns (at most 0.32), wire3623/A 0.4251 ns (at most 0.32)

The detour had moved each scan-out gate (the AND with ``test_mode``) to the
south rail below its port, but the placer's buffers on the gate's output
stayed where the gate had been: ``_8176_`` at (131.6, 13.0) um drove
``wire6049`` beside it, ``wire6048`` in the channel between the slice rows,
``place5211`` in the north rail and ``wire3623`` back in that channel, before
the port buffer ``output5955`` at (135.3, 2.2) um. The gates' ``test_mode``
input came from ``wire6116`` in the same channel, 95 um away. Commit
a4b9a3f keeps each gate beside its slice pin, where the north slices' own
``test_mode`` pins draw that net anyway, takes out the buffers on its output
and runs the detour from its output to the port. On a placement trial the
gates stood beside the pins and no pin was over the slew or capacitance
limit on placement estimates. The top was built again on that commit
(run 18b, section 8).

5 Class f: static IR drop
=========================

Run 17's sign-off read 4.47% on VDD at ``u_slice2`` and 4.40% on VSS at
``u_slice0``. The ``ir`` check's voltage file names one node for each
slice, on M1 at the slice's centre (``u_slice2,VDD,M1,149.9040,65.1040``):
the drop analysis joins a block's current to the middle of each of its pin
rectangles, so each slice's 38 mW entered its eight M6 straps at their
midpoints and reached the nearest V6 arrays along up to 7.5 um of
0.288 um wide M6. The drop followed where the top's M7 straps crossed the
slices' midlines (31.3 mV at ``u_slice2``, 12.7 mV at ``u_slice3``).

A probe run by hand (not kept in the project) fed the macros' sign-off
power to the floorplan's grid over the M9 straps, as the check does, with
the standard cells left out:

===========================================================  ==============  ===================
Grid and pins                                                Worst drop      V6 arrays at M7
===========================================================  ==============  ===================
Run 17: one rectangle a strap                                31.3 mV, 4.47%  635 VDD, 638 VSS
M7 straps at half pitch over the partitions                  14.3 mV, 2.04%  not counted
Straps in 5.4 um pieces                                      4.6 mV, 0.65%   280 split
Straps in 10.8 um pieces, ending midway between M7 pairs     4.6 mV, 0.65%   635 VDD, 638 VSS
===========================================================  ==============  ===================

The partitions' abstracts now draw each supply strap in pieces one M7
strap pitch long (``abstract.tcl``), as the partition's own grid spreads
the current along it. A piece edge under an M7 strap splits the V6 array
there in two, closer than the cut spacing, so ``pdn_top.tcl`` stops on any
V6 array narrower than the M7 strap; on the 5.4 um pieces it stopped with
280. The grid itself is unchanged.

=============================  ======================  ======================
Sign-off ``ir``, VDD / VSS     Run 17                  Run 18
=============================  ======================  ======================
Worst drop                     4.47% / 4.40%           1.35% / 1.28%
Where                          u_slice2 / u_slice0     an east clock leaf /
                                                       a register file buffer
=============================  ======================  ======================

6 Top
=====

The top was laid out on the partitions' early views from the floorplan.
Global routing repaired hold at every corner with 699 buffers (409 in run
17), most of them again on the event FIFO's inputs and register file data
(256 and 253 endpoints on the tree stage's estimates), and ended with no
overflow; setup read -22.7 ps at SS there on placement estimates, on the
reset synchronizer's path to ``evt_ready``. Detailed routing ended with no
violation in 33 minutes.

=================================  ==================  ==================
Top, extracted                     Run 17              Run 18
=================================  ==================  ==================
Before the ECO, setup / hold       +64.1 / -21.6 ps    +33.3 / -0.6 ps
Round 1                            57 slew buffers,    48 slew buffers,
                                   62 hold buffers     47 hold buffers
After round 1, setup / hold        +29.2 / +1.8 ps     +73.1 / -1.4 ps
Round 2                            9 slew, 2 hold      2 slew, 5 hold
Sign-off setup / hold              +28.5 / +7.9 ps     +78.2 / +8.1 ps
Cells (``layout_report.tcl``)      12,034              12,388
=================================  ==================  ==================

Both ECO rounds routed with no violation.

7 Sign-off and flat timing
==========================

Sign-off of the top (``signoff run signoff/moat_egret.toml --record``, run
18, with no row of the top in ``signoff/pending``):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       2 of 2 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL moat_egret (not signed off): 28 passed; failed: electrical

Its rows of ``runs/signoff.csv`` were written by that run (power 200.86 mW
with the partitions', setup +78.2 ps, hold +8.1 ps).

Flat timing (``make flat-sta``: the top, four slice placements and
delivery, each on its extracted parasitics) passes at both corners and in
both modes:

======================  ==============  ==============  ==============
Figure                  Limit           SS              FF
======================  ==============  ==============  ==============
Setup                   no negative     +13.9 ps        +197.5 ps
Hold                    no negative     +12.9 ps        +1.4 ps
Insertion, core_clk     595 ps          405.1 ps        302.6 ps
Skew, core_clk          100 ps          77.7 ps         81.6 ps
======================  ==============  ==============  ==============

Run 17 read hold -11.3 ps and -1.8 ps and skew 126.9 ps at SS. The top's own
measurements (``make moat_egret-measure``) pass: scan shift through every
chain, clock insertion and skew at every corner and mode, the SLVT share
(8.7%) and the channels.

8 Run 18b: the scan-out gates beside their pins
===============================================

The top was built again from its placement on commit a4b9a3f, with the
partitions' views of run 18. Global routing again placed 699 hold buffers
with no overflow; detailed routing ended with no violation in 37 minutes.

=================================  ==================  ==================
Top, extracted                     Run 18              Run 18b
=================================  ==================  ==================
Before the ECO, setup / hold       +33.3 / -0.6 ps     +27.5 / +0.2 ps
Round 1                            48 slew, 47 hold    48 slew, 35 hold
After round 1, setup / hold        +73.1 / -1.4 ps     +63.9 / -8.8 ps
Round 2                            2 slew, 5 hold      1 slew, 8 hold
=================================  ==================  ==================

The ECO balanced the partitions to 399.3 to 419.2 ps and the groups to
383.6 to 415.0 ps at SS, against 400.4 ps. Its sign-off (``--record``, with
no row of the top in ``signoff/pending``) passes 28 checks: setup +63.5 ps
and hold +8.2 ps, clock-pin slew 51.5 ps at TT, port registers within
40.3 ps of the mean, IR drop 1.35% and 1.28%, DRC, LVS and levels. Flat
timing passes at both corners (setup +6.6 and +190.6 ps, hold +20.8 and
+7.6 ps, skew 77.3 and 74.8 ps at SS and FF). The sign-off still fails
``electrical``, now on four pins:

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst _7173_/A 0.415 ns (at most 0.32), _7171_/A 0.415 ns (at most 0.32)

The scan-out gates of ``u_slice1`` now stand beside its pins in the north
rail, and their outputs reach the ports by the detour, but their
``test_mode`` inputs hang on a repair buffer (``wire6102``, BUFx16f) at
(300.1, 114.2) um, in the channel between the slice rows: 95 um across the
slice, as the output path was before. The repair's buffer tree of a
high-fanout net does not keep out of the slices. The gates' ``test_mode``
branch needs the same planned repeaters round by a channel as their scan
nets; that change was written after this run and was tried on a placement
only (section 9).

9 Masked-equality ECO
=====================

The ECO script was reworked against run 17's failures (commit 3b228fb):
the field-bit taps stand among the field net's loads at the comparator, a
tap buffer beside each start register whose new loads are over 20 um away
(``compare_valid``, whose QN had seen 496 ps, ``rst_n`` and five op and
bound registers), and the masked hit enters the frozen hit's last gate, an
OA21, on B and on its A input with more slack, since (A1 + A2 + M)(B + M)
equals (A1 + A2)B + M; an OR at the hit register's D pin had cost 32 ps
where one comparator had 11 ps. The incremental global route takes every
changed net off its wires at its end, which is why the old repair round
found none to take off.

Its first run on run 18's slice failed sign-off on 44 open nets and on the
frozen placement:

.. code-block:: text

   fail opens: 44 of 28890 signal nets open: _03844_ (g_lane[0].u_lane.event_data[150]$_DFF_P_/QN ... does not reach _20747_/A)
   fail placement: 1 changes: spare_0_31 (was 57.24 38.34 R0, is 51.3 35.91 MX)

The resizer's threshold swaps after the last detailed route had the global
router take 44 nets off their wires, and repair had resized a used spare,
which legalization moved. The swaps are now made by ``swapMaster`` on the
failing paths' logic cells (commit 8930a31), and repair may resize only
the new gates (commit 8abef92).

==========================================  ==================  ==================  ==================
Masked ECO, sign-off                        Run 17              Run 18, first       Run 18, second
==========================================  ==================  ==================  ==================
Instances touched (``eco_touch.py``)        3.33%               3.22%               3.27% (877 added,
                                                                                    25 resized)
Setup at SS after the repair route          \                   -7.0 ps             -13.6 ps
Threshold swaps                             \                   3 (by the resizer)  31 (``swapMaster``)
``slack``                                   -39.6 ps            not valid (opens)   +7.2 / +7.3 ps
``electrical``                              496 ps on 14 pins   PASS                PASS
``frozen``                                  PASS                moved spare         PASS
``equiv``, ``bench``, ``mutants``           PASS                PASS                PASS
``routing``, ``drc``, ``lvs``               PASS                fail                fail
==========================================  ==================  ==================  ==================

The second run's sign-off fails ``routing`` (4,359 corner-spacing
findings on M2 to M5 and 8,529 minimum-area findings on M2 to M4, for
example corner spacing on M3 at 143.7, 44.1 um), ``drc`` (1,117 M3 and 197 M2
corner-spacing markers) and ``lvs`` and ``drc`` on eight wires of the
database missing from the GDS (on M2 at 60.996, 10.845 um and seven more).
Both runs show them at the same places, so they come from the change's own
route and not from the swaps; the ECO's detailed route itself ended with
no violation. The cause was not traced. The second run's sign-off passed 27 checks and
wrote the record rows of ``match_slice_eco`` in ``runs/signoff.csv``
(setup +7.2 ps, hold +7.3 ps).

10 Still open
=============

- The top's ``electrical`` row (above). The planned ``test_mode`` branch
  for the north slices' scan-out gates is committed but has not been
  through routing or sign-off.
- The delay step of the clock balance (a BUFx4, 20 to 38 ps) leaves the
  groups spread over about 32 ps at SS. A finer step was not tried.
- The gate balance is written out twice, at the tree stage
  (``clock_top.tcl``) and in the ECO (``clock_top_eco.tcl``).
- This was not the `make -k signoff` from a clean checkout.
