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
New cells legalized                229 (no padding)    229 (a site each side)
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

=================================  ==================  ==================
Top hold buffers                   Run 16              Run 17
=================================  ==================  ==================
Before global routing (all corners) none               409 (388 endpoints)
ECO round 1                        697                 62 (68 endpoints)
ECO round 2                        124 (run 15)        TOP_R2
Hold before the ECO (extracted)    -42.9 ps            -21.6 ps
=================================  ==================  ==================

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
