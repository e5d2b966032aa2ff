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
it. The slice of run 15, with its counter register files at the two ends of
the counter band, is `doc/images/match_slice_final.png`; the routed delivery
partition (run 8) is `doc/images/delivery_final.png`, and the placed levels
are in `doc/images/` too.

## Status

Run 16 (`runs/fifth_pass.rst`) built the slice again from synthesis, with
the hit queue's row enables from registers (`runs/hit_queue_enable.rst`),
the top from synthesis with the register bus relay's ends held beside the
host and delivery, and delivery from its ECO, on the flow of commits
d219887 to e0a242b. Each level ran by make in one working tree, not as one
`make -k signoff` from a clean checkout, so these runs are evidence of each
change, not of closure.

- **delivery is signed off**: SIGNOFF PASS in func and shift (run 16),
  setup +21.6 ps at SS, hold +2.9 ps. Its ECO ran on commits 3c7f8b2,
  a91ed7f and e0a242b and wrote the same database each time; sign-off ran
  after the last.
- **match_slice is not signed off**. Its last sign-off is run 15's (SIGNOFF
  OPEN), with one miss in `signoff/pending`, setup -1.0 ps at SS on the scan
  input behind `scan_in[3]`, and every other check passing: clocks
  (insertion 247.7 ps, skew 46.9 ps at SS, clock-pin slew 31.4 ps at TT), IR
  drop 0.57%, DRC and LVS. Run 16's slice, on the hit queue's new row
  enables, routed with no violation and read setup -13.9 ps and hold
  -22.8 ps at SS on its extraction before the ECO, but its ECO's route ended
  with 65 violations that neither the router's iterations nor a reroute of
  the named nets cleared (132 before the tie-net fix of commit e0a242b).
  Its ECO was stopped in its first round's last route, after three such
  passes, so that this record could land; the slice has no final database,
  GDS or sign-off run of this pass.
- **moat_egret is not signed off**: run 16 was placed with the relay ends
  held, routed with no overflow and no violation, and read setup +15.6 ps
  and hold -42.9 ps at SS on its extraction before the ECO (run 15: -240.0
  ps and -40.2 ps), with run 15's slice views. Its ECO was tried on those
  views (commits 3c7f8b2 and a91ed7f) and stopped: its route ended with
  1,740 violations, not traced to a cause; a third try on commit e0a242b was
  stopped in its first router iteration to free its cores. It has no ECO database, GDS or sign-off run of this pass; run 13's
  sign-off (SIGNOFF FAIL, 22 checks pass) is its last. Commit 59b7d63 (the
  broadcast repeaters' supply connection) came after its placement.

The targets of the specification against what has been measured are listed
below, each with the run behind it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Event rate, sustained workload | at most 64.0 cycles per event | 64.00 | top bench `test=workload`, CI |
| Event rate, two slices sharing a table with 32 matches each at opposite ends of the sweep | at most 64.0 cycles per event | 64.00 (`bench_skewed_event_cycles`) | top bench `test=skewed` |
| Slice latency, idle slice | at most 73 cycles | 73 | slice bench `test=latency`, CI |
| Core clock, every mode and corner, extracted | no negative setup or hold slack | delivery +21.6 ps setup (SS), +2.9 ps hold (run 16); slice -1.0 ps setup (SS) on one endpoint, hold met (run 15); top -152.1 ps setup, -11.0 ps hold (run 13) | sign-off `slack` |
| Fabric clock | 2.5 ns | met (run 13) | sign-off `slack` |
| Insertion delay in a partition | at most 350 ps | delivery 226.9 / 178.1 / 154.8 ps at SS / TT / FF (run 16); slice 247.7 / 188.3 / 158.1 ps (run 15) | `scripts/clock_report.tcl` |
| Skew in a partition | at most 80 ps | delivery 32.5 / 28.0 / 26.2 ps (run 16); slice 46.9 / 36.4 / 30.5 ps (run 15) | `scripts/clock_report.tcl` |
| Flat insertion delay | at most 595 ps | 526.0 ps at SS, 365.4 ps at FF (run 13) | `scripts/flat_sta.tcl` |
| Flat skew | at most 100 ps | 144.1 ps at SS, 122.0 ps at FF (fails; run 13, on run 10's slices) | `scripts/flat_sta.tcl` |
| Flat timing, four slice placements | no negative slack | setup -169.2 ps at SS inside the slices, hold -4.0 ps at SS and -13.6 ps at FF (run 13, on run 10's slices) | `scripts/flat_sta.tcl` |
| Clock-pin slew at typical | at most 60 ps (sign-off) | delivery passes (run 16), slice passes (run 15); top 154.0 ps (run 13, fails) | sign-off `clocks` |
| Starting utilization | 54% slice, 52% delivery | 53.8% and 51.0% | `scripts/layout_report.tcl STAGE=start`, `runs/rtl_freeze.rst` |
| Final utilization (reported only) | | delivery 68.3% (run 16), slice 76.7% (run 15) of the core less macros and halos | `scripts/layout_report.tcl` |
| Top outline | 2:1 | 444.96 x 222.48 um | `runs/rtl_freeze.rst` |
| Channels between partitions | at most 12 um | 11.664 um and 10.8 um (run 13) | `scripts/layout_report.tcl` |
| SLVT share | at most 35% of cells | delivery 4.8% (run 16), slice 8.9% (run 15), top 6.3% (run 13) | `scripts/layout_report.tcl` |
| Static IR drop | 1% per partition, 2% top | delivery 0.67% (run 16), slice 0.57% (run 15); top 4.33% on VDD (fails, run 12) | sign-off `ir` |
| DRC and LVS of the GDS | clean | delivery clean (run 16), slice clean (run 15); top fails (run 13) | sign-off `drc`, `lvs` |
| Slice cells | about 21,000 | 21,365 synthesized (LANES = 3); 27,363 placed with the tree, hold cells and spares (run 15) | `runs/first_synthesis.rst`, `scripts/layout_report.tcl` |
| Placed instances of the engine | about 115,000 | 132,756 standard cells besides fill and tap cells: the top's 10,968 (run 15, before its ECO), four slices of 27,363 and delivery's 12,336 (run 15). The slice is 30% over its estimate, with its tree, 1,637 hold delay cells at the SRAM inputs and 400 spare gates | `scripts/layout_report.tcl` |
| SRAMs | 30 at the planned 4 lanes | 26 at LANES = 3: three predicate SRAMs and two counter register files a slice, four FIFO register files and two bitmap SRAMs | `runs/first_synthesis.rst` |
| Scan chains | 24, shifted by an own simulation | 24 stitched; every chain shifts through its level's last final netlist: delivery's of run 16, the slice's of run 15, the top's of run 13 | `scripts/scan_shift.py` |
| Four-state simulation | no control output unknown after reset | passes; three planted faults fail it | `scripts/four_state.sh`, CI |
| Bench mutants | 85% of 30, 70% of 20 in control | slice 100% and 95%, delivery 100% and 100% (96.7% by its own bench, without the extra `test=carry` run), top 96.7% and 100% | CI on commit 7615edf |
| Coverage | 90% of lines and branches | slice 100% / 100%, delivery 100% / 100%, top 99.8% / 99.0% | CI on commit 7615edf |
| Masked-equality ECO | under 5% of slice instances | 3.40% on a trial on run 15's slice (911 new gates, 79 spares; run 16); timing fails on the trial, -182.4 ps at SS | `scripts/eco_touch.py`, `flow/scripts/eco_masked.tcl` |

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

- **match_slice**: run 16's ECO (see Status). Run 15's one miss, the scan
  input behind `scan_in[3]`, came from the ECO's fixed HB4xp67 hold-mend
  cell (155.5 ps at SS behind a slow input buffer); the ECO now sizes each
  mend cell to its pin (commit 3c7f8b2).
- **moat_egret**: the ECO's route violations (1,740 on the trial of run 16)
  are not traced; the top needs its ECO, GDS and sign-off on the slice of
  this pass. Flat timing, flat insertion and skew have not been run since
  run 13. Run 13's misses (broadcast setup and slew, IR drop at the FIFO
  register files, V6 spacing, the tied ports' LVS) stand in
  `signoff/pending` until a sign-off run of the top reads them again.
- The ECO's detailed route stops on pins without an access point
  (DRT-1231) on cells that it did not change; each stop costs a restart of
  the router (about 20 minutes on the slice).
- `make -k signoff` from a clean checkout has not been run. On run 16's
  stage times (slice ECO about 80 minutes, top detailed route 46) it needs
  about five hours, which leaves no room in a session for a level whose
  route fails.
- The masked-equality ECO (`flow/scripts/eco_masked.tcl`) has been tried on
  run 15's slice (run 16, commit e0a242b): with a buffer on each field bit
  and a repair round that sizes only the change's gates it touches 3.40% of
  the instances and misses setup by 182.4 ps at SS (246.3 ps without the
  buffers and the round); the worst path is now a frozen compare path whose
  field-bit net grew from 12.7 to 32.5 fF when it was routed again with
  the change (108.5 ps of wire delay at SS; the new buffer stands 1.1 um
  from the driver, whose frozen loads are about 33 um away). Its sign-off (`signoff/match_slice_eco.toml`)
  has not been run in full.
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
  enables went from -0.1 ps to +166.0 ps of setup after the tree; run 16's
  slice carries it through detailed routing, and flat timing has not been
  run on it. It clocks 120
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
59b7d63, which holds everything that CI reads of this commit, in a clean
clone with an empty `HOME`, in 18 minutes on eight cores while other runs
held the rest.

`make -k signoff` rebuilds every level from a clean checkout to GDS, runs
`signoff run` on each, and runs the project's own checks: scan shift through
every chain, clock insertion delay, skew and slew at every corner and mode,
utilization, channels and SLVT share, flat timing across the hierarchy at the
slow and fast corners, the four-state simulation, and the planted bad inputs of
the own checks. It also builds the masked-equality ECO from its patches
(`flow/eco.mk`) and runs its sign-off and instance count. It runs outside CI
and has not yet been run from a clean checkout. In run 16, on four threads a
level, the slice took 11 minutes from synthesis through its tree stage and
50 minutes for global and detailed routing with extraction, and its ECO over
80 minutes with its router restarts; the top took 7 minutes from synthesis
through global routing and 49 minutes for detailed routing; a sign-off run
of delivery took about 18 minutes.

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
