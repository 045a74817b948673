# Bokhtar-VPU

Bokhtar-VPU is the block-floating-point vector slot of a radar and radio VLIW
DSP. Every cycle it accepts one 64-bit decoded operation and performs sixteen
complex multiply-accumulates, one in each of sixteen lane tiles, while a
control spine decodes, keeps the shared exponents and closes a three-cycle
rescale loop across the array. It is built in ASAP7 for 850 MHz at SS
(0.63 V, 100 C). The lane tile `vpu_tile` is hardened once and placed sixteen
times by the top `vpu_top`, which holds the spine flat and the load and store
port registers in a column on its west edge.

![The routed lane tile, 46.224 x 82.62 um, with its pins on the south edge](runs/vpu_tile_route.png)

The lane tile is **signed off**, both its closed database
(`signoff/vpu_tile.toml`, 28 checks) and its leakage-recovery ECO
(`signoff/vpu_tile_eco.toml`, 29 checks: 3,363 cells to higher thresholds,
leakage at TT 34.4 to 11.0 uW, setup +5.9 ps at SS, hold +3.6 ps at FF).
Both passed again inside `make signoff` from a clean checkout with an
empty `build/` at commit `58d6e8f` (tile in 51 minutes), with the figures
of [runs/signoff.csv](runs/signoff.csv) to the last digit
([runs/top_route_eleventh.rst](runs/top_route_eleventh.rst),
[doc/leakage.rst](doc/leakage.rst)). The tile's views, which the top reads,
come from the ECO database. The top is **not signed off**. The same `make signoff` at `58d6e8f`
built it in 98 minutes, step for step as its tenth run
([runs/top_route_tenth.rst](runs/top_route_tenth.rst)): routed with 0
markers, it passes DRC, LVS, IR, clocks, port skew, hold and the lock.
Its latest sign-off, a trial of the thirteenth run at commit `69c7aa2`
on the routed tile's views (the stall and reset chains built of six
`INVx13` each, and the bay's repeaters at the height of their column end),
meets setup and hold at every corner: setup +8.0 ps at SS (the twelfth
run: -8.3 ps on 5 endpoints), hold +9.6 ps at FF. It misses slew on 78
pins (worst 0.4144 ns), the far ends of segments between the port column
and the repeater bay that the router detours off the spine's crowded M6.
The flat timing across both levels, after both ECOs, misses by 44.9 ps at
SS, now from the spine's `pk_mask` into a tile through a buffer that the
leakage-recovery ECO took to RVT; it is met at TT and FF
([runs/top_route_thirteenth.rst](runs/top_route_thirteenth.rst)). A
`make signoff` from an empty `build/` at `1ebb3ba` signed off the
tile again and was stopped in the top's detailed route: that commit's chain
wires of twice the width break the kit's rule M6.W.3.

![The routed top's M6 and M7 (trial at 69c7aa2): the mantissa wires leave the port column on the west edge over the tile rows, crowd the M6 next to the spine, and drop to their tile pairs](runs/vpu_top_route.png)

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 vector operation per cycle, sustained | 1.000 | bench `workload`, tile ECO's `signoff` |
| Bench | every run passes | 10 of 10 runs pass (15,003 cycles) | `make bench` |
| Mutants caught | 26 of 30, 14 of 20 in control | tile 30 of 30 and 18 of 20, top 28 of 30 and 20 of 20 | `signoff --only mutants` ([doc/verification.rst](doc/verification.rst)) |
| Coverage | 90% of lines and branches | 100%, 100% | tile ECO's `signoff` |
| Clock, tile | 1.176 ns at SS, 35 ps uncertainty, 5% OCV | setup +8.5 ps at SS, hold +3.6 ps at FF; after the leakage-recovery ECO +5.9 and +3.6 ps | [runs/tile_eco_second.rst](runs/tile_eco_second.rst), [runs/top_route_ninth.rst](runs/top_route_ninth.rst) |
| Clock, top | the same | setup +8.0 ps at SS, hold +9.6 ps at FF (trial at `69c7aa2`; the twelfth run at `e75f45f`: -8.3 ps on 5 endpoints); flat across both levels after both ECOs: setup -44.9 ps at SS, +80 at TT, +126 at FF, hold +4 ps at FF | thirteenth run's trial, [runs/top_route_thirteenth.rst](runs/top_route_thirteenth.rst) |
| Tile size | about 22,000 cells (plan's estimate) | 16,978 synthesized, 16,685 after the ECO, at 24 register-file entries | `flow/vt_report.py` on the signed-off tile |
| Spine size | about 14,000 cells (plan's estimate) | 6,334 synthesized, 9,694 placed, port column included | [runs/sizing.rst](runs/sizing.rst) |
| Tile utilization | 62% | 62.75% of the final placement | `make utilization`, tile ECO |
| Channels | at most 10 um | 2.16 um between tiles, 4.32 um east of the port column | `make check-floorplan-placed` |
| Layers | tile M1 to M5, top M1 to M7, M8 and M9 for supplies | both levels routed within their layers | both levels' `signoff` |
| Routing | no router marker, DRC or LVS error | tile 0 markers, DRC and LVS clean; top 0 markers (13 iterations), DRC and LVS clean | [runs/tile_eco_second.rst](runs/tile_eco_second.rst), [runs/top_route_tenth.rst](runs/top_route_tenth.rst) |
| Global route | no overflow | tile 0; top 0 on the sixth, eighth, ninth and tenth runs (144 on the second, 131,173 on the fifth, before the router kept M6 whole over the tiles; 53,412 with a column 1.08 um wider) | [runs/top_route_tenth.rst](runs/top_route_tenth.rst), [runs/top_route_fifth.rst](runs/top_route_fifth.rst) |
| Scan | full scan, chains by location | tile 4 chains of 404 to 406 flip-flops; top 32 chains of up to 863 through both levels, each through its two tile chains; the shift simulation passes on both final netlists | `checks/scan_shift` |
| Vt mix after the recovery ECO | SLVT at most 25%, RVT at least 35% | tile 1.3% SLVT and 85.7% RVT of cells (14.5% and 66.9% before the ECO); top's own cells 11.4% and 48.9% (22.3% and 35.7% before) on the trial at `69c7aa2` | `flow/vt_report.py` in `make leakage-tile` and `make leakage-top`, [doc/leakage.rst](doc/leakage.rst), [runs/top_route_thirteenth.rst](runs/top_route_thirteenth.rst) |
| IR drop | 1% in the tile, 2% at the top | tile 0.14%; top VDD 1.28% and VSS 1.19%, bumps on a 43.2 um pitch | both levels' `signoff`, [runs/top_route_eighth.rst](runs/top_route_eighth.rst) |
| Power | reported at the signed-off period | tile 5.85 mW on the workload at TT, 5.67 mW after the leakage-recovery ECO; top 107.7 mW, each tile counted at its own run's figure (tenth run); leakage of the slot at TT 616.8 uW before both ECOs, 236.4 uW after | the tile's signed-off runs, the top's tenth run and `make signoff` at `58d6e8f`, [doc/leakage.rst](doc/leakage.rst) |

Every figure above comes from the runs recorded in `runs/` (table in
[runs/index.rst](runs/index.rst)), on the RTL of commit `b20552a` (the
tile) and of commit `521a701` (the top, whose port column changed). The
tile's closed figures come from its whole `signoff` run inside
`make signoff` at commit `9354958` (the fourth route of the flow of commit
`4d8f393` and the ECO of commit `cd362d7`), its ECO figures from the
`make signoff` of commit `070b003`, in which both tile runs passed again on
a tile rebuilt from an empty `build/`; the top's from its sixth run at
commit `5d6f00e`, its eighth at `39df157`, its ninth at `070b003`, its
tenth at `a3f74b9` with the ECO fix of its record, its eleventh, the
`make signoff` from an empty `build/` at `58d6e8f`, which gave both levels'
closed figures again, its twelfth at `967730f` and `e75f45f`, and the
trial of its thirteenth at `69c7aa2` (the top's timing), as each row names.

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
- the top's clock trunk, balanced against the routed tile's views (taps
  within 23 ps at SS on the route, 85 ps of skew across both levels), its
  global route without overflow, route (0 markers), ECO, GDS, hand-off
  views and a whole `signoff` run with DRC, LVS, IR, clocks and hold
  passing;
- the project's own checks (four-state, scan shift, utilization, Vt shares,
  flat timing), each seen to fail on a bad input and run on both levels'
  final netlists;
- the `make views` and `make signoff` targets; `make signoff` has run from
  a clean checkout with an empty `build/` to its summary at commit
  `58d6e8f` in 199 minutes (tile PASS at both configurations, top OPEN,
  own checks passing but for flat timing, summary quoted in
  [runs/top_route_eleventh.rst](runs/top_route_eleventh.rst)).

- the tile's leakage-recovery ECO (`make leakage-tile`) with its own
  sign-off configuration, `[frozen]` from the closed tile: SIGNOFF PASS,
  figures in `runs/signoff.csv`; the tile's views are written from it.

Open, with every known miss and its figure in `signoff/pending`:
- the top's slew: 78 pins on the trial at `69c7aa2`, the far ends of
  segments between the port column and the repeater bay (worst 0.4144 ns);
  the router detours the wires whose ends stand at the spine's height off
  its crowded M6. Tried: the bay, three times the spacing, twice the width
  (which the deck forbids), the repeaters at their column end's height
  ([runs/top_route_thirteenth.rst](runs/top_route_thirteenth.rst));
- the flat timing across both levels after both ECOs: -44.9 ps at SS on the
  trial at `69c7aa2`, from the spine's `pk_mask` into a tile through a
  buffer that the top's leakage-recovery ECO took to RVT;
- the top's leakage-recovery ECO: its sign-off on the same trial meets
  setup (+5.2 ps at SS) and hold, and misses the same slew;
- a `make signoff` from a clean checkout at `69c7aa2` or later: the top's
  setup is met there only in a trial on the views of another clone's tile,
  and the run at `1ebb3ba` was stopped (its chain broke M6.W.3);
- the release, which waits for a closed top.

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
