.. ============================================================================
.. placement.rst: placement runs of every level
.. ============================================================================

======================================
Run record: placement of every level
======================================

Runs 2 to 4 took every level through global placement, timing repair and
detailed placement with ``make place`` and ``make moat_egret-report``. Scan
flops were swapped in at the floorplan and the chains stitched by location
after global placement. The top level was placed on the partitions' placed
abstracts, whose timing views carry a provisional clock tree, so its figures
are estimates.

Run 2, LANES = 4
================

The slice with four lanes placed at WNS -15.1 ps and TNS -2,347 ps on a
177.984 x 84.240 um die (57.9%). The worst paths ran from the hit registers
through the hit queue's compaction and rotation into its entries, 26 cells
deep and arriving at 899 ps against 884 ps. Delivery met timing (+4.5 ps),
with ``desc_ready``, used without a pin register, as its worst input at a
660 ps budget. The top met timing on the abstracts (+143.6 ps).

Run 3, LANES = 3
================

With three lanes (runs/first_synthesis.rst) the same hit-queue path arrived at
887 ps, and the slice placed at WNS -2.6 ps, TNS -9.6 ps. With a 144.7 um slice
the 2:1 top left about 1 um for each rail, so the outlines were derived again.

Run 4, outlines for LANES = 3
=============================

The slice height is set by its macro stack: an SRAM of 46.8 um, a 2 um keep-out
and a 28 um register file give 76.8 um, rounded to 77.76 um on the row grid. The
width follows from 54% utilization (3,634.8 um2 of cells, 5,136.5 um2 of
macros), 152.928 um. Delivery takes the top's core height at 52%. The top is
fixed at twice its height, and its west strip takes the width that is left.

=============  =====================  ==================  ========  =========
Level          Die (um)               Core (um)           WNS (ps)  Util.
=============  =====================  ==================  ========  =========
match_slice    155.520 x 82.080       152.928 x 77.760    -2.0      58.6%
delivery       31.536 x 218.160       28.944 x 213.840    +82.9     53.8%
moat_egret     444.960 x 222.480      \                   -104.6    \
=============  =====================  ==================  ========  =========

The slice's worst path is now the hit queue's fill count:

::

  Startpoint: u_engine.g_bank[1].u_match_fifo.read_pointer[1]
  Endpoint:   u_engine.g_bank[1].u_hit_queue.count[7]
                                -2.0   slack (VIOLATED)
                                 4.4   slack (MET)

Each slice and delivery has four chains of equal length (1,431 or 1,432 flops
in the slice, 644 in delivery), all on ``core_clk``. The top's chains hold 774,
772 and 773 flops on ``core_clk`` and 340 on ``fabric_clk``. SLVT is at most
1% of the cells at every level.

The top misses by 104.6 ps on one path, from the core reset synchronizer in the
west strip through the gate that holds ``desc_valid`` low in reset to the east
edge. A fresh session with the test pins held repaired it with three resizes to
+6.6 ps, but the placement script's own repair pass did not see the violation,
so the placed database keeps it. This is open.

Run 6, timing after legalization
================================

The top's miss came from legalization, not from the repair. The repair pass
met timing on the global placement (+8.6 ps on the ``desc_valid`` path), but
detailed placement then moved cells by up to 42.8 um, among them a repeater on
the net from the west strip to the east edge. The wire before it grew from 14.8
to 29.3 fF and its delay from 58.6 to 120.6 ps, and nothing timed the design
again. ``flow/scripts/place.tcl`` now estimates parasitics after legalization,
repairs setup once more with the test pins held and legalizes again.

=============  ==================  ==================
Level          Run 4 worst slack   Run 6 worst slack
=============  ==================  ==================
match_slice    -2.0 ps             +0.7 ps
delivery       +82.9 ps            +82.9 ps
moat_egret     -104.6 ps           +6.6 ps
=============  ==================  ==================

The top's five worst endpoints are ``desc_valid`` (+6.6 ps, from the core reset
synchronizer) and ``desc_data`` bits from delivery (+92.9 ps and more). The
``desc_valid`` margin rests on poorly spaced repeaters (62.6 ps of wire with a
192 ps slew into one of them) and may not survive real clock arrivals. One
repeater input misses the slew limit by 37.8 ps (358 against 320 ps). Hold is
not repaired before the tree, and its worst figures are the port inputs into the
pin registers.
