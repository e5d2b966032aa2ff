.. ============================================================================
.. eighth_pass.rst: run 19, the masked ECO's routing and the clean build
.. ============================================================================

====================================================
Run 19: the masked ECO's wires and the clean build
====================================================

Run 19 traced and fixed the masked-equality ECO's routing, DRC and LVS
failures, added the top's sign-off with the ECO slice, and started the
`make -k signoff` from a clean checkout that closure asks for. The ECO's
runs in section 2 and 3 were made by make in the main working tree on run
18's slice and run 18b's top, so they are evidence of the fix, not of
closure; section 4 is the clean build.

1 Changes
=========

==========  ================================================================
Commit      Change
==========  ================================================================
165a558     The top's electrical row leaves ``signoff/pending`` ahead of the
            clean build of a72b4b0's planned ``test_mode`` branch.
45254fe     The masked ECO extracts its routed wires in a child session
            (``extract_apart`` in ``flow/scripts/eco_masked.tcl``).
a3d7bb6     The top's sign-off with the ECO slice (``signoff/moat_egret_eco.toml``,
            ``designs/moat_egret_eco.json``), the ECO slice's abstract and
            timing views, the top's GDS with the ECO slice, flat timing over
            the ECO slices, the ECO slice's hand-off views
            (``flow/eco.mk``); the top's slice-independent settings move to
            ``signoff/moat_egret.common.toml``.
aa705ec     The top's ECO stage makes the partitions' routed views before it
            runs; the ECO top's folder copies the top's DEF; ``make ci``
            runs ``eco-ci``.
==========  ================================================================

2 The masked ECO's routing, DRC and LVS
=======================================

Run 18's two ECO sign-offs failed ``routing``, ``drc`` and ``lvs`` all
over the slice (``runs/seventh_pass.rst``, section 9), though the ECO's
own detailed route ended with no violation:

.. code-block:: text

   Min Area/M2: _00005_ at 44.109 25.533 um          (7,170 on M2, 13,187 in all)
   Corner Spacing/M2: _00003_ and _16553_ at 135.927 46.071 um

The finding on ``_00003_`` lies on a net that the ECO never touched. Its
wiring in the exported DEF differed in form from the start's: the start
holds the detailed router's segments with their patch rectangles, and the
ECO's database held the same path as one ordered chain of segments and
vias without patches. DEFs written from each stage's database located the
step:

==============================  =====================  ============================
Database                        Patch rectangles       Chains ``VIA12 VIA23``
==============================  =====================  ============================
Start (``match_slice/final``)   48,450                 0
``eco_masked_placed.odb``       46,343                 0
``5_3_eco.odb``, run 18         306                    8,711
``5_3_eco.odb``, run 19         49,812                 0
==============================  =====================  ============================

Between the placed database and the ECO's end the script ran the detailed
router twice and extracted the wires twice in its own session, the second
extraction after the last route. Extraction orders every net's wires
again in the database that it reads, and the ordered wires keep no patch;
a detailed route after an extraction writes every net again (the flow's
own ECO routes after its extraction, and its databases keep their
patches). The ECO therefore wrote its database from wires that the last
extraction had reordered. The patches that fill minimum area and corner
notches were gone, which is what routing found. DRC's V1 enclosure and
corner-spacing markers and the eight wires that LVS missed in the GDS came
from the same database and were gone with the fix too; they were not traced
one by one.

The fix (commit 45254fe) extracts in a child openroad session on a copy of
the database and reads its SPEF back, so that the ECO's own session never
extracts. Run 19's ECO on run 18's slice gave the same placement, routes,
repair and threshold swaps as run 18's second run (877 gates added, 24
nets repaired, 31 swaps, +6.0 ps setup after them), and sign-off passed:

==============================  ==========================  ==========================
``match_slice_eco`` sign-off    Run 18, second              Run 19
==============================  ==========================  ==========================
Verdict                         SIGNOFF FAIL, 27 pass       SIGNOFF PASS, 31 pass
``routing``                     13,187 findings             PASS, 0
``drc``                         M3.S.6 1,117, M2.S.6 197,   PASS, 0 judged markers
                                V1.M2.EN.2 about 9,490
``lvs``                         8 wires missing from GDS    PASS
Setup / hold (worst corner)     +7.2 / +7.3 ps              +7.2 / +7.3 ps
Instances touched               3.27%                       3.27% (877 added, 25
                                                            resized, 0 moved, 0 removed)
Static IR drop                  0.57%                       0.57%
Power                           38.0 mW                     38.0 mW
==============================  ==========================  ==========================

The ECO's record rows in ``runs/signoff.csv`` held (``record`` 18 of 18).

3 The top with the ECO slice
============================

The ECO keeps the slice's outline, pins and pin order, so the top's routed
layout holds the ECO slice unchanged. ``make eco-abstract eco-top-gds
eco-flat-sta`` wrote the ECO slice's LEF and timing models (one corner a
session), streamed the top's DEF with the ECO slice's GDS, and timed the
top flat with the four ECO slice placements and delivery on their
extracted parasitics. On run 18b's top (the top that fails ``electrical``):

======================  ==============  ==============  ==============
Flat timing             Frozen slice    ECO slice       Limit
                        (run 18b)       (run 19)
======================  ==============  ==============  ==============
Setup, SS               +6.6 ps         +3.2 ps         0
Hold, SS                +20.8 ps        +21.1 ps        0
Setup, FF               +190.6 ps       +190.1 ps       0
Hold, FF                +7.6 ps         +7.6 ps         0
Insertion, SS / FF      404.4 / 293.8   405.4 / 293.8   595 ps
Skew, SS / FF           77.3 / 74.8     77.3 / 74.8     100 ps
======================  ==============  ==============  ==============

``make eco-top-signoff`` on the same top (``signoff/moat_egret_eco.toml``)
gave SIGNOFF FAIL with 28 checks passing. ``levels`` passed on the ECO
slice's own run and on delivery's, and ``drc``, ``lvs``, ``slack``,
``clocks``, ``ir``, ``bench``, ``mutants`` and ``coverage`` passed on the
top's GDS with the ECO slice and on the patched RTL. It failed
``electrical`` on run 18b's four ``test_mode`` pins (412.9 ps at FF in
shift, 415.0 ps at SS), as the frozen top does, and ``record``, since
``runs/signoff.csv`` has no row for ``moat_egret_eco`` yet: its rows are
to be written from a top that passes.

``make eco-views`` built the ECO slice's hand-off views under
``build/handoff/match_slice_eco/`` and the top's GDS with the ECO slice,
and each passed its view check.

4 Clean build
=============

One ``make -k -j3 CPUS=0-11 signoff`` in a fresh clone of commit aa705ec,
with ``build/`` a new link to an empty cache folder, four threads a tool.
It started at 22:14 and ended at 02:05 (3 hours 50 minutes). A first clean
build of commit a3d7bb6 was stopped after the top's ECO stopped on the
slice's missing timing view, since the slice was still in detailed
routing (fixed in aa705ec, section 1); an earlier one of 165a558 was
stopped to take in the ECO's fix. The clone stood outside the project's
parent folder, so ``lock`` found no locked copy there and read N/A.

==========================  ==============  ==============  ==============  ==============
Level                       Synthesis to    Detailed route  ECO and final   Sign-off ends
                            global route    ends            end
==========================  ==============  ==============  ==============  ==============
delivery                    22:14 to 22:20  22:43           23:01           23:17, PASS
match_slice                 22:14 to 22:29  23:25           00:17           00:34, PASS
match_slice_eco             \               \               00:17 to 01:10  01:24, PASS
moat_egret                  22:14 to 22:52  23:34           00:20 to 01:12  02:03, FAIL
moat_egret_eco              \               \               GDS 01:25       02:04, FAIL
==========================  ==============  ==============  ==============  ==============

The top's ECO waited from 23:34 to 00:20 for the slice's routed views.

=========================  ==========================  ==========================
Sign-off, run 19           Verdict                     Figures
=========================  ==========================  ==========================
match_slice                SIGNOFF PASS, 28 checks     setup +10.7 ps, hold +8.0 ps,
                                                       IR 0.57%, 27,590 cells
delivery                   SIGNOFF PASS, 28 checks     setup +16.0 ps, hold +2.1 ps,
                                                       IR 0.68%, 12,401 cells
match_slice_eco            SIGNOFF PASS, 30 checks     setup +7.2 ps, hold +7.3 ps,
                                                       3.27% touched
moat_egret                 SIGNOFF FAIL, 28 pass,      setup +75.3 ps, hold +8.0 ps,
                           ``electrical`` fails        IR 1.35% / 1.28%, clock slew
                                                       47.1 ps at TT, port skew 42.2 ps
moat_egret_eco             SIGNOFF FAIL, 27 pass,      as moat_egret; levels, DRC and
                           ``electrical``, ``record``  LVS pass
=========================  ==========================  ==========================

The partitions' and the ECO slice's figures equal those of runs 18 and
19 in the main tree to the last digit (wire length, vias, slack, power).

The top's one failure:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 1 pins over; worst wire6086/A 0.3746 ns (at most 0.32)

``wire6086`` is the second of two repair buffers (BUFx12f) on the credit
return from ``u_tap3.event_credit_return`` in the south rail (194.3,
20.8 um) to the credit logic at the west strip's middle (66.4, 114.5 um).
Between the buffers (171.2, 21.3 um and 127.1, 108.0 um) the router took
the net west along the south rail on M2 to the west channel, up it on M3
and east along the middle channel on M2, about 240 um of M2 and M3,
against 131 um straight. The ECO's round 1 left the pin at 374.6 ps
(its own report after the round), and round 2's repair did not buffer it.
The planned ``test_mode`` branch of a72b4b0 closed run 18b's four pins.

============================  ==================  ==================  ==================
Top ``electrical``            Run 18              Run 18b             Run 19 (clean)
============================  ==================  ==================  ==================
Worst slew at SS              441.7 ps            415.0 ps            374.6 ps
Pins over 320 ps              10                  4                   1
Net                           scan-out gates'     ``test_mode`` of    credit return of
                              outputs             scan-out gates      ``u_tap3``
============================  ==================  ==================  ==================

After three builds the row stays in ``signoff/pending`` with run 19's
figure. The fix would give the taps' credit returns a planned repeater
chain round a channel (``detour_chain`` in ``broadcast_top.tcl``); it is
not written.

Own checks in the same make: scan shift passed on every chain of every
level; the clock reports passed at every corner and mode (slice 257.7 ps
insertion and 52.1 ps skew at SS, delivery 231.8 and 33.2, the top's
registers 402.6 ps and 72.7 / 71.1 / 79.1 ps at SS / TT / FF); utilization,
channels (11.7 and 10.8 um) and SLVT share (8.9%, 4.7%, 7.7%) passed; the
four-state simulation and every planted bad input of the own checks
failed as they should. Flat timing passed at SS and FF in both modes:

======================  ==============  ==============  ==============
Flat timing, run 19     Frozen slices   ECO slices      Limit
======================  ==============  ==============  ==============
Setup, SS               +13.9 ps        +10.9 ps        0
Hold, SS                +18.7 ps        +18.8 ps        0
Setup, FF               +198.2 ps       +197.6 ps       0
Hold, FF                +0.5 ps         +0.5 ps         0
Insertion, SS / FF      405.4 / 301.4   406.3 / 301.4   595 ps
Skew, SS / FF           75.7 / 79.1     76.4 / 79.1     100 ps
======================  ==============  ==============  ==============

Hold at FF in flat timing is 0.5 ps, against +8.0 ps in the top's own
sign-off and +7.6 ps in run 18b's flat timing. Its path runs from
delivery's ``gen_queue[1].u_queue.match_credit`` register, clocked at
245.5 ps at FF, through delivery's output buffer and one AND2 to
``u_match_relay1.far_credit``, clocked at 324.0 ps: the two registers are
78.5 ps apart in the flat tree, inside the 100 ps flat skew limit.

5 Still open
============

- The top's ``electrical`` row (section 4).
- Flat hold at FF has 0.5 ps of margin, on the credit from delivery to
  the top relay (section 4).
- The clean clone stood outside the project's parent folder, so ``lock``
  was not judged in that run.
