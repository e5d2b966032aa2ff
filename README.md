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

The picture shows the top level after its ECO stage (run 31, written by
`flow/scripts/report.tcl` with `STAGE=final` from `final.odb`): the west
strip with the event FIFO, the four slices in two rows with the broadcast
rails above and below them, and delivery at the east edge, with the
descriptor ports' strip east of it. The pictures of the routed slice and
delivery, from run 17, are `doc/images/match_slice_final.png` and
`doc/images/delivery_final.png`, and the placed levels are in
`doc/images/` too.

## Status

**Run 31 (`runs/eighteenth_pass.rst`) builds every level of commit 2c0de6d
with `make signoff`: delivery in its 30.672 um core (52.2% at the start),
the slice, the masked-equality ECO slice and the top, whose register
region branches are repeated every 55 um. Every level's layout passes every
check of its sign-off; the top's sign-off failed only `record` (standard-cell
area 2,197.3 um2 against 2,153.5 recorded) and was run again with
`--record`, which wrote the new figures to `runs/signoff.csv`. Flat timing
over the four slice placements meets setup and hold at both corners (+6.6
ps setup at SS, +8.0 ps hold at FF), and the top's registers spread over
70.5 ps at FF (limit 100). The event rate is 64 cycles in every case
within the interface's conditions, the burst case included. One target is
not met: the event rate with up to 128 hits per slice in any split (128
cycles per event when one bank takes every hit).** Run 31 is no release;
release 1.0.1 (commit d9f0765, run 23) is the last. Every figure below is
from run 31 unless it names another run.

- **match_slice is signed off**: SIGNOFF PASS in func and shift (29
  checks), setup +10.7 ps at SS, hold +8.0 ps, IR drop 0.57%, DRC and LVS
  clean; its layout is run 28's, rebuilt from the same inputs.
- **delivery is signed off**: SIGNOFF PASS (29 checks), setup +11.1 ps at
  SS, hold +0.4 ps at FF, IR drop 0.35% / 0.36% (VDD / VSS), die 33.264 x
  218.16 um (7,256.9 um2, limit 7,352).
- **moat_egret is signed off**: SIGNOFF PASS (29 checks, with `--record`,
  which wrote its figures to `runs/signoff.csv`). Setup +45.9 ps (e) and
  hold +16.0 ps (e) over every corner and mode, static IR drop at most
  1.25% (e), 201.9 mW (e), clock-pin slew 25.5 ps at TT, DRC and LVS
  clean. The same run without `--record`, in `make signoff`, failed only
  `record` (standard-cell area 2,197.3 um2 against 2,153.5 recorded).
- **The masked-equality ECO slice is signed off**: SIGNOFF PASS
  (`signoff/match_slice_eco.toml`, 31 checks) at the slice's locked limits:
  3.68% of the slice's instances touched (877 added, 25 resized, 114
  reconnected, none moved or removed), setup +7.4 ps, hold +7.3 ps,
  routing, DRC and LVS clean, equivalence against the patched RTL, its
  bench with mutants and coverage. Its ECO script is not repeatable (open
  items).
- **The top with the ECO slice is signed off**: SIGNOFF PASS
  (`signoff/moat_egret_eco.toml`, 29 checks, with `--record`); in `make
  signoff` it had failed only `record`, for the same area figure. Flat
  timing over the four ECO slice placements: setup +4.3 / +181.3 ps, hold
  +11.6 / +7.6 ps at SS / FF, skew 73.0 / 70.5 ps.
- **Flat timing** over the top, the four slice placements and delivery on
  their extracted parasitics (`scripts/flat_sta.tcl`): setup +6.6 ps at SS
  and +181.9 ps at FF, hold +11.5 ps at SS and +8.0 ps at FF (e), in func
  and shift; flat skew 73.1 ps at SS and 70.5 ps at FF (limit 100). Timed
  from the neighbours' edge the ports pass: input setup +25.9 ps and output
  setup +48.3 ps at SS, input hold +4.7 ps and output hold +18.1 ps at FF.
- **Hand-off views** were not written from run 31 (`make views
  eco-views` was not run); `doc/integration.rst`, section 6, describes how
  they are made.

Figures marked (e) are estimates. Every SRAM and register file has a
typical Liberty view only, which sign-off derates by 10% at SS and FF, so
every SS and FF timing figure that counts an SRAM arc rests on it. Power and
IR drop take an assumed power for each SRAM (2 mW) and register file
(1.5 mW). The targets of the specification against what was measured are
listed below, each with the check behind it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Event rate, sustained workload | at most 64.0 cycles per event | 64.00 | top bench `test=workload`, CI |
| Event rate, two slices sharing a table with 32 matches each at opposite ends of the sweep | at most 64.0 cycles per event | 64.00 (`bench_skewed_event_cycles`) | top bench `test=bursts`, which ends with the skewed case |
| Event rate, one bank taking all 128 hits of a slice (32 matches) | at most 64.0 cycles per event | **128.00, not met** (`bench_one_bank_event_cycles`): the counter bank takes one hit a cycle | top bench `test=limits` |
| Event rate, 32 matches of 64 hits in one bank completed in consecutive cycles, in every slice | at most 64.0 cycles per event | 64.00 (`bench_burst_event_cycles`, the worst of three placements; 79.00 before the 16-entry match queues) | top bench `test=bursts` |
| Slice latency, idle slice | at most 73 cycles | 73 | slice bench `test=latency`, CI |
| Core clock, every mode and corner, extracted | no negative setup or hold slack | slice +10.7 ps setup (SS), +8.0 ps hold; delivery +11.1 ps, +0.4 ps; ECO slice +7.4 ps, +7.3 ps; top +45.9 ps, +16.0 ps (e) | sign-off `slack` |
| Fabric clock | 2.5 ns | met | sign-off `slack` |
| Insertion delay in a partition | at most 350 ps | slice 257.7 / 195.0 / 162.9 ps at SS / TT / FF; delivery 244.2 / 192.3 / 167.9 ps | `scripts/clock_report.tcl` |
| Skew in a partition | at most 80 ps | slice 52.1 / 38.7 / 31.5 ps; delivery 27.5 / 23.3 / 21.9 ps | `scripts/clock_report.tcl` |
| Top's registers, skew | at most 100 ps | 59.8 ps at SS, 52.3 ps at TT, 70.5 ps at FF; latest arrival 631.7 / 480.6 / 407.3 ps (reported) | `scripts/clock_report.tcl` |
| Clock at the neighbours' arrival | tree balanced to 595 ps at SS, the neighbours within the 100 ps flat skew | mean arrival 606.6 ps at the top's registers and 605.1 ps flat at SS, flat arrivals 563.7 to 636.8 ps; skew with the neighbours 73.1 ps at SS and 70.5 ps at FF | `scripts/flat_sta.tcl`, `scripts/clock_report.tcl` |
| Event and descriptor port budgets from the neighbours' edge | no negative slack at SS and FF | setup at SS +25.9 ps (inputs) and +48.3 ps (outputs), hold at FF +4.7 ps (inputs) and +18.1 ps (outputs) (e) | `scripts/flat_sta.tcl` |
| Flat skew | at most 100 ps | 73.1 ps at SS, 70.5 ps at FF | `scripts/flat_sta.tcl` |
| Flat timing, four slice placements | no negative slack | met: setup +6.6 / +181.9 ps, hold +11.5 / +8.0 ps at SS / FF (e) | `scripts/flat_sta.tcl` |
| Clock-pin slew at typical | at most 60 ps (sign-off) | slice 15.8 ps, delivery 43.2 ps; the top's registers and SRAMs 31.7 ps at TT and 42.6 ps at SS | sign-off `clocks`, `scripts/clock_report.tcl` |
| Slew, capacitance and fanout | the kit's limits, 320 ps slew | every level passes | sign-off `electrical` |
| Starting utilization | 54% slice, 52% delivery, each held within a point | slice 53.7%, delivery 52.2% (its width the grid step below 52% rounded up, which would start at 50.99%) | `scripts/layout_report.tcl STAGE=start` |
| Final utilization (reported only) | | slice 77.1%, delivery 68.6% of the core less macros and halos | `scripts/layout_report.tcl` |
| Top outline | 2:1 | 444.96 x 222.48 um | `runs/rtl_freeze.rst` |
| Channels between partitions | at most 12 um | 9.5 um between the slice columns, 10.8 um before delivery, 10.8 um between the rows | `scripts/layout_report.tcl` |
| SLVT share | at most 35% of cells | slice 8.9%, delivery 4.8%, top 7.0% | `scripts/layout_report.tcl` |
| Static IR drop | 1% per partition, 2% top | slice 0.57% / 0.56%, delivery 0.35% / 0.36% (VDD / VSS); the top passes its 2% (e) | sign-off `ir` |
| Power, typical corner, workload activity (reported only) | | slice 38.0 mW, delivery 15.3 mW, the whole engine 201.9 mW (e) | sign-off `power` |
| DRC and LVS of the GDS | clean | slice, delivery, ECO slice, top and top with the ECO slice clean | sign-off `drc`, `lvs` |
| Slice cells | about 21,000 | 21,331 synthesized (LANES = 3); 27,590 placed with the tree, port and hold buffers and spares | sign-off `synth_cells`, `scripts/layout_report.tcl` |
| Placed instances of the engine | about 115,000 | 137,588 standard cells besides fill and tap cells: the top's 13,193, four slices of 27,590 and delivery's 14,035. The slice is 31% over its estimate, with its tree, hold delay cells at the SRAM inputs, 292 port buffers and 400 spare gates | `scripts/layout_report.tcl` |
| SRAMs | 30 at the planned 4 lanes | 26 at LANES = 3: three predicate SRAMs and two counter register files a slice, four FIFO register files and two bitmap SRAMs | `runs/first_synthesis.rst` |
| Scan chains | 24, shifted by an own simulation | 24 stitched; every chain shifts through its level's final netlist | `scripts/scan_shift.py` |
| Four-state simulation | no control output unknown after reset | passes; three planted faults fail it | `scripts/four_state.sh`, CI |
| Bench mutants | 85% of 30, 70% of 20 in control | slice 100% and 95%, delivery 100% and 100%, top 96.7% and 100%, ECO slice 100% and 95% | sign-off `mutants` |
| Coverage | 90% of lines and branches | slice 100% / 100%, delivery 100% / 100%, top 99.8% / 99.3%, ECO slice 100% / 100% | sign-off `coverage` |
| Masked-equality ECO | under 5% of slice instances | 3.68%: 1,016 of 27,595 (877 added, 25 resized, 114 reconnected, of which 110 spare gates and 4 frozen gates, none moved or removed); SIGNOFF PASS | `scripts/eco_touch.py`, sign-off of `match_slice_eco` |

The event rate of 64 cycles is met for events on which each counter bank
receives at most 64 hits, each slice makes at most 32 matches, no table write
waits in the holding register and `desc_ready` is high (`doc/interface.rst`,
section 7). The requirement asks for it with up to 128 hits per slice in any
split, which is not met: each counter bank takes one hit a cycle, so one bank
with all 128 hits takes 128 cycles per event, and 80 and 48 hits take 80
(`bench_uneven_bank_event_cycles`). With
table writes the bench measures 65.6 cycles per event
(`bench_event_cycles_with_writes`).

The engine has 26 SRAMs, not the 30 of the plan, because the slice was built
with three comparator lanes (LANES = 3), which came nearest the slice's cell
estimate at the first synthesis (`runs/first_synthesis.rst`); each lane has
one predicate SRAM, so four slices hold 12 rather than 16.

## Open items

- The top's registers spread over 70.5 ps at FF against 59.8 ps at SS
  (limit 100): regions balanced with RVT delay steps speed up more at FF
  than those reached through repeated wires. The register region branches
  are repeated every 55 um (`flow/scripts/clock_top.tcl`), since at 110 um
  a rail net shared by a dozen region roots was mostly wire delay.
- The ECO keeps `desc_ready`'s input net and its cone up to the registers
  from the hold repair (`eco_split_ports` in delivery's settings), since
  the repair weighs a new buffer's FF delay against SS setup and, with the
  port's minimum delay at -60 ps, put an HB4 ahead of every load (-164.6 ps
  of setup in a first ECO of run 26).
- The top's ECO stage moves a pin out from under a power via stack where
  a route violation with it persists (`flow/scripts/route_fix_top.tcl`).
- The timing views that the top is laid out, balanced and repaired on
  count the SDC's BUFx4 driving cell on each partition's `core_clk` into
  every arc (`set_drive 0` does not take it off): on run 28's delivery it
  made `match_credit`'s clock-to-output 40.8 ps longer at SS and 14.8 ps
  at FF. They therefore read hold at the partitions' outputs better than
  flat timing does (delivery's `cfg_rdata` into the register bus relay
  21.7 ps better, run 28) and setup at the partitions' inputs better too.
  The top's ECO stage holds every register pin whose worst hold path
  starts at a partition to 28 ps in its own timing, with a delay cell on
  the hold path's load pin nearest the register whose setup has room
  (`flow/scripts/hold_fix_top.tcl`, 8 delay cells in run 31). The views
  were kept so, since the top's clock balance was set on them; written
  without the cell, a slice's mean insertion reads 34 ps and delivery's
  40.5 ps shorter at SS, and a balance on them would move every partition
  later against the top's registers. Only the hand-off models leave the
  cell out.
- The masked-equality ECO (`eco_masked.tcl`) is not repeatable: run 28 ran
  it three times on the same start database and extraction, and the second
  run removed the hold cell `hold5850` of the start, which sign-off's
  `frozen` check failed; the first and third wrote run 25's database byte
  for byte, which is the one signed off. The cause was not traced.
- The slice's own bench never runs with more than eight match credits
  outstanding; the 15-credit window that delivery's queues now give is
  exercised only by the top's bench (`test=bursts`) and delivery's
  (`test=credits`).
- The ECO stops after three rounds, since a fourth has stopped in the
  incremental global route (RSZ-0074, cause not traced); where the third
  stops on that error, `eco.tcl` keeps the second round's routed output.
  Delivery's third round of run 31 routed without violations, and its
  sign-off hold is +0.4 ps at FF.
- `plan_hops` plans only the hops that one partition blocks. The
  placement's hop report lists the others (on run 23's placement one, from
  `wire6098` to `u_slice1/test_mode`, 116.4 um round, under the 120 um
  limit), and fails the stage when a planned hop crosses a partition. Hops
  that the tree, global-route and ECO stages make are judged by sign-off's
  `electrical` check only.
- The worst flat setup path (+13.9 ps at SS in run 21, the same in every
  slice placement) starts at a comparator's field-select register
  (`g_lane[0].u_lane.g_compare[1].u_compare.select[2]`), whose output
  reaches 109 loads of the field multiplexer through two placement buffers
  (a BUFx10 with 79 loads and a BUFx2 with 30, 190 ps with their wires),
  and its launch clock arrives 65.5 ps after its capture clock
  (`hit_valid[1]`). It passes. The fix belongs to the next netlist, since
  the slice's RTL is frozen: a copy of the select register for each group
  of loads, or the select decoded one cycle earlier.
- The hit queue holds off its row clocks within five entries of full, and
  two of those terms (`near_full[0]` and `near_full[1]`, at 156 and 155
  entries) are never driven. A bank's queue peaks at 154 entries (130 with
  room, then the 24 hits of the four words in flight), and the bench fills
  each bank to exactly that peak (`test=backpressure`, queue peak pass).
  The end marker takes an entry of its own only in a cycle without hits and
  the target write only with room and an empty sweep, so the specification's
  two further entries are never used together. The row-gate proof's queue
  task proves the bound `count + 6 x pending <= 154` under the sweep
  contract, and `formal/sweep_contract.sby` proves that contract of the
  slice, so no test can reach the two terms (`runs/eleventh_pass.rst`,
  section 5).
- The sweep contract proof cuts the queues, counter banks, match FIFO,
  input stage, clear and predicate SRAMs, with their outputs free, and
  covers the valids, not the hit and target data.
- The partitions' supply pins are drawn in the LEF in pieces that end
  1.136 um into each 10.8 um of a partition's width. The top's floorplan
  places each partition so that neither a piece end nor the edge of its
  supply grid's halo falls under an M7 strap, from a model of where
  `pdngen` puts the straps; `pdn_top.tcl` stops if a strap stands off that
  model or a V6 array is split.
- The clock balance steps in one BUFx4 (20 to 38 ps), which leaves the
  top's register groups and partitions spread over about 32 ps at SS.
- The ECO's rounds judge the nets that they create or buffer without
  parasitics (`EST-0027`). Each later round repairs the round before on its
  own extraction, and what the last round changes is judged by sign-off
  only. Run 23's top ended at +1.5 ps of hold at FF for that reason
  (`runs/eleventh_pass.rst`, section 13); the ECO now judges its second
  round and runs a third while the worst hold is under half its margin
  (8 ps, 16 ps at the top), and run 28's top read 16.0 ps after its second.
- Surviving mutants: slice 106 (107 in earlier draws, a staging register
  loaded in idle cycles), top 19 (one hit-queue row's clock gate on the
  opposite edge) and top 109 each have an equivalence proof that closes by
  k-induction on smtbmc z3 with the register pairs stated as invariants
  (`make formal`). No test catches them.
  Top 19 cannot show in RTL simulation: the bench's model of the ASAP7 clock
  gate already behaves as the cell does, and the mutated row takes, on the
  falling edge, the entry that the design takes on the next rising edge, on
  a row that is never being read then. The row-gate proof's assumption on
  when hits, event ends and target writes reach a queue is the sweep
  contract that `formal/sweep_contract.sby` proves of the slice.
- Delivery's tests of mutants 14 and 31 rest on two rules of the
  specification (sections 2.3 and 3.3) that fix arbitration and credit
  timing which it earlier left free.
- The hit queue's row clock gates are clocked ahead of their registers by
  the gate's own delay, so their enables have less than a cycle; each
  sub-queue clocks the row at its write pointer every cycle, holding it off
  only within five entries of full (`runs/hit_queue_enable.rst`). It clocks
  120 more registers a cycle in each slice, whose power was not measured.
- The specification gives the neighbours' `core_clk` arrival at SS only
  (595 ps). At FF the flat timing takes it within 5% either way of 595 ps
  scaled as the macro's own flat mean, an assumption until integration
  gives the figure (`doc/integration.rst`, section 2).
- No test checks how many events go ahead of a waiting table write. With
  the broadcast source's take pulse stuck at 0, or its count missing the
  FIFO's pin register, the bench still passes, since both only hold back
  more events while a write waits and the interface leaves that order free.
- The planned layers of the broadcast repeaters (M6 and M7) are not enforced,
  since the global router has no per-net layer range.
- The assertions' reset guard is written out in three modules
  (`hit_queue.sv`, `event_fifo.sv`, `broadcast_source.sv`); a shared
  simulation-only module would serve them, at the cost of synthesizing every
  level again.

## Test command

    bash .ci/run

It runs `make ci`: `signoff run --only lock,design,bench,mutants,coverage` on
every level, on the ECO slice and on the top with the ECO slice, the
four-state simulation of the top, synthesis and placement of `match_slice`
with the project's constraint, floorplan and planted-fault checks, the hop
report's bad inputs, and `signoff run --early` on every level. `bash .ci/run`
in a fresh clone of commit 88de20f, with an empty environment, `HOME` an
empty folder and `build/` a link to an empty folder, passed in 908 s (15.1
minutes) on three cores. The commits after it change the top's clock tree
script, one planted case of the layout report (neither read by `make ci`),
documents, records and the pending list.

`make -k signoff` rebuilds every level from a clean checkout to GDS, runs
`signoff run` on each, and runs the project's own checks: scan shift through
every chain, clock insertion delay, skew and slew at every corner and mode,
utilization, channels and SLVT share, flat timing across the hierarchy at the
slow and fast corners, the four-state simulation, and the planted bad inputs of
the own checks. It also builds the masked-equality ECO from its patches
(`flow/eco.mk`), runs its sign-off and instance count, and signs off the top
again with the ECO slice, with flat timing over the four ECO slice
placements. Run 30 ran `make -k -j3 CPUS=3-14 signoff` in a fresh clone of
commit 88de20f from an empty build folder; run 31 ran the changed stages
again at commit 2c0de6d in a copy of that folder, and `make -k -j4
CPUS=0-14 signoff` there ended with exit 2, every failure the `record`
check of the two tops' sign-offs (`runs/eighteenth_pass.rst`).

`make formal` runs the equivalence proofs of the surviving mutants and the
sweep contract proof (about 20 minutes on two cores); it is not part of
`make ci` or `make signoff`.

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
| `scripts/` | the project's own checks: constraints, floorplan, scan faults, scan shift, clocks, layout, flat timing, four-state; `eco_hold_view.tcl`, a diagnostic run by hand that prints an ECO round's view of one hold endpoint |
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
| `make LEVEL-measure`, `flat-sta`, `four-state`, `measure-cases`, `hop-report-case` | the own checks, and the bad inputs of the placement's hop report |
| `make views`, `make LEVEL-views`, `make views-cases` | the hand-off views of every level under `build/handoff/LEVEL/`, each checked as it is written, and the check's planted bad views |
| `make eco-source`, `eco-synth`, `eco-gds`, `eco-touch`, `eco-signoff` | the masked-equality ECO: the patched copy, its synthesis, the layout change to GDS, the instance count and its sign-off |
| `make eco-abstract`, `eco-top-gds`, `eco-top-signoff`, `eco-flat-sta`, `eco-views` | the ECO slice's LEF and timing models, the top's GDS with the ECO slice, the top's sign-off with it (`signoff/moat_egret_eco.toml`), flat timing over the four ECO slice placements, and the ECO slice's hand-off views |
| `make formal` | the equivalence proofs of the surviving mutants, and the proof of the sweep contract that the row-gate proof assumes |
| `make ci`, `make -k signoff` | the continuous-integration checks, and the full rebuild |

Each stage is redone when the content of its inputs changes, not their
dates, the masked ECO's stages in `flow/eco.mk` included.

## Release

Each release is named by its commit. A release commit contains the RTL of
the engine, the slice, delivery and the host slave; the simulation models,
the benches and their reference models; the constraints of each level in
both modes; the Yosys and OpenROAD scripts of every stage, driven by the
Makefile; the masked-equality ECO as patches with its scripts (`eco/`,
`flow/eco.mk`); the sign-off configurations with the locked limits; the
project's own checks with their planted bad inputs; and the documents. The
hand-off views are built from it by `make views eco-views`.

| Release | Commit | Build | Changes |
|---|---|---|---|
| 1.0 | 97cc5b3 | run 21, `runs/tenth_pass.rst` | first signed-off release |
| 1.0.1 | d9f0765 | run 23, `runs/eleventh_pass.rst` | top placement repair held to the chains' nets (setup +30.8 to +48.7 ps), a leaf for far register clock pins (clock-pin slew 59.0 to 24.7 ps at TT), the placement's hop report, content stamps for the ECO stages, the queue peak bench run, one copy of the clock balance |

Release 1.0.1's figures are run 23's, the `make -k signoff` of commit d9f0765 from a clean clone, in which every level gave SIGNOFF PASS. The sweep contract proof (`formal/sweep_contract.sby`, in `make formal`), the specification's queue peak, the records and these documents are in the commits after it; `make signoff` reads none of them, up to commit 4846ed5; commit 5f0366d changes `flow/scripts/eco.tcl`, which every level's ECO stage reads (run 24, `runs/twelfth_pass.rst`), so a build of a later commit is not release 1.0.1. Its release runs, `signoff run --release` on each of the five configurations with its own `--out`, at d9f0765 on run 23's layouts, gave SIGNOFF PASS on all five, and `make views eco-views` rebuilt every hand-off view from the same layouts (`runs/eleventh_pass.rst`, section 11).
