.. ============================================================================
.. integration.rst: notes for chip integration
.. ============================================================================

==============================
Moat-Egret integration notes
==============================

Moat-Egret is delivered as one hard macro, ``moat_egret``, built from its own
top-level logic and two hardened partitions, ``match_slice`` (placed four times)
and ``delivery``. These notes give what chip integration needs to place, connect,
time, power and test it. The ports and registers are specified in
doc/interface.rst.

1 Hand-off views
================

Each level is built from a clean checkout by ``make``. The views below are
written under ``build/LEVEL/``.

===================  =======================================  ====================================
View                 File                                     Written by
===================  =======================================  ====================================
Synthesized netlist  ``1_synth.v``                            ``make LEVEL-synth``
Final database       ``final.odb``                            ``make LEVEL-final``
Final netlist        ``6_final.v``                            ``make LEVEL-final``
Parasitics           ``6_final.spef``                         ``make LEVEL-final``
GDS                  ``final.gds``                            ``make LEVEL-gds``
Abstract             ``views/LEVEL.lef``                      ``make LEVEL-abstract`` (partitions)
Timing models        ``views/LEVEL_{slow,typical,fast}.lib``  ``make LEVEL-abstract`` (partitions)
Constraints          ``constraints/LEVEL.sdc``                committed
===================  =======================================  ====================================

The timing model of a partition is written from the routed database and its
extracted parasitics, in a session with one corner loaded, so that the fast
view keeps the fast clock-to-output, and with the clock port driven ideally, so
that no driving cell is counted into its arcs. ASAP7 has one extraction rule
set, so one SPEF serves every corner. The SRAM models have no layout, so their
cells stay empty in the GDS.

2 Placement and pins
====================

The macro is a 2:1 rectangle, 444.96 um by 222.48 um. Its pins face the
neighbours of the data flow.

=========  ==========================================================================
Side       Pins
=========  ==========================================================================
West       ``evt_valid``, ``evt_ready``, ``evt_data[255:0]``
East       ``desc_valid``, ``desc_ready``, ``desc_data[63:0]``, at mid height
North      AHB-Lite slave ``ahb_*``, at the west end
South      ``core_clk`` (below the south-west slice), ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[23:0]``, ``scan_out[23:0]``
=========  ==========================================================================

Signal routing inside the macro uses M2 to M7. M8 and M9 carry the power grid
and are free of signals.

3 Clocks and timing budgets
===========================

The clocks and the port budgets of the macro are listed below. Delays count
from the mean clock arrival at the macro's registers.

===================  ==========  ===========================================
Interface            Clock       Budget (functional mode)
===================  ==========  ===========================================
``evt_*``            core_clk    375 ps input and output delay
``desc_*``           core_clk    470 ps input and output delay, 10 fF load
``ahb_*``            fabric_clk  1,125 ps input and output delay
resets, scan ports   own clock   375 ps input and output delay
all ports in shift   both        2.5 ns (10 ns clocks)
===================  ==========  ===========================================

The insertion delay from ``core_clk`` to any register is at most 595 ps, so
that the normalizer and DMA neighbours can be balanced to it. ``fabric_clk`` is
asynchronous to ``core_clk``. Every path between them passes a two-flop
synchronizer or data held stable by a four-phase handshake, and needs no timing
relation between the clocks.

4 Resets
========

``core_rst_n`` and ``fabric_rst_n`` may be asserted and released
asynchronously, in any order. Their minimum low times are 16 ``core_clk`` and
4 ``fabric_clk`` cycles for the core reset, and 8 ``fabric_clk`` and 8
``core_clk`` cycles for the fabric reset. After a core reset, the engine clears
its tables and raises ``evt_ready`` and STATUS.READY after about 300
``core_clk`` cycles.

5 Power
=======

The macro has one supply, VDD and VSS, fed from the chip's M9 grid. The static
IR-drop budget is 3% per rail, of which 2% is taken by the macro's top-level
grid and 1% by each partition. The SRAM power taken for the drop is 2 mW per
64x256 or 256x128 macro and 1.5 mW per 64x64 register file.

6 Test
======

The macro has full scan with 24 chains. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 15 lie in the slices (four each), 16 to 19 in
delivery, 20 to 22 in the top on ``core_clk`` and 23 in the top on
``fabric_clk``. Chains invert, because the scan flop has only an inverted
output. ``scan_en`` selects shift and enables every clock gate. ``test_mode``
bypasses the reset synchronizers, so the reset pins control reset directly
during capture, and it enables ``scan_out``, which is held at 0 in the
functional mode. Shift runs at 10 ns on both clocks.

7 Bring-up
==========

After both resets, software waits for STATUS.READY, then loads the tables:
predicates, counter targets and queue bitmaps, one entry per commit, waiting for
STATUS.COMMIT_BUSY to read 0 before each commit. Subscriptions should be spread
evenly over bit 0 of their number, because each counter bank sustains 64 hits
per event at the full rate.
