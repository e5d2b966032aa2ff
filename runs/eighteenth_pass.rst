.. ============================================================================
.. eighteenth_pass.rst: runs 30 and 31, delivery at 52.2% and the full build
.. ============================================================================

==========================================================================
Runs 30 and 31: delivery at 52.2%, the top's region branches, make signoff
==========================================================================

Run 30 is ``make -k -j3 CPUS=3-14 signoff`` in a fresh clone of commit
88de20f with ``build/`` a link to an empty folder, four threads a tool.
Commit 88de20f sizes a partition's width to the grid step below when
rounding up would start it more than a point under its utilization
(``flow/scripts/floorplan.tcl``), so delivery's core is 30.672 um wide and
starts at 52.2% (``layout_report delivery: PASS`` at ``STAGE=start``).

1 Run 30
========

Every partition gave SIGNOFF PASS. The top's floorplan gave a west strip
of 66.96 um, channels of 9.504 um between the slice columns, 10.8 um
before delivery and 10.8 um between the rows, and a 10.8 um port strip.
Three own checks failed on the top:

- ``moat_egret-measure``: the top's registers spread over 112.8 ps at FF
  (69.0 ps at SS, limit 100), and ``flat-sta`` read 114.5 ps of flat skew
  at FF. The latest regions at FF hung on the north rail's net
  ``region_clock_wire_north_24_2``: one BUFx12f driving twelve region
  roots and two repeaters over about 170 um, 281 ps of slew at SS at its
  far end. That wire delay does not speed up at FF, where the south
  regions' buffer-balanced paths do (FF over SS 0.73 against 0.58).
- ``measure-cases``: the planted case ``CHANNEL_LIMIT_UM=11`` no longer
  failed, since no channel is over 11 um.

The make was stopped during the top's sign-off.

2 Run 31
========

Commit 2c0de6d repeats the register region branches every 55 um, half the
partition branches' spacing, and sets the planted channel case to 10 um.
The build folder is a copy of run 30's; the top ran again from its clock
tree stage. The ECO slice's stages were run with ``ECO_START`` set to run
30's slice folder (the same layout), so the masked ECO of run 30 stands.

=========================================  ==========================================
Step                                       Result
=========================================  ==========================================
top clock tree, placement estimate, FF     register skew 75.5 ps (run 30's tree: 94.9)
top ECO, round 2                           setup +43.0 ps, hold +16.0 ps
``hold_fix_top.tcl``                       8 delay cells (HB1 5, HB2 3), no violation
``moat_egret-measure``                     PASS: skew 59.8 / 52.3 / 70.5 ps at SS / TT / FF,
                                           worst tree slew 128.7 ps (was 299.1)
``flat-sta``                               PASS: setup +6.6 / +181.9 ps, hold +11.5 / +8.0 ps,
                                           skew 73.1 / 70.5 ps at SS / FF
``eco-flat-sta``                           PASS: setup +4.3 / +181.3 ps, hold +11.6 / +7.6 ps
``measure-cases``                          every planted case caught
delivery, match_slice, ECO slice           SIGNOFF PASS (29, 29, 31 checks)
moat_egret, moat_egret_eco                 FAIL on ``record`` only: cell area 2,197.3 um2
                                           against 2,153.5 recorded (2% is 43.1)
moat_egret with ``--record``               SIGNOFF PASS, 29 checks: setup +45.9 ps,
                                           hold +16.0 ps, 201.9 mW, IR drop 1.25%
=========================================  ==========================================

``make -k -j4 CPUS=0-14 signoff`` in run 31 ended with exit 2, its only
failures the two ``record`` checks. ``signoff run
signoff/moat_egret_eco.toml --record``, the top with the ECO slice, then
gave SIGNOFF PASS, 29 checks, and both tops' rows in ``runs/signoff.csv``
are from these runs.

3 Not done
==========

- ``make signoff`` of commit 2c0de6d from an empty build folder was not
  run; run 31 reran its changed stages in a copy of run 30's folder.
- The sign-offs were not run again at the commit that carries the new
  ``runs/signoff.csv`` rows.
- ``make views eco-views`` was not run on run 31's layouts.
