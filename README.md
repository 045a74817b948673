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
hold +8.3 ps at FF). The eighteenth run's `make signoff SIGNOFF_RECORD=1`
at `92d73df`, in a clean clone whose `build/` started empty, built it
again and got the same figures as the fifteenth run at `6bceb0f`
([runs/top_route_eighteenth.rst](runs/top_route_eighteenth.rst)). The
die is 3,408.6 um2, 10.7% less than at 24 entries.

![The routed top, M6 and M7 (eighteenth run, make signoff at 92d73df): the load and store mantissa wires from the port column on the west edge to the tiles' pins beside the spine](runs/vpu_top_route.png)

The top is **signed off** too, both its closed database
(`signoff/vpu_top.toml`, 29 checks) and its leakage-recovery ECO
(`signoff/vpu_top_eco.toml`, 30 checks), from the same one `make signoff`
from an empty `build/` at `92d73df` (360.774 x 187.92 um). Sign-off of the
closed top: setup +1.5 ps at SS, hold +12.0 ps at FF, and no pin over the
slew limit; of its leakage-recovery ECO: setup +0.8 ps, leakage of the
top's own cells at TT 54.6 to 28.9 uW, 4.6% SLVT and 54.3% RVT of cells.
The top's ECO repairs hold to 12 ps, and its setup repair and its
leakage-recovery ECO time the input and output delays 30 ps stricter than
the SDC; the leakage-recovery ECO also derates the tiles' arcs 1.5% more
(`flow/flat_margins.tcl`). Flat timing across both levels misses
functional setup at SS by 16 ps on 108 endpoints (TNS -0.31 ns; -45 ps on
release 1.0, -29 ps on 812 endpoints on the seventeenth run): `stall`
into the tiles' clock-gate enables by up to 15.6 ps, `stall` and `rst_n`
into the port column and the spine's gate enables by up to 2.6 ps, and
one path from a tile into `pk_mask` by 1.8 ps.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 vector operation per cycle, sustained | 1.000 | bench `workload`, tile ECO's and top ECO's `signoff`, eighteenth run ([runs/top_route_eighteenth.rst](runs/top_route_eighteenth.rst)) |
| Bench | every run passes | 10 of 10 runs pass (15,969 cycles) | `make bench` at `2869178` |
| Mutants caught | 26 of 30, 14 of 20 in control | tile 30 of 30 and 18 of 20, top 28 of 30 and 20 of 20 | `signoff --only mutants` at `2869178` ([doc/verification.rst](doc/verification.rst)) |
| Coverage | 90% of lines and branches | 100%, 100% | tile ECO's `signoff`, eighteenth run |
| Clock, tile | 1.176 ns at SS, 35 ps uncertainty, 5% OCV | setup +1.4 ps at SS, +77.0 at TT, +121.6 at FF; hold +8.3 ps at FF; after the leakage-recovery ECO setup +1.65 ps at SS, hold +8.3 ps | tile `signoff`, eighteenth run (`make signoff` at `92d73df`, the same figures as at `6bceb0f`) ([runs/top_route_eighteenth.rst](runs/top_route_eighteenth.rst)) |
| Clock, top | the same | closed top: setup +1.5 ps at SS, +110.0 at TT, +162.1 at FF; hold +23.0 ps at SS, +19.7 at TT, +12.0 at FF; leakage-recovery ECO: setup +0.8 ps at SS, +110.7 at TT, +160.1 at FF, hold +12.0 ps at FF; flat across both levels -16 ps at SS in the functional mode on 108 endpoints (TNS -0.31 ns; `stall` into the tiles' clock-gate enables and the port column, and 1.8 ps from a tile into `pk_mask`), met at TT (+98 ps) and FF (+142 ps) and in shift | top `signoff` and `make signoff-checks`, eighteenth run: `make signoff` at `92d73df` ([runs/top_route_eighteenth.rst](runs/top_route_eighteenth.rst)) |
| Tile size | about 22,000 cells (plan's estimate) | 15,509 synthesized at 16 register-file entries, 15,052 standard cells after the ECO | `make cell-counts` ([runs/cell_counts.txt](runs/cell_counts.txt)), `flow/vt_report.py` on the signed-off tile |
| Spine size | about 14,000 cells (plan's estimate) | 7,915 synthesized, port column included | `make cell-counts` |
| Tile utilization | 62% | 62.73% | tile `signoff`, eighteenth run |
| Tile outline | at most 3,820 um2 | 41.256 x 82.62 um, 3,408.6 um2 | tile `signoff` |
| Top outline | at most 76,000 um2 | 360.774 x 187.92 um, 67,797 um2 | top `signoff`, eighteenth run |
| Channels | at most 10 um | 2.16 um between tiles, 4.32 um east of the port column, 5.40 um at the repeater bay (the widest) | `make check-floorplan-placed` on both levels as the eighteenth run placed them |
| Layers | tile M1 to M5, top M1 to M7, M8 and M9 for supplies | tile routed within M2 to M5, top within M2 to M7 | tile and top `signoff` |
| Routing | no router marker, DRC or LVS error | tile 0 markers, DRC and LVS clean; top 0 markers after 9 passes and after both ECO rounds, DRC and LVS clean | tile and top `signoff`, eighteenth run |
| Global route | no overflow | tile 0; top 0 | `make route-tile`, `make route-top` in the eighteenth run's `make signoff` |
| Scan | full scan, chains by location | tile 4 chains of 342 flip-flops; top 32 chains of 34 to 48 of its own flip-flops, each through its tiles; the shift simulation passes on both levels' final netlists (top: 32 chains, 23,410 flip-flops) | `checks/scan_shift` in `make signoff-checks`, eighteenth run; `make check-floorplan-placed` |
| Vt mix after the recovery ECO | SLVT at most 25%, RVT at least 35% | tile 1.6% SLVT and 86.4% RVT of cells (12.9% and 69.8% before the ECO); top 4.6% and 54.3% (21.9% and 35.9% before) | `make vt-shares` in `make signoff-checks`, eighteenth run, [doc/leakage.rst](doc/leakage.rst) |
| IR drop | 1% in the tile, 2% at the top | tile 0.14% (0.13% after the ECO); top 1.08% on VDD and 1.22% on VSS | tile and top `signoff`, eighteenth run |
| Power | reported at the signed-off period | tile 5.73 mW on the workload at TT, 5.57 mW after the leakage-recovery ECO; top 106.0 mW on the workload at TT, the sixteen tiles 89.1 mW of it (the closed top) | tile and top `signoff`, eighteenth run, [doc/leakage.rst](doc/leakage.rst) |

Every figure above comes from the runs recorded in `runs/` (table in
[runs/index.rst](runs/index.rst)) and names its run. Both levels' figures
come from the eighteenth run, one `make signoff SIGNOFF_RECORD=1` at
`92d73df` in a clean clone whose `build/` started empty, on the RTL of
commit `6bceb0f`, unchanged since. The commits after `92d73df` change
tests, documents and records only.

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
  unconstrained endpoints (`make flat-timing-selftest`), the flat-timing
  margins of the top's ECOs raise and set back the port delays and refuse
  three bad inputs (`make flat-margins-selftest`), and a pending row
  covers only the items it names (`make signoff-pending-selftest`).

Closed as well, on the eighteenth run (`make signoff` at `92d73df`, from
an empty `build/`, without a restart):
- both levels built: the tile as at `6bceb0f`, to the figure, and the top
  on the 16-entry tile with its two ECO rounds and its leakage-recovery
  ECO, routed with no marker;
- the tile's hand-off views with their setup and hold checks as tables
  over the input's transition, with the SDC's derates
  (`flow/view_checks.tcl`), which the top's flow, ECO and sign-off read;
- the closed top, SIGNOFF PASS (29 checks), and its leakage-recovery ECO,
  SIGNOFF PASS (30 checks, `frozen` among them); `make signoff-summary`
  reads OPEN: 10 parts passed and flat timing pending;
- the own checks on both levels' final netlists: scan shift through all
  32 chains, four-state, utilization and Vt shares pass, and flat timing
  is met in the shift mode at SS, TT and FF and in the functional mode at
  TT and FF, with all 23,410 registers clocked and no endpoint
  unconstrained.

Open, with every known miss in `signoff/pending`:
- flat timing across both levels misses functional setup at SS by 16 ps
  on 108 endpoints (TNS -0.31 ns): `stall` into the tiles' clock-gate
  enables (-15.6 ps at worst, 38 endpoints), `stall` and `rst_n` into the
  port column (-2.6 ps, 67) and `stall` into two of the spine's gate
  enables (-2.1 ps). Their budgets count there from a mean clock
  arrival 29 ps later than sign-off's (the tiles' registers, clocked 40 ps
  after the spine's, count too). `stall` reaches the tiles through the
  port column's inverter chain, whose cells the flow keeps at their own
  width, and the ECO could buffer none of its nets. The last endpoint is
  a path from a tile into `pk_mask` (-1.8 ps). Three mends went in
  (`7713315`, `9b01492`, `92d73df`; [runs/top_route_eighteenth.rst](runs/top_route_eighteenth.rst)).

Weaknesses that are known and not mended:
- the flat-timing margins of the top's ECO and its leakage-recovery ECO
  raise the output delays too, which flat timing does not need (a later
  mean clock arrival gives an output more time);
- with those margins the leakage-recovery ECO's own timing starts below
  zero, so its 5 ps setup floor (`LEAKAGE_SETUP_MARGIN`) falls to 0:
  sign-off of the leakage-recovery ECO reads +0.8 ps, where the closed top
  reads +1.5 ps;
- the tile's Liberty views tabulate clock-to-output over the load alone,
  from a clock port with no transition, so the top's own timing reads a
  path out of a tile about 10 ps faster than flat timing does
  ([doc/integration.rst](doc/integration.rst), Hand-off views).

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
| `make cts-top route-top final-top eco-top` | the same for the top; its global route also repairs slew, setup and hold on its own parasitics, and its ECO runs in two rounds, the first moving cells on failing paths off their detours, each repairing setup with the port delays 30 ps stricter and hold to 12 ps |
| `make leakage-tile`, `make leakage-top` | the leakage-recovery ECO of each level on its closed, routed database (threshold-voltage swaps by slack, `flow/leakage_eco.tcl`), into the `leakage` variant |
| `make views` | the hand-off views of both levels in `build/views/LEVEL`, from the leakage-recovery ECO databases: LEF, Liberty at slow, typical and fast (its setup and hold checks as tables over the input's transition, with the SDC's derates: `flow/view_checks.tcl`), netlist, SPEF, SDC of each mode, GDS |
| `make checks` | the project's own checks beside `signoff`: four-state simulation, scan shift, utilization, Vt shares, flat timing |
| `make flat-timing-selftest`, `make flat-margins-selftest`, `make signoff-pending-selftest` | flat timing's procedures on one gated scan flip-flop (unclocked with the stock libraries, timed with the copies), the flat-timing margins of the top's ECOs on the same netlist (`flow/flat_margins.tcl`: a port margin raised and set back, three bad inputs refused), and the pending rule on made-up logs; all three in CI |
| `make signoff` | every level from a clean checkout to GDS and views, ECOs included, `signoff run` on each closed level and on each leakage-recovery ECO (`signoff/vpu_tile_eco.toml`, `signoff/vpu_top_eco.toml`), the own checks on the ECO databases, and one summary in `build/signoff/summary.txt`; the levels' flows and the closed top's run on CPUs 0-7, the tile's runs, the own checks and then the top ECO's run beside them on CPUs 8-14 (hours; outside CI) |
| `make clock-report-top` | clock latency and skew across the top and the tiles |

`build/` holds every generated file and is never committed.

No stage sources `flow/vpu_top/mantissa_slew.tcl`, which gives the slowest
column mantissa segments a second repeater in the spine in the top's ECO:
no segment breaks the slew limit on the current layout. It ran in the
top's ECO, with `ECO_MANTISSA_SLEW` set, up to commit `0831bca`
([runs/top_route_fourteenth.rst](runs/top_route_fourteenth.rst)).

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
