# Bokhtar-VPU

Bokhtar-VPU is the block-floating-point vector slot of a radar and radio VLIW
DSP. Every cycle it accepts one 64-bit decoded operation and performs sixteen
complex multiply-accumulates, one in each of sixteen lane tiles, while a
control spine decodes, keeps the shared exponents and closes a three-cycle
rescale loop across the array. It is built in ASAP7 for 850 MHz at SS
(0.63 V, 100 C). The lane tile `vpu_tile` is hardened once and placed sixteen
times by the top `vpu_top`, which holds the spine flat and the load and store
port registers in a column on its west edge.

![The routed lane tile at 16 register-file entries (make signoff at 6bceb0f), 41.256 x 82.62 um, with its pins on the south edge](runs/vpu_tile_route.png)

The lane tile is **signed off** at 16 register-file entries, both its
closed database (`signoff/vpu_tile.toml`, 27 checks) and its
leakage-recovery ECO (`signoff/vpu_tile_eco.toml`, 28 checks: 2,662 cells
to higher thresholds, leakage at TT 27.4 to 9.7 uW, setup +1.65 ps at SS,
hold +8.3 ps at FF). Its layout comes from `make signoff SIGNOFF_RECORD=1`
in a clean clone with an empty `build/` at commit `6bceb0f` (synthesis to
views in 39 minutes), and its two sign-off runs were repeated on those
databases with the vectors of commit `2869178`, which the repaired RTL
needs (figures in [runs/signoff.csv](runs/signoff.csv);
[runs/top_route_fifteenth.rst](runs/top_route_fifteenth.rst)). The die is
3,408.6 um2, 10.7% less than at 24 entries.

![The routed top, M6 and M7 (sixteenth run, make views-top at d2e7b58): the load and store mantissa wires from the port column on the west edge to the tiles' pins beside the spine](runs/vpu_top_route.png)

The top is **not signed off**. Its layout on the 16-entry tile (360.774 x
187.92 um) was built from placement to its views at commit `d2e7b58`, with
the port registers at their pins' heights, which let the detailed router
finish in 12 passes where the fifteenth run's had stalled at 6 markers.
Sign-off of the closed top misses setup at SS by 3.1 ps on 5 endpoints
(`stall` into the port column's store registers) and slew on one pin
(0.327 ns against 0.32), and passes 27 checks, DRC, LVS, IR drop, hold,
bench and mutants among them (its record check failed on a pending row
that this commit removes); the leakage-recovery ECO takes its own cells'
leakage at TT from 56.0 to 32.0 uW and leaves setup at -2.8 ps on 3
endpoints. The 78 slew
misses of release 1.0 are gone. Flat timing across both levels is met in
the shift mode at every corner, with every register clocked, and misses
functional setup at SS by 63 ps (`pk_mask` into the tiles)
([runs/top_route_sixteenth.rst](runs/top_route_sixteenth.rst)).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 vector operation per cycle, sustained | 1.000 | bench `workload`, tile ECO's `signoff` (`make signoff` at `6bceb0f`, sign-off runs with the vectors of `2869178`) |
| Bench | every run passes | 10 of 10 runs pass (15,969 cycles) | `make bench` at `2869178` |
| Mutants caught | 26 of 30, 14 of 20 in control | tile 30 of 30 and 18 of 20, top 28 of 30 and 20 of 20 | `signoff --only mutants` at `2869178` ([doc/verification.rst](doc/verification.rst)) |
| Coverage | 90% of lines and branches | 100%, 100% | tile ECO's `signoff` (`make signoff` at `6bceb0f`, sign-off runs with the vectors of `2869178`) |
| Clock, tile | 1.176 ns at SS, 35 ps uncertainty, 5% OCV | setup +1.4 ps at SS, +77.0 at TT, +121.6 at FF; hold +8.3 ps at FF; after the leakage-recovery ECO setup +1.65 ps at SS, hold +8.3 ps | `make signoff` at `6bceb0f`, sign-off runs with the vectors of `2869178` ([runs/top_route_fifteenth.rst](runs/top_route_fifteenth.rst)) |
| Clock, top | the same | setup -3.1 ps at SS (5 endpoints, `stall` into the port column), +86.2 at TT, +122.9 at FF; hold +29.4 ps at SS, +17.8 at TT, +10.0 at FF; flat across both levels -63 ps at SS in the functional mode, met in shift at every corner | top `signoff`, `make checks` on the sixteenth run, `make place-top` to `make views-top` at `d2e7b58` ([runs/top_route_sixteenth.rst](runs/top_route_sixteenth.rst)) |
| Tile size | about 22,000 cells (plan's estimate) | 15,509 synthesized at 16 register-file entries, 15,052 standard cells after the ECO | `make cell-counts` ([runs/cell_counts.txt](runs/cell_counts.txt)), `flow/vt_report.py` on the signed-off tile |
| Spine size | about 14,000 cells (plan's estimate) | 7,915 synthesized, port column included | `make cell-counts` |
| Tile utilization | 62% | 62.73% | tile `signoff` (`make signoff` at `6bceb0f`, sign-off runs with the vectors of `2869178`) |
| Tile outline | at most 3,820 um2 | 41.256 x 82.62 um, 3,408.6 um2 | tile `signoff` |
| Top outline | at most 76,000 um2 | 360.774 x 187.92 um, 67,797 um2 | top `signoff`, sixteenth run, `make place-top` to `make views-top` at `d2e7b58` ([runs/top_route_sixteenth.rst](runs/top_route_sixteenth.rst)) |
| Channels | at most 10 um | 2.16 um between tiles, 4.32 um east of the port column, 5.40 um at the repeater bay (the widest) | `make check-floorplan-placed` (script of `fa7c951`) on the tile placed at `6bceb0f` and the top placed at `0400753` |
| Layers | tile M1 to M5, top M1 to M7, M8 and M9 for supplies | tile routed within M2 to M5, top within M2 to M7 | tile and top `signoff` |
| Routing | no router marker, DRC or LVS error | tile 0 markers, DRC and LVS clean; top 0 markers after 12 passes and after both ECO rounds, DRC and LVS clean | tile `signoff` (`make signoff` at `6bceb0f`), top `signoff` on the sixteenth run, `make place-top` to `make views-top` at `d2e7b58` ([runs/top_route_sixteenth.rst](runs/top_route_sixteenth.rst)) |
| Global route | no overflow | tile 0; top 0, with no congestion warning | `make route-tile` at `6bceb0f`, `make route-top` on the sixteenth run, `make place-top` to `make views-top` at `d2e7b58` ([runs/top_route_sixteenth.rst](runs/top_route_sixteenth.rst)) |
| Scan | full scan, chains by location | tile 4 chains of 342 flip-flops; top 32 chains of 34 to 48 of its own flip-flops, each through its tiles; the shift simulation passes on both levels' final netlists (top: 32 chains, 23,410 flip-flops) | `checks/scan_shift` in `make checks` on the sixteenth run, `make place-top` to `make views-top` at `d2e7b58` ([runs/top_route_sixteenth.rst](runs/top_route_sixteenth.rst)), `make check-floorplan-placed` |
| Vt mix after the recovery ECO | SLVT at most 25%, RVT at least 35% | tile 1.6% SLVT and 86.4% RVT of cells (12.9% and 69.8% before the ECO); top 5.6% and 51.4% (22.2% and 35.1% before) | `make vt-shares` in `make checks` on the sixteenth run, `make place-top` to `make views-top` at `d2e7b58` ([runs/top_route_sixteenth.rst](runs/top_route_sixteenth.rst)), [doc/leakage.rst](doc/leakage.rst) |
| IR drop | 1% in the tile, 2% at the top | tile 0.14% (0.13% after the ECO); top 1.11% on VDD and 1.22% on VSS | tile `signoff`, top `signoff` on the sixteenth run, `make place-top` to `make views-top` at `d2e7b58` ([runs/top_route_sixteenth.rst](runs/top_route_sixteenth.rst)) |
| Power | reported at the signed-off period | tile 5.73 mW on the workload at TT, 5.57 mW after the leakage-recovery ECO; top 105.9 mW on the workload at TT, the sixteen tiles 89.1 mW of it (the closed top) | tile `signoff` (`make signoff` at `6bceb0f`, sign-off runs with the vectors of `2869178`), top `signoff` on the sixteenth run, [doc/leakage.rst](doc/leakage.rst) |

Every figure above comes from the runs recorded in `runs/` (table in
[runs/index.rst](runs/index.rst)) and names its run. The tile's figures come
from the RTL of commit `6bceb0f`, unchanged since, and the top's from its
sixteenth run on the same RTL and the tile's views of that commit.

## Status

RTL: the repairs of commit `6bceb0f` change the RTL frozen at `b20552a`,
each for a failing test (zero operands from their values, a reset behind a
stall, the flush-hold assertion, 16 register-file entries); the tests and
the commits give the reasons. The RTL is unchanged since.

Closed:
- the interface, specification, review table (DR-01 to DR-23, all serious
  entries fixed) and the reference model with its vectors;
- the RTL of every unit at full size (sixteen tiles, 16 register-file
  entries);
- the self-checking testbench (ten runs) with the sustained workload,
  mutants and coverage, all three in CI; each repair has a test that fails
  on the RTL before it;
- constraints of both levels in the modes `func` and `shift`, the
  functional mode holding `scan_en` at 0 as delivered (checked in CI), and
  the sign-off configurations;
- the tile at 16 entries: synthesis to GDS, its ECO, its leakage-recovery
  ECO and its hand-off views, SIGNOFF PASS at both configurations;
- the project's own checks, each seen to fail on a bad input; flat timing
  now clocks every register in shift and fails on unclocked registers and
  unconstrained endpoints (`make flat-timing-selftest`), and a pending row
  covers only the items it names (`make signoff-pending-selftest`).

Closed as well, on the sixteenth run of the top (`make place-top` to
`make views-top` at `d2e7b58`, the tile's views of `6bceb0f`):
- the top's layout on the 16-entry tile from placement to its views, both
  ECO rounds and its leakage-recovery ECO, routed with no marker;
- the own checks on both levels' final netlists: scan shift through all
  32 chains, four-state, utilization and Vt shares pass, and flat timing
  is met in the shift mode at SS, TT and FF with all 23,410 registers
  clocked and no endpoint unconstrained.

Open, with every known miss in `signoff/pending`:
- the top is not signed off: setup at SS misses by 3.1 ps on 5 endpoints
  (`stall` into the port column's store registers, whose D gates the ECO
  may not widen) and slew by 0.007 ns on one pin (a `BUFx2` on
  `acc_shift[2]` in the spine); its leakage-recovery ECO keeps both;
- flat timing across both levels misses functional setup at SS by 63 ps
  (`pk_mask` in the spine into the tiles' `n3_shift`), which the top's own
  timing, on the tile's Liberty view without on-chip variation, does not
  see; it is met at TT and FF;
- the two whole sign-off runs of the top read the pending list from
  before their figures, so they read FAIL on the setup miss; with this
  commit's rows, which name exactly the items that failed, `signoff run
  --only slack,electrical` on the closed top reads both checks OPEN.

## Release 1.0

Release 1.0 is commit `86def55`, the commit of its closing run (`make
signoff` from a clean checkout with an empty `build/`, 24 register-file
entries, before the repairs of `6bceb0f`). It
contains the frozen RTL, the bench, the constraints, both levels' flows
with their ECOs, the sign-off configurations, the project's own checks and
the documents, and `make views` builds its hand-off views: each level's
GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each
mode. The lane tile is signed off in it. The top is not: it misses slew on
78 pins, and flat timing across both levels misses by 45 ps at SS.
`signoff run --release` on each level's ECO configuration
gave the outcomes in
[runs/top_route_fourteenth.rst](runs/top_route_fourteenth.rst).

## Using the repository

Required tools: `signoff`, the project's sign-off command (only SIGNOFF PASS
is signed off); OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`); Yosys with
`read_slang`; Verilator; Icarus Verilog; KLayout; Python 3.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model checks, vectors, bench, coverage and mutants under `signoff`, the four-state simulation, the own checks' self-tests, the tile through global placement, early sign-off of both levels, and the floorplan and scan check |
| `make bench` | the ten bench runs on the RTL with Verilator |
| `make vectors` | regenerates the vectors from the model and fails if they differ from `tests/cases` |
| `make place-tile`, `make place-top` | synthesis, floorplan, power grid, scan stitching and placement of each level into `build/flow` |
| `make cts-tile route-tile final-tile eco-tile` | the tile's clock tree, route, final stage and its slew, setup and hold ECO, in `build/backend` |
| `make cts-top route-top final-top eco-top` | the same for the top; its global route also repairs slew, setup and hold on its own parasitics, and its ECO runs in two rounds, the first moving cells on failing paths off their detours |
| `make leakage-tile`, `make leakage-top` | the leakage-recovery ECO of each level on its closed, routed database (threshold-voltage swaps by slack, `flow/leakage_eco.tcl`), into the `leakage` variant |
| `make views` | the hand-off views of both levels in `build/views/LEVEL`, from the leakage-recovery ECO databases: LEF, Liberty at slow, typical and fast, netlist, SPEF, SDC of each mode, GDS |
| `make checks` | the project's own checks beside `signoff`: four-state simulation, scan shift, utilization, Vt shares, flat timing |
| `make flat-timing-selftest`, `make signoff-pending-selftest` | flat timing's procedures on one gated scan flip-flop (unclocked with the stock libraries, timed with the copies), and the pending rule on made-up logs; both in CI |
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
