.. ============================================================================
.. tenth_pass.rst: run 21, the clean build of the release commit
.. ============================================================================

=================================================================
Run 21: the clean build of commit 97cc5b3, every level signed off
=================================================================

Run 21 is the ``make -k signoff`` from a clean checkout that closure asks
for, at commit 97cc5b3, the first clean make that reads the tops' record
rows written after run 20 (bd52796). Every sign-off of every level gave
SIGNOFF PASS in it and every own check passed, so it is the closure run and
the release 1.0 build (section 1). The top's lower setup slack of run 20,
whose cause run 20 did not trace, is traced in section 2. The release runs
and the hand-off views are in section 3.

Commit 97cc5b3 differs from run 20's 432a14a only in ``runs/``, the README,
``doc/`` and the record rows of ``runs/signoff.csv``; no script, constraint,
RTL or test changed.

1 Clean build
=============

One ``make -k -j3 CPUS=0-11 signoff`` in a fresh clone of commit 97cc5b3
beside the main working tree (so that ``lock`` finds the locked copies),
with ``build/`` a new link to an empty cache folder, four threads a tool.
It started at 08:12 and ended at 12:24 (4 hours 12 minutes) with exit
status 0. The release runs of delivery, match_slice and the ECO slice ran
on three other cores while it ran (section 3), which is why it took 22
minutes longer than run 20.

==========================  ==============  ==============  ==============  ==============
Level                       Synthesis to    Detailed route  ECO and final   Sign-off ends
                            global route    ends            end
==========================  ==============  ==============  ==============  ==============
delivery                    08:12 to 08:17  08:34           08:58           09:10, PASS
match_slice                 08:12 to 08:23  09:14           10:12           10:29, PASS
match_slice_eco             \               \               10:12 to 11:15  11:35, PASS
moat_egret                  08:12 to 08:42  09:20           11:34           12:23, PASS
moat_egret_eco              \               \               GDS 11:35       12:24, PASS
==========================  ==============  ==============  ==============  ==============

The make's own sign-off lines:

.. code-block:: text

   SIGNOFF PASS delivery: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS match_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS match_slice_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS moat_egret: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS moat_egret_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each sign-off ran in func and shift at SS, TT and FF. The tops' ``levels``
check read the slice's, the ECO slice's and delivery's runs of the same
make, and their ``record`` check passed on the rows of bd52796
(``setup_slack_ns`` 0.030829 against the recorded 0.030828).

=========================  ==========================  ==========================
Sign-off, run 21           Verdict                     Figures
=========================  ==========================  ==========================
match_slice                SIGNOFF PASS, 29 checks     setup +10.7 ps, hold +8.0 ps,
                                                       IR 0.57%, 27,590 cells
delivery                   SIGNOFF PASS, 29 checks     setup +16.0 ps, hold +2.1 ps,
                                                       IR 0.68%, 12,401 cells
match_slice_eco            SIGNOFF PASS, 31 checks     setup +7.2 ps, hold +7.3 ps,
                                                       3.27% touched
moat_egret                 SIGNOFF PASS, 30 checks     setup +30.8 ps, hold +8.3 ps,
                                                       IR 1.41% / 1.28%, clock slew
                                                       59.0 ps at TT, port skew 42.3 ps
moat_egret_eco             SIGNOFF PASS, 30 checks     as moat_egret; levels reads the
                                                       ECO slice's run; DRC, LVS pass
=========================  ==========================  ==========================

The sign-off figures of every level (the ``figures`` line of each report)
equal run 20's to the last printed digit, but for the tops' setup slack,
0.030829 ns against 0.030828 ns. The own checks' reports were compared
with run 20's line by line: the clock reports, the layout reports and the
flat timing reports of every level, corner and mode are the same, but for
one mean arrival at the top's SRAMs at FF (242.4 against 242.5 ps).

Own checks in the same make: scan shift passed on every chain of every
level (24 at the top); the clock reports passed at every corner and mode;
utilization, channels (11.7 and 10.8 um) and SLVT share (8.9%, 4.7%, 7.7%)
passed; the four-state simulation passed; the masked ECO touched 3.27% of
the slice's instances (``scripts/eco_touch.py``); every planted bad input
of the own checks failed as it should. Flat timing passed at SS and FF in
both modes:

======================  ==============  ==============  ==============
Flat timing, run 21     Frozen slices   ECO slices      Limit
======================  ==============  ==============  ==============
Setup, SS               +13.9 ps        +10.9 ps        0
Hold, SS                +9.5 ps         +9.5 ps         0
Setup, FF               +194.9 ps       +195.6 ps       0
Hold, FF                +8.0 ps         +7.6 ps         0
Insertion, SS / FF      410.5 / 298.2   411.4 / 298.2   595 ps
Skew, SS / FF           84.2 / 77.8     84.1 / 77.8     100 ps
======================  ==============  ==============  ==============

2 The top's setup slack since run 20
====================================

Run 20 moved the top's sign-off setup slack from +75.3 ps (run 19) to
+30.8 ps. The worst path runs from ``core_synchronized_n`` in the south
rail (390.5, 17.6 um) to ``evt_ready`` on the west edge, through the BUFx12f
``wire6719`` at (69.0, 60.5 um) in the west channel, on the wire from
``wire6059`` (131.4, 21.3 um) to ``place5508`` (37.1, 95.6 um); run 20's
record called it an ECO slew buffer.

It is not. Reading run 21's databases, ``wire6719`` is already in
``3_place.odb``, and it is one of the 41 buffers ``wire6707`` to
``wire6747``, the last ones the placement made: the ``repair_design
-max_wire_length 150 -slew_margin 20`` that ``place.tcl`` runs between its
two calls of ``plan_hops`` since 432a14a (``3_place.log``: "Found 38 long
wires", "Inserted 41 buffers in 38 nets"). The wire from ``wire6059`` to
``place5508`` is 168 um long in Manhattan distance, over the 150 um bound,
so the repair split it, and no setup repair runs after it; the two stages
then took 128.2 ps where run 19's one took 69.7 ps. The bound was added so
that the new chains' nets would be repaired for length as well as slew, and
it reaches every net of the top.

This is not changed here, since run 21 is the release build. The fix for a
later build is to bound that repair to the chains' nets, or to run the
placement's setup repair after it.

3 Release runs and hand-off views
=================================

``signoff run --release`` ran on every level in the same clone at commit
97cc5b3, each with its own ``--out`` under ``build/release/``, on run 21's
layouts. Delivery's, the slice's and the ECO slice's runs ran on cores 12
to 14 while the make ran, each as soon as the make's own sign-off of that
level had passed (09:10 to 09:29, 10:30 to 11:09 and 11:35 to 12:46); the
tops' after the make, on five cores each (12:27 to 13:22 and 13:23). Every
run's ``record`` check compared its figures with ``runs/signoff.csv`` of 97cc5b3 and
passed.

=================  ==========  ==============================================
Level              Commit      Result
=================  ==========  ==============================================
delivery           97cc5b3     SIGNOFF PASS, 29 checks
match_slice        97cc5b3     SIGNOFF PASS, 29 checks
match_slice_eco    97cc5b3     SIGNOFF PASS, 31 checks
moat_egret         97cc5b3     SIGNOFF PASS, 30 checks
moat_egret_eco     97cc5b3     SIGNOFF PASS, 30 checks
=================  ==========  ==============================================

``make -k -j2 CPUS=10-11 THREADS=2 views eco-views`` in the same clone after
the make wrote the hand-off views from run 21's layouts, from 12:27 to
12:32, exit status 0: GDS, LEF, the three timing models (one corner a
session), netlist, three SPEF and both SDC for ``match_slice``,
``delivery``, ``moat_egret`` and the ECO slice, and the top's GDS with the
ECO slice. Each of the 45 files passed its check as it was written.

4 Still open
============

- The top's setup margin is +30.8 ps, 44.5 ps below run 19's, for the
  cause in section 2.
- The top's clock-pin slew at TT is 59.0 ps against sign-off's 60 ps, and
  flat skew at SS is 84.2 ps against 100 ps.
- ``plan_hops`` takes one partition as a hop's obstacle; hops that two
  partitions block together, or that later repairs make, are left to
  sign-off's ``electrical`` check. The script that counted the hops on
  run 19's layout is not kept in the project.
