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

The picture shows the top level after its ECO (run 13, written by
`flow/scripts/report.tcl` from `final.odb`): the west strip with the event
FIFO, the four slices in two rows with the broadcast rails above and below
them, and delivery at the east edge, with the descriptor ports' strip east of
it. The routed delivery partition (run 8) is `doc/images/delivery_final.png`,
and the placed levels are in `doc/images/` too.

## Status

Every level has a routed GDS and a recorded `signoff run` in both modes, and
flat timing covers the top with all four slice placements and delivery. No
level but delivery is signed off. The figures below come from these runs, on
the RTL frozen at commit 87fe029 (`runs/rtl_freeze.rst`):

- delivery and the slice: layouts of run 10 (flow of commit 866bd9a), signed
  off again as run 12 on their GDS streamed by `flow/scripts/stream.py`
  (`runs/second_pass.rst`, `runs/third_pass.rst`);
- the top: run 13, laid out by commit 7a889eb (a clock tree per register
  region) and taken through its ECO by commit ebe9934, signed off with the
  SDC and configuration of commit 7ec0914, and its LVS run again on the GDS
  streamed by commit cb1e495 (`runs/third_pass.rst`).

- **delivery is signed off**: SIGNOFF PASS in func and shift (run 12 sign-off
  of run 10's layout), setup +31.7 ps at SS, hold +4.4 ps at FF.
- **match_slice is not signed off** (SIGNOFF OPEN, run 12 sign-off of run 10's
  layout): setup -279.1 ps at SS on its input ports' hold-buffer chains, skew
  105.0 ps and insertion 351.9 ps at SS, clock-pin slew 152.7 ps at TT, IR drop
  2.57% at the counter register files. Each miss is a row of `signoff/pending`.
- **moat_egret is not signed off** (SIGNOFF FAIL, run 13, 22 checks pass;
  failed: ir, drc, lvs, slack, clocks, electrical, levels): setup -152.1 ps at
  SS on the broadcast paths from the west strip to the rail taps, slew up to
  649 ps on those wires, drop of 4.33% at the FIFO register files, V6 cut
  spacing in the top grid's via stacks, the four tied descriptor bits shorted
  through delivery's layout, and 185 routing violations left by the ECO's
  second detailed route. Flat insertion delay now meets its limit (526.0 ps at
  SS, limit 595); flat skew (144.1 ps) does not.

The flow on `main` is ahead of these runs: it carries the next build's fixes,
each judged on the runs' databases but not yet built through routing (section
"Next build" below).

The targets of the specification against what has been measured are listed
below, each with the run behind it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Event rate, sustained workload | at most 64.0 cycles per event | 64.00 | top bench `test=workload`, CI |
| Slice latency, idle slice | at most 73 cycles | 73 | slice bench `test=latency`, CI |
| Core clock, every mode and corner, extracted | no negative setup or hold slack | delivery +31.7 ps setup (SS), +4.4 ps hold (FF); slice -279.1 ps setup (SS), -4.5 ps hold (FF); top -152.1 ps setup (SS), -11.0 ps hold (FF), run 13 | sign-off `slack` |
| Fabric clock | 2.5 ns | met (run 13) | sign-off `slack` |
| Insertion delay in a partition | at most 350 ps | delivery 238.5 / 187.8 / 163.8 ps at SS / TT / FF; slice 351.9 / 284.9 / 251.1 ps (fails at SS); run 10 | `scripts/clock_report.tcl` |
| Skew in a partition | at most 80 ps | delivery 32.1 / 27.3 / 25.7 ps; slice 105.0 / 94.9 / 89.7 ps (fails); run 10 | `scripts/clock_report.tcl` |
| Flat insertion delay | at most 595 ps | 526.0 ps at SS, 365.4 ps at FF (run 13; run 11: 738.6) | `scripts/flat_sta.tcl` |
| Flat skew | at most 100 ps | 144.1 ps at SS, 122.0 ps at FF (fails; run 13) | `scripts/flat_sta.tcl` |
| Flat timing, four slice placements | no negative slack | setup -169.2 ps at SS inside the slices, hold -4.0 ps at SS and -13.6 ps at FF (run 13) | `scripts/flat_sta.tcl` |
| Clock-pin slew at typical | at most 60 ps (sign-off) | delivery 45.7 ps; slice 152.7 ps; top 154.0 ps (run 13); slice and top fail | sign-off `clocks` |
| Starting utilization | 54% slice, 52% delivery | 53.8% and 51.0% | `scripts/layout_report.tcl STAGE=start`, `runs/rtl_freeze.rst` |
| Final utilization (reported only) | | delivery 69.1%, slice 82.6% of the core less macros and halos (run 10) | `scripts/layout_report.tcl` |
| Top outline | 2:1 | 444.96 x 222.48 um | `runs/rtl_freeze.rst` |
| Channels between partitions | at most 12 um | 11.664 um and 10.8 um (run 13) | `scripts/layout_report.tcl` |
| SLVT share | at most 35% of cells | delivery 5.0%, slice 9.1% (run 10), top 6.3% (run 13) | `scripts/layout_report.tcl` |
| Static IR drop | 1% per partition, 2% top | delivery 0.72%; slice 2.57% (fails); top 4.33% on VDD (fails, run 12) | sign-off `ir` |
| DRC and LVS of the GDS | clean | delivery and slice clean (run 12 sign-off); top fails (run 13) | sign-off `drc`, `lvs` |
| Slice cells | about 21,000 | 21,365 synthesized (LANES = 3) | `runs/first_synthesis.rst` |
| Scan chains | 24, shifted by an own simulation | 24 stitched; every chain of every level shifts through its final netlist (run 10 partitions, run 13 top) | `scripts/scan_shift.py` |
| Four-state simulation | no control output unknown after reset | passes; three planted faults fail it | `scripts/four_state.sh`, CI |
| Bench mutants | 85% of 30, 70% of 20 in control | slice 100% and 95%, delivery 90% and 100%, top 96.7% and 95% | CI on commit 8c78a2d |
| Coverage | 90% of lines and branches | slice 100% / 100%, delivery 100% / 100%, top 99.8% / 99.0% | CI on commit 8c78a2d |
| Masked-equality ECO | under 5% of slice instances | not started | |

## Next build

These changes are on `main` and were judged on the runs' databases, not yet
built through routing (`runs/third_pass.rst` has the trials):

- The slice's tree (`flow/scripts/cts.tcl`): the tree builder's moves off the
  SRAMs turned off, every tree buffer held on the nearest free site, and a
  BUFx12f leaf buffer for each SRAM. On global routing of run 6's placement:
  insertion 276.4 ps and skew 49.5 ps at SS (unchanged script: 383.4 and 136.1),
  but 139 overflowing edges (1 before).
- The slice's grid (`flow/scripts/pdn.tcl`, `flow/match_slice/config.tcl`):
  M5 straps at 2.7 um and over the register files at 1.08 um. Own drop
  estimate on run 10's slice: 0.76% and 0.79% (3.17% and 3.19% before).
- The top's grid (`flow/scripts/pdn_top.tcl`): M8 and M9 at 10.8 um, denser
  M5, M6 and M7 straps over the FIFO register files, and a cut pitch on the
  M2 to M7 via stacks. Own drop estimate on run 11's top: 0.79% and 1.16%
  (5.14% and 5.41% before).
- The ECO (`flow/scripts/eco.tcl`) gives each output port that shares a tie
  net its own tie cell.

Since they change shared scripts, `make` builds every level again.

## Open items

- **match_slice** (run 10): setup -279.1 ps at SS on the input ports, whose
  hold-buffer chains spread out over two rounds of repair and routing; skew
  105.0 ps and insertion 351.9 ps at SS and clock-pin slew 152.7 ps at TT,
  which the next build's tree addresses; IR drop 2.57% at the counter
  register files, which its grid addresses.
- **moat_egret** (run 13): the ECO's full reroute after DRT-1231 and its
  second round leave setup misses on the broadcast rails (-152.1 ps) and 185
  routing violations; a third round or a guard band on the broadcast paths is
  the next step. Flat skew is 144.1 ps, led by the slices' 105 ps. IR, the V6
  spacing and the tied ports' LVS have fixes in the next build. A top with
  routed partitions that have not passed sign-off fails `levels`.
- The ECO of the top and of the slice routes every signal wire again when the
  detailed router finds a pin without an access point (DRT-1231), which costs
  40 to 60 minutes a run.
- The slice's hit-queue row enables reach clock gates that are clocked about
  90 ps ahead of their registers, so setup is met only by repair; flat timing
  finds its worst path there (-169.2 ps at SS).
- `make -k signoff` from a clean checkout has not been run; every run so far
  ran by make in a working tree whose stamps follow content, and run 13's
  ECO in a second working tree on run 12's routed database.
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
- The mean clock arrival over a register region is computed twice, at the
  tree stage (`clock_top.tcl`) and in the ECO (`clock_top_eco.tcl`), each with
  its own arrival query.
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
checks, and `signoff run --early` on every level. It passed on commit
5426b82 in a clean clone with an empty `HOME`, in 23 minutes on four cores
while other runs held the rest (12 minutes on commit 8c78a2d).

`make -k signoff` rebuilds every level from a clean checkout to GDS, runs
`signoff run` on each, and runs the project's own checks: scan shift through
every chain, clock insertion delay, skew and slew at every corner and mode,
utilization, channels and SLVT share, flat timing across the hierarchy at the
slow and fast corners, the four-state simulation, and the planted bad inputs of
the own checks. It runs outside CI and has not yet been run from a clean
checkout. Runs 10 to 13 took about five hours of stages on four threads a
level; the slice's ECO alone took three and a half, and the top's ECO about
two, most of it routing every signal wire again after DRT-1231.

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
