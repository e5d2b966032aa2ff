.. ============================================================================
.. fifteenth_pass.rst: run 27, match credit window and port hold
.. ============================================================================

===============================================
Run 27: match credit window and the top's ports
===============================================

Run 27 lays out delivery and the top again. Delivery's match queues grow
from eight to sixteen entries and return seven further credits after the
table clear, so that a bank can complete its matches in consecutive cycles
at the full event rate. The top takes the round written after run 26: a
minimum output delay of -50 ps on the event and descriptor outputs, an ECO
setup margin of 40 ps, and the scan detour repeaters open to the ECO's
repair. The slice's layout is unchanged: its ECO stage ran again on the
changed ``eco.tcl`` and wrote run 25's database byte for byte.

The build ran in a clone of main whose build folder started from a copy of
run 26's partitions and top, so that each stage ran again only where its
inputs' content had changed: delivery from synthesis, the slice's ECO stage
and the top from synthesis (its netlist reads delivery's package).

1 Causes
========

Event rate. A slice held eight match credits and delivery's queue eight
entries, and a credit came back 11 core cycles after the match that used it
was chosen: the slice's port register, the two registers of the top's
match relay, delivery's pin register, the queue write and pop, the owed
count and credit register, the relay's two registers back, the slice's
credit pin register and its credit count. A slice therefore sent at most 8
matches in 11 cycles. A bank that completes its matches in consecutive
cycles filled its match FIFO and stopped, and a bank with 64 hits has no
spare cycle in the event. Where two slices share a bitmap SRAM, each queue
drained at half rate while both sent, and the credits came back later
still. The new run ``test=bursts`` of the top's bench (32 matches of 64
hits in one bank, completed in 32 consecutive cycles, in every slice) read
79.00 cycles per event on the old RTL, in each of its three placements and
with both slice builds, and failed.

Flat timing of run 26. ``evt_ready`` from the ready register beside its pin
missed the neighbours' late edge at FF by 4.0 ps of hold, since the SDC's
minimum output delay of 0 ps counts from the reference register's early
edge, up to 50 ps before the neighbours' late one. ``scan_in[2]`` in func
reached ``u_slice0``'s input register 8.2 ps late at SS, through seven scan
detour repeaters that the repairs kept as placed, where the top with the
views kept about 30 ps.

2 Changes
=========

==================================  ==================================================  =======
File                                Change                                              Commit
==================================  ==================================================  =======
``rtl/delivery/match_queue.sv``     16 entries, 7 credits owed from reset, paid after   5d004ae
                                    the table clear
``constraints/moat_egret.sdc``      event and descriptor outputs at a minimum of -50    f415266
``flow/moat_egret/config.tcl``      ``eco_setup_margin`` 40 ps                          f415266
``flow/scripts/eco.tcl``            scan detour repeaters open to the repair            f415266
``flow/delivery/config.tcl``        core width held at 28.944 um (RTL freeze)           08c9dfb
``tb/*.sv``, ``designs/*.json``     delivery's 15-credit window, ``test=bursts``        ba206f6
``flow/scripts/eco.tcl``            released repeaters left PLACED                      ad00e2a
==================================  ==================================================  =======

Delivery's outline. Synthesis gave 11,984 cells (10,541 in run 26) and
1,959.2 um2 of cells after scan insertion (1,724.8). Sized at 52% the
outline grew to 33.696 um, past sign-off's ``die_area_um2`` limit of
6,880 um2, and the partitions moved 2.16 um off the phase of their LEF
supply pieces, so that the top's floorplan stopped:

.. code-block:: text

   Error: floorplan.tcl, 13 pdn_top: 318 V6 arrays narrower than the M7 strap,
   split at a partition pin piece

A narrower port strip east of delivery kept the partitions in place but
left a 0.16 um M7 strap at the core's edge (809 split arrays). Delivery's
core width is now held at its RTL-freeze value of 28.944 um, and delivery
starts at 58.0% utilization instead of 52%. It placed with no setup
violation and routed globally with no overflow.

The top's first ECO stopped in its second round:

.. code-block:: text

   scan_detour_16 (BUFx12f_ASAP7_75t_SL) overlaps PHY_EDGE_ROW_222_2_Right_2086
   [ERROR DPL-0033] detailed placement checks failed.

The repair had resized a scan detour repeater that was placed FIRM, and the
legalizer could not move it. Released repeaters are now left PLACED
(commit ad00e2a), and the top's ECO ran again from its routed database.
The slice's and delivery's ECO stages ran again on the changed script
and wrote the same databases.

3 Results
=========

Delivery ran to GDS and was signed off with ``--record``: SIGNOFF PASS,
28 checks, setup +14.2 ps and hold +2.1 ps, 15.208 mW, die 6,879.9 um2.
The slice's layout and its ECO were unchanged (SIGNOFF PASS, 29 and 31
checks).

The top synthesized to 6,582 cells, took the same partition positions as
run 26, routed globally with no overflow (worst setup -25.4 ps on
placement estimates) and detailed-routed with no violation. Its ECO did
not finish. Before repair it read 952 endpoints short of its 16 ps hold
margin (706 in run 26), since the route stage had repaired hold to 8 ps
only, and it inserted 1,027 hold buffers on the routed database. Their
routing kept 153 violations through three passes, most of them shorts on
M2 and M3 beside the host bridge (x 40 to 60 um, y 100 to 140 um) and in
the channel between the slice rows under ``u_slice1``:

.. code-block:: text

   eco: round 3: 153 route violations left after 3 passes
   Error: route_fix_top.tcl, 103 route_fix_top: no pin of _0481_ within a
   micron of the violation at (46.5480, 134.9830)

The top therefore has no GDS from run 27, and neither its sign-off nor flat
timing was run.

4 Not done
==========

- The top's GDS, sign-off and flat timing: the ECO did not route clean.
- Delivery's starting utilization stayed at 58.0% against the 52% target.

Both go to run 28: delivery sized at 52% again, and the top's hold
repaired to the ECO's margin before routing.
