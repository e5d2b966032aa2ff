.. ============================================================================
.. ninth_pass.rst: run 20, the top's hops round the partitions and the clean build
.. ============================================================================

=====================================================================
Run 20: the top's wires round the partitions, and the clean build
=====================================================================

Run 20 fixed the top's last failing check, ``electrical``, at its cause and
made the ``make -k signoff`` from a clean checkout that closure asks for,
at commit 432a14a. Every check of every level passed in that make except
the two top sign-offs' ``record``: the fix moved the top's setup slack out
of the record's tolerance, so neither top sign-off was SIGNOFF PASS there
(section 3).

1 Changes
=========

==========  ================================================================
Commit      Change
==========  ================================================================
432a14a     After the placement's last repair, each driver and group of its
            loads that a partition separates, with over 120 um on the
            shortest way round, gets a planned chain of BUFx6f repeaters
            along that way (``plan_hops`` in ``flow/scripts/broadcast_top.tcl``,
            called from ``flow/scripts/place.tcl`` for the top); the ECO
            frees the chains' repeaters for its repair as it does the
            broadcast repeaters (``flow/scripts/eco.tcl``). The top's two
            ``electrical`` rows leave ``signoff/pending``.
bd52796     ``signoff run --record --only slack,size`` on run 20's top, for
            ``moat_egret`` and ``moat_egret_eco``, writes the tops' new
            slack figures to ``runs/signoff.csv``.
==========  ================================================================

2 Slew on wires round the partitions (class h)
==============================================

Run 19's clean build failed the top's ``electrical`` check on one pin:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 1 pins over; worst wire6086/A 0.3746 ns (at most 0.32)

The net from ``wire6087`` (171.97, 21.47 um, on the south rail) to
``wire6086`` (127.10, 108.14 um, in the channel between the slice rows) is
the middle hop of the credit return from ``u_tap3.event_credit_return`` to
the credit logic at the west strip. Both buffers were placed by the
placement's repair on the straight line from the tap register to its loads,
which crosses ``u_slice2``. The partitions obstruct M1 to M6, so the wire
cannot cross the slice on a horizontal layer, and there are no rows over
the slice for a repeater: the router took it west along the south rail to
the west channel, up it and east again, 245 um on the shortest way round
against the 131 um that the repair timed. Runs 18 and 18b failed the same
check on other nets that cross the slices (the north slices' scan-out and
``test_mode`` nets, fixed by their own detours in a72b4b0 and earlier).

A short analysis script, not kept in the project, read run 19's placed,
tree, global-route and final databases for every driver-to-load hop
that a partition separates (a partition lying across
every monotone way between the two), with the length of the shortest way
round by a channel, a rail or past the partition's end. On
``3_place.odb`` it found 19 hops over 120 um (130 to 245 um), and the tree
and global-route stages added none; the placement's repair in
``place.tcl`` had made most of them, after ``broadcast_top.tcl`` had run.
Eight of them, on the configuration bus relay between the west strip, the
middle channel and the east channel, went round the north slices by the
channel between the rows; the others crossed a slice column from rail to
rail or from a rail to the channel between the rows, and one went round
delivery. The event FIFO's register files
obstruct only M1 to M4, so wires cross them above, and they do not count.
In run 19's signed-off top, loads of these hops were among the worst
slews left below the limit (277.3 ps on ``_8067_/B``, 262.8 ps on
``place5168/A``).

The fix plans these hops as the scan detours were planned: each driver and
group of its loads that a partition separates, with over 120 um on the
shortest way round, gets a chain of BUFx6f repeaters along that way, one
beside the driver, one at each turn and at most every 80 um, kept from
the placement's and the tree's repairs and freed for the ECO's. The pass
runs after the placement's last repair, then the repair runs on the new
nets and the pass looks again.

On the committed scripts the pass planned the same 19 hops (103
repeaters, 130 to 245 um round), and its second look after the repair
found none. The same script on run 20's placement found no hop over 120 um
left.

Slew on the hops' loads, read by OpenSTA on each run's detailed route with
its extraction at SS (before the ECO, on the partitions' early views):

================================  ==============  ==============
Load                              Run 19          Run 20
================================  ==============  ==============
``wire6086/A`` (credit return)    375.3 ps        under 200 ps
``delivery_cfg_wdata[8]/D``       374.1 ps        under 200 ps
``place5410/A``                   312.5 ps        under 200 ps
``_8066_/B``, ``_8067_/B``        278.8 ps        under 200 ps
``wire6028/A``                    274.4 ps        under 200 ps
``place5168/A``                   261.8 ps        under 200 ps
Any pin of a hop chain            \               under 200 ps
================================  ==============  ==============

At sign-off:

============================  ==================  ==================
Top ``electrical``            Run 19 (aa705ec)    Run 20 (432a14a)
============================  ==================  ==================
Result                        fail, 1 pin         pass, 0 pins
Worst slew at SS              374.6 ps            265.3 ps (``_5118_/Y``)
Worst slew at TT / FF         368.0 / 367.5 ps    218.9 / 217.7 ps
============================  ==================  ==================

The top's setup slack at sign-off fell from +75.3 ps (run 19) to +30.8
ps. The worst path is ``core_synchronized_n``, in the south rail (390.5,
17.6 um), to ``evt_ready`` on the west edge. The ECO's first round of run
20 put a BUFx12f slew buffer (``wire6719``, at 69.0, 60.5 um in the west
channel) on its wire from ``wire6059`` to ``place5508``, which run 19 left
unbuffered, and the two stages took 128.2 ps where run 19's one took 69.7
ps. That net is not one of the planned hops; why its wire needed the
buffer in run 20 was not traced here. Run 21 traced it
(``runs/tenth_pass.rst``, section 2): the buffer is not the ECO's but the
placement's length repair's, which runs between the two calls of
``plan_hops``. The top's cell area rose from 2,102.0 to 2,127.2 um2
(12,357 to 12,486 cells).

3 Clean build
=============

One ``make -k -j3 CPUS=0-11 signoff`` in a fresh clone of commit 432a14a
beside the main working tree (so that ``lock`` finds the locked copies),
with ``build/`` a new link to an empty cache folder, four threads a tool.
It started at 03:09 and ended at 06:59 (3 hours 50 minutes).

==========================  ==============  ==============  ==============  ==============
Level                       Synthesis to    Detailed route  ECO and final   Sign-off ends
                            global route    ends            end
==========================  ==============  ==============  ==============  ==============
delivery                    03:09 to 03:14  03:31           03:51           04:38, PASS
match_slice                 03:10 to 03:20  04:09           04:55           05:17, PASS
match_slice_eco             \               \               04:55 to 05:55  06:14, PASS
moat_egret                  03:09 to 03:38  04:14           05:57           06:59, FAIL
moat_egret_eco              \               \               GDS 06:11       06:59, FAIL
==========================  ==============  ==============  ==============  ==============

The top's ECO waited from 04:14 for the slice's routed views and for a
free job of the three.

=========================  ==========================  ==========================
Sign-off, run 20           Verdict                     Figures
=========================  ==========================  ==========================
match_slice                SIGNOFF PASS, 29 checks     setup +10.7 ps, hold +8.0 ps,
                                                       IR 0.57%, 27,590 cells
delivery                   SIGNOFF PASS, 29 checks     setup +16.0 ps, hold +2.1 ps,
                                                       IR 0.68%, 12,401 cells
match_slice_eco            SIGNOFF PASS, 31 checks     setup +7.2 ps, hold +7.3 ps,
                                                       3.27% touched
moat_egret                 SIGNOFF FAIL, 29 pass,      setup +30.8 ps, hold +8.3 ps,
                           ``record`` fails            IR 1.41% / 1.28%, clock slew
                                                       59.0 ps at TT, port skew 42.3 ps
moat_egret_eco             SIGNOFF FAIL, 29 pass,      as moat_egret; levels reads the
                           ``record`` fails            ECO slice's run; DRC, LVS pass
=========================  ==========================  ==========================

The partitions' and the ECO slice's figures equal run 19's to the last
digit. The top's one failure, in both of its sign-offs:

.. code-block:: text

   FAIL  record       21 of 22 items passed, 0 s
        fail setup_slack_ns: 0.030828, recorded as 0.063456 (within 0.0188)

The record held run 18b's +63.5 ps (and run 19's +75.3 ps for the top
with the ECO slice); the record allows 2% of the period, 18.8 ps. Every
other check of both tops passed, ``electrical`` among them (section 2),
and ``levels`` read the slice's, the ECO slice's and delivery's runs of
the same make. The new figures were then written by ``signoff run
--record --only slack,size`` on the same layout (bd52796), which is no
sign-off; only a clean make that reads them can show the tops' SIGNOFF
PASS.

Own checks in the same make: scan shift passed on every chain of every
level (24 at the top); the clock reports passed at every corner and mode
(the top's registers 399.5 ps insertion and 72.0 / 70.7 / 77.8 ps skew at
SS / TT / FF, partitions as in run 19); utilization, channels (11.7 and
10.8 um) and SLVT share (8.9%, 4.7%, 7.7%) passed; the four-state
simulation passed, and every planted bad input of the own checks (14)
failed as it should. Flat timing passed at SS and FF in both modes:

======================  ==============  ==============  ==============
Flat timing, run 20     Frozen slices   ECO slices      Limit
======================  ==============  ==============  ==============
Setup, SS               +13.9 ps        +10.9 ps        0
Hold, SS                +9.5 ps         +9.5 ps         0
Setup, FF               +194.9 ps       +195.6 ps       0
Hold, FF                +8.0 ps         +7.6 ps         0
Insertion, SS / FF      410.5 / 298.2   411.4 / 298.2   595 ps
Skew, SS / FF           84.2 / 77.8     84.1 / 77.8     100 ps
======================  ==============  ==============  ==============

Flat hold at FF rose from run 19's 0.5 ps to 8.0 ps; its worst path now
runs inside delivery, from ``u_registers.gen_staging[1].word[12]`` to
``gen_lookup[0].u_lookup.write_data[44]``. Flat skew at SS rose from 75.7
to 84.2 ps.

4 Hand-off views and release runs
=================================

``make views eco-views`` in the same clone after the make wrote every
level's hand-off views from run 20's layouts, the top's for the first
time: GDS, LEF, the three timing models (one corner a session), netlist,
three SPEF and both SDC for ``match_slice``, ``delivery``, ``moat_egret``
and the ECO slice, and the top's GDS with the ECO slice. Each passed its
check as it was written (45 files).

``signoff run --release`` ran on every level in the same clone, each with
its own ``--out``, on run 20's layouts; the tops' runs read the record of
bd52796:

=================  ==========  ==============================================
Level              Commit      Result
=================  ==========  ==============================================
delivery           432a14a     SIGNOFF PASS, 29 checks
match_slice        432a14a     SIGNOFF PASS, 29 checks
match_slice_eco    432a14a     SIGNOFF PASS, 31 checks
moat_egret         bd52796     SIGNOFF PASS, 30 checks
moat_egret_eco     bd52796     SIGNOFF PASS, 30 checks
=================  ==========  ==============================================

A release run may not write the record (``--release`` with ``--record``
stops: "CI and releases compare figures with the record; write it in a
run of your own"), so the tops' rows were written first by a partial run.
The tops' release runs are their first SIGNOFF PASS: every check of both,
``record`` among them, passed on run 20's layout and the renewed record.
They are not the clean make that closure and release 1.0 ask for, whose
own sign-off of the tops failed ``record`` (section 3).

5 Still open
============

- The tops' SIGNOFF PASS in one clean ``make -k signoff``: run 20 failed
  ``record`` alone at both tops; the renewed record (bd52796) has not been
  read by a clean make.
- The top's setup slack fell by 44.5 ps to +30.8 ps (section 2), its
  clock-pin slew at TT is 59.0 ps against 60, and flat skew at SS rose to
  84.2 ps.
- ``plan_hops`` takes one partition as a hop's obstacle; hops that two
  partitions block together, or that later repairs make, are left to
  sign-off's ``electrical`` check.
