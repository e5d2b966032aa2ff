# Moat-Egret

Moat-Egret is the content-based subscription filter engine of one 25GbE feed
of a market-data distribution NIC. Normalized events of eight 32-bit fields
enter on the west edge, are broadcast to four match slices that test them
against 384 predicates each and count the clauses of up to 512 subscriptions
per slice, and the delivery partition maps the matches to 32 host queues and
sends one 64-bit descriptor per event east to the host DMA. An AHB-Lite slave
on the fabric clock loads the tables and reads the delivery counts. The design
is SystemVerilog, built in ASAP7 at 1.0625 GHz (941 ps) by the project's own
Yosys and OpenROAD scripts, as a top level with two hardened partitions
(`match_slice`, placed four times, and `delivery`).

![Routed top level](doc/images/moat_egret_route.png)

The picture shows the top level after detailed routing (run 11, written by
`flow/scripts/report.tcl` from `5_route.odb`, before its ECO): the west strip
with the event FIFO, the four slices in two rows with the broadcast rails
above and below them, and delivery at the east edge, with the descriptor
ports' strip east of it. The routed delivery partition (run 8) is
`doc/images/delivery_final.png`, and the placed levels are in `doc/images/`
too.

## Status

The figures below come from runs 10 and 11, made by `make` with the flow of
commit 866bd9a and the top's floorplan of commit 9fdbbf5, on the RTL frozen at
commit 87fe029 (the later RTL change only moves simulation assertions,
`runs/rtl_freeze.rst`). Records: `runs/second_pass.rst`, and
`runs/index.rst` for every run.

- **delivery is signed off**: SIGNOFF PASS in func and shift (run 10, with
  clocks routed on M4 and up and the two-round ECO), setup +31.7 ps at SS,
  hold +4.4 ps at FF.
- **match_slice is not signed off** (run 10, SIGNOFF OPEN, 26 checks
  passed; open: slack, clocks, ir). It was routed again with its clocks on M4 and up and a two-round
  ECO: hold is now -4.5 ps at FF (was -117.0) and the spares' tie nets pass,
  but setup is -279.1 ps at SS, where the input ports' hold buffers, five in
  a row, ended up far apart after two rounds of placement and routing, and
  setup repair cannot remove buffers on a routed database. Skew (105.0 ps),
  clock-pin slew and IR drop still fail. Every miss is a row of
  `signoff/pending`.
- **moat_egret is not signed off.** Run 11 built it by make for the first
  time, on the partitions' post-tree views: global routing without overflow in
  67 s and detailed routing without violations, once soft blockages keep top
  logic out of the channels. Its ECO on the routed views, final database,
  sign-off and the flat timing across the hierarchy had not finished when
  this was written (`runs/second_pass.rst`); the last recorded sign-off of
  the top is run 9's (`runs/signoff_partitions.rst`).

The targets of the specification against what has been measured are listed
below, each with the run behind it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Event rate, sustained workload | at most 64.0 cycles per event | 64.00 | top bench `test=workload`, CI |
| Slice latency, idle slice | at most 73 cycles | 73 | slice bench `test=latency`, CI |
| Core clock, every mode and corner, extracted | no negative setup or hold slack | delivery +31.7 ps setup (SS), +4.4 ps hold (FF); slice -279.1 ps setup (SS), -4.5 ps hold (FF); both run 10. Top: run 9's -1,213 ps (no ECO) stands | sign-off `slack` |
| Fabric clock | 2.5 ns | met at the top's tree stage (run 11); not signed off | `4_cts.log` |
| Insertion delay in a partition | at most 350 ps | delivery 238.5 / 187.8 / 163.8 ps at SS / TT / FF; slice 351.9 / 284.9 / 251.1 ps (fails at SS); run 10 | `scripts/clock_report.tcl` |
| Skew in a partition | at most 80 ps | delivery 32.1 / 27.3 / 25.7 ps; slice 105.0 / 94.9 / 89.7 ps (fails); run 10 | `scripts/clock_report.tcl` |
| Flat insertion delay and skew | 595 ps, 100 ps | run 9: 976.5 ps and 483.7 ps at SS (fail); run 11's tree stage totals 602 to 629 ps late at SS | `scripts/flat_sta.tcl`, `clock_top.tcl` |
| Clock-pin slew at typical | at most 60 ps (sign-off) | delivery 45.7 ps; slice 152.7 ps on 29 pins (fails); run 10 | sign-off `clocks` |
| Starting utilization | 54% slice, 52% delivery | 53.8% and 51.0% | `scripts/layout_report.tcl STAGE=start`, `runs/rtl_freeze.rst` |
| Final utilization (reported only) | | delivery 69.1%, slice 82.6% of the core less macros and halos (run 10) | `scripts/layout_report.tcl` |
| Top outline | 2:1 | 444.96 x 222.48 um | `runs/rtl_freeze.rst` |
| Channels between partitions | at most 12 um | 11.664 um and 10.8 um | `scripts/layout_report.tcl` |
| SLVT share | at most 35% of cells | delivery 5.0%, slice 9.1% (run 10) | `scripts/layout_report.tcl` |
| Static IR drop | 1% per partition, 2% top | delivery 0.72%; slice 2.57% (fails); run 10 | sign-off `ir` |
| DRC and LVS of the GDS | clean | delivery and slice clean (run 10); top: routed without violations (run 11), not signed off | sign-off `drc`, `lvs` |
| Slice cells | about 21,000 | 21,365 synthesized (LANES = 3) | `runs/first_synthesis.rst` |
| Scan chains | 24, shifted by an own simulation | 24 stitched; delivery's and the slice's chains shift on their run-10 netlists | `scripts/scan_shift.py` |
| Four-state simulation | no control output unknown after reset | passes; three planted faults fail it | `scripts/four_state.sh`, CI |
| Bench mutants | 85% of 30, 70% of 20 in control | slice 100% and 95%, delivery 90% and 100%, top 96.7% and 95% | CI on commit 8c78a2d |
| Coverage | 90% of lines and branches | slice 100% / 100%, delivery 100% / 100%, top 99.8% / 99.0% | CI on commit 8c78a2d |
| Masked-equality ECO | under 5% of slice instances | not started | |


## Open items

- **match_slice** (run 10): setup -279.1 ps at SS on the input ports, whose
  hold-buffer chains spread out over two rounds of repair and routing; skew
  105.0 ps and insertion 351.9 ps at SS, where one branch buffer of the tree
  stands by the root and drives twelve leaf buffers 100 um away (264 to 276 ps
  of slew at their inputs on the detailed route), and clock-pin slew 152.7 ps
  at TT under the leaf that carries a register file's clock pin 30.6 um away;
  IR drop 2.57% at the counter register files, whose M4 rails meet only one or
  two of the M5 straps at their 5.4 um pitch. Planned fixes, not built: a
  buffer at the centroid of such a branch after the tree, denser M5 straps
  over the register files and in the core, hold repair with buffer removal
  before the routed rounds, and a database written after each ECO round.
- **moat_egret** (run 11): the ECO on the routed views balanced the clock
  branches at 670 to 687 ps late at SS, over the 595 ps flat limit (the
  north-west slice's branch takes 317 ps, the routed slice's view adds 358),
  stopped its hold repair at its 15% cap at -17.9 ps on the broadcast taps'
  scan inputs, and met DRT-1231 in its routing, so it routes every signal
  wire again. Its final database, GDS, sign-off and the flat timing across
  the hierarchy are not yet recorded; run 9's sign-off of the top stands.
- The slice's hit-queue row enables reach clock gates that are clocked about
  90 ps ahead of their registers, so setup is met only by repair.
- `make -k signoff` from a clean checkout has not been run; runs 10 and 11
  ran by make in a working tree whose stamps follow content.
- The slice latency is 73 cycles when each bank's last word gives a match,
  which uses both cycles of the planned reserve.
- Two slices that share a bitmap table, each with 32 matches bunched at
  opposite ends of the sweep, may run slower than 64 cycles per event,
  because a table looks up nothing of the next event until both slices have
  ended the current one. This was found by reasoning and has not been run.
- Surviving mutants, each argued equivalent at the pins but not proved: slice
  107 (a staging register loaded in idle cycles), top 109 (a bitmap-write
  completion test that only a write can reach) and top 19 (one hit-queue row's
  clock gate on the opposite edge, which only a timed gate-level run can show),
  and delivery 14 and 31 (arbitration and credit timing that the specification
  leaves free) and 11 (a queue count's bit 22, which needs 4.19 million
  descriptors).
- The assertions' reset guard is written out in three modules
  (`hit_queue.sv`, `event_fifo.sv`, `broadcast_source.sv`); a shared
  simulation-only module would serve them, at the cost of synthesizing every
  level again.
- The masked-equality ECO has not started.

## Test command

    bash .ci/run

It runs `make ci`: `signoff run --only lock,design,bench,mutants,coverage` on
every level, the four-state simulation of the top, synthesis and placement of
`match_slice` with the project's constraint, floorplan and planted-fault
checks, and `signoff run --early` on every level. It took 12 minutes on commit
8c78a2d.

`make -k signoff` rebuilds every level from a clean checkout to GDS, runs
`signoff run` on each, and runs the project's own checks: scan shift through
every chain, clock insertion delay, skew and slew at every corner and mode,
utilization, channels and SLVT share, flat timing across the hierarchy at the
slow and fast corners, the four-state simulation, and the planted bad inputs of
the own checks. It runs outside CI and has not yet been run from a clean
checkout: runs 10 and 11 took about five hours of stages on four threads a
level, the slice's ECO alone two and a half.

## Tools

The flow needs the installed `signoff` command (the project's sign-off,
configured in `signoff/`; only its SIGNOFF PASS signs a level off), Yosys with
`read_slang`, OpenROAD and OpenSTA, KLayout, Verilator, Icarus Verilog,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`build/` is where every stage writes; make it a link to a cache folder outside
the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `slice/`, `delivery/`, `top/`, `host/`, and `common/` wrappers of SRAMs, clock gates and synchronizers |
| `models/` | simulation models of the three SRAMs |
| `tb/` | top-level, slice and delivery testbenches, reference models, the four-state testbench |
| `constraints/` | SDC of each level, both modes |
| `flow/` | one script per stage: synthesis, floorplan, placement, clock tree, global and detailed routing, ECO, final, GDS, views |
| `scripts/` | the project's own checks: constraints, floorplan, scan faults, scan shift, clocks, layout, flat timing, four-state |
| `tests/cases/` | planted bad inputs of the own checks |
| `signoff/` | sign-off configuration of each level, with the locked limits and the pending list |
| `designs/` | design description of each level for `signoff` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, records of the runs that decided something, `signoff.csv` |

## Make targets

| Target | Result |
|---|---|
| `make synth` | synthesized netlist of every level, `build/LEVEL/1_synth.v` |
| `make LEVEL-place`, `LEVEL-cts`, `LEVEL-grt`, `LEVEL-route`, `LEVEL-eco` | the level through that stage, each with its database |
| `make LEVEL-gds` | `build/LEVEL/final.odb`, `6_final.v`, `6_final.spef` and `final.gds` |
| `make LEVEL-abstract` | LEF and Liberty views of a routed partition, one corner a session |
| `make LEVEL-abstract-early` | the same views of a partition's built tree, on which the top is laid out up to detailed routing |
| `make LEVEL-signoff` | `signoff run` of the level, both modes |
| `make LEVEL-measure`, `flat-sta`, `four-state`, `measure-cases` | the own checks |
| `make ci`, `make -k signoff` | the continuous-integration checks, and the full rebuild |

Each stage is redone when the content of its inputs changes, not their dates.
