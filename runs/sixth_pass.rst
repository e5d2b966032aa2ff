.. ============================================================================
.. sixth_pass.rst: run 17, every level again on the ECO route and hold fixes
.. ============================================================================

================================
Run record: sixth pass, run 17
================================

Run 17 built both partitions from placement and the top from its
floorplan, on the flow of commits 5a3a0ee and 724014c, by make in the main
working tree: the slice on CPUs 0-3, delivery on 4-7 and the top on 8-11,
four threads each. Its synthesis and floorplan stamps were unchanged, so
those stages were not run again. Figures on placement parasitics are
estimates for judging a change, never sign-off figures. This is not the
`make -k signoff` from a clean checkout that closure asks for.

1 Changes
=========

- Partition ports are buffered on the placement (``place.tcl``), as the
  top's are, not in the ECO.
- The ECO legalizes each new cell with a free site on each side, holding
  every unchanged cell where it is.
- An ECO route that ends with violations has the signal nets named in them
  and the nets of every cell within a halo of each violation (0.5 um, then
  1.0 and 1.5 um) routed again, up to three passes. Macros, clock nets and
  nets of over 16 pins keep their wires.
- The top's hold is repaired at every corner before global routing
  (``global_route.tcl``), on placement parasitics, with the partitions'
  margins (8 ps of hold, 20 ps of setup).
- The ECO reads the SDC again after each round's parasitics (commit
  724014c), as sign-off does.
- The masked-equality ECO keeps the wires of start nets that it only adds
  loads to (commit 21ef975).

2 Class: ECO route violations
=============================

The tool's lines, run 16 (the slice's first ECO round, three passes):

.. code-block:: text

   [ERROR DRT-1231] Pin u_input.data_pin\[50\]$_DFF_P_/SI does not have access point
   eco: round 1 pass 1: 65 route violations, 49 of their 49 nets routed again
   eco: round 1 pass 2: 65 route violations, 49 of their 49 nets routed again
   eco: round 1 pass 3: 65 route violations, 49 of their 49 nets routed again

The three violation reports were the same byte for byte: 13 shorts, EOL
and metal-spacing violations on M2 to M4, 35 of the 65 within 10 um of the
south pin edge, on nets of the port buffers that the ECO had inserted
(``net53xx`` to ``net54xx``), one a short between a signal wire and a
register of the match FIFO. The ECO inserted 20 port buffers and 101 hold
buffers and legalized them into full rows beside the pins, abutting routed
cells; the router then lost the access point of a routed neighbour's pin
(the same scan input at every restart). Rerouting only the named nets gave
the router no other place to go.

Cause: new cells legalized against routed cells, in the rows by the pin
edge that the port buffers crowd. Fix: ports buffered on the placement,
where global and detailed routing take them in, and a free site beside
each cell that the ECO adds; the halo reroute covers what remains.

=================================  ==================  ==================
Slice ECO, first round             Run 16              Run 17
=================================  ==================  ==================
New cells legalized                188 (no padding)    229 (a site each side)
Nets routed again                  290                 268
DRT-1231 restarts                  1 (and each pass)   0
Violations at the end              65 (stopped)        0
=================================  ==================  ==================

The top's first ECO round of run 16 ended with 1,740 violations around 697
hold buffers (section 3). Run 17's top ECO routed both rounds with no
violation and no DRT-1231, and so did delivery's.

3 Class d: hold buffers at the top
==================================

The top's tree stage times the slow corner only, on which its tree is
balanced to the partitions' views, so the fast corner's hold was first
repaired in the ECO. On run 16's routed top (run 15's slice views) the
fast corner's hold misses stood at 692 endpoints, worst -42.9 ps. A query of
every pin with negative hold slack on that database found the event FIFO's
four register files' write data inputs (256 of them, from
``u_event_fifo.beat_data``) leading: the register file model asks 50 ps of
hold at every corner, and the launching registers' clock-to-output at FF is
far less. That is a requirement of the macro model, not a clock arrival
mismatch between launch and capture; the repair belongs before routing,
where its buffers are placed and routed with the rest.

====================================  ==================  ===================
Top hold buffers                      Run 16              Run 17
====================================  ==================  ===================
Before global routing (all corners)   none                409 (388 endpoints)
ECO round 1                           697                 62 (68 endpoints)
ECO round 2                           124 (run 15)        2
Hold before the ECO (extracted)       -42.9 ps            -21.6 ps
====================================  ==================  ===================

4 Port budgets in the ECO
=========================

Delivery's first run-17 sign-off failed hold at FF on two input ports:

.. code-block:: text

   fail hold/func/FF: -0.004925 ns (at least 0), match_sub[23] to
        gen_queue[2].u_queue.push_sub[5]$_DFF_P_/D; 2 of 5510 endpoints miss

Its ECO had read hold met (+1.7 ps after round 1, repaired to its 8 ps
margin in round 2). The SDC measures the registers' mean clock arrival when
it is read and sets the port budgets against a reference register at that
arrival (``at_mean_arrival``); sign-off reads it after extraction, the ECO
read it once, before any parasitics. The ECO now reads it again on each
round's parasitics.

=================================  =====================  =====================
Delivery ECO                       SDC before parasitics  SDC after parasitics
=================================  =====================  =====================
Before repair, setup / hold        +1.5 / -14.4 ps        +6.9 / -21.4 ps
After round 1, setup / hold        +9.7 / +1.7 ps         +14.4 / +0.6 ps
Sign-off, setup / hold             +17.2 / -4.9 ps        +16.0 / +2.1 ps
=================================  =====================  =====================

The slice's ECO, started before the change, was stopped and run again on
it. At its first round's hold repair it found 200 endpoints (TNS -54.9 ps)
and inserted 2 buffers with the SDC read before the parasitics, and 204
endpoints and 127 buffers with it read after.

5 Slice
=======

The slice went from placement through its tree stage in about 12 minutes.
Placement buffered 275 input and 17 output ports. The tree stage's repair
(every corner, placement parasitics) left setup met and hold +7.9 ps;
global routing ended with no overflow, setup met and hold +22.7 ps
(placement parasitics, SS); detailed routing with no violation in 38.6
minutes on four threads.

=================================  ==================  ==================
Slice, extracted, SS               Run 16              Run 17
=================================  ==================  ==================
Before the ECO, setup (TNS)        -13.9 (-398.6) ps   -16.3 (-204.4) ps
Before the ECO, hold               -22.8 ps            -35.1 ps
ECO round 1                        stopped (65 viol.)  24 slew buffers, 31
                                                       resized, 127 hold
                                                       buffers, 38 tie cells
After round 1, setup / hold        \                   +10.7 / +8.0 ps
ECO round 2                        \                   2 slew buffers, 1
                                                       hold buffer
Sign-off                           \                   SIGNOFF PASS
=================================  ==================  ==================

Hold before the ECO is read with every corner loaded and the SDC read on
the extraction; run 16's figure was read with the SDC before it.

========================  ==========================  ==========================
Figure                    Run 15 (last sign-off)      Run 17
========================  ==========================  ==========================
Setup at SS               -1.0 ps (one endpoint)      +10.7 ps
Hold (worst corner)       +7.3 ps                     +8.0 ps
Insertion, SS / TT / FF   247.7 / 188.3 / 158.1 ps    257.7 / 195.0 / 162.9 ps
Skew, SS / TT / FF        46.9 / 36.4 / 30.5 ps       52.1 / 38.7 / 31.5 ps
Static IR, VDD / VSS      0.57% / 0.56%               0.57% / 0.56%
Power                     37.15 mW                    37.97 mW
Cells (placed)            27,363                      27,592
Utilization (reported)    76.7%                       77.1%
SLVT cells                8.9%                        8.9%
========================  ==========================  ==========================

Insertion, skew, cells, utilization and SLVT share are ``make
match_slice-measure``; the rest is sign-off's. The first sign-off run of
run 17 passed every check but two: the pending row of run 15's setup miss,
which no longer failed, and the record, whose power figure had moved 2.2%
from run 15's. The row was removed, and the run repeated with ``--record``,
which rewrote the slice's rows of ``runs/signoff.csv``:

.. code-block:: text

   figures: ... cell_area_um2=4590 wire_length_um=1.8691e+05 power_mw=37.97
            period_ns=0.941 setup_slack_ns=0.010731 hold_slack_ns=0.008006 ...
   SIGNOFF PASS match_slice: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

6 Delivery
==========

Delivery went from placement to sign-off on the same flow: 70 new cells in
the ECO's first round (the tie cells of its four tied ports among them),
routed with no violation in both rounds. Its first sign-off failed on the
two ports of section 4; with the ECO run again on commit 724014c it passed:

.. code-block:: text

   figures: ... cell_area_um2=2013.7 wire_length_um=93514 power_mw=14.346
            period_ns=0.941 setup_slack_ns=0.016002 hold_slack_ns=0.002131 ...
   SIGNOFF PASS delivery: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults

==========================  ==========================  ==========================
Figure                      Run 16                      Run 17
==========================  ==========================  ==========================
Setup at SS                 +21.6 ps                    +16.0 ps
Hold (worst corner)         +2.9 ps                     +2.1 ps
Insertion, SS / TT / FF     226.9 / 178.1 / 154.8 ps    231.8 / 183.1 / 159.6 ps
Skew, SS / TT / FF          32.5 / 28.0 / 26.2 ps       33.2 / 28.6 / 26.7 ps
Static IR, VDD / VSS        0.67% / 0.62%               0.61% / 0.68%
Cell area                   2,009.3 um2                 2,013.7 um2
Cells (placed)              12,334                      12,401
Utilization (reported)      68.3%                       68.4%
SLVT cells                  4.8%                        4.7%
==========================  ==========================  ==========================

7 Top
=====

The top was laid out on the partitions' early views of run 17 (written
from their tree stages). The placement put 2,365 repeaters on the 270
broadcast nets at 90 um; the tree stage's repair left setup met and hold
+8.0 ps on placement parasitics at SS. Global routing first repaired hold
at every corner (409 buffers for 388 endpoints, section 3) and ended with
no overflow; detailed routing with no violation in 41 minutes on four
threads.

The ECO ran on the routed slice's and delivery's views of run 17:

=================================  ==================  ==================
Top, extracted                     Run 16              Run 17
=================================  ==================  ==================
Before the ECO, setup / hold       +15.6 / -42.9 ps    +64.1 / -21.6 ps
Round 1                            697 hold buffers,   57 slew buffers,
                                   1,740 violations    62 hold buffers,
                                   (stopped)           routed clean
After round 1, setup / hold        \                   +29.2 / +1.8 ps
Round 2                            \                   9 slew buffers, 2
                                                       hold buffers,
                                                       routed clean
=================================  ==================  ==================

A first run of the ECO on commit 724014c ended the same way, but sign-off's
``electrical`` check then found 20 pins over the slew limit (783 ps at
``_7171_/B``) and 6 over the capacitance limit (38.5 fF at ``wire7707/Y``):
round 2's slew repair had taken HB1xp67, left free for round 1's hold
repair, as its repeater on 97 um wires. The delay cells are now kept from
every repair but hold's (commit 02e022f) and the ECO was run again. Round
1's slew repair also misjudges the new nets it makes: they have no
parasitics until the next extraction (``EST-0027``), and round 1 ended with
slews up to 557 ps, which round 2 repairs on their own extraction.

Sign-off of the second run still finds 10 pins over the slew limit, the
worst 505.5 ps at SS at ``_7171_/B``, and none over the capacitance limit.
The nets run from BUFx2 repeaters in the channel between the slice rows, at
(301.4, 108.0) um, to AND2 gates in the south rail at (300.8, 11.1) um:
97 um straight across ``u_slice3``, which has no rows, so that the repair's
repeaters all stand at the channel end (``net7703``: 38 fF, 7 kOhm). The
fix is in the placement of the gates or their drivers, or repeaters planned
round the slice as the broadcast rails have; it was not made in this pass.

8 Class b: the top's clock pins
===============================

Sign-off's ``clocks`` check of the run-17 top, on the database of its
first ECO run:

.. code-block:: text

   fail slew/func/TT: 144.78 ps (at most 60), u_tap1.source_valid$_SDFF_PN0_/CLK; 83 of 2659 pins over
   fail port_skew/func/SS/core_clk: 0.059046 ns (at most 0.04705),
        u_event_fifo.beat_valid$_SDFF_PN0_/CLK at 0.333, mean 0.3921; 2 of 262 port registers over

A query of the drivers of every register clock pin over 60 ps at TT on the
final database found four kinds:

- ``wire6642``, a BUFx16f that the tree stage's clock-net repair
  (``repair_clock_nets``) put on a long clock wire, drives 13 registers of
  ``u_tap0``, ``u_tap1`` and ``u_match_relay0`` spread over 144 um: up
  to 147.5 ps.
- Four leaves of the west region (``clkbuf_leaf_3``, ``_13``, ``_23`` and
  ``_24_region_clock_west_regs``), of 9 to 17 pins spread over up to
  44 um: 88 to 117 ps.
- The north and south regions' branches ``clkbuf_2_2_0``, ``clkbuf_2_3_0``
  (north), ``clkbuf_2_1__f`` and ``clkbuf_2_2__f`` (south), each driving 10
  to 19 registers straight over 48 to 120 um: 62 to 90 ps.
- Two of the ECO's partition clock delay cells (``partition_clock_eco_delay``
  of ``u_slice2`` and ``u_slice3``): 85 ps at the slices' clock pins.

The fix belongs to the top's tree stage (``clock_regions_top.tcl`` and
``cts.tcl``): registers in the regions get leaves of their own instead of
branch or wire-buffer nets, each over a compact group. It
was not made in this pass; the row stays in ``signoff/pending`` with these
causes.

9 Masked-equality ECO
=====================

Run 16's trial on run 15's slice ended at -182.4 ps at SS. Its worst path's
field-bit net had been taken off its wires and routed again among the
change's cells (section 7 of ``runs/fifth_pass.rst``). The ECO now keeps
the wires of the 596 start nets that it only adds loads to (field bits,
bound, op and gating registers) and lets the router add the new branches.

============================================  ===============  ===============  ===============
Masked ECO                                    Run 16 trial     Run 17 trial     Run 17
============================================  ===============  ===============  ===============
Start                                         run 15 slice     run 15 slice     run 17 slice
Setup at SS after the change's route          \                -62.8 ps         -79.4 ps
Setup at SS after the repair round            -182.4 ps        not finished     -39.6 ps
                                                                                (TNS -107.1)
Instances touched (``eco_touch.py``)          3.40%            \                3.33% (919)
============================================  ===============  ===============  ===============

The run-17 trial was stopped after its repair round to start the ECO on run
17's slice. That ECO's sign-off (``make eco-signoff``, ``signoff run
signoff/match_slice_eco.toml``) passed 28 checks, among them ``frozen``,
``equiv`` against the patched RTL, ``bench``, ``mutants``, ``coverage``,
``faults``, ``lvs`` and ``drc``, and failed three:

.. code-block:: text

   fail setup/func/SS: -0.039571 ns (at least 0), g_lane[2].u_lane.g_compare[0].u_compare.select[2]$_DFF_P_/QN
        to g_lane[2].u_lane.hit_valid[0]$_SDFF_PN0_/D; 14 of 12586 endpoints miss, by 0.1071 ns in all
   fail slew/func/SS: 14 pins over; worst eco_masked_908/A 0.4956 ns (at most 0.32)
   error run: runs/signoff.csv has no row for match_slice_eco

The slew misses are at inputs of the change's gates; with the start nets'
wires kept, a new branch from a start register to a gate placed at the mean
of its inputs hangs on that register's output, and the repair round may
only size the change's gates. This was not traced further. The ECO's
sign-off has no row in ``runs/signoff.csv`` yet; it gets one with
``--record`` once the ECO closes.

10 Top sign-off and flat timing
===============================

Sign-off of the top (``make moat_egret-signoff``, run 17, after its second
ECO run), with only the clock row in ``signoff/pending``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 10 pins over; worst _7171_/B 0.5055 ns (at most 0.32)
   OPEN  clocks       13 of 16 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.4721 % (at most 2), 31.3 mV at u_slice2 (149.904, 65.104)
         fail drop/VSS: 4.4031 % (at most 2), 30.8 mV at u_slice0 (149.904, 157.76)
   PASS  drc          3 of 3 items passed (207 of the die's 1035 windows)
   PASS  levels       2 of 2 items passed
   FAIL  record       14 of 21 items passed
   figures: ... power_mw=199.53 period_ns=0.941 setup_slack_ns=0.028536 hold_slack_ns=0.007918 ...
   SIGNOFF FAIL moat_egret (not signed off): 26 passed; failed: ir, electrical, record;
        open: clocks; not applicable: frozen, antenna, rebuilt, faults

Setup (+28.5 ps) and hold (+7.9 ps) are met at every corner and mode on
the partitions' views; DRC (run 12's V6 spacing markers gone with the
grid's cut pitch) and LVS are clean, and ``levels`` reads the slice's and
delivery's passing runs of this pass. The ``record`` check fails because
the top's figures moved from run 13's row in ``runs/signoff.csv``: its
power now counts the partitions' (199.5 mW against 33.6 mW), and its slack
and cell area moved with the ECO; the row is rewritten with ``--record``
once the top closes.
The IR drop now peaks at the slices' centres with their sign-off power, not
at the event FIFO's register files (run 13: 4.33% and 4.59% there). A run
of the ``ir`` check alone (``--only ir,drc``, its own output folder), made
while the slice's sign-off run was in progress, had read 1.12% and 1.35%;
the ``ir`` row was removed on that reading and is back in
``signoff/pending`` with the full run's figures. Why the lone run read lower
was not traced. The ``electrical`` row was removed for the ECO fix above
and is back with its new figure. The LVS short of run 13 (the four tied
descriptor ports joined through delivery's one tie net) is gone: each port
now has a tie cell of its own.

Flat timing (``make flat-sta``: the top, four slice placements and
delivery, each on its extracted parasitics):

======================  ==============  ==============  ==============
Figure                  Limit           SS              FF
======================  ==============  ==============  ==============
Setup                   no negative     met             met
Hold                    no negative     -11.3 ps        -1.8 ps
Insertion, core_clk     595 ps          447.2 ps        290.5 ps
Skew, core_clk          100 ps          126.9 ps        81.7 ps
======================  ==============  ==============  ==============

Both hold misses end at the top's relay registers: from delivery's
``cfg_rdata[18]`` to ``u_cfg_relay.delivery_end_rdata[18]`` at SS (launch
clock 310.9 ps, capture 413.9 ps), and from ``u_slice0``'s ``match_sub[3]``
to ``u_match_relay0.near_sub[3]`` at FF, whose clock is the 144 um
clock-wire net of section 8. Run 13's flat setup miss (-169.2 ps inside the
slices, at the hit queue's row gates) is gone with the row enables from
registers. The top's own clock report (``make moat_egret-measure``) reads
skew 125.0 ps at SS over its registers and fails there; scan shift passes
through all 24 chains.
