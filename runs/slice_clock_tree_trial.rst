.. ============================================================================
.. slice_clock_tree_trial.rst: first clock tree trial of the slice
.. ============================================================================

=========================================
Run record: first clock tree of the slice
=========================================

Run 5 built a first clock tree on the placed slice with ``flow/scripts/cts.tcl``:
clock wires estimated on M5, the seven SRAM clock pins taken off the net before
the tree and hung on it afterwards, and the SDC read again once the tree was
built. Before repair the tree failed both of its limits.

==================  ========  =======
Figure              Measured  Limit
==================  ========  =======
Insertion delay     506 ps    350 ps
Skew                285 ps    80 ps
WNS                 -208 ps   \
==================  ========  =======

The worst paths started at counter bank 0's register file, whose clock pin had
been hung on a net that drives the clock gates, about 190 ps ahead of the
registers. Timing repair stayed in its first iteration for over ten minutes and
was stopped. No database was kept.

The next trial hangs the SRAM clock pins only on nets that drive registers, and
balances the gated branches against the free ones.
