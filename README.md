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

The picture shows the top level after its ECO (run 17, written by
`flow/scripts/report.tcl` from `final.odb`): the west strip with the event
FIFO, the four slices in two rows with the broadcast rails above and below
them, and delivery at the east edge, with the descriptor ports' strip east of
it. The routed slice and delivery of run 17 are
`doc/images/match_slice_final.png` and `doc/images/delivery_final.png`, and
the placed levels are in `doc/images/` too.

## Status

Run 17 (`runs/sixth_pass.rst`) built both partitions from placement and the
top from its floorplan, by make in one working tree, on the flow of commits
5a3a0ee to 02e022f; synthesis was unchanged. It is not the `make -k signoff`
from a clean checkout that closure asks for, so its runs are evidence of
each change, not of closure. The partitions' ECOs ran on commit 724014c; the
top's on 02e022f, whose change to the ECO (delay cells kept from slew repair)
would also rebuild the partitions' ECOs. The figures below are from those
runs; the slice's and delivery's sign-off runs were made in the working
tree between commits 724014c and b3eb68e (the slice's with its pending row
removed, as b3eb68e commits it), the top's and the masked ECO's at ad7600e
with the pending file as it stood then.

- **match_slice is signed off**: SIGNOFF PASS in func and shift (run 17),
  setup +10.7 ps at SS, hold +8.0 ps, IR drop 0.57%, DRC and LVS clean. Its
  ECO routed both rounds with no violation, with the ports now buffered on
  the placement and a free site beside each new cell.
- **delivery is signed off**: SIGNOFF PASS (run 17), setup +16.0 ps at SS,
  hold +2.1 ps, after the ECO reads the SDC on its parasitics as sign-off
  does (its first run-17 sign-off missed hold at FF by 4.9 ps on two ports).
- **moat_egret is not signed off**: SIGNOFF FAIL (run 17), 26 checks
  passing. Its detailed route and both ECO rounds routed with no violation.
  Setup (+28.5 ps) and hold (+7.9 ps) are met at every corner and mode on
  the partitions' views, and DRC, LVS, levels, bench, mutants and
  equivalence pass. It fails static IR drop (4.47% on VDD and 4.40% on VSS
  at the slices, limit 2%), clock-pin slew at TT (144.8 ps on 83 of 2,659
  pins, limit 60) and two port registers up to 59.0 ps from the mean
  arrival at SS (limit 47.1), both from the top's region trees, and slew at SS on 10
  pins (505.5 ps, limit 320) on nets that cross a slice, where no repeater
  can stand; its record row is run 13's. Flat timing over the top, the
  four slice placements and delivery meets setup at SS and FF and misses
  hold by 11.3 ps at SS and 1.8 ps at FF on the top's relay registers, whose
  clocks arrive late; flat skew is 126.9 ps at SS (limit 100).
- The masked-equality ECO on run 17's slice touches 3.33% of its instances
  and misses setup by 39.6 ps at SS on 14 endpoints; its sign-off passes
  equivalence, bench, mutants, coverage, LVS and DRC, and fails slack,
  slew and its missing record row.

The targets of the specification against what has been measured are listed
below, each with the run behind it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Event rate, sustained workload | at most 64.0 cycles per event | 64.00 | top bench `test=workload`, CI |
| Event rate, two slices sharing a table with 32 matches each at opposite ends of the sweep | at most 64.0 cycles per event | 64.00 (`bench_skewed_event_cycles`) | top bench `test=skewed` |
| Slice latency, idle slice | at most 73 cycles | 73 | slice bench `test=latency`, CI |
| Core clock, every mode and corner, extracted | no negative setup or hold slack | slice +10.7 ps setup (SS), +8.0 ps hold; delivery +16.0 ps setup (SS), +2.1 ps hold; top met (run 17) | sign-off `slack` |
| Fabric clock | 2.5 ns | met (run 17) | sign-off `slack` |
| Insertion delay in a partition | at most 350 ps | slice 257.7 / 195.0 / 162.9 ps at SS / TT / FF; delivery 231.8 / 183.1 / 159.6 ps (run 17) | `scripts/clock_report.tcl` |
| Skew in a partition | at most 80 ps | slice 52.1 / 38.7 / 31.5 ps; delivery 33.2 / 28.6 / 26.7 ps (run 17) | `scripts/clock_report.tcl` |
| Flat insertion delay | at most 595 ps | 447.2 ps at SS, 290.5 ps at FF (run 17) | `scripts/flat_sta.tcl` |
| Flat skew | at most 100 ps | 126.9 ps at SS (fails), 81.7 ps at FF (run 17) | `scripts/flat_sta.tcl` |
| Flat timing, four slice placements | no negative slack | setup met at SS and FF; hold -11.3 ps at SS and -1.8 ps at FF, both into the top's relay registers from delivery and a slice (fails, run 17) | `scripts/flat_sta.tcl` |
| Clock-pin slew at typical | at most 60 ps (sign-off) | slice and delivery pass (run 17); top 144.8 ps on 83 of 2,659 pins (run 17, fails) | sign-off `clocks` |
| Starting utilization | 54% slice, 52% delivery | 53.8% and 51.0% | `scripts/layout_report.tcl STAGE=start`, `runs/rtl_freeze.rst` |
| Final utilization (reported only) | | slice 77.1%, delivery 68.4% (run 17) of the core less macros and halos | `scripts/layout_report.tcl` |
| Top outline | 2:1 | 444.96 x 222.48 um | `runs/rtl_freeze.rst` |
| Channels between partitions | at most 12 um | 11.664 um and 10.8 um (run 17) | `scripts/layout_report.tcl` |
| SLVT share | at most 35% of cells | slice 8.9%, delivery 4.7%, top 8.3% (run 17) | `scripts/layout_report.tcl` |
| Static IR drop | 1% per partition, 2% top | slice 0.57% / 0.56%, delivery 0.61% / 0.68% (VDD / VSS, run 17); top 4.47% / 4.40% at the slices (fails, run 17) | sign-off `ir` |
| DRC and LVS of the GDS | clean | slice, delivery and top clean (run 17) | sign-off `drc`, `lvs` |
| Slice cells | about 21,000 | 21,331 synthesized (LANES = 3, run 16's RTL); 27,592 placed with the tree, port and hold buffers and spares (run 17) | sign-off `synth_cells`, `scripts/layout_report.tcl` |
| Placed instances of the engine | about 115,000 | 134,803 standard cells besides fill and tap cells (run 17): the top's 12,034, four slices of 27,592 and delivery's 12,401. The slice is 31% over its estimate, with its tree, hold delay cells at the SRAM inputs, 292 port buffers and 400 spare gates | `scripts/layout_report.tcl` |
| SRAMs | 30 at the planned 4 lanes | 26 at LANES = 3: three predicate SRAMs and two counter register files a slice, four FIFO register files and two bitmap SRAMs | `runs/first_synthesis.rst` |
| Scan chains | 24, shifted by an own simulation | 24 stitched; every chain shifts through its level's final netlist of run 17 | `scripts/scan_shift.py` |
| Four-state simulation | no control output unknown after reset | passes; three planted faults fail it | `scripts/four_state.sh`, CI |
| Bench mutants | 85% of 30, 70% of 20 in control | slice 100% and 95%, delivery 100% and 100% (96.7% by its own bench, without the extra `test=carry` run), top 96.7% and 100% | CI on commit 7615edf |
| Coverage | 90% of lines and branches | slice 100% / 100%, delivery 100% / 100%, top 99.8% / 99.0% | CI on commit 7615edf |
| Masked-equality ECO | under 5% of slice instances | 3.33% (919 of 27,597) on run 17's slice (910 new gates, 80 spares); its sign-off fails setup by 39.6 ps at SS | `scripts/eco_touch.py`, `make eco-signoff` |

The event rate of 64 cycles is stated for events on which each counter bank
receives at most 64 hits, each slice makes at most 32 matches, no table write
is pending and `desc_ready` is high (`doc/interface.rst`, section 7). Outside
those conditions the benches measure 65.6 cycles per event with table writes
(`bench_event_cycles_with_writes`) and 80 with 80 and 48 hits in a slice's two
banks (`bench_uneven_bank_event_cycles`).

The engine has 26 SRAMs, not the 30 of the plan, because the slice was built
with three comparator lanes (LANES = 3), which came nearest the slice's cell
estimate at the first synthesis (`runs/first_synthesis.rst`); each lane has
one predicate SRAM, so four slices hold 12 rather than 16.

## Open items

- **moat_egret clocks** (`signoff/pending`): the top's region trees drive
  registers from branch buffers and from a clock-wire repeater over up to
  144 um, and four west-region leaves drive 9 to 17 pins over up to 44 um;
  the fix belongs to the top's tree stage (`clock_regions_top.tcl`,
  `cts.tcl`), and needs the top rebuilt from its tree (`runs/sixth_pass.rst`,
  section 8). The same trees leave the relay's delivery-end registers about
  100 ps later than delivery's registers, which costs flat hold 11.3 ps and
  flat skew 126.9 ps.
- **moat_egret IR drop** (`signoff/pending`): 4.47% on VDD and 4.40% on
  VSS at the slices' centres with the partitions' power counted (limit 2%);
  the top's grid over the slices needs strengthening. A run of the `ir`
  check alone read 1.12% and 1.35% while the slice's sign-off was running;
  why it read lower was not traced.
- **moat_egret slew** (`signoff/pending`): repeaters in the channel between
  the slice rows drive AND2 gates in the south rail 97 um away, across a
  slice that has no rows for repeaters (about 38 fF and 7 kOhm a net).
- The ECO's first round judges the nets it creates without parasitics
  (`EST-0027`); its second round repairs them on their own extraction, and
  what that round creates is judged by sign-off only.
- The slice's and delivery's ECOs ran on commit 724014c; commit 02e022f,
  which the top's ECO ran on, changes the ECO for them too, so their run-17
  databases are one ECO commit behind the flow.
- `make -k signoff` from a clean checkout has not been run. On run 17's
  stage times (slice placement to sign-off about three hours with its
  sign-off runs, top floorplan to GDS about two and a half) it needs about
  five hours.
- The masked-equality ECO (`flow/scripts/eco_masked.tcl`, `make
  eco-signoff`) on run 17's slice touches 3.33% of the instances and misses
  setup by 39.6 ps at SS on 14 endpoints, with slew up to 496 ps at SS on 14
  inputs of its own gates; every other check of its sign-off
  (`signoff/match_slice_eco.toml`) passes, and it has no record row yet.
  It now keeps the wires of start nets that it only adds loads to.
- Surviving mutants that no test catches: slice 107 (a staging register
  loaded in idle cycles) and top 19 (one hit-queue row's clock gate on the
  opposite edge) each have an equivalence harness in `formal/`, whose proof
  did not close within an hour (`make formal` fails on an open proof); top
  109 is proved equivalent (abc pdr, not smtbmc z3, which reached 20 of 60
  steps in 13 minutes). Delivery 11, 14 and 31 are now caught by tests.
- Delivery's tests of mutants 14 and 31 rest on two rules of the
  specification (sections 2.3 and 3.3) that fix arbitration and credit
  timing which it earlier left free.
- The hit queue's row clock gates are clocked ahead of their registers by
  the gate's own delay (54 ps at the tree stage), so their enables have less
  than a cycle. Each sub-queue now clocks the row at its write pointer every
  cycle, holding it off only within five entries of full, so that a gate's
  enable decodes registers alone (`rtl/slice/hit_queue.sv`,
  `runs/hit_queue_enable.rst`). On a placement trial of the slice the gates'
  enables went from -0.1 ps to +166.0 ps of setup after the tree; run 17's
  slice carries it to sign-off, and flat timing over the top (run 17) meets
  setup at SS. It clocks 120
  more registers a cycle in each slice, whose power was not measured, and
  queue fills of 155 and 156 entries, which the bench does not reach, leave
  two of its hold-off terms untested.
- The planned layers of the broadcast repeaters (M6 and M7) are not enforced,
  since the global router has no per-net layer range.
- The mean clock arrival over a register region is computed twice, at the
  tree stage (`clock_top.tcl`) and in the ECO (`clock_top_eco.tcl`), each with
  its own arrival query.
- The assertions' reset guard is written out in three modules
  (`hit_queue.sv`, `event_fifo.sv`, `broadcast_source.sv`); a shared
  simulation-only module would serve them, at the cost of synthesizing every
  level again.

## Test command

    bash .ci/run

It runs `make ci`: `signoff run --only lock,design,bench,mutants,coverage` on
every level, the four-state simulation of the top, synthesis and placement of
`match_slice` with the project's constraint, floorplan and planted-fault
checks, and `signoff run --early` on every level. It passed on commit
b3eb68e in a clean clone with an empty `HOME`, in 14 minutes while other
runs held some of the cores; the commits after it change records, documents
and `signoff/pending` only.

`make -k signoff` rebuilds every level from a clean checkout to GDS, runs
`signoff run` on each, and runs the project's own checks: scan shift through
every chain, clock insertion delay, skew and slew at every corner and mode,
utilization, channels and SLVT share, flat timing across the hierarchy at the
slow and fast corners, the four-state simulation, and the planted bad inputs of
the own checks. It also builds the masked-equality ECO from its patches
(`flow/eco.mk`) and runs its sign-off and instance count. It runs outside CI
and has not yet been run from a clean checkout. In run 17, on four threads a
level, the slice took about 12 minutes from placement through its tree
stage, 41 minutes for global and detailed routing with extraction and about
50 minutes for its ECO; the top took about 11 minutes from floorplan
through global routing, 41 minutes for detailed routing and about 55 for
its ECO; a sign-off run took about 20 minutes for delivery, 30 for the
slice and 45 for the top.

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
| `make views`, `make LEVEL-views`, `make views-cases` | the hand-off views of every level under `build/handoff/LEVEL/`, each checked as it is written, and the check's planted bad views |
| `make eco-source`, `eco-synth`, `eco-gds`, `eco-touch`, `eco-signoff` | the masked-equality ECO: the patched copy, its synthesis, the layout change to GDS, the instance count and its sign-off |
| `make formal` | the equivalence proofs of the surviving mutants |
| `make ci`, `make -k signoff` | the continuous-integration checks, and the full rebuild |

Each stage is redone when the content of its inputs changes, not their dates.
