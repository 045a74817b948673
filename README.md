# Bokhtar-VPU

Bokhtar-VPU is the block-floating-point vector slot of a radar and radio VLIW
DSP. Every cycle it accepts one 64-bit decoded operation and performs sixteen
complex multiply-accumulates, one in each of sixteen lane tiles, while a
control spine decodes, keeps the shared exponents and closes a three-cycle
rescale loop across the array. It is built in ASAP7 for 850 MHz at SS
(0.63 V, 100 C). The lane tile `vpu_tile` is hardened once and placed sixteen
times by the top `vpu_top`, which holds the spine flat and the load and store
port registers in a column on its west edge.

![The routed lane tile of release 1.0 (make signoff at 86def55), 46.224 x 82.62 um, with its pins on the south edge](runs/vpu_tile_route.png)

The lane tile is **signed off**, both its closed database
(`signoff/vpu_tile.toml`, 28 checks) and its leakage-recovery ECO
(`signoff/vpu_tile_eco.toml`, 29 checks: 3,363 cells to higher thresholds,
leakage at TT 34.4 to 11.0 uW, setup +5.9 ps at SS, hold +3.6 ps at FF).
The top is **not signed off**. Both come from one `make signoff` from a
clean checkout with an empty `build/` at commit `86def55`, the closing
run of release 1.0 (below; [runs/top_route_fourteenth.rst](runs/top_route_fourteenth.rst)):
the tile in 63 minutes, SIGNOFF PASS at both configurations with the
figures of [runs/signoff.csv](runs/signoff.csv); the top in 138 more,
SIGNOFF OPEN. The top meets setup (+8.0 ps at SS) and hold (+9.6 ps at
FF) at every corner, DRC, LVS, IR (1.20%), clocks, port skew and the
levels check, and misses slew on 78 pins (worst 0.4144 ns against
0.32 ns): the far ends of the segments between the port column and the
repeater bay, whose capacitance follows their neighbours on M6 (42 to
64 fF over about 200 um). Flat timing across both levels misses by
45 ps at SS: the tile's Liberty view carries no on-chip variation, and
flat timing counts the tiles' registers into the mean clock arrival that
the port budgets start from ([doc/leakage.rst](doc/leakage.rst) has the
leakage, [doc/integration.rst](doc/integration.rst) the hand-off).

![The routed top's M6 and M7 (make signoff at 86def55): the mantissa wires leave the port column on the west edge over the tile rows, crowd the M6 next to the spine, and drop to their tile pairs](runs/vpu_top_route.png)

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 vector operation per cycle, sustained | 1.000 | bench `workload`, tile ECO's `signoff` |
| Bench | every run passes | 10 of 10 runs pass (15,003 cycles) | `make bench` |
| Mutants caught | 26 of 30, 14 of 20 in control | tile 30 of 30 and 18 of 20, top 28 of 30 and 20 of 20 | `signoff --only mutants` ([doc/verification.rst](doc/verification.rst)) |
| Coverage | 90% of lines and branches | 100%, 100% | tile ECO's `signoff` |
| Clock, tile | 1.176 ns at SS, 35 ps uncertainty, 5% OCV | setup +8.5 ps at SS, hold +3.6 ps at FF; after the leakage-recovery ECO +5.9 and +3.6 ps | `make signoff` at `86def55` ([runs/top_route_fourteenth.rst](runs/top_route_fourteenth.rst)) |
| Clock, top | the same | setup +8.0 ps at SS, +106.1 at TT, +144.8 at FF; hold +12.5 ps at SS, +9.6 at FF; clock skew 69.4 ps; flat across both levels after both ECOs: setup -45 ps at SS (TNS -10.04 ns), +80 at TT, +126 at FF, hold met | `make signoff` at `86def55` ([runs/top_route_fourteenth.rst](runs/top_route_fourteenth.rst)) |
| Tile size | about 22,000 cells (plan's estimate) | 16,978 synthesized, 16,685 after the ECO, at 24 register-file entries | `flow/vt_report.py` on the signed-off tile |
| Spine size | about 14,000 cells (plan's estimate) | 6,334 synthesized, 9,694 placed, port column included | [runs/sizing.rst](runs/sizing.rst) |
| Tile utilization | 62% | 62.76% of the final placement | `make utilization` in `make signoff` at `86def55` |
| Channels | at most 10 um | 2.16 um between tiles, 4.32 um east of the port column | `make check-floorplan-placed` |
| Layers | tile M1 to M5, top M1 to M7, M8 and M9 for supplies | both levels routed within their layers | both levels' `signoff` |
| Routing | no router marker, DRC or LVS error | tile 0 markers, DRC and LVS clean; top 0 markers (16 passes, then 7 in its ECO), DRC and LVS clean | `make signoff` at `86def55` |
| Global route | no overflow | tile 0; top 0 (144 on the second run, 131,173 on the fifth, before the router kept M6 whole over the tiles) | `make signoff` at `86def55`, [runs/top_route_fifth.rst](runs/top_route_fifth.rst) |
| Scan | full scan, chains by location | tile 4 chains of 404 to 406 flip-flops; top 32 chains of up to 863 through both levels, each through its two tile chains; the shift simulation passes on both final netlists (27,564 flip-flops) | `checks/scan_shift` in `make signoff` at `86def55` |
| Vt mix after the recovery ECO | SLVT at most 25%, RVT at least 35% | tile 1.3% SLVT and 85.7% RVT of cells (14.5% and 66.9% before the ECO); top's own cells 11.4% and 48.9% (22.3% and 35.7% before) | `flow/vt_report.py` in `make leakage-tile` and `make leakage-top`, `make signoff` at `86def55`, [doc/leakage.rst](doc/leakage.rst) |
| IR drop | 1% in the tile, 2% at the top | tile 0.14%; top 1.20%, bumps on a 43.2 um pitch | both levels' `signoff` in `make signoff` at `86def55`, [runs/top_route_eighth.rst](runs/top_route_eighth.rst) |
| Power | reported at the signed-off period | tile 5.85 mW on the workload at TT, 5.67 mW after the leakage-recovery ECO; top 107.6 mW, each tile counted at its view's figure; leakage of the slot at TT 616.8 uW before both ECOs, 236.4 uW after (tenth-run and thirteenth-trial databases) | `make signoff` at `86def55`, [doc/leakage.rst](doc/leakage.rst) |

Every figure above comes from the runs recorded in `runs/` (table in
[runs/index.rst](runs/index.rst)), on the RTL of commit `b20552a` (the
tile) and of commit `521a701` (the top, whose port column changed). Most
come from the closing run of release 1.0, `make signoff` from a clean
checkout with an empty `build/` at commit `86def55`; the others name their
run: the bench, mutants and coverage from the tile's signed-off runs, the
sizes from `runs/sizing.rst`, the leakage from the databases that
[doc/leakage.rst](doc/leakage.rst) names.

## Status

RTL freeze: the RTL is frozen at commit `b20552a`. A later RTL change needs a
reason from a report, a review or a failing test, written in its commit and
its run record.

Closed:
- the interface, specification, review table (DR-01 to DR-23) and the
  reference model with its vectors;
- the RTL of every unit, at full size (sixteen tiles, 24 register-file
  entries), frozen;
- the self-checking testbench (ten runs) with the sustained workload,
  mutants and coverage, all three in CI;
- constraints of both levels in the modes `func` and `shift`, and the
  sign-off configurations;
- synthesis, floorplan, power grid, scan stitching and placement of both
  levels; the tile's clock tree, route, slew, setup and hold ECO, GDS and
  hand-off views, signed off (SIGNOFF PASS, figures in `runs/signoff.csv`);
- the top's clock trunk, balanced against the routed tile's views, its
  global route without overflow, route (0 markers), ECO, GDS, hand-off
  views and a whole `signoff` run with setup and hold at every corner,
  DRC, LVS, IR, clocks, port skew and the levels check passing;
- the project's own checks (four-state, scan shift, utilization, Vt shares,
  flat timing), each seen to fail on a bad input and run on both levels'
  final netlists;
- the `make views` and `make signoff` targets; `make signoff` ran from a
  clean checkout with an empty `build/` to its summary at commit `86def55`
  in 259 minutes (tile PASS at both configurations, top OPEN on slew, own
  checks passing but for flat timing; summary quoted in
  [runs/top_route_fourteenth.rst](runs/top_route_fourteenth.rst));
- the tile's leakage-recovery ECO (`make leakage-tile`) with its own
  sign-off configuration, `[frozen]` from the closed tile: SIGNOFF PASS,
  figures in `runs/signoff.csv`; the tile's views are written from it;
- the top's leakage-recovery ECO (`make leakage-top`): SLVT 11.4% and RVT
  48.9% of its cells, setup +5.2 ps at SS, hold +9.6 ps at FF, leakage at
  TT 56.5 to 36.4 uW ([doc/leakage.rst](doc/leakage.rst));
- the hand-off views of both levels and the integration notes
  ([doc/integration.rst](doc/integration.rst)).

Open, with every known miss and its figure in `signoff/pending`:
- the top's slew: 78 pins at SS, the far ends of segments between the port
  column and the repeater bay (worst 0.4144 ns), whose capacitance follows
  their neighbours on M6. Tried: the bay, three times the spacing, twice
  the width (which the deck forbids), the repeaters at their column end's
  height, twice the spacing on the slowest in the ECO, and a second
  repeater in the spine for the slowest, whose ECO route stalled at 876
  markers ([runs/top_route_fourteenth.rst](runs/top_route_fourteenth.rst));
- the flat timing across both levels after both ECOs: -45 ps at SS, from
  the spine's `pk_mask` into a tile through a buffer that the top's
  leakage-recovery ECO took to RVT (-22.5 ps before it, on the trial of the
  same flow). The tile's Liberty view carries no on-chip variation
  (`write_timing_model` leaves the derate out) and flat timing's mean clock
  arrival stands 32.3 ps after the top's own; a 45 ps setup margin in the
  top's ECO is under trial;
- the top's leakage-recovery ECO's sign-off, which misses the same slew.

## Release 1.0

Release 1.0 is commit `86def55`, the commit of the closing run above
(`make signoff` from a clean checkout with an empty `build/`); the records
of that run land in later commits, which change no stage's default. It
contains the frozen RTL, the bench, the constraints, both levels' flows
with their ECOs, the sign-off configurations, the project's own checks and
the documents, and `make views` builds its hand-off views: each level's
GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each
mode. The lane tile is signed off in it. The top is not: it misses slew on
78 pins, and flat timing across both levels misses by 45 ps at SS, as
listed above. `signoff run --release` on each level's ECO configuration
gave the outcomes in
[runs/top_route_fourteenth.rst](runs/top_route_fourteenth.rst).

## Using the repository

Required tools: `signoff`, the project's sign-off command (only SIGNOFF PASS
is signed off); OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`); Yosys with
`read_slang`; Verilator; Icarus Verilog; KLayout; Python 3.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model checks, vectors, bench, coverage and mutants under `signoff`, the four-state simulation, the tile through global placement, early sign-off of both levels, and the floorplan and scan check |
| `make bench` | the ten bench runs on the RTL with Verilator |
| `make vectors` | regenerates the vectors from the model and fails if they differ from `tests/cases` |
| `make place-tile`, `make place-top` | synthesis, floorplan, power grid, scan stitching and placement of each level into `build/flow` |
| `make cts-tile route-tile final-tile eco-tile` | the tile's clock tree, route, final stage and its slew, setup and hold ECO, in `build/backend` |
| `make cts-top route-top final-top eco-top` | the same for the top; its global route also repairs slew, setup and hold on its own parasitics |
| `make leakage-tile`, `make leakage-top` | the leakage-recovery ECO of each level on its closed, routed database (threshold-voltage swaps by slack, `flow/leakage_eco.tcl`), into the `leakage` variant |
| `make views` | the hand-off views of both levels in `build/views/LEVEL`, from the leakage-recovery ECO databases: LEF, Liberty at slow, typical and fast, netlist, SPEF, SDC of each mode, GDS |
| `make checks` | the project's own checks beside `signoff`: four-state simulation, scan shift, utilization, Vt shares, flat timing |
| `make signoff` | every level from a clean checkout to GDS and views, ECOs included, `signoff run` on each closed level and on each leakage-recovery ECO (`signoff/vpu_tile_eco.toml`, `signoff/vpu_top_eco.toml`), the own checks on the ECO databases, and one summary in `build/signoff/summary.txt`; the levels' flows and the closed top's run on CPUs 0-7, the tile's runs, the own checks and then the top ECO's run beside them on CPUs 8-14 (hours; outside CI) |
| `make clock-report-top` | clock latency and skew across the top and the tiles |

`build/` holds every generated file and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile, the spine and the top |
| `tb/` | the top-level testbench and its make fragment |
| `model/` | the reference model, the scenarios and the vector generator |
| `tests/cases/` | the generated vectors and the project's own test benches |
| `constraints/` | SDC of each level and mode |
| `flow/` | the implementation flow: a small Tcl library and per-level settings |
| `checks/` | the project's own checks beside `signoff` |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, budgets, review table, verification and integration notes |
| `runs/` | the table of runs, run records, layout pictures and report excerpts |
