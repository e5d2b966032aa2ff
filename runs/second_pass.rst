.. ============================================================================
.. second_pass.rst: second pass of every level, runs 10 and 11
.. ============================================================================

=============================================
Run record: second pass, runs 10 and 11
=============================================

Run 10 routed both partitions again from their placed and tree-built
databases of runs 6 and 7 with the flow of commit 866bd9a, and run 11 built
the top by make on them. Every stage ran through make, one level at a time on
four threads, in a working tree whose ``build`` is a cache folder. The
changes that these runs judged are listed first, then each level.

Changes
=======

- Clock nets route on M4 and above (``global_route.tcl``,
  ``detail_route.tcl``, ``eco.tcl``), as the tree stage estimates them on
  M5. See ``clock_trees.rst`` for the routed trees of runs 8 and 10.
- The ECO (``eco.tcl``) repairs slew, setup (test pins held) and hold (test
  pins free, margin 8 ps, buffers capped at 15% of the cells) on the detailed
  route's extraction, routes the changed nets, extracts again and repairs
  what the new wires cost in a second round. In the slice every signal wire
  but the clock tree's is taken off after the first round and routed again
  from its guides. Tie nets over 24 loads get one tie cell per group of
  loads.
- The top is laid out to detailed routing on views written from the
  partitions' built trees (``views_early``) and timed from its ECO on on the
  routed partitions' views, where ``clock_top_eco.tcl`` balances its clock
  branches again. Both views have the same LEF: ``abstract.tcl`` now writes
  the obstruction over the whole outline on each layer that the partition
  uses.
- The top's trunk to the partitions' clock pins is a branch of repeaters
  per partition, every 110 um along the rails and the channel between the
  slice columns (``clock_top.tcl``).
- A strip of rows 5.184 um wide east of delivery holds the buffers of the
  descriptor ports, and the channels between partitions carry soft placement
  blockages (``floorplan_top.tcl``).

Delivery (run 10)
=================

Global routing ended without overflow and detailed routing without
violations. The ECO's first round found 16 hold endpoints and one setup
endpoint and added 15 hold buffers; its second round, on the new
extraction, changed 172 nets. ``signoff run signoff/delivery.toml --record``
passed (the run before it failed only ``record``, since the rows of run 8
had been taken out of ``runs/signoff.csv`` to be written again)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 11 s
    PASS  grid         7 of 7 items passed, 13 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 93 s
    PASS  lvs          7 of 7 items passed, 125 s
    PASS  parasitics   3 of 3 items passed, 172 s
    PASS  electrical   13 of 13 items passed, 172 s
    PASS  slack        36 of 36 items passed, 173 s
    PASS  corners      11 of 11 items passed, 173 s
    PASS  crossings    4 of 4 items passed, 228 s
    PASS  routing      6 of 6 items passed, 256 s
    PASS  macros       7 of 7 items passed, 328 s
    PASS  exceptions   3 of 3 items passed, 505 s
    PASS  constrained  19 of 19 items passed, 506 s
    PASS  clocks       10 of 10 items passed, 506 s
    PASS  sdc          20 of 20 items passed, 506 s
    PASS  power        3 of 3 items passed, 634 s
    PASS  bench        14 of 14 items passed, 732 s
    PASS  ir           2 of 2 items passed, 742 s
    PASS  coverage     3 of 3 items passed, 745 s
    PASS  rtl          6 of 6 items passed, 880 s
    PASS  gatesim      22 of 22 items passed, 999 s
    PASS  drc          3 of 3 items passed, 1104 s
    PASS  mutants      2 of 2 items passed, 1151 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS delivery: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup slack is +31.7 ps (SS) and hold slack +4.4 ps (FF). The project's own
measurements (``make delivery-measure``) on the same layout:

===============  ========  ========  ========
Figure           SS        TT        FF
===============  ========  ========  ========
Insertion delay  238.5 ps  187.8 ps  163.8 ps
Skew             32.1 ps   27.3 ps   25.7 ps
===============  ========  ========  ========

Clock-pin slew at TT is at most 45.7 ps. The four chains shift 644 bits each
through the final netlist (``scripts/scan_shift.py``). Utilization is 69.1%
of the core less macros and their halos (60.1% of the core less macros), and
SLVT cells are 5.0% of the cells.

Slice (run 10)
==============

Global routing, now with the clock nets on M4 to M6, ended with 31
overflowing edges (28 on M5) after its 50 extra iterations (11 minutes), and
detailed routing with no violations. On the detailed route's extraction the
tree read 361.2 ps of insertion and 111.8 ps of skew at SS, 252.5 and 89.4 ps
at FF (``clock_trees.rst``), and timing read:

=================================  =================  ===========
ECO step                           Setup, worst (SS)  Hold, worst
=================================  =================  ===========
Detailed route, before the ECO     -145.2 ps          -53.2 ps
Round 1 repair, estimated          +5.1 ps            +6.7 ps
Round 1 routed, on its extraction  -306.0 ps          -104.5 ps
Round 2 repair, estimated          -33.3 ps (1 path)  +8.0 ps
=================================  =================  ===========

Round 1 split the spares' tie nets (51 tie cells), buffered the ports,
repaired 59 slew violations, resized 145 cells for setup and added 3,846 hold
buffers (2,349 endpoints, worst -53.2 ps), without reaching the 15% cap. It
took 5,519 nets off their wires and then every signal wire but the clock
tree's, and the detailed router routed the slice again from its guides in
about an hour (11,832 violations after the first pass, none after the
eighth). Its own extraction then read -306.0 ps of setup, with 847 ps of slew
at the input of a slew buffer (``load_slew961``) that the first repair had
placed: the new cells and their wires had not been timed on real wires
before, which is what the second round is for. Round 2 added 22 buffers for
slew, resized 207 cells and added 601 hold buffers, ending at -33.3 ps on
one scan input (``u_input.data_pin[54]``) and +8.0 ps of hold. It took 5,548
nets off their wires.

The second round's detailed route took 32 iterations and 75 minutes: it
was at one violation (M4 spacing) from its 19th iteration and cleared it in
its "stubborn tiles" iterations, about three minutes each. ``eco.tcl`` writes
no database between the rounds, so a stop there would have lost both.

The final report (``final.tcl``, SS, on the final extraction) read -293.8 ps
of setup and +21.7 ps of hold. The worst paths run from the broadcast input
ports through five hold buffers in a row into ``u_input.data_pin``: after
the port's external delay the path has 181 ps, and the buffers, each 60 to
110 ps behind up to 14 fF of wire, take 435 ps. The first round added them on estimated wires, the two
rounds of placement moved them apart, and setup repair cannot remove a
buffer on a routed database (``-skip_buffer_removal``).

``signoff run signoff/match_slice.toml --record`` (the rows of run 8 had
been taken out of ``runs/signoff.csv``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  grid         7 of 7 items passed, 25 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 142 s
    PASS  parasitics   3 of 3 items passed, 164 s
    FAIL  electrical   13 of 14 items passed, 166 s
    PASS  corners      11 of 11 items passed, 167 s
    OPEN  slack        31 of 36 items passed, 171 s
    PASS  crossings    4 of 4 items passed, 190 s
    PASS  lvs          7 of 7 items passed, 217 s
    PASS  routing      6 of 6 items passed, 407 s
    PASS  bench        14 of 14 items passed, 503 s
    PASS  macros       11 of 11 items passed, 509 s
    PASS  coverage     3 of 3 items passed, 530 s
    PASS  power        3 of 3 items passed, 613 s
    OPEN  ir           0 of 2 items passed, 783 s
    PASS  gatesim      22 of 22 items passed, 787 s
    PASS  drc          3 of 3 items passed, 902 s
    PASS  exceptions   3 of 3 items passed, 916 s
    OPEN  clocks       8 of 10 items passed, 917 s
    PASS  constrained  19 of 19 items passed, 917 s
    PASS  sdc          20 of 20 items passed, 917 s
    PASS  mutants      2 of 2 items passed, 1001 s
    PASS  rtl          6 of 6 items passed, 1119 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL match_slice (not signed off): 24 passed; failed: electrical; open: ir, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failure of ``electrical`` is the pending row of run 8 for the spare
gates' tie net, which now passes (the ECO gave those nets 51 tie cells), so
the row is gone. ``signoff run signoff/match_slice.toml`` again on the same
layout, with the pending rows of run 10, ended::

    OPEN  slack        31 of 36 items passed, 178 s
    OPEN  ir           0 of 2 items passed, 788 s
    OPEN  clocks       8 of 10 items passed, 800 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN match_slice (not signed off): 26 passed; open: ir, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Slack: setup -279.1 ps at SS on 1,744 of 12,586 endpoints
and -97.1 ps at TT on 4, output setup -5.0 ps at SS on ``match_valid``,
and hold -4.5 ps at FF on two scan inputs (run 8: -117.0 ps on 1,336).
Clocks: pin slew 152.7 ps at TT on 29 pins, the worst on the leaf that
carries a counter register file's clock pin 30.6 um away. IR drop 2.55% and
2.57% at the bank 1 counter register file, as in run 8.

The project's own measurements on the same layout:

===============  ========  ========  ========
Figure           SS        TT        FF
===============  ========  ========  ========
Insertion delay  351.9 ps  284.9 ps  251.1 ps
Skew             105.0 ps  94.9 ps   89.7 ps
===============  ========  ========  ========

Insertion fails its 350 ps limit at SS and skew its 80 ps limit at every
corner. The four chains shift through the final netlist. Utilization is
82.6% of the core less macros and their halos (71.7% of the core less
macros), and SLVT cells are 9.1% of the cells.


Top level (run 11)
==================

The first attempt placed the top on the early views, whose LEF now blocks M1
to M6 over the whole of each partition. Global routing ran its 50 extra
iterations for over an hour and ended with 39,564 overflowing edges, almost
all of them inside the west column of slices (12,993 on M2 and 22,822 on M3).
The placer had put the broadcast source, the host's staging registers and
their buffers (over 3,500 cells) in the 10.8 um channel between the slice rows,
midway between the taps on the two rails, so that their buses had to cross
the slices, where the top has M7 alone, north to south. Run 9 had not shown
this because the post-tree LEF it used left a 2.1 um strip open along each
slice's inner edge.

A hard blockage over that channel stopped placement (DPL-0036: repair buffers
on nets across it had nowhere to go). With a soft one, the placer moved the
same logic into the channel between the slice columns, and global routing
again overflowed. With soft blockages over every channel between partitions
(``floorplan_top.tcl``) the logic sits in the west strip and on the rails,
global routing ended without overflow in 67 s, and detailed routing ended
with no violations and no antenna violation.

The trunk of repeaters gave these partition totals at the tree stage (pin
arrival plus the early view's insertion delay, late, SS), before and after
the delay buffers of the balance:

==========  ===========  =================  ================
Branch      Length (um)  Total before (ps)  Total after (ps)
==========  ===========  =================  ================
u_slice0    375          611.2              626.0
u_slice1    223          547.9              628.9
u_slice2    174          520.3              602.0
u_slice3    26           460.8              608.5
u_delivery  189          429.1              621.1
registers   \            470.1              607.6
==========  ===========  =================  ================

The longest branch sets the total: about 277 ps from the clock pin to the
north-west slice's pin at SS, 48 ps for each 110 um stage, on top of the
slice's 334 ps in its early view. The top's ECO balances the branches again on
the routed views (``clock_top_eco.tcl``); it was tried on the tree database
with the slice's views of run 8, where it added one to three delay buffers a
branch and two ahead of the register tree and left the totals within 18 ps.

The top's ECO (``make moat_egret-gds``) started on the routed partitions'
views of run 10. Its clock balance read the branches as follows (late, SS,
on the top's routed wires and the routed views; the slice's view gives 358 ps
inside, its early view 334):

==========  =================  ===================  ================
Branch      Total before (ps)  Delay buffers added  Total after (ps)
==========  =================  ===================  ================
u_slice0    675.4              0                    675.4
u_slice1    623.1              2                    687.4
u_slice2    605.0              2                    669.5
u_slice3    638.6              1                    669.6
u_delivery  614.8              2                    677.9
registers   660.9              1                    687.4
==========  =================  ===================  ================

So the balanced totals (a branch's pin arrival plus its view's insertion
delay) lie at 670 to 687 ps at SS, against the 595 ps flat limit: the north-west slice's branch
alone takes 317 ps on the routed wires. Its first repair round found setup at
+19.6 ps, repaired 285 slew violations with 268 buffers, and found 1,353 hold
endpoints at up to -91.2 ps, led by scan inputs of the broadcast taps
(``bcast_data``), where the 15% cap stopped it at -17.9 ps after 3,018 hold
buffers. Its detailed route stopped on DRT-1231 after 7,138 and then 210
violations, and the script took every signal wire but the
clock tree's off, as it does for the slice, and routed again. That route was
still running when this record was written, so the top has no final database,
GDS, sign-off run or flat timing from this pass.
