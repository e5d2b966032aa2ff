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

![Placed top level](doc/images/moat_egret_place.png)

The picture shows the placed top level (run 6, written by
`flow/scripts/report.tcl`): the west strip with the event FIFO, the four slices
in two rows with the broadcast rails above and below them, and delivery at the
east edge. The placed partitions are in `doc/images/` too.

## Status

The design is placed at every level and **not signed off**: clock trees,
routing, GDS and the full `signoff run` are the next work.

The targets of the specification against what has been measured so far are
listed below. "Open" marks a target that no run has measured yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Event rate, sustained workload | at most 64.0 cycles per event | 64.00 | top bench `test=workload` |
| Slice latency, idle slice | at most 73 cycles | 73 | slice bench `test=latency` |
| Core clock, placed, SS, 5% OCV, ideal clock | 941 ps, WNS at least -47 ps at placement | slice +0.7 ps, delivery +82.9 ps, top +6.6 ps (worst slack) | runs/placement.rst, run 6 |
| Fabric clock | 2.5 ns | met in the top's placement | runs/placement.rst, run 6 |
| Setup and hold, extracted, every mode and corner | no negative slack | open (not routed) | |
| Insertion delay | 350 ps in a partition, 595 ps flat | open; first slice trial 506 ps | runs/slice_clock_tree_trial.rst |
| Skew | 80 ps in a partition, 100 ps flat | open; first slice trial 285 ps | runs/slice_clock_tree_trial.rst |
| Starting utilization | 54% slice, 52% delivery | sized at 54% and 52%; placed 58.6% and 53.8% with repair and spares | runs/placement.rst |
| Top outline | 2:1 | 444.96 x 222.48 um | runs/placement.rst |
| Channels between partitions | at most 12 um | 11.66 um and 10.8 um | runs/placement.rst |
| SLVT share | at most 35% of cells | at most 1.0% | runs/placement.rst |
| Routing layers | partitions M6, top M7, M8 and M9 power | set in the flow; not routed | `scripts/check_floorplan.py` |
| Static IR drop | 1% per partition, 2% top | open | |
| Slice cells | about 21,000 | 21,365 (LANES = 3) | runs/first_synthesis.rst |
| Delivery cells | about 19,000 | 10,385 | runs/first_synthesis.rst |
| Top logic cells | about 12,000 | 6,537 | CI synthesis |
| Scan chains | 24 | 4 per partition, 3 + 1 at the top, stitched | runs/placement.rst |
| Bench mutants | 85% of 30, 70% of 20 in control | slice pass; top 29 of 30 and 19 of 20; delivery 24 of 30 (open) | CI, `signoff/pending` |
| Coverage | 90% of lines and branches | 100% lines in the slice; coverage check passes at every level | sign-off `coverage` runs, not yet in CI |
| Masked-equality ECO | under 5% of slice instances | not started | |

The bench and mutant figures come from the commit that adds this table (the
benches last changed there). The placement figures
come from run 6, on the RTL of commit 87fe029 (unchanged since in every level)
and the flow scripts of the commit that adds this table.

## Open items

- Clock trees, routing, GDS, extracted timing, IR drop, DRC and LVS at every
  level, the hand-off views, flat timing across the hierarchy, and the scan
  shift and four-state simulations are not built yet, so `make signoff` does
  not exist.
- `delivery:mutants` is listed in `signoff/pending`: 24 of 30 mutants are
  caught by the top-level bench, against 85%. Three need more descriptors
  than a short run sends, and three cannot be seen from the top-level pins.
- The slice latency is 73 cycles when each bank's last word gives a match,
  which uses both cycles of the planned reserve.
- Two slices that share a bitmap table, each with 32 matches bunched at
  opposite ends of the sweep, may run slower than 64 cycles per event,
  because a table looks up nothing of the next event until both slices have
  ended the current one. This was found by reasoning and has not been run.
- Surviving mutants, each argued equivalent at the pins but not proved: slice
  107 (a staging register loaded in idle cycles), top 109 (a bitmap-write
  completion test that only a write can reach) and top 19 (one hit-queue row's
  clock gate on the opposite edge, which only a timed gate-level run can show).

## Test command

    bash .ci/run

It runs `make ci`: `signoff run --only lock,design,bench` and the coverage
and mutant analysis of the slice on every level, synthesis and placement of
`match_slice` with the project's constraint and floorplan checks, and
`signoff run --early` on every level. It takes about 20 minutes.

## Tools

The flow needs the installed `signoff` command (the project's sign-off,
configured in `signoff/`), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `build/` is where every stage writes; make it a link to a
cache folder outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `slice/`, `delivery/`, `top/`, `host/`, and `common/` wrappers of SRAMs, clock gates and synchronizers |
| `models/` | simulation models of the three SRAMs |
| `tb/` | top-level and slice testbenches and the reference model |
| `constraints/` | SDC of each level, both modes |
| `flow/` | synthesis, floorplan, power grid, scan, placement, report and abstract scripts |
| `scripts/` | the project's own checks of constraints, floorplan and scan |
| `signoff/` | sign-off configuration of each level, with the locked limits |
| `designs/` | design description of each level for `signoff` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and records of the runs that decided something |

## Make targets

| Target | Result |
|---|---|
| `make synth` | synthesized netlist of every level, `build/LEVEL/1_synth.v` |
| `make place` | placed partitions, `build/LEVEL/3_place.odb`, with reports |
| `make LEVEL-abstract` | LEF and Liberty views of a partition, per corner |
| `make moat_egret-report` | the placed top level on the partitions' abstracts |
| `make ci` | the continuous-integration checks |

Routed views, GDS and `make signoff` are not written yet.
