.. ============================================================================
.. sixteenth_pass.rst: run 28, delivery at 52% and the top laid out once
.. ============================================================================

=====================================================
Run 28: delivery at 52% and the top laid out once
=====================================================

Run 28 lays out delivery and the top again, with every change that the
round needs: the 16-entry match queues of run 27, delivery's outline sized
at 52% starting utilization again, the top's partitions placed in phase
with its M7 supply straps, the top's hold repaired to the ECO's margin
before routing, the reset gates of the ports placed beside their
synchronizer, and the top's SDC and ECO settings of run 27 (a minimum
output delay of -50 ps on the event and descriptor outputs, an ECO setup
margin of 40 ps, the scan detour repeaters open to the ECO's repair). The
slice's RTL and layout are unchanged.

The build ran in a clone of main whose build folder began empty but for
copies of run 27's slice and masked-equality ECO slice. Stages ran again
where their inputs' content had changed, and their outputs were compared:
the slice's ECO database, final DEF and SPEF (but its date line) and the
ECO slice's final DEF are byte for byte run 27's, which were run 25's.
Delivery and the top ran from synthesis. Threads were four per tool
throughout.

1 Causes
========

Delivery's outline. Run 27 held delivery's core width at its RTL-freeze
figure (28.944 um), so that delivery started at 58.0% against the 52%
target, because the top's floorplan had stopped with the width sized at
52% (31.104 um):

.. code-block:: text

   Error: floorplan.tcl, 13 pdn_top: 318 V6 arrays narrower than the M7 strap,
   split at a partition pin piece

A copy of the check that printed each array showed all 318 at x = 67.824
to 67.932 um, one every M2 rail from y = 22.1 to 200.3 um: the M2-to-M7
stacks under the VSS strap at 67.824 um, which the west slices' macro
grid halo (2 um west of the slices at 69.984 um) cut 0.108 um from its
west edge. The partitions' supply pin pieces were in phase; the halo was
not. The wider delivery had moved every column 2.16 um west and brought
the west column's halo edge onto a strap.

The top's ECO of run 27. It read 952 endpoints short of its 16 ps hold
margin on the routed top, since global routing had repaired hold to 8 ps
only, inserted 1,027 hold buffers there, and routing them kept 153
violations beside the host bridge and in the channel between the slice
rows (``runs/fifteenth_pass.rst``).

2 Changes
=========

=======================================  ===================================================  =======
File                                     Change                                               Commit
=======================================  ===================================================  =======
``flow/delivery/config.tcl``             core width from the cells at 52% again (31.104 um)   1435162
``signoff/delivery.limits.toml``         ``die_area_um2`` at most 7,352 um2 (locked copy)     1435162
``flow/scripts/global_route.tcl``        the top's hold repaired to ``eco_hold_margin``       ec44448
``flow/scripts/floorplan_top.tcl``       columns placed in phase with the M7 straps           c16a99f
``flow/scripts/pdn_top.tcl``             the straps' phase checked after ``pdngen``           c16a99f
``flow/scripts/broadcast_top.tcl``       the reset gates' cells beside the synchronizer       726d621
``flow/scripts/broadcast_top.tcl``       the gates found behind the placer's port buffers     1262537
``flow/scripts/eco.tcl``                 a third round stopped by RSZ-0074 keeps round 2      070438f
=======================================  ===================================================  =======

Floorplan. ``floorplan_top.tcl`` places delivery and then each slice
column so that neither edge of a partition's macro-grid halo nor an end of
one of its supply pin pieces (read from its LEF) comes within 0.1 um of a
top M7 strap: delivery steps west on the 0.432 um grid, widening the port
strip, and a slice column steps east, narrowing the channel west of it.
The straps' phase (the first VSS strap 1.728 um from the core's edge) is
the floorplan's model of ``pdngen``; ``pdn_top.tcl`` checks every long M7
strap across a partition or its halo against it after ``pdngen``, and
still checks for split V6 arrays. The west column moved 1.296 um east: the
channels are 10.368 um between the slice columns, 11.664 um before
delivery and 10.8 um between the rows, the port strip is 5.616 um and the
west strip 69.984 um. The phase check was seen to fail on a bad model, a
strap phase 0.432 um off:

.. code-block:: text

   Error: floorplan.tcl, 13 pdn_top: 66 of 66 long M7 straps stand off the
   phase that the floorplan assumed

Its first form counted two pairs that ``pdngen`` adds of its own, at the
core's east edge and in the channel west of delivery, which no regular
pair crossed (6 of 88); the check now takes only the straps across a
partition or its halo.

Reset gates. The first placement of run 28 put the inverter between
``core_synchronized_n`` and ``desc_valid``'s gate in the channel between
the south slice columns (x = 234.8 um, 43 um west of the flop), and the
planned chain from it ran north round the south-east slice, along the
channel between the rows and back south round delivery: -172.8 ps at
global route, the only setup miss. The placement now sets the
single-input cells between the flop and each port's gate beside the flop
before legalization, so that the chain starts on the south rail. The
first form stopped, since ``evt_ready``'s gate stood behind a placer's
buffer on the port net; the gate is now found behind such buffers.

Delivery's ECO. Its third round stopped in the slew repair on the
incremental global route, as delivery's fourth round of run 24 had:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_14441_/Y'
   and net '_10896_' at grid (1995, 157035): found route to 1 pins, expected 3

The round's output on disk is then the second round's, routed clean and
filled, and ``eco.tcl`` now ends the stage there on that error alone.

3 Results
=========

Partitions. Delivery synthesized to 11,984 cells (1,959.2 um2 after scan
insertion), started at 50.99% in a 33.696 x 218.16 um outline (7,351.1
um2), routed globally with no overflow and in detail with no violation.
Its ECO kept the second round (setup +13.2 ps, hold +1.1 ps in its own
timing). Sign-off with ``--record``: SIGNOFF PASS, 28 checks, setup
+14.6 ps at SS, hold +1.6 ps, IR drop 0.40% / 0.40%, 15.28 mW. The slice's
stages ran again where their stamps had changed and wrote its ECO database
and final DEF byte for byte as run 27's; its sign-off with ``--record``
gave SIGNOFF PASS, 28 checks, +10.7 ps and +8.0 ps, as before. The masked
ECO slice: SIGNOFF PASS, 31 checks, 3.68% of the slice's instances
touched, +7.4 ps and +7.3 ps (see section 5 on its repeatability).

The top. Synthesis gave the same 6,582 cells. With the reset gates beside
their synchronizer, global routing ended with no overflow, no setup miss
(worst 0.0 ps on placement estimates) and hold +15.8 ps after the repair
to 16 ps; ``desc_valid`` from the synchronizer kept +8.6 ps. Detailed
routing ended with no violation. The ECO read 150 endpoints short of its
hold margin on the routed top (952 in run 27), inserted 180 hold buffers
and 30 slew buffers in round 1 (413 new cells legalized, 171 nets off
their wires), whose route converged from 1,250 violations to none, and
ended after round 2 at setup +41.6 ps and hold +16.0 ps in its own timing.

A first sign-off of that layout gave SIGNOFF PASS (29 checks, setup
+40.8 ps, hold +16.0 ps, 201.8 mW), but flat timing missed hold at FF:

.. code-block:: text

   Startpoint: u_delivery/cfg_rdata[10]$_DFFE_PP_
   Endpoint: u_cfg_relay.delivery_end_rdata[10]$_DFF_P_
   ...                          -3.8   slack (VIOLATED)

Delivery's view gives the output's clock-to-output at FF as 217 to 219 ps
at the load, where the flat path from delivery's clock pin takes about
208 ps, and the view takes no derate on delivery's own tree and cells: the
top read the same endpoint at +17.9 ps, 21.7 ps better than flat timing.
The new ECO step ``hold_fix_top.tcl`` found 18 register pins whose worst
hold path starts at a partition under 28 ps, 16 of them the relay's
``delivery_end_rdata`` bits, and gave each a delay cell (ten HB1, seven
HB2, one HB4), each keeping the ECO's 40 ps setup margin; their 36 nets
routed with no violation. Its first form extracted the wires itself,
which dropped their patches: the detailed route began with 428,051
violations and crashed. It now reads the ECO's extraction of its last
round. It ran by hand on the stage's database after the ECO of this run,
and the stage's stamp was then rewritten, so that make took the database
as the stage's output; a clean build runs it in the stage.

The top after ``hold_fix_top.tcl``. Sign-off with ``--record``: SIGNOFF
PASS, 29 checks, setup +40.8 ps, hold +16.0 ps, worst slew 254.3 ps at SS,
clock-pin slew 25.6 ps at TT, every port register within 22.8 ps of the
mean ``core_clk`` arrival of 606.4 ps at SS, IR drop 1.36% / 1.37%,
201.8 mW, DRC and LVS clean. Flat timing (``scripts/flat_sta.tcl``):

==============================================  ========  ========
Figure                                          SS        FF
==============================================  ========  ========
Setup, worst slack (ps)                         +3.9      +146.0
Hold, worst slack (ps)                          +23.9     -0.1
Flat skew, the neighbours counted (ps)          79.3      86.3
Ports from the neighbours' edge, input setup    +13.9     +187.5
Ports from the neighbours' edge, output setup   +43.2     +165.8
Ports from the neighbours' edge, input hold     +73.6     +0.2
Ports from the neighbours' edge, output hold    +43.3     +6.5
==============================================  ========  ========

The hold fix took delivery's ``cfg_rdata`` paths from -3.8 ps to positive
slack. The one miss left is delivery's ``gen_queue[0].u_queue.match_credit``
into ``u_match_relay0.far_credit``, -0.1 ps at FF in func and shift. The
top reads it at +20.2 ps (``scripts/eco_hold_view.tcl`` on the ECO's last
round), under the 28 ps, but its setup is under the ECO's 40 ps setup
margin, so the script leaves it. With the four ECO slices, flat timing
reads setup +4.2 ps and hold -0.1 ps on the same endpoint, flat skew
79.3 ps and 85.4 ps. Run 26's misses are gone: ``scan_in[2]`` into
``u_slice0`` (-8.2 ps at SS then) and ``evt_ready``'s output hold from the
neighbours' edge (-4.0 ps at FF then).

The top with the ECO slice: SIGNOFF PASS, 29 checks, with ``--record``,
setup +40.8 ps, hold +16.0 ps, 201.9 mW.

4 Own checks
============

``make delivery-measure``: delivery's clock reports pass (insertion 252.8 /
199.3 / 173.4 ps at SS / TT / FF, skew 35.5 / 32.4 / 31.0 ps); its starting
layout report fails:

.. code-block:: text

   utilization_low_pct              51.0     51.0  FAIL (at least)
   layout_report delivery: FAIL

1,959.2 / (31.104 x 213.84 - 2,809.0) = 50.99%, 0.01 point under the
check's bound of 52% less a point. The final report, run by hand since make
stops the target at the first, gives 66.8% of the core less macros and
halos, 4.6% SLVT cells and 14,064 cells. ``make match_slice-measure``
passes as before. Scan shift passes through all 24 chains. The four-state
simulation passes, and its three planted faults fail it.

``make measure-cases`` first missed the channel limit's planted case, whose
expected line named ``u_slice0`` east at 11.7 um: that channel is now
10.368 um, and the widest is east of ``u_slice1`` and ``u_slice3``. The
case now names either; every planted case is caught.

``make moat_egret-measure`` on the final layout: the top's registers
spread over 66.2 / 62.8 / 82.3 ps at SS / TT / FF (limit 100), its layout
report passes (13,095 cells, 6.6% SLVT, channels 10.4, 11.7 and 10.8 um).
``make flat-sta`` fails on the hold miss above.

5 Not done
==========

- Flat hold at FF on ``far_credit`` (-0.1 ps): no delay cell within the
  ECO's setup margin, and no other repair of it was tried.
- Delivery's starting utilization (50.99%): the width one grid step
  narrower (52.2%) needs delivery and the top laid out again.
- The partition views' optimism on hold at their outputs is covered by
  ``hold_fix_top.tcl``'s margin, not corrected in the views.
- The masked-equality ECO is not repeatable: of three runs on the same
  start database and extraction, the second removed the start's hold cell
  ``hold5850`` (sign-off ``frozen`` failed on it: "1 changes: hold5850
  (removed)"), and the first and third wrote run 25's database. The cause
  was not traced; the signed-off layout is run 25's.
- The hand-off views (``make views eco-views``) were not written from run
  28.
- The stages of this run ran as commits landed, not as one ``make -k
  signoff`` of a clean clone.
