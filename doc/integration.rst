.. ============================================================================
.. integration.rst: integration datasheet of the hard macro
.. ============================================================================

==============================
Moat-Egret integration notes
==============================

Moat-Egret is delivered as one hard macro, ``moat_egret``, 444.96 um by
222.48 um in ASAP7. It holds its own top-level logic, four placements of the
hardened ``match_slice`` partition (two rows, the north row mirrored MX) and
the hardened ``delivery`` partition at the east edge. Events enter on the
west edge, descriptors leave on the east edge, the AHB-Lite slave is on the
north edge, and clocks, resets and test pins are on the south edge. The ports
and registers are specified in doc/interface.rst.

The levels' last layouts and sign-off runs are listed below
(``runs/eighteenth_pass.rst``). Every figure names the run that made it.

===  ===============  ==============================================================
Run  Level            Layout and sign-off
===  ===============  ==============================================================
31   match_slice      built from synthesis at commit 88de20f, run 30 (SIGNOFF PASS)
31   delivery         built from synthesis at commit 88de20f, 30.672 um core (SIGNOFF PASS)
31   match_slice_eco  built from run 30's slice (SIGNOFF PASS)
31   moat_egret       clock tree stage onwards at commit 2c0de6d (SIGNOFF PASS with ``--record``)
===  ===============  ==============================================================

The hand-off views described below were not written from run 31's
layouts; ``make views eco-views`` writes them.
The figures of sections 2 to 4 name their runs.

Some figures rest on models rather than on characterized views, and are
marked (e) where they are given. Every SRAM and register file has a typical
Liberty view only, which sign-off derates by 10% at SS and FF, so every SS
and FF timing figure that counts an SRAM arc is an estimate, and so is every
SRAM arc in the partitions' slow and fast timing models. The power and IR
drop figures take an assumed power for each SRAM and register file
(section 4).

1 Pins
======

1.1 Top level
-------------

The macro's pins are placed by the pin constraints of the top's floorplan,
on M4 along the west and east edges and on M5 along the north and south
edges. The spans below are those constraints, given in um from the south-west
corner.

=====  ================================================================================  ==============
Edge   Pins                                                                              Span (um)
=====  ================================================================================  ==============
West   ``evt_valid``, ``evt_ready``, ``evt_data[255:0]``                                 whole edge
East   ``desc_valid``, ``desc_ready``, ``desc_data[63:0]``                               66.7 to 155.7
North  ``ahb_*``, over the host bridge in the north-west corner                          0 to 133.5
South  ``core_clk``, below the south-west slice                                          151.3 to 155.7
South  ``core_rst_n``, below the south-east slice                                        275.9 to 284.8
South  ``fabric_clk``, ``fabric_rst_n``, ``scan_en``, ``test_mode``,                     whole edge
       ``scan_in[23:0]``, ``scan_out[23:0]``
=====  ================================================================================  ==============

Signals inside the macro route on M2 to M7. M8 and M9 carry the top's power
grid and no signal.

1.2 Partitions
--------------

Each partition's abstract (LEF) covers its whole outline with an obstruction
on every layer from M1 to M6, and its grid ends in VDD and VSS pins on M6,
which the top joins with M7 straps. Each M6 strap is drawn in pieces of
10.8 um, one top M7 strap pitch, whose ends fall midway between the top's
M7 strap pairs in every placement (at 1.136 um plus a multiple of 10.8 um
from the partition's origin), so that the drop analysis spreads a
partition's current along its straps. A placement that moves the
partitions against the top's M7 grid by other than a multiple of 10.8 um
needs a new phase, and the top's grid stage stops if a piece end splits a
V6 array. The pin positions below are the pin centres in the abstracts
that ``make match_slice-views`` and ``make delivery-views`` wrote from run
18, in um from the partition's own origin.

===========  =====  ==========================================================  ==============  =====
Partition    Edge   Pins                                                        Span (um)       Layer
===========  =====  ==========================================================  ==============  =====
match_slice  South  ``bcast_*``, ``match_*``, ``core_rst_n``                    31.8 to 143.6   M5
match_slice  South  ``core_clk``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``  11.7 to 12.8    M5
match_slice  South  ``scan_out[3:0]``                                           61.8 to 62.4    M5
delivery     West   match ports of slice 0                                      186.0 to 215.6  M4
delivery     West   match ports of slice 1                                      135.9 to 213.6  M4
delivery     West   ``cfg_*`` register bus                                      120.1 to 140.3  M4
delivery     West   match ports of slices 2 and 3                               93.6 to 98.1    M4
delivery     East   ``desc_*``                                                  65.6 to 152.6   M4
delivery     South  ``core_clk``, ``core_rst_n``, ``scan_*``, ``test_mode``     0.7 to 5.5      M5
===========  =====  ==========================================================  ==============  =====

The slice is 155.52 um by 82.08 um with every pin on its south edge. The
south row is placed R0 and the north row MX, so every slice's pins face the
broadcast rail between it and the die edge. Delivery is 33.264 um by
218.16 um. Slice s reaches delivery on ``match_valid[s]``, ``match_end[s]``,
``match_credit[s]`` and ``match_sub[9s+8:9s]``.

2 Clocks
========

``core_clk`` (941 ps) and ``fabric_clk`` (2.5 ns) are asynchronous, and both
run at 10 ns in scan shift. The normalizer and the DMA are balanced to 595 ps
from their ``core_clk`` pin, and the macro's tree is balanced to the same
arrival at SS. Delay buffers at the root of the tree, common to every sink,
bring the mean arrival at the top's registers to 595 ps, and the neighbours
count as sinks of the 100 ps flat skew. Inside a partition the insertion delay
from its own clock pin is at most 350 ps and the skew at most 80 ps. The plan
is about 300 ps inside each partition and about 220 ps from the macro's pin to
each partition's clock pin, before the root delay.

The measured figures are listed below. Insertion delay is the latest arrival
at a register or SRAM clock pin, skew the latest less the earliest, and the
mean is the average arrival over the registers, each a midpoint of early and
late arrival.

============================================  =====  =====  =====  =====  ===============================================
Figure                                        Limit  SS     TT     FF     Run and command
============================================  =====  =====  =====  =====  ===============================================
Top's own registers, mean arrival             595    606.6  455.2  373.4  run 31, ``scripts/clock_report.tcl``
Top's own registers, skew                     100    59.8   52.3   70.5   run 31, ``scripts/clock_report.tcl``
Flat mean arrival                             595    605.1  \      373.9  run 31, ``scripts/flat_sta.tcl``
Flat latest arrival (reported)                \      636.8  \      407.3  run 31, ``scripts/flat_sta.tcl``
Flat skew, the neighbours counted             100    73.1   \      70.5   run 31, ``scripts/flat_sta.tcl``
Slice insertion from its clock pin            350    257.7  195.0  162.9  run 31, ``make match_slice-measure``
Slice skew                                    80     52.1   38.7   31.5   run 31, ``make match_slice-measure``
Slice mean arrival                            \      237.4  \      \      run 23, ``make match_slice-views``
Delivery insertion from its clock pin         350    244.2  192.3  167.9  run 31, ``make delivery-measure``
Delivery skew                                 80     27.5   23.3   21.9   run 31, ``make delivery-measure``
Delivery mean arrival                         \      226.2  \      \      run 31, sign-off ``clocks``
============================================  =====  =====  =====  =====  ===============================================

All values are in ps. The 595 ps limit is the neighbours' arrival that the
tree is balanced to at SS. The slice of run 31 equals run 23's, whose views
give its mean arrival; delivery's mean is its sign-off's of run 31. The top's registers spread over 70.5 ps at FF against
59.8 ps at SS, since the regions balanced with RVT delay steps speed up
more at FF than those reached through long repeated wires.

The port budgets of section 3 count from the mean clock arrival at the
macro's registers, which the tree puts at the neighbours' arrival at SS.
The top's hand-off SDC gives the mean of each clock in its opening comment
lines. It times ``evt_ready`` and the descriptor outputs at 455 ps and
550 ps, 80 ps beyond their budgets, because an output delay that refers to
the reference register is timed from that register's late arrival (about
640 ps at SS) while the neighbours capture at 595 ps less 5%. The clock
report of run 31 reads the top's mean ``core_clk`` arrival at 606.6 ps at
SS. Timed from the neighbours' edge, the ports meet setup at SS and hold
at FF (section 3).

The specification gives the neighbours' arrival at SS only. At FF the
flat timing takes it as 595 ps scaled as the macro's own flat mean, within
5% either way, and times the ports at both ends. The neighbours' FF arrival
is to be confirmed at integration.

Inside the macro, the top balances each partition's clock pin to the same
total as its own registers, counting each partition by the mean of its timing
model's shortest and longest clock tree paths. The top's registers on the
rails and in the channels are clocked in compact groups of at most 14 sinks
within 24 um, each behind a root on a rail chain and a leaf buffer, and
the west strip has a tree of its own; the ECO brings every group, clock
gate and partition to the latest total in steps of one BUFx4 (run 18b:
partitions 399.3 to 419.2 ps and groups 383.6 to 415.0 ps at SS, against
400.4 ps). ``fabric_clk`` has its own tree
in the west strip and no timing relation to ``core_clk``.

3 Port budgets
==============

3.1 Macro
---------

The macro's budgets are the specification's. They are listed below as the
delays outside the macro, counted from the mean clock arrival at its
registers, with 0 ps as the minimum of every input and output delay.

======================  ==========  =================  ===============
Ports                   Clock       Outside, max (ps)  Load
======================  ==========  =================  ===============
``evt_*``, west         core_clk    375                5 fF
``desc_*``, east        core_clk    470                10 fF
``ahb_*``, north        fabric_clk  1,125              5 fF
Resets and scan, south  own clock   375                5 fF
Every port in shift     own clock   2,500              as above
======================  ==========  =================  ===============

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and each clock by a
``BUFx4_ASAP7_75t_R``. Setup uncertainty is 3% of each period (28.3 ps,
75 ps, 300 ps in shift), hold uncertainty 8 ps, and every cell and net takes
a 5% derate each way. Paths between the clocks are bounded at 941 ps without
a hold check, since each ends in a two-flop synchronizer or on data held by
the four-phase handshake. In shift they are timed as synchronous at 10 ns.

3.2 Partitions
--------------

Both partitions register every functional input and output at the pin, and
the top drives and captures each of them from a register placed next to the
pins: the broadcast tap and the match relay's first register on the rail
beside each slice, and the match and register-bus relays beside delivery.
The path across a boundary is therefore one register-to-register path of the
same shape in every placement, and one set of slice constraints holds in all
four. The 941 ps period is split as below.

==============================  ============  ===========  =============================================
Ports                           Outside (ps)  Inside (ps)  Outside share covers
==============================  ============  ===========  =============================================
Slice and delivery, functional  660           281          the top's register, rail wire and repeaters
Delivery ``desc_*``             545           396          the macro's 470 ps, 30 ps to the east pins and 45 ps of derates
Every port in shift             2,500         7,500        the tester's path at 10 ns
==============================  ============  ===========  =============================================

The inside share covers the pin buffer and the wire to the pin register,
with the setup time and the 28.3 ps uncertainty. ``scan_in`` and
``scan_out`` take the functional budget in the functional mode, and
``scan_en`` and ``test_mode`` are held at 0 there by case analysis.
``desc_ready`` is the one functional input without a pin register, since a
registered ready would let ``desc_valid`` stay high for a cycle after a
transfer. It reaches the descriptor register's enable through about three
gates within the 396 ps that delivery's budget leaves inside.

Minimum delays are 0 ps, except at delivery's ``desc_*`` ports (-45 ps).
Delivery's budgets count from its own registers, about 300 ps from its clock
pin, and the macro's from the neighbours' edge at 595 ps, so the 5% derates
of the longer tree take 45 ps more at the descriptor port. Delivery's
descriptor budgets include them for setup and hold, so that no hold delay
is needed on the top's ``desc_ready`` wire.

Every budget counts from the mean clock arrival at the partition's own
registers (237.4 ps for the slice and 226.2 ps for delivery at SS, section
2), and each hand-off SDC refers its delays to the register nearest that
mean. The top matches the partitions' means to its own registers (section
2), so a budget on one side meets the other side's at the same edge.

The budgets against the routed layouts stand as follows.

=====================================  =========================================  =========================================
Check                                  Result                                     Run
=====================================  =========================================  =========================================
Slice, every path and corner           setup +10.7 ps (SS) (e)                    run 31, sign-off
Slice, every path, hold                hold +8.0 ps (worst corner) (e)            run 31, sign-off
Delivery, every path and corner        setup +11.1 ps (SS), hold +0.4 ps (e)      run 31, sign-off
Flat, four slice placements, setup     +6.6 ps at SS, +181.9 ps at FF (e)         run 31, ``scripts/flat_sta.tcl``
Flat, hold                             +11.5 ps at SS, +8.0 ps at FF (e)          run 31, ``scripts/flat_sta.tcl``
Ports from the neighbours' edge        setup +25.9 ps at SS, hold +4.7 ps at FF   run 31, ``scripts/flat_sta.tcl``
=====================================  =========================================  =========================================

The worst flat setup path at SS is in the AHB-Lite slave, from
``u_host.read_hold[12]`` to ``u_host.u_slave.read_data[12]``; the worst
flat hold path at FF is inside slice 0's hit queue. The top's ECO holds
every register pin whose worst hold path starts at a partition to 28 ps in
its own timing (``flow/scripts/hold_fix_top.tcl``, 8 delay cells in run
31), since the partitions' views read hold at their outputs better than
flat timing does (section 6.2).

4 Power and IR drop
===================

The macro has one supply, VDD and VSS at 0.7 V nominal, fed from the chip's
grid on M9. The specification allows a static drop of 3% per rail (21 mV),
shared out because the drops of the levels add: 1% inside each partition and
2% in the top's grid. The drop is taken at each level's sign-off power, with
2 mW for each 64x256 or 256x128 SRAM and 1.5 mW for each 64x64 register file.
Those SRAM figures are assumed, not characterized, so every power and drop
figure below is an estimate.

Each level's power and drop are listed below, from sign-off (typical corner,
functional mode, at the level's workload).

===========  ======  ==========  ==========  ==================  ===========================
Level        Copies  Power (mW)  Drop limit  Drop VDD / VSS      Run
===========  ======  ==========  ==========  ==================  ===========================
match_slice  4       38.0 (e)    1%          0.57% / 0.56% (e)   run 31, sign-off
delivery     1       15.3 (e)    1%          0.35% / 0.36% (e)   run 31, sign-off
moat_egret   1       201.9 (e)   2%          1.25%, worst (e)    run 31, sign-off
===========  ======  ==========  ==========  ==================  ===========================

The top's sign-off counts the partitions' power with its own (201.9 mW
for the whole engine). Every level meets its drop share. The top's drop
peaks at a clock leaf beside delivery on VDD and at a register file's clock
buffer on VSS; with each partition strap drawn as one rectangle, the
analysis had fed each slice's current in at the straps' midpoints and read
4.47% there (run 17).

5 Resets and scan
=================

5.1 Resets
----------

Each reset pin is asserted and released asynchronously and enters its own
two-flop synchronizer. ``test_mode`` bypasses both synchronizers, so the
reset pins act directly during capture. The hook-up is listed below.

================  =======================  ===========================  ===============================================
Pin               Synchronizer             Drives                       Minimum low time
================  =======================  ===========================  ===============================================
``core_rst_n``    ``u_core_reset_sync``    the partitions and top core  16 ``core_clk`` and 4 ``fabric_clk`` cycles
``fabric_rst_n``  ``u_fabric_reset_sync``  the AHB-Lite slave           8 ``fabric_clk`` and 8 ``core_clk`` cycles
================  =======================  ===========================  ===============================================

The core synchronizer's output drives every partition's ``core_rst_n`` pin
directly and the top's own core logic through one more register. Each
partition registers ``core_rst_n`` once at its pin, and the top's extra
register matches that stage, so every core flop enters reset on the same
edge. A partition has no synchronizer of its own and must be driven from a
register on ``core_clk``. While the synchronized core reset is active,
``evt_ready`` and ``desc_valid`` are low.

5.2 Scan
--------

Full scan uses the ASAP7 scan flop SDFH, which has only an inverted output,
so a chain of N flops inverts when N is odd. There are 24 chains, each on one
clock, listed below with their lengths as stitched at placement (run 4). The
shift simulation of run 13 passed on every chain of the final netlists
(``scripts/scan_shift.py``, 3,120 cycles).

==========  ================  ================  ==========  ===================
Chains      Level             Partition pins    Clock       Flops
==========  ================  ================  ==========  ===================
4s to 4s+3  slice s (0 to 3)  ``scan_in[3:0]``  core_clk    1,431 or 1,432
16 to 19    delivery          ``scan_in[3:0]``  core_clk    644
20 to 22    top               \                 core_clk    774, 772 and 773
23          top               \                 fabric_clk  340
==========  ================  ================  ==========  ===================

Chain i runs from the macro's ``scan_in[i]`` to its ``scan_out[i]``.
``scan_en`` and ``test_mode`` are not registered and reach every partition
directly from the south pins. ``scan_en`` selects shift and enables every
clock gate. ``test_mode`` also enables ``scan_out``, which the top holds at 0
in the functional mode. A partition's own ``scan_out`` is not gated. Shift
runs at 10 ns on both clocks, pulsed together.

6 Hand-off views
================

6.1 Files
---------

``make LEVEL-views`` builds the views of one level from the committed files
and collects them under ``build/handoff/LEVEL/``. ``make views`` builds all
three. The files are listed below.

=====================  =================================================================
File                   Contents
=====================  =================================================================
``LEVEL.gds``          layout, streamed from the final DEF with the partitions' GDS
``LEVEL.lef``          abstract
``LEVEL_slow.lib``     timing model at SS, 0.63 V, 100 C
``LEVEL_typical.lib``  timing model at TT, 0.70 V, 25 C
``LEVEL_fast.lib``     timing model at FF, 0.77 V, 0 C
``LEVEL.v``            final netlist
``LEVEL_slow.spef``    parasitics for SS, and likewise ``_typical`` and ``_fast``
``LEVEL_func.sdc``     functional constraints
``LEVEL_shift.sdc``    scan shift constraints
=====================  =================================================================

Each view is checked as it is written, and a view that is missing, empty,
cut short or of another level or corner fails its target. ``make
views-cases`` damages copies of the built views in 15 ways
(``tests/cases/view_cases.tsv``), and each must fail its check.

6.2 How each view is made
-------------------------

The views come from the stages below. Each stage is redone only when the
content of its inputs changes.

========  ==================  ===========================================================
View      Make target         Script
========  ==================  ===========================================================
GDS       ``LEVEL-gds``       ``flow/scripts/gds.sh``
LEF       ``LEVEL-abstract``  ``flow/scripts/abstract.tcl``, in its SS session
Lib       ``LEVEL-views``     ``flow/scripts/abstract.tcl`` with ``CLOCK_DRIVE=ideal``, one session per corner
Netlist   ``LEVEL-final``     ``flow/scripts/final.tcl``
SPEF      ``LEVEL-final``     ``flow/scripts/final.tcl``, then one copy per corner
SDC       ``LEVEL-views``     ``flow/scripts/write_sdc.tcl``, one session per mode
========  ==================  ===========================================================

A timing model is written in a session with one corner's libraries loaded,
because with several loaded the fast model takes the slow clock-to-output.
The hand-off models (``build/LEVEL/views_handoff/``) are written with no
driver on the clock ports: the SDC's ``set_driving_cell`` leaves them out,
so that no driving cell is counted into every arc. The flow's own views,
on which the top is laid out and its clock tree balanced
(``build/LEVEL/views_early/`` and ``build/LEVEL/views/``), keep the SDC's
BUFx4 on ``core_clk``: OpenSTA times a port from its driving cell wherever
one is set, and ``set_drive 0`` does not take it off. On run 28's delivery
that cell made ``match_credit``'s clock-to-output 40.8 ps longer at SS and
14.8 ps longer at FF, and the latest clock tree path 257.0 ps against 216.2
ps at SS. Without it, delivery's fast model read the hold path from
``match_credit`` of queue 0 into the top relay's ``far_credit`` at +6.2 ps
where flat timing read -0.1 ps (run 28); the models' tables are indexed by
load only and count no input slew at the clock pin. The SRAM views are typical only and take 10% derates,
so every SRAM arc in the slow and fast models is an estimate.

The installed ASAP7 platform has one extraction rule file
(``rcx_patterns.rules``) with a single process corner, and no separate rules
for the slow and fast corners. Every level is therefore extracted once, and
each corner's SPEF is that extraction with a comment line that names the
corner. The three files hold the same parasitics.

The SDC of each mode is read from ``constraints/LEVEL.sdc`` in a session on
the routed database and its extraction, at SS, and written out resolved, so
that it needs none of the sign-off's helpers. Its budgets refer to the
register whose arrival is nearest the mean at SS, and its opening comment
lines give that mean. A reference register's own arrival is used at every corner, so at
TT and FF the budgets count from that register rather than from the mean of
that corner.

6.3 Known limits of these views
-------------------------------

- Every level's views, the top's with the partitions' timing models, and
  the ECO slice's and the ECO top's GDS were written by ``make views
  eco-views`` from run 29's build of commit aa9e4f8, and each passed its
  check as it was written; ``make views-cases`` caught each of its damaged
  copies (``runs/seventeenth_pass.rst``).
- The top's own LEF and timing models are written by the same script as
  the partitions'; no level above the top has read them.
- The hand-off models leave every clock port undriven, ``fabric_clk`` too;
  the integrating level's tree gives the clock's delay and slew at the pin.
  The flow's own views differ from them by the BUFx4 driving cell on
  ``core_clk`` (section 6.2).

6.4 The masked-equality slice
-----------------------------

The masked-equality ECO (``flow/eco.mk``) changes the slice's logic and
keeps its outline, pins, pin order and clock tree, so the top's routed
layout holds the ECO slice unchanged and only the top's GDS differs.

=============================  ==================================================================
Make target                    Result
=============================  ==================================================================
``eco-gds``                    the ECO slice's ``final.odb``, netlist, SPEF and GDS under ``build/match_slice_eco/``
``eco-abstract``               its LEF and a timing model a corner, each corner in a session of its own
``eco-top-gds``                the top's GDS with the ECO slice's, ``build/moat_egret_eco/final.gds``
``eco-signoff``                sign-off of the ECO slice (``signoff/match_slice_eco.toml``)
``eco-top-signoff``            sign-off of the top with the ECO slice (``signoff/moat_egret_eco.toml``)
``eco-flat-sta``               flat timing over the top, four ECO slice placements and delivery
``eco-views``                  the ECO slice's views under ``build/handoff/match_slice_eco/``, named
                               as the frozen slice's, and the top's GDS under
                               ``build/handoff/moat_egret_eco/``
=============================  ==================================================================

The top's netlist, parasitics and constraints with the ECO slice are those
of ``make moat_egret-views``.
