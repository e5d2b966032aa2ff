.. ============================================================================
.. fourteenth_pass.rst: run 26, descriptor budgets and port paths
.. ============================================================================

=====================================================
Run 26: descriptor budgets, reset pin and hold margin
=====================================================

Run 25 signed off every level but missed flat timing at the event and
descriptor ports. Run 26 changes delivery's descriptor budgets, the top's
output delays, the place of ``core_rst_n`` and the top ECO's hold margin,
and lays out delivery and the top again. The slice's layout is unchanged:
its ECO stage ran again on the changed ``eco.tcl`` and wrote a database
byte for byte equal to run 25's.

The build ran in a clone of commit 1b03752 whose build folder started from
a copy of run 25's partitions and top, so that each stage ran again only
where its inputs' content had changed: delivery from synthesis (its
settings changed), the slice's ECO stage, and the top from floorplan.

1 Causes in run 25
==================

Four misses of run 25's flat timing were read from its reports.

- ``desc_ready`` into delivery's descriptor registers, -27.0 ps at SS. The
  top's ECO put a 58.5 ps hold cell on the port wire, which every
  descriptor register shares, for the short path to ``u_merge.fill[1]`` at
  FF. Delivery's budget of 500 ps and 0 ps counted from delivery's own
  registers, about 300 ps from its pin, and left no room for the derates
  of the top's 595 ps tree (29.75 ps at the reference's late edge and
  14.75 ps at delivery's registers).
- ``evt_ready`` from ``core_synchronized_n``, -16.2 ps from the
  neighbours' edge. The pin placer had put ``core_rst_n`` at x = 385 um,
  and the synchronizer beside it, 490 um from ``evt_ready``. The SDC's
  output delay is timed from the reference register's late arrival
  (about 640 ps), the neighbours capture at 565.25 ps, so sign-off read
  +64.2 ps on the same path.
- ``u_slice3/match_end`` into ``u_match_relay3.near_end``, -0.8 ps of hold at
  FF: the slice's timing view takes no derate on the slice's own tree, and
  flat timing read the path 8.8 ps worse than the top did with the view.
- ``scan_in[2]`` into ``u_slice0/u_input.data_pin[97]`` in func, -9.0 ps at
  SS, behind the -27.0 ps above, by the same view effect on setup.

2 Changes
=========

==============================  ================================================  =======
File                            Change                                            Commit
==============================  ================================================  =======
``constraints/delivery.sdc``    ``desc_*`` at 545 ps and -45 ps (was 500 and 0)   b1e99f5
``flow/moat_egret/pins.tcl``    ``core_rst_n`` at 275.9 to 284.8 um on the south  8b888cf
``flow/scripts/eco.tcl``        ``eco_hold_margin`` per level, 16 ps at the top   8b888cf
``flow/scripts/eco.tcl``        desc_ready's net and cone kept from hold repair   b1e99f5
``constraints/moat_egret.sdc``  event and descriptor outputs 80 ps beyond budget  1b03752
==============================  ================================================  =======

The first ECO of delivery, with -60 ps at ``desc_ready``, ended 164.6 ps
short of setup at SS:

.. code-block:: text

   560.00  807.60 v input external delay
    26.03  873.95 v hold2024/Y (BUFx4_ASAP7_75t_SL)
   144.21 1018.16 v hold2086/Y (HB4xp67_ASAP7_75t_R)
    63.88 1082.05 v _10744_/Y (OA21x2_ASAP7_75t_SL)
          -164.62   slack (VIOLATED)

The hold repair had put its cells on the input buffer's net, ahead of every
load, weighing their FF delay against SS setup. ``eco.tcl`` now moves the
loads of a listed port with at least 150 ps of setup to a branch net, keeps
the port's net and the rest of its cone up to the registers from the hold
repair, and leaves the endpoints to the delay cells sized on SS setup. A
trial of that step on run 26's routed delivery left setup where the repair
found it. The budgets were then set to 545 ps and -45 ps, the derates
derived above, and delivery was built again from synthesis (commit
b1e99f5). Its ECO ended at +12.1 ps of setup and +4.9 ps of hold.

The top's first placement with the new pin read ``evt_ready`` at +3.8 ps
and ``desc_valid`` at -2.1 ps against the SDC, about 75 ps short of the
neighbours' edge, so the top's SDC now gives the event and descriptor
outputs 455 ps and 550 ps (commit 1b03752), and the top was laid out again
from its floorplan.

3 Results
=========

The stages of run 26 and the sign-offs read as follows.

==============================  ==========  ==========  ==============================
Level and stage                 Setup (ps)  Hold (ps)   Note
==============================  ==========  ==========  ==============================
delivery, ECO                   +12.1       +4.9        two rounds, no violations
delivery, sign-off              +11.6       +3.6        SIGNOFF PASS, 28 checks
match_slice, sign-off           +10.7       +8.0        SIGNOFF PASS, run 25's layout
top, global route               -24.6       +7.9        0 overflow
top, ECO                        +28.7       +15.2       two rounds, no violations
top, sign-off                   +29.4       +15.2       SIGNOFF PASS, 29 checks
==============================  ==========  ==========  ==============================

Flat timing (``scripts/flat_sta.tcl``) over the top, the four slice
placements and delivery, on their extracted parasitics:

==============================================  ========  ========  ========
Figure                                          SS        FF        Run 25
==============================================  ========  ========  ========
Flat setup (the SDC's reference)                -8.2 ps   +181.8    -27.0
Flat hold                                       +23.3 ps  +3.1 ps   -0.8 (FF)
Ports from the neighbours' edge, input setup    +32.9 ps  +179.8    -12.8
Ports from the neighbours' edge, input hold     +71.1 ps  +4.0 ps   -6.7 (FF)
Ports from the neighbours' edge, output setup   +50.2 ps  +195.1    -16.2
Ports from the neighbours' edge, output hold    +48.7 ps  -4.0 ps   +4.6 (FF)
Flat skew, the neighbours counted               87.0 ps   92.2 ps   72.3 / 95.8
Mean arrival, top's registers                   604.6 ps  385.1 ps  604.7 / 380.7
==============================================  ========  ========  ========

Two misses are left. ``scan_in[2]`` into ``u_slice0``'s input register
misses setup at SS by 8.2 ps; the path ends in 170 ps of the slice's own
input wire and HB4 hold cell, behind seven planned scan detour repeaters
that the repairs keep as placed. ``evt_ready`` from the ready register
beside its pin misses the neighbours' late edge at FF by 4.0 ps of hold,
since the SDC's minimum output delay of 0 ps is counted from the reference
register's early edge. With the ECO slices the figures are -8.4 ps and
-4.2 ps.

A next round was written (commit 5ff538f): a minimum output delay of
-50 ps on the event and descriptor outputs, a top ECO setup margin of
40 ps, and the scan detour repeaters open to the ECO's repair. It was not
laid out in this run, and commit b128b7d took its flow and SDC changes
back, so that main builds run 26.

4 Own checks
============

``make delivery-measure moat_egret-measure match_slice-measure flat-sta
measure-cases four-state hop-report-case`` ran on run 26's layouts. The
scan shift passed through every chain, the clock and layout reports passed
(delivery 232.1 ps of insertion and 32.5 ps of skew at SS, the top's
registers 49.7 / 63.0 / 92.2 ps of skew at SS / TT / FF, SLVT 4.7% in
delivery and 6.5% at the top), the four-state simulation passed, and every
planted case was caught. Flat timing failed as above.

5 Not done
==========

- The top's first sign-off of run 26 (with ``--record``) ran at the same
  time as the slice's and failed ``levels`` ("no run of its own has judged
  this GDS"), because the slice's run had not yet been written, and its
  ``--record`` wrote the top's power without the partitions (49.4 mW). The
  next run passed every other check and failed ``record`` on that figure
  (201.32 mW measured), and a third, with ``--record``, gave SIGNOFF PASS
  (29 checks, setup +29.4 ps, hold +15.2 ps). The first run of the masked-equality slice's
  sign-off was started without its synthesis reference and failed
  ``equiv``, ``gatesim``, ``size`` and ``record``; it ran again by
  ``make eco-signoff`` and passed (31 checks, record compared).
- The top with the ECO slice: its first run, at the same time as the
  slice's, failed ``levels`` and recorded no power figure, and the next
  passed 29 checks and failed ``record`` alone (``power_mw``, 201.4 mW, not
  in ``runs/signoff.csv``). A third, with ``--record``, gave SIGNOFF PASS
  (29 checks).
- The hand-off views were not written again from run 26.
- The top's registers spread over 92.2 ps at FF against 49.7 ps at SS
  (limit 100 ps). Grouped by their leaf buffers on run 25's layout, the taps
  of the north rail are the latest at FF (up to 424.2 ps) and a group of the
  south region the earliest (328.4 ps), while at SS they lie within 45 ps:
  regions balanced with BUFx4 delay steps of RVT speed up more at FF than
  those reached through long repeated wires. No change was made.
