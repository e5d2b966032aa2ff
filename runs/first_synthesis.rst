.. ============================================================================
.. first_synthesis.rst: first full synthesis and the choice of LANES
.. ============================================================================

====================================
Run record: first synthesis, LANES
====================================

The first synthesis of the whole RTL was made at full size with
``flow/scripts/synth.tcl`` (Yosys, ASAP7 SS libraries, flops restricted to
DFFHQN so that every flop has a scan twin, SRAMs as black boxes). The slice was
synthesized twice from the same sources, with LANES = 4 and LANES = 3 in
``rtl/moat_egret_pkg.sv``, to set the number of comparator lanes.

The cell counts are given below, with buffers and tie cells included and SRAM
macros excluded.

==============  =====  ======  ======  ===========  ======  ===============
Level           LANES  Cells   Flops   Clock gates  SRAMs   Area (um2)
==============  =====  ======  ======  ===========  ======  ===============
match_slice     4      23,370  6,015   329          6       3,388
match_slice     3      21,365  5,728   320          5       3,140
delivery        \      10,385  2,481   38           2       \
moat_egret      \      6,534   2,659   14           4       \
==============  =====  ======  ======  ===========  ======  ===============

The slice estimate is 21,000 cells. LANES = 3 comes nearest (1.7% over), and
LANES = 4 is 11% over, so LANES is set to 3. A lane costs about 2,000 cells. The
hit queues (two banks of 160 entries of 11 bits, about 3,500 flops) are the
largest part of the slice and do not depend on LANES, because the queue depth
is set by two events' worth of hits (doc/specification.rst, section 4.2).

With LANES = 3 each slice holds 384 predicates in three 64x256 SRAMs, so the
engine has 26 SRAMs (4 in the FIFO, 5 in each slice, 2 in delivery).

Delivery is about half of its 19,000-cell estimate. Its bitmap lookups, merge
and counters need no more logic than this, and nothing was added to reach the
estimate.
