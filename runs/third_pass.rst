.. ============================================================================
.. third_pass.rst: top level runs 11 (ECO) and 12, slice grid trial
.. ============================================================================

=============================================
Run record: third pass, runs 11 (ECO) and 12
=============================================

Run 12 built the top again from its floorplan on the partitions of run 10,
with a clock tree of its own for each group of top registers and the
``core_clk`` pin moved west. Run 11's routed top was taken through its ECO
on the flow of commit 526c79d in a separate working tree, as a fallback. A
trial of the slice's power grid was judged on run 10's routed slice. Every
run used four threads on CPUs of its own.

1 Changes
=========

- Each region of top registers (the west strip, the north and south rails,
  the channel between the slice columns and the channel west of delivery)
  has a clock tree of its own (``clock_regions_top.tcl``), built by the tree
  builder from a root buffer at its registers' centroid. The trunk of
  ``clock_top.tcl`` feeds each region root along the rails and channels,
  as it feeds the partitions' clock pins, and each region gets its own delay
  buffers in the balance at the tree stage and in the ECO.
- ``core_clk`` enters below the south-west slice (34 to 35% of the die
  width, was 52 to 55%), and a branch to a north slice takes the west strip
  where that is shorter than the channel between the columns.
- The top's ECO takes back a balance step that leaves a branch further from
  its target.
- ``eco.tcl`` writes ``5_3_eco_round1.odb`` after its first routed round.

The partitions were not built again. The changes to ``cts.tcl`` run only at
the top (they need partition clock pins), and the one to ``eco.tcl`` only
writes a database, so the partitions' ``cts`` and ``eco`` stamps were
rewritten by hand (``make build/LEVEL/cts.stamp``, then ``touch`` of the
stage's database) rather than routing both partitions again for no change
of content. The same was done for their ``gds`` stamps when
``flow/scripts/stream.py`` replaced the platform's merge, after a trial
stream of each partition gave the same cells and shapes.

2 Slice power grid trial
========================

Run 10's slice missed its 1% drop limit at the counter register files (2.55%
on VDD and 2.57% on VSS in sign-off). Each register file draws 1.5 mW through
M4 rails 8.36 um long, which cross the core's M5 straps (5.4 um pitch) once or
twice. The trial rebuilt the grid of run 10's routed slice with each candidate
script and ran ``analyze_power_grid`` with the default switching activity and
each SRAM at its sign-off power (``set_pdnsim_inst_power``). The figures are
the project's own estimate, not sign-off's, and only their ratios count.

The worst drop of each grid is listed below.

=================================================  ========  ========
Grid                                               VDD       VSS
=================================================  ========  ========
Run 10 (M5 every 5.4 um)                           3.17%     3.19%
M5 straps over the SRAMs every 1.08 um             1.98%     1.88%
M5 every 2.7 um                                    1.37%     1.35%
Both                                               0.76%     0.79%
=================================================  ========  ========

With the SRAM straps alone, the worst point moved from the register files to
standard cells between the straps, where the thin M2 rails carry the current
to the next strap, so both changes are needed. M5 accepts no strap width
between 0.024 and 0.12 um, so the denser core straps take about 12% of its
tracks (6% before). The change is kept on a branch of its own and
is not in the flow of these runs: it changes the slice's floorplan, so it
comes with the slice's next build, whose global routing must show whether
M5 still has room.

3 Slice clock tree trial
========================

Run 10's slice tree read 351.9 ps of insertion and 105.0 ps of skew at SS
after routing. The trial built the tree again on run 6's placed slice, each
time stopping before repair, and judged it on global-route parasitics at SS
with the global routing settings of ``global_route.tcl`` (no antenna
repair). A log of every tree buffer's place before and after legalization
showed that legalization moved them little (median 1.1 um, largest 36.6 um).
The tree builder itself had carried the eight branch buffers of the east
half into the middle column, by its moves off the SRAMs, where each drove 12
to 18 leaf buffers 80 to 100 um away with 300 to 440 ps of slew at their
inputs. Once that was mended, the latest leaves were those that carried SRAM
clock pins (25 fF each).

The trials are listed below. Insertion and skew are means of early and late
arrivals at the register and SRAM clock pins (late only in brackets), and
the slew is the worst at those pins.

=====  =================================================  ===============  ===============  ==============  ========
Trial  Change                                             Insertion (ps)   Skew (ps)        Slew SS/TT      Overflow
=====  =================================================  ===============  ===============  ==============  ========
0      unchanged script                                   383.4 (414.1)    136.1 (149.1)    180.5 / 164.0   1
1      SRAM pins on the leaf whose sinks are nearest      390.0 (417.6)    142.7 (152.6)    232.1 / 216.2   1
2      1, with no obstruction-aware moves and every       302.0 (321.7)    67.6 (70.1)      116.7 / 102.1   155
       tree buffer held on the nearest free site
4      2, with a BUFx12f leaf buffer of its own for       276.4 (294.9)    49.5 (51.8)      44.9 / 33.9     139
       each SRAM
=====  =================================================  ===============  ===============  ==============  ========

Trial 3 (a BUFx4 as the SRAM's leaf buffer) was stopped at the tree stage,
where its buffer's output slew read 140.7 ps. Trial 4 meets the slice's own
limits (350 ps, 80 ps) with room, but global routing leaves 139 overflowing
edges around the new root buffers at the SRAM row's lower edge (run 10 had
31, which detailed routing cleared), and it has not been repaired, routed or
extracted. Two global routes of the same tree differed by 46 ps of slew, so
these figures carry about 10 ps of noise at the latest sink. The change
applies to the slice only.

4 Top level, run 11's ECO
=========================

Run 11's routed top went through the ECO of commit 526c79d, on the
partitions' routed views of run 10. Its branches were balanced at 670 to
687 ps (SS, late), as recorded in ``second_pass.rst``. The first round's hold
repair stopped at its cap with 3,018 buffers and -17.9 ps left on the
broadcast registers' scan inputs, and detailed routing stopped on DRT-1231
(``u_host.u_slave.read_data[12]``), so every signal wire was routed again.
That extraction read -71.2 ps of setup and -9.7 ps of hold. The second round
added 108 slew buffers and 69 hold buffers, and its detailed route ended at
its 64th iteration with 213 violations left. The final report read -7.1 ps
of setup and +23.2 ps of hold at SS.

The cause of the hold misses was found in the tree. The register tree's
root stood in the channel between the slice rows, and its branches to the
rails crossed the slices, where the router found no straight path (one net
of 88 um was routed over about 300 um on M2 to M5 and took 113 ps at FF).
The top registers' arrivals spread over 181 ps at SS on global routing, and
two neighbouring broadcast registers were clocked 173 ps apart at FF. This
led to the register regions of run 12.

Sign-off ran on this layout and was stopped before ``drc`` and ``mutants``.
It found the faults of the configuration and the SDC that section 1's
commits mend, and these:

- ``ir``: 4.33% on VDD and 4.59% on VSS at the event FIFO's register files
  (limit 2%).
- ``lvs``: the partitions were not drawn as in their libraries, because the
  GDS merge had added each standard cell's shapes once for every layout that
  holds the cell (``SDFHx1``: 897 shapes for 299). ``flow/scripts/stream.py``
  now keeps one copy.
- ``electrical``: slew up to 572 ps at SS on 54 pins of the broadcast
  address bus. ``clocks``: port registers up to 78 ps from the mean (limit
  47 ps) and clock-pin slew 130.8 ps at TT.
- ``slack``, with the SDC and configuration of commit 835d0f4 (checked by
  ``signoff run --only``): setup -19.3 ps in func at SS on three scan-input
  paths into ``u_slice0`` and hold -5.9 ps at FF on two broadcast data
  paths.

Flat timing (``scripts/flat_sta.tcl``, SS, func) read what the balance on
the partitions' longest clock path had done:

==========  =====  ========  ========  =========  =========
Sinks       Count  Max (ps)  Min (ps)  Mean (ps)  Skew (ps)
==========  =====  ========  ========  =========  =========
top         2323   738.6     557.1     631.2      181.5
u_slice0    5731   608.4     503.3     545.6      105.1
u_slice3    5731   613.8     508.7     551.0      105.1
u_delivery  2578   596.9     564.8     583.6      32.1
all         27825  738.6     503.3     560.9      235.3
==========  =====  ========  ========  =========  =========

The top's registers came out 75 to 85 ps later than the slices' mean,
since the balance set each partition's longest clock tree path against the
registers' mean. Setup read -169.2 ps and hold -30.0 ps flat.

5 Top power grid trial
======================

The top's drop at its register files (section 4) was estimated in the same
way as the slice's in section 2, on run 11's top with its grid rebuilt from
each candidate script and each register file at 1.5 mW. The partitions draw
nothing in this estimate, as in sign-off's drop at the top.

=============================================================  ========  ========
Grid                                                           VDD       VSS
=============================================================  ========  ========
Run 11 (register files: M5 every 2.7 um, M6 every 5.4 um)      5.14%     5.41%
M7 straps over the register files every 2.7 um                 3.69%     3.79%
Same, with M5 every 1.08 um and M6 every 2.7 um                2.54%     2.71%
M8 and M9 every 10.8 um (21.6 before), register files as run    3.06%     not run
Both of the two rows above                                     0.79%     1.16%
=============================================================  ========  ========

A register file is 8.36 um wide, so the core's M7 straps (10.8 um pitch)
cross it once at most, and the M8 straps (21.6 um) once or twice along its
28 um. M8 and M9 carry no signals at the top, so their denser straps cost no
routing. The fifth row is the change kept for the top's next build; it
changes the top's floorplan and was not in runs 11 to 13.

6 Top level, run 12
===================

Run 12 built the top from its floorplan with the register regions and the
new ``core_clk`` position (commit 7a889eb), on the partitions' post-tree
views, and took it through its ECO on their routed views (commits 9af796b
and 2975168). At the tree stage the regions held 70 (east channel), 58
(middle channel), 135 (north rail), 75 (south rail) and 473 (west strip)
clock sinks, and the longest partition branch was 303 um (375 um in run
11). On global routing of the tree database, before repair, the top
registers' arrivals spread over 114 ps at SS (5th to 95th percentile 68 ps),
where run 11's single tree spread over 181 ps (163 ps).

Global routing ended without overflow and detailed routing without
violations. The ECO's first attempt stopped on its own script, since
``insert_buffer`` numbers the buffer name it is given and the step's take
back found no instance; it was mended and run again from the routed
database. The clock balance then read:

==========  =================  ===============
Branch      Total before (ps)  Total after (ps)
==========  =================  ===============
u_delivery  520.0              582.8
u_slice0    553.3              551.6
u_slice1    537.8              592.3
u_slice2    538.5              569.9
u_slice3    543.9              575.3
regions     488.7 to 567.2     554.8 to 572.7
==========  =================  ===============

A delay buffer in front of ``u_slice0``'s pin (553.3 to 608.3 ps) was taken
back. Hold repair needed 1,947 buffers (3,018 in run 11, stopped at its cap)
and ended at +7.0 ps. Detailed routing stopped on DRT-1231 at a broadcast
register's scan input, so every signal wire was routed again. That
extraction read -131.5 ps of setup and -3.1 ps of hold. The second round
added 151 slew buffers, resized 7 cells for setup (+6.5 ps on its
estimate) and added 12 hold buffers, and its route ended with 170
violations, most of them cut spacing and shorts on M2
along the north and south rails. The final report read -167.5 ps of setup
(TNS -4,726 ps) and +9.9 ps of hold at SS. The worst paths run from the
broadcast source in the west strip to the taps on the rails, where the
rerouted wires left 565 ps of slew at a tap register.

7 Top level, run 13
===================

Flat timing of run 11 (section 4) showed the balance's fault, so run 13
took run 12's routed database through the ECO again with commit ebe9934: the
tree stage's delay buffers come out first (0 to 8 a branch), and each
partition counts with the mean of its view's shortest and longest clock
tree paths (299.7 ps for the slice at SS, 222.4 ps for delivery). The ECO ran
in a second working tree on the same inputs.

==========  =======================  ===============
Branch      Bare total (ps)          Total after (ps)
==========  =======================  ===============
u_delivery  388.5                    494.7
u_slice0    494.9                    494.9
u_slice1    479.4                    477.6
u_slice2    388.5                    511.1
u_slice3    393.5                    483.3
regions     229.3 to 322.8           485.3 to 499.3
==========  =======================  ===============

Hold repair needed 1,836 buffers. Detailed routing again stopped on
DRT-1231 and routed every signal wire again (-167.8 ps of setup and -1.7 ps
of hold on that extraction). The second round added 142 slew buffers,
resized 23 cells (+7.8 ps on its estimate) and added 27 hold buffers, and its
route ended at its 64th iteration with 185 violations. The final report read
-152.1 ps of setup (TNS -2,697 ps) and +10.8 ps of hold at SS, on the same
broadcast paths as run 12.

The project's own measurements on run 13 are listed below: clock figures
from ``scripts/clock_report.tcl`` on the top's own sinks, flat figures from
``scripts/flat_sta.tcl`` over the top, the four slice placements and
delivery with their extracted parasitics.

=========================  ==========  ==========  ==========  =====
Figure                     SS          TT          FF          Limit
=========================  ==========  ==========  ==========  =====
Top insertion (ps)         526.0       405.7       339.9       595
Top skew (ps)              115.8       103.1       96.4        100
Top clock-pin slew (ps)    156.1       154.0       153.4       \
Flat insertion (ps)        526.0       \           365.4       595
Flat skew (ps)             144.1       \           122.0       100
Flat setup WNS, func (ps)  -169.2      \           0.0         0
Flat hold WNS, func (ps)   -4.0        \           -13.6       0
=========================  ==========  ==========  ==========  =====

Flat insertion meets its limit at every corner (run 11: 738.6 ps at SS).
Flat skew fails, led by the slices' own 104 to 105 ps and the top's
regions, whose root buffers sit 230 to 370 um of repeaters from the clock
pin. The flat setup miss is inside the slices (``hit_event_end`` to the
hit queue rows, as in the slice's own run 10), and the shift mode's figures
equal the func mode's but for setup (0.0 ps). The 24 chains shifted
through the final netlists (``scripts/scan_shift.py``, 3,120 cycles).
SLVT cells are 6.3% of the top's cells, and the channels are 10.8 and 11.664
um wide (limit 12).

The measurements were run by their commands, not by ``make``: the SDC
changed after the layout (commits 835d0f4 and 7ec0914, which touch only the
crossings' exceptions), so make would lay the top out again first.

8 Sign-off
==========

Streamed again by ``stream.py``, both partitions' GDS hold the same cells and
shapes as before, but they are other files, so both were signed off again on
run 10's layouts (``signoff run signoff/LEVEL.toml``, compared with
``runs/signoff.csv``)::

    SIGNOFF PASS delivery: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN match_slice (not signed off): 26 passed; open: ir, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The slice's figures and open rows are those of run 10 (``second_pass.rst``).

Run 12's top, with ``--record`` and no pending rows of its own (those of run
9 had been taken out)::

    FAIL  electrical   7 of 13 items passed, 71 s
    FAIL  slack        33 of 36 items passed, 72 s
    FAIL  clocks       14 of 16 items passed, 292 s
    FAIL  sdc          22 of 23 items passed, 314 s
    FAIL  lvs          5 of 7 items passed, 666 s
    FAIL  ir           0 of 2 items passed, 990 s
    PASS  mutants      2 of 2 items passed, 1839 s
    FAIL  drc          2 of 4 items passed, 2150 s
    FAIL  levels       0 of 2 items passed, 0 s
    SIGNOFF FAIL moat_egret (not signed off): 21 passed; failed: ir, drc, lvs, slack, clocks, electrical, sdc, levels; not applicable: frozen, antenna, rebuilt, faults, record

Its ``sdc`` failure was the shift mode's crossing bound of 10 ns, over the
specification's 941 ps on ``set_max_delay``; commit 7ec0914 keeps the setup
check there instead. ``drc`` found the 1,560 via shapes that the GDS lacked
(mended in ``stream.py`` by commit cb1e495) and 26,274 V6 spacing markers in
the top grid's M2 to M7 via stacks, which have no cut pitch (mended for the
next build). ``levels`` failed because the partitions' GDS had been streamed
again after their sign-off, which their new runs above mend for delivery; the
slice has not passed.

Run 13's top, with ``--record``, in the second working tree::

    FAIL  electrical   7 of 13 items passed, 90 s
    FAIL  slack        33 of 36 items passed, 93 s
    FAIL  clocks       13 of 16 items passed, 346 s
    PASS  sdc          23 of 23 items passed, 375 s
    FAIL  lvs          5 of 7 items passed, 680 s
    FAIL  ir           0 of 2 items passed, 988 s
    PASS  mutants      2 of 2 items passed, 2135 s
    FAIL  drc          2 of 4 items passed, 2651 s
    FAIL  levels       0 of 2 items passed, 0 s
    SIGNOFF FAIL moat_egret (not signed off): 22 passed; failed: ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Slack: setup -152.1 ps at SS on 45 endpoints, the broadcast paths of
section 7, and hold -11.0 ps at FF on one broadcast data path. Electrical:
slew up to 649 ps on 143 pins of those wires. Clocks: clock-pin slew 154.0
ps at TT on 63 pins, the worst in the east channel's register region, and two
port registers 52.4 ps from the mean at SS (limit 47.1 ps). IR: 4.33% and
4.59% at the register files, as in run 12. This run's ``lvs`` and ``drc``
read the GDS as streamed before commit cb1e495, so they found the missing
via shapes again. Streamed again with that commit, the layout passed
``signoff run --only lvs`` but for one item::

    FAIL  lvs          6 of 7 items passed, 492 s
            fail shorts: 1 shorts: desc_data[44] to desc_data[45] to desc_data[46] to desc_data[47]

Delivery ties its four constant descriptor bits (``desc_data[47:44]``) with
one tie cell, so its layout joins the four pins, which are four nets at the
top. The next build's ECO gives each tied port its own tie cell.
``levels`` failed since run 13 ran where no sign-off run of the partitions
was kept, and the slice has not passed one.

With the pending rows of ``signoff/pending`` written, run 13's layout was
checked in the main working tree (``signoff run --only
slack,electrical,clocks,ir,lvs,levels``). Each read OPEN, and ``levels`` now
passes for delivery::

    OPEN  electrical   7 of 13 items passed, 68 s
    OPEN  slack        33 of 36 items passed, 71 s
    OPEN  clocks       13 of 16 items passed, 222 s
    OPEN  lvs          6 of 7 items passed, 449 s
    OPEN  ir           0 of 2 items passed, 727 s
    OPEN  levels       1 of 2 items passed, 0 s

9 Slice, next build (run 14, started)
=====================================

The slice's next build (commit 5426b82, with the tree of section 3 and the
grid of section 2) was started by ``make match_slice-grt`` after these
records and reached global routing: setup -0.1 ps and hold +6.0 ps after the
tree stage's repair, and after global routing 30 overflowing edges (run 10:
31), setup -0.6 ps and hold +4.3 ps on placement estimates at SS. It has not
been routed further.

10 Not run
==========

- ``make -k signoff`` from a clean checkout.
- The next build's changes (sections 2, 3 and 5, and the tied ports) through
  detailed routing and sign-off.
- A whole sign-off run of run 13 with its pending rows, and ``drc`` on the
  GDS streamed by commit cb1e495.
