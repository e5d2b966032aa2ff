.. ============================================================================
.. fifth_pass.rst: run 16, every level again on the relay placement and ECO fixes
.. ============================================================================

================================
Run record: fifth pass, run 16
================================

Run 16 built the slice from synthesis (the hit queue's row enables from
registers, ``runs/hit_queue_enable.rst``), the top from synthesis, and
delivery from its ECO, on the flow of commits d219887 to e0a242b. Each
level ran by make in the main working tree on four threads of its own CPUs,
the slice on CPUs 0-3, delivery on 4-7 and the top on 8-11; the top's ECO
trials ran outside make, on the same scripts. Figures on
placement parasitics are estimates for judging a change, never sign-off
figures.

1 Changes
=========

- The register bus relay's two ends are held beside their neighbours
  through the top's global placement (``floorplan_top.tcl``) and released
  for legalization and repair (``broadcast_top.tcl``); the port strip east
  of delivery is soft-blocked.
- The top's ports are buffered on its placement, with wires over 150 um
  repeated (``broadcast_top.tcl``), not in its ECO.
- The ECO's hold-mend delay cells are sized to each pin (HB1xp67 first,
  grown while hold is short and setup keeps 10 ps), and its setup margin
  is 10 ps (was 5 ps).
- An ECO route that ends with violations has the signal nets named in them
  routed again, up to three passes, with 24 router iterations each (was 64).

2 Top setup: the register bus relay
===================================

The top's worst paths of run 15 ran from the host's request register to its
read-hold registers. Before the ECO (run 15's detailed route, extracted, at
SS) fourteen of them missed setup, the worst by 240.0 ps; after the ECO's
first round the worst was 85.4 ps:

.. code-block:: text

   u_host.u_engine.taken$_SDFF_PN0_   u_host.read_hold[6]$_DFFE_PP_   -240.0
   u_host.u_engine.taken$_SDFF_PN0_   u_host.read_hold[15]$_DFFE_PP_  -234.5
   u_host.u_engine.taken$_SDFF_PN0_   u_host.read_hold[10]$_DFFE_PP_  -205.2

The path left the host at (62, 138) um, reached the read multiplexer's OR3
at (227, 220) um in the north rail, and came back to the read-hold register
at (64, 130) um, 82 ps on its last wire alone. The OR3's other input was
``host_cfg_rdata[6]``, the relay's host-end answer register, which the
placer had put at (246, 220) um, midway between the host and delivery; the
multiplexer's gates followed it. The relay's delivery-end request registers
(``delivery_cfg_wdata``) stood in the 5 um port strip east of delivery, so
that their clock and scan-enable nets ran from the west round delivery's
ends: 510 ps of clock-pin slew and 821 ps on the scan enables. The relay
ends are now held in rows beside their neighbours through global placement:
114 host-end registers by the host bridge, 74 delivery-end registers in the
channel west of delivery, level with its register bus pins.

The top's ports were buffered in the ECO, where the net from the old driver
to the new buffer kept no parasitics (``EST-0027``). A 470 um scan-out
wire then went unrepaired, to 1,418 ps of slew at ``output6285/A``. The
ports are now buffered on the placement, and wires over 150 um repeated.

A trial on run 15's partition views, floorplan to global route:

==========================  ===============  ===============
Top at global route (SS)    Run 15           Trial
==========================  ===============  ===============
Worst setup                 +7.3 ps (host)   +46.6 ps (port)
Worst hold                  +8.2 ps          +8.4 ps
Overflow                    0                0
==========================  ===============  ===============

3 ECO hold-mend cells: the slice's last setup miss
==================================================

Run 15's slice signed off with one setup miss, 1.0 ps at SS from
``scan_in[3]`` to the scan input of ``forward_word[30]``. The ECO had put an
HB4xp67 in front of that pin, since hold repair had left it short with over
60 ps of setup to spare; behind the port's input buffer and 22.4 fF of wire
(143.6 ps of slew) the delay cell took 155.5 ps:

.. code-block:: text

     1   22.4  143.6   66.0  982.9 ^ input5780/Y (BUFx2_ASAP7_75t_L)
     1    1.4   44.3  155.5 1138.3 ^ hold_mend_1_05940/Y (HB4xp67_ASAP7_75t_L)

Each pin now gets the smallest delay cell that mends its hold, grown a size
at a time while setup keeps the 10 ps margin.

The path above was read on run 15's final database with placement
parasitics at SS (an estimate, -29.2 ps there); sign-off read -1.0 ps on
the extracted layout. A trial of the sizing on delivery's routed database,
with three register pins forced into it, gave HB4xp67 where setup allowed
and stopped at HB2xp67 when the setup margin was set to 320 ps.

4 ECO route violations
======================

Run 15's top ECO kept the same 87 route violations through the last 20 of
its 64 router iterations. This pass first cut the limit to 24 and rerouted
the nets named in the violations; the slice's and the top's first ECO
rounds then stood at 132 and 1,740 violations from the fourth iteration to
the last, and rerouting the 53 named nets gave 132 again. Back at 64
iterations (commit a91ed7f) the counts were the same from the fourth
iteration to the 64th: the router turns to its guide and stubborn-tile
iterations only on low counts, as in delivery's ECO and the masked trial:

.. code-block:: text

   delivery ECO:  0th optimization 658, 1st 35, 2nd 26, 3rd guides 0
   slice ECO:     0th optimization 2244, 1st 315, 2nd 250, 3rd 137,
                  4th to 64th 132
   masked ECO:    5th optimization 66, 6th guides 65, 7th guides 65,
                  8th stubborn 1, 9th and 10th guides 1, 11th stubborn 0

Of the slice's 132 violations, 63 were V3 to V5 cut-spacing violations,
most on the split tie nets (``scan_out[0]_split_1`` to ``_split_11``,
``spare_tie_net_0_split_17``), along the east pin edge of the first
predicate SRAM (x = 35 um, y = 56 to 64 um). The ECO splits a tie net of
more than 24 loads into groups with a tie cell each. The SRAM's
neighbouring constant pins fell into different groups and took vias of
different nets side by side, and the tie net kept its old wires to the pins
it had given up, since only the nets of moved or new cells lost theirs.
Macro pins now stay on the first tie cell's net, and a split net loses its
wires (commit e0a242b). Both ECO runs were stopped and started again on
that commit; the top's trial was stopped again in its first router
iteration, to free its cores.

5 Delivery
==========

Delivery's ECO ran three times on this pass's ECO changes (commits
3c7f8b2, a91ed7f and e0a242b). Each routed without violation at the third
router iteration, and the second and third wrote a database equal to the
first, so its final stage, GDS and views were not redone (the stamps follow
content). Sign-off of the last:

.. code-block:: text

   figures: ... cell_area_um2=2009.3 wire_length_um=92762 power_mw=14.296
            period_ns=0.941 setup_slack_ns=0.021559 hold_slack_ns=0.002895 ...
   SIGNOFF PASS delivery: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults

==========================  ==========================  ==========================
Figure                      Run 15                      Run 16
==========================  ==========================  ==========================
Setup at SS                 +16.7 ps                    +21.6 ps
Hold (worst corner)         +2.0 ps                     +2.9 ps
Insertion, SS / TT / FF     238.0 / 187.8 / 163.6 ps    226.9 / 178.1 / 154.8 ps
Skew, SS / TT / FF          32.5 / 28.0 / 26.2 ps       32.5 / 28.0 / 26.2 ps
Clock-pin slew at TT        43.2 ps                     43.2 ps
Static IR, VDD / VSS        \\ / 0.62%                   0.67% / 0.62%
Cell area                   2,009.8 um2                 2,009.3 um2
Wire length                 92,792 um                   92,762 um
Utilization (reported)      68.3%                       68.3%
SLVT cells                  4.8%                        4.8%
==========================  ==========================  ==========================

Insertion and skew are ``make delivery-measure`` (``scripts/clock_report.tcl``
on the extracted final database, func mode); the rest is sign-off's.

6 Top through detailed routing
==============================

The top was laid out on the slice's early views of run 16 and delivery's of
run 15 (its tree stage was not redone). The floorplan held 114 host-end and
74 delivery-end relay registers; the placement put 2,383 repeaters on the
270 broadcast nets, 325 input and 120 output buffers on the ports, and 157
buffers on 120 wires over 150 um. Global routing ended with no overflow,
setup +34.1 ps (an output port path) and hold +7.7 ps on placement
parasitics at SS; detailed routing with no violation in 46 minutes on four
threads. On its extraction with run 15's slice views and run 16's delivery
views (the ECO's first report, below), setup read +15.6 ps and hold
-42.9 ps at SS, against -240.0 ps and -40.2 ps before run 15's ECO; hold is
led by the FIFO register files' 50 ps hold requirement, as in run 15.

The top's ECO was tried on those views, outside make. Its first round
mended one endpoint with an HB4xp67, took 727 nets off their wires and
stopped twice on DRT-1231 (``bcast_data[621]$_DFF_P_/SE``,
``table_data[92]$_DFF_P_/SE``); its route then ended with 1,740 violations
at 24 and again at 64 iterations, most of them M2 and M4 shorts between
signal nets. Those were not traced to a cause. A third try on commit e0a242b stopped
twice on the same DRT-1231 pins and was stopped in its next router
iteration. The top has no ECO database, GDS or sign-off run of this pass.

7 Slice
=======

Run 16's slice was synthesized again on the hit queue's new row enables
(21,331 cells at LANES = 3) and went from synthesis through its tree stage
in 11 minutes. Global routing ended with no overflow, setup met and hold
-7.3 ps on placement parasitics at SS; detailed routing with no violation in
40 minutes. On its extraction before the ECO, setup read -13.9 ps (TNS
-398.6 ps) and hold -22.8 ps at SS, against -64.1 ps and -26.3 ps in run 15.

Its ECO (commit e0a242b) added 51 tie cells on split tie nets, mended two
hold endpoints with an HB1xp67 and an HB2xp67, and took 290 nets off their
wires. The router stopped once on DRT-1231 (``u_input.data_pin[50]$_DFF_P_/SI``,
as on the two earlier tries) and, started again, ended with 65 violations
where the tries before the tie-net change ended with 132. Its guide and
stubborn-tile iterations left the 65 as they were, and so did a pass over
the 49 nets named in them. They are M2 end-of-line and spacing violations
and shorts, most of them along the south pin edge (y = 2 to 8 um) on the
nets of the ECO's port buffers, and were not traced further.
Three passes over those nets gave 65 each time. The ECO was stopped in its
first round's last route, before its first round's extraction, so that
this record could land; the slice has no final database, GDS or sign-off
run of this pass, and run 15's sign-off stays its last.

8 Masked-equality ECO trial
===========================

The masked-equality change (``flow/scripts/eco_masked.tcl``) was tried on a
copy of run 15's final slice (``ECO_START`` pointing at it), since run 16's
slice has no final database. Without a repair round the change read setup
-246.3 ps at SS (run 10's slice: -1010.8 ps). The worst path ran through a
field bit's XOR2x1 into a 29.6 fF wire (277 ps of slew) and the AND tree's
spare gates. Two changes were tried:

- Each field bit's frozen net gets a BUFx2 beside its driver, which drives
  the change.
- A repair round on the change's own extraction, with every other start
  cell kept. Buffering was tried first and stopped the tool twice: a buffer
  before a kept load (``RSZ-3006``) and, with the start nets kept too, a
  move on a kept net (``ODB-0372``). The round now sizes the change's gates
  only (138 cells, 136 of them to a faster threshold voltage).

======================================  ==========  ===========  ==========
Trial on run 15's slice                 Setup (SS)  TNS          Touched
======================================  ==========  ===========  ==========
Gates only                              -246.3 ps   -948.1 ps    \
Field buffers, sizing round             -182.4 ps   -506.5 ps    3.40%
======================================  ==========  ===========  ==========

The worst path is now a frozen compare path, whose field-bit driver
(``_34703_``, AO21x1) drives 32.5 fF where it drove 12.7 fF before the
change. An earlier reading of this record put that on the new buffer's
place; a query of the trial's database (run 17) shows the buffer
(``eco_masked_135``) 1.1 um from the driver, at (73.2, 23.8) um, while the
driver's five frozen loads stand about 30 um west and 13 um north, at
(43.4, 37.5) um. The net was taken off its wires and routed again with the
change, and its new wires carry the load: 108.5 ps of wire delay at SS from
the driver to ``_34704_``. Its wire length before the change was not
measured. The touched count is ``scripts/eco_touch.py`` against run 15's DEF
(931 of 27,368 instances). The change is not closed, and its sign-off was
not run.
