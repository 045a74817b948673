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

The design is **not signed off**. Both levels are placed with stitched scan
chains. The tile is routed clean to a GDS at 62.3% utilization and has a
whole `signoff run`, which fails on 25 scan-enable slew pins, -21 ps of
setup on `stall` and -13 ps of hold on scan paths
([runs/tile_route_fourth.rst](runs/tile_route_fourth.rst)). The top has its
clock trunk, a global route that still overflows by 17 in the spine, and a
route trial with the overflow allowed that reached a GDS and a first whole
`signoff` run, which stops in every netlist check on clashing net names
([runs/top_route_first.rst](runs/top_route_first.rst)). The leakage-recovery ECO has not started.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 vector operation per cycle, sustained | 1.000 | bench `workload`, tile fourth route's `signoff` |
| Bench | every run passes | 10 of 10 runs pass (15,003 cycles) | `make bench` |
| Mutants caught | 26 of 30, 14 of 20 in control | tile 30 of 30 and 18 of 20, top 28 of 30 and 20 of 20 | `signoff --only mutants` ([doc/verification.rst](doc/verification.rst)) |
| Coverage | 90% of lines and branches | 100%, 100% | tile fourth route's `signoff` |
| Clock, tile | 1.176 ns at SS, 35 ps uncertainty, 5% OCV | setup -21.1 ps (stall), hold -12.7 ps at FF (scan) | [runs/tile_route_fourth.rst](runs/tile_route_fourth.rst) |
| Clock, top | the same | after the tree, on placement parasitics: setup -11.6 ps, hold -7.0 ps at FF | [runs/top_route_first.rst](runs/top_route_first.rst) |
| Tile size | about 22,000 cells (plan's estimate) | 16,978 synthesized, 16,489 placed, at 24 register-file entries | tile fourth route's `signoff` |
| Spine size | about 14,000 cells (plan's estimate) | 6,334 synthesized, 9,694 placed, port column included | [runs/sizing.rst](runs/sizing.rst) |
| Tile utilization | 62% | 62.3% of the final placement | `checks/utilization.tcl`, tile fourth route |
| Channels | at most 10 um | 2.16 um between tiles, 4.32 um east of the port column | `make check-floorplan-placed` |
| Layers | tile M1 to M5, top M1 to M7, M8 and M9 for supplies | tile routed within M5; top set and checked at placement | tile fourth route's `signoff`, `make check-floorplan-placed` |
| Tile routing | no router marker, DRC or LVS error | 0 markers, DRC and LVS clean | [runs/tile_route_fourth.rst](runs/tile_route_fourth.rst) |
| Global route | no overflow | tile 0; top 17 in the spine | [runs/top_route_first.rst](runs/top_route_first.rst) |
| Scan | full scan, chains by location | tile 4 chains of 404 to 406 flip-flops, shift simulation passes on the final netlist; top stitched at placement | `checks/scan_shift` |
| Vt mix after the recovery ECO | SLVT at most 25%, RVT at least 35% | no ECO yet; the final tile has 14.6% SLVT and 66.5% RVT of cells | `checks/vt_shares.py` |
| IR drop | 1% in the tile, 2% at the top | tile 0.14%; top not measured (bumps on a 43.2 um pitch, an estimate of 0.85%) | tile fourth route's `signoff` |
| Power | reported at the signed-off period | tile 5.80 mW on the workload at TT (leakage 0.035 mW) | tile fourth route's `signoff` |

Every figure above comes from the runs recorded in `runs/` (table in
[runs/index.rst](runs/index.rst)), on the RTL of commit `b20552a` and the
flow of commit `d2854b1` (the tile's fourth route, with its hold ECO run without
repair) and `30ab77c` (the top's tree).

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
  levels; the tile's clock tree, route, GDS, hand-off views and a whole
  `signoff` run;
- the hand-off views from `make views` (so far for the tile) and the
  `make signoff` target, written but not yet run from a clean checkout.

Open, with every known miss and its figure in `signoff/pending`:
- the tile's scan-enable slew, the `stall` setup miss and the hold misses on
  scan paths, and a hold ECO that routes only the nets it touches;
- the top's route (17 overflow in the spine), a clean GDS, its views and a
  whole `signoff` run that reads its netlist (the trunk's net names are
  fixed for the next run), its IR drop at the chosen bump pitch, and flat
  timing and the four-state and scan shift simulations on its netlist;
- a first complete `make signoff` (not yet run), and the leakage-recovery
  ECO with its Vt mix.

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
| `make cts-top route-top final-top` | the same for the top |
| `make views` | the hand-off views of both levels in `build/views/LEVEL`: LEF, Liberty at slow, typical and fast, netlist, SPEF, SDC of each mode, GDS |
| `make checks` | the project's own checks beside `signoff`: four-state simulation, scan shift, utilization, Vt shares, flat timing |
| `make signoff` | every level from a clean checkout to GDS and views, `signoff run` on each, the own checks, and one summary in `build/signoff/summary.txt` (hours; outside CI) |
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
