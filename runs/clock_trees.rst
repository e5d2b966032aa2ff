.. ============================================================================
.. clock_trees.rst: clock tree trials of the partitions
.. ============================================================================

===================================
Run record: partition clock trees
===================================

Run 7 built the slice's clock tree twelve times on the placed database of run
6, each time stopping before repair, to find a tree within 350 ps of insertion
delay and 80 ps of skew. Delivery was built once with the chosen settings.
Arrivals are late arrivals at the slow corner with the 5% derate of the SDC,
over all 5,726 register clock pins, from placement parasitics with clock wires
estimated on M5.

Diagnosis
=========

The slice has 320 clock gates. Of these, 312 gate a hit-queue row of ten
registers, and five gate between 158 and 256 registers (the predicate read
registers of each lane and the two event buffers). The tree builder treats a
gate's clock pin as a macro sink and builds a tree of two levels below every
gate, whatever its load. The wide gates then set the insertion delay, and the
builder delays the ungated registers to match. In the first trial (run 5,
``slice_clock_tree_trial.rst``) one register file had also been hung on a net
that drives gates, 190 ps ahead of the registers.

Fixes
=====

Every gate with more than 24 registers is split into clones, each over a
compact group of its registers found by halving the group along its longer
side, and every gate is placed at the centroid of its registers. Gates are
sized by load (ICGx2 to ICGx4) in SLVT, and the tree uses SLVT buffers. An SRAM
clock pin is hung on the nearest register leaf that lies behind the same gate
as before, never behind another gate. The second point fixed a fault in an
early version of the script, which had put two predicate SRAMs on a hit-queue
row's gated clock.

Results
=======

The trials are listed below, the chosen one last. Skew is the spread of late
arrivals over the registers (first and 99th percentile in brackets).

=====  =================================  ========  =========  ==============
Trial  Settings                           Max (ps)  Skew (ps)  P1 to P99 (ps)
=====  =================================  ========  =========  ==============
v1     gate limit 24, clusters of 16      346       81         273 to 328
v3     gate limit 16, level balancing     350       101        267 to 345
v5     root net only, gate limit 16       377       172        205 to 279
v6     root net only, gate limit 24       331       131        202 to 278
v8     gate limit 8                       367       97         288 to 350
v10    root net only, gates at centroids  299       99         201 to 279
v9     gate limit 24, gates at centroids  340       78         270 to 326
=====  =================================  ========  =========  ==============

Building trees on the root net alone left the gates' own arrivals 80 ps apart
(168 to 246 ps), since the builder still balances gates as macros, so those
trials were dropped. Trial v9 is the setting of ``flow/scripts/cts.tcl``. With
repair, the slice's tree stage ended at WNS -0.7 ps and a hold slack of
+6.0 ps. Setup repair had 988 endpoints to mend, nearly all of them hit-queue
row enables arriving at gates that are clocked about 90 ps ahead of their
registers. Hold repair added 1,186 buffers, mostly on the input ports, whose
budget allows the data to change at the mean clock arrival. Delivery's tree
came out at 214 to 253 ps and met setup and hold (+6.1 ps) after repair.

Unchecked
=========

These figures are estimates from placement parasitics with the derate
included. The routed figures at every corner come from
``scripts/clock_report.tcl`` on the final databases.

Routed trees and two more trials (run 10)
=========================================

The routed slice of run 8 read 400.2 ps of insertion and 151.8 ps of skew at
SS on its detailed route's extraction (``scripts/clock_report.tcl`` on
``5_route.odb``), against the tree stage's 340 and 78 ps. The tree's nets had
been free to use M2 and M3, which the platform's RC table gives 46 and 36
ohm/um against 20 and 19 on M4 and M5, the layer that the tree stage
estimates. Run 10 routed the same tree with clock nets on M4 to M6
(``set_routing_layers -clock`` in ``global_route.tcl`` and
``detail_route.tcl``):

===================================  =============  ========  ===============
Routed tree, slice                   Insertion, SS  Skew, SS  Worst tree slew
===================================  =============  ========  ===============
Run 8, clocks on M2 to M6            400.2 ps       151.8 ps  375.7 ps
Run 10, clocks on M4 to M6 361.2 ps  111.8 ps       276.5 ps
Run 10, FF                           252.5 ps       89.4 ps   280.2 ps
===================================  =============  ========  ===============

The remaining skew and slew come from one kind of net. ``clkbuf_3_7_0_core_clk``
stands at (54, 22) um, by the root, and drives twelve leaf buffers at (136 to
150, 57 to 73) um over 37 fF of wire, so that those leaves see 264 to 276 ps
of input slew and their registers arrive late. The tree stage's estimate
already showed it (204 ps at a leaf's input, the worst tree pin of trial v9).
Two trials built the tree again on run 6's placement, stopping before repair
(``TREE_ONLY``), each with the settings of v9 and:

=====  ===================================================  ========  =========  ===============
Trial  Added settings                                       Max (ps)  Skew (ps)  Worst tree slew
=====  ===================================================  ========  =========  ===============
v9     none (the trials' last tree-only database)           326.0     79.8       203.9 ps
v11    ``-obstruction_aware``                               328.8     86.1       183.7 ps
v12    v11 and buffers every 40 um, branch points at 20 um  389.8     98.5       211.0 ps
=====  ===================================================  ========  =========  ===============

Neither moved the far branch buffer, so neither was adopted. A buffer at the
centroid of such a branch's leaves, placed after the tree and before the
SRAMs are hung on it, is the next fix to try; it was not built in this
session.
