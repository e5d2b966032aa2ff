.. ============================================================================
.. twelfth_pass.rst: run 24, a third ECO round for the top's hold at FF
.. ============================================================================

=====================================================================
Run 24: a third ECO round for the top's hold margin at FF (a trial)
=====================================================================

Release 1.0.1 (commit d9f0765, run 23) ends the top at +1.5 ps of hold at
FF, on the scan path from ``u_cfg_relay.delivery_end_rdata[30]`` to the
scan input of ``delivery_end_rdata[26]``. ``runs/eleventh_pass.rst``,
section 13, traces it to the ECO's second round: its slew repair buffers
the launch register's output net, and its hold repair then reads that net
on the extraction from before the buffer. Nothing extracts after the
second round's routes. Run 24 tries the fix named there: the ECO extracts
its second round's routes and judges them, and runs a third round when the
worst hold is under half the margin (4 ps).

Run 24 is a development run, not a build of a commit. The top ran in a
clone of commit 30b7398 and delivery in a clone of 4846ed5 (they differ in
``runs/signoff.csv`` only), each with the new ``flow/scripts/eco.tcl``, on
copies of run 23's delivery, slice and top folders. The ECO, final and GDS stages of the top
and of delivery ran by hand (``LEVEL=... THREADS=4 openroad -exit -no_init
-threads 4 flow/scripts/eco.tcl``, then ``final.tcl`` and ``gds.sh``).
make was not used: the script is an input of every level's ECO stage, so
make would have redone the slice's and delivery's ECO and every stage
after them. The top was laid out on run 23's partition views, so delivery's
new ECO does not reach it. The slice's ECO was not run again.

1 First trial: up to four rounds
================================

The first version extracted and judged every routed round after the first,
up to a fourth, and wrote the stage's database, filled, after the last
extraction.

* Top: round 2 ended as in run 23, and its extraction read the worst hold
  at 1.5 ps, on the same scan input. Round 3 put one hold buffer in front
  of it (the repair's table: 1.517 ps before, 8.060 ps after, over every
  endpoint), routed without violations, and its extraction read the worst
  hold at 8.1 ps, so there was no round 4.
* Top sign-off: SIGNOFF FAIL, with ``routing`` and ``drc`` failed and the
  other 28 checks passed (setup 0.048064 ns, hold 0.008060 ns). The
  routing check read 8,797 Min_Area violations on M2 and 629 corner
  spacing violations on M3, among others, with the note

  .. code-block:: text

     note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

  The extraction that judged round 3 came after its routes and before the
  database was written, and it took every wire's patches off.
* Delivery: round 2's extraction read the worst hold at 0.6 ps, on
  ``gen_queue[2].u_queue.push_valid$_SDFF_PN0_/D``, which the repair cannot
  mend within its setup margin (RSZ-0064). Round 3 added one hold buffer
  and left the worst hold at 0.6 ps. Round 4 stopped in its slew repair:

  .. code-block:: text

     [ERROR RSZ-0074] Failed to build tree from global routes for pin '_17901_/Y' and net '_06811_' at grid (8265, 5415): found route to 1 pins, expected 2

2 Second trial: the output before each judging extraction
=========================================================

The second version writes the stage's database, filled, after every
routed round and before the extraction that judges it, and takes the fill
out again when another round follows. It stops after the third round,
since a fourth stopped delivery's first trial. The version before had the
same weakness in a case that never arose: had round 2 changed nothing, the
database would have been written after round 1's extraction.

* Top: the ECO log equals the first trial's up to round 3's routes: round
  2's extraction read 1.5 ps, and round 3 put one hold buffer in front of
  the same scan input and routed without violations.
* Delivery: as in the first trial up to round 3, which added one hold
  buffer and ended the stage. ``signoff run signoff/delivery.toml --only
  routing,drc,slack,lvs,electrical`` passed those five checks, with setup
  +16.0 ps and hold +2.1 ps, run 23's figures.

* Top sign-off: ``signoff run signoff/moat_egret.toml -j 8`` on the second
  trial's GDS, from 02:32 to 03:05: SIGNOFF PASS, 30 checks, with
  ``routing`` and ``drc`` clean again.
* Flat timing (``scripts/flat_sta.tcl`` at SS and FF in both modes, one
  thread, over the new top and run 23's partitions) passed in all four.

=====================  ===================  ===================  =======
Top                    Run 23               Run 24               Limit
=====================  ===================  ===================  =======
Sign-off setup         +48.7 ps             +48.1 ps             0
Sign-off hold          +1.5 ps              +8.1 ps              0
Power                  200.84 mW            200.84 mW            \
Flat setup, SS / FF    +13.9 / +197.3 ps    +13.9 / +197.3 ps    0
Flat hold, SS / FF     +21.8 / +1.5 ps      +21.8 / +8.0 ps      0
=====================  ===================  ===================  =======

The top's worst hold is now on ``table_data[21]$_DFF_P_/SI`` at FF
(+8.1 ps), and flat hold at FF is the slices' own +8.0 ps. The clock
reports, the scan shift simulation and the layout report ran on the first
trial's layout only (clock reports equal to run 23's, 24 of 24 chains
shifted, one cell more), not on the second's.

3 What lands
============

``flow/scripts/eco.tcl`` of the second trial lands on main after release
1.0.1. Release 1.0.1 (commit d9f0765) keeps its ECO script and its top's
+1.5 ps. Run 24 is no clean build: the slice's ECO did not run with the new
script, delivery's new layout was checked by five sign-off checks only and
did not reach the top, and the top was laid out on run 23's partition
views. A clean ``make -k signoff`` of a commit with the new script is the
next step, and it redoes every level from its ECO stage.

Still open from this run:

- Delivery's worst hold in the ECO's view stays at 0.6 ps (sign-off
  +2.1 ps), on an endpoint that the hold repair cannot mend within its
  setup margin, so its third round adds a buffer that changes nothing.
- The incremental global route failed in a fourth round (RSZ-0074), for a
  cause not traced; the limit of three rounds stands in for a fix.
- A round's hold repair still reads the nets that its own slew repair
  buffered on their old extraction; the third round mends what that leaves,
  once.
