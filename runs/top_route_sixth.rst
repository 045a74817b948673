Top, sixth run: M6 whole over the tiles
=======================================

The fifth run's global routes overflowed over the first tile pair, where
the global router gave M6 three tracks a gcell over the tiles although the
tile's LEF has nothing on M6 (``top_route_fifth.rst``). This record reads
why, and follows the sixth run inside ``make signoff`` at commit
``5d6f00e``, on the fifth run's tree (the tree stage's inputs did not
change).

Why the router halved M6
------------------------

OpenROAD's global router (``GlobalRouter::findTransitionLayers`` and
``adjustTransitionLayers``, read in its source) takes as a transition
layer every layer whose default via is wider than 0.8 of its track pitch,
and halves that layer's capacity over every gcell that a macro's
obstruction covers on the layer below; its comment gives the reason: fewer
wires where a wide via is needed, so that the detailed router has room to
repair near it. Here that is M6 above the tile's M5 obstruction, which
covers the whole tile. Over the tile rows the top drops no via to M5 at
all, since the tile's pins lie along its spine edge only, and the
detailed router sees every M6 track there.

Probes on the fifth run's tree, each loading its database and routing one
net (two threads on CPUs 8-9, a few minutes each), read the router's
resource table:

.. list-table::
   :header-rows: 1

   * - Database
     - M5 original
     - M6 original
   * - as built (fifth record)
     - 426,463
     - 1,103,033
   * - tiles removed (fifth record)
     -
     - 2,023,315
   * - the tile master's M5 box destroyed by ``odb::dbBox_destroy``
     - 426,463
     - 1,103,033
   * - tiles swapped to a master without the M5 obstruction, the same
       rectangle added as a top obstruction (``flow/vpu_top/tile_obstructions.tcl``)
     - 431,665
     - 2,023,315

``dbBox_destroy`` leaves a master's obstruction in place (the box was
still listed after it). ``swapMaster`` to a master read from a LEF alone
stopped the session with signal 11; with a Liberty for that master in
both corners it swapped. The top's own obstruction blocks M5 over the
tiles as the tile's does, a little less widened (431,665 against
426,463), and M6 keeps its whole count.

The route stage now does that for global route only: ``route_layers.tcl``
writes the route master's LEF and Liberty from the tile's hand-off views
(the LEF without its M5 obstruction, the master renamed), swaps the 16
tiles to it and adds their M5 rectangles as the top's obstructions;
``route_post.tcl`` swaps them back, removes the obstructions and the route
master's library before the database that the detailed router reads is
written. A probe of the pair on the tree (routing one net, writing the
database and reading it in a new session) left 0 obstructions, no
``vpu_tile_grt`` master and 16 tiles on ``vpu_tile``. The top's ECO does
the same around its incremental global route. The west-end cut of the
spine's M2 and M4 is gone; the mantissa wires keep the M6-M7 range.

Global route and its repair
---------------------------

``make signoff`` at commit ``66226f5`` took the route stage from the
fifth run's tree on CPUs 0-7 (eight threads). Global route ended without
overflow after three rounds, in 89 s (the fifth run's took 77 minutes for
131,173)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              318844        121834           38.21%             0 /  0 /  0
    M4              386439        158923           41.12%             0 /  0 /  0
    M6             1569571        359704           22.92%             0 /  0 /  0
    M7             1367417         52547            3.84%             0 /  0 /  0
    Total          4404561        821099           18.64%             0 /  0 /  0

The stage's repair on global route's parasitics then repaired setup and
hold in one call, with ``scan_en`` free as the flow's SDC leaves it, and
spent 200 rounds on the scan-enable tree without gain: worst -202 ps at
the port column's clock-gate ``SE`` pins, 1,412 endpoints, at the
functional period, which sign-off does not time (its functional mode
holds ``scan_en`` low, its shift mode runs at 10 ns). We stopped that
run; commit ``5d6f00e`` repairs setup there with ``scan_en`` held low and
hold with it free, as the tree stage and the ECO already did, and
``make signoff`` started again. The stage then took 8 minutes 21 s: setup
from -40.1 ps on 61 endpoints to -28.1 ps on 41 (the port column's load
clock-gate enables and lane 1's ``stall``), and 121 hold buffers for 118
endpoints.

Detailed route
--------------

The detailed router ended with 0 violations after 71 minutes (5,918
after the first pass, then 1,168, 989, 70, 5, 5 and 0); the second route
had started from 10,486. The wires by layer (um)::

    M2 68,407   M3 33,884   M4 92,450   M5 42,120   M6 205,430   M7 30,160

ECO
---

The top's ECO (``flow/vpu_top/eco_repair.tcl``) read the final stage's
SPEF: 11 slew repairs (13 buffers), setup with ``scan_en`` held low from
-56.4 to -53.3 ps on 45 endpoints in the repair's own view (the load
clock-gate enables), and 22
hold buffers for 22 endpoints, to +10.0 ps. All 35 new cells were
legalised (largest move 4.3 um); the trial on the second route had found
no room for 736 hold buffers beside the port column. 96 nets were routed
again.

The ECO's final stage then wrote the GDS, the views were written, and
``make signoff`` ran the top's whole ``signoff`` run beside the project's
own checks. The top's flow took 136 minutes from synthesis (every stage
before the route was reused from the cache), and ``make signoff`` ended
for the first time, at 02:49 with its summary (``build/signoff/summary.txt``)::

    Part               Result   Detail
    vpu_tile flow      PASS     synth-tile to views-tile in 0 min
    vpu_tile signoff   PASS     PASS: 27 passed
    vpu_top flow       PASS     synth-top to views-top in 136 min
    vpu_top signoff    FAIL     FAIL: failed 3 (structure, ir, clocks); open 3 (slack, electrical, record); 24 passed
    four-state         PASS     four_state: PASS netlist
    scan-shift         PASS     scan_shift: PASS top, 32 chains, 27564 flip-flops
    utilization        PASS     utilization: PASS 62.76%
    vt-shares          PASS     vt_shares: PASS
    flat-timing        pending  flat_timing: PASS fast shift

The flat-timing row shows its log's last line, a passing one; the summary
now shows a failing check's first ``FAIL`` line instead
(``flow/signoff.mk``).

The top's sign-off run
----------------------

``structure``, ``ir`` and ``clocks`` failed only because their pending
rows had nothing left to excuse: the dangling placement buffers are gone,
the spine's VSS rails reach the grid (IR passes with the bumps as
sources: worst drop 13.8 mV or 1.97% on VDD against the limit of 2%, and
12.6 mV on VSS),
and the port skew is within its limit. Those rows are removed.
DRC and LVS pass (DRC took 44 minutes of the run). What stays open:

- ``slack``: setup at SS in the functional mode -54.4 ps, 90 of 4,861
  endpoints, 2.28 ns in all; TT +37.1 ps and FF +86.6 ps. The worst paths
  run from ``rst_n`` and ``stall``, which enter at the east edge with 640 ps
  of the period taken outside, across the whole spine (about 390 um) to the
  port column's clock-gate enables (``u_gate_store``, ``u_gate_load``),
  whose clock comes earlier than the registers' (the gates sit at the roots
  of their branches; their mean arrival at SS is 34 ps before the top
  registers'). Timed on the routed database before the ECO with its SPEF,
  that path spent 46 and 59 ps in two wires along the spine, and the ECO's
  ``repair_timing`` logged ``RSZ-0075 makeBufferedNet failed`` for each of
  its drivers. Hold is met at every corner: +28.6 ps at SS, +18.8 at TT,
  +9.8 at FF (shift mode +28.6, +18.8, +9.8).
- ``electrical``: 350 pins over the 0.32 ns slew limit at SS (334 at TT,
  321 at FF); 348 are the far ends of mantissa wires, worst 1.10 ns at the
  column's ``st_data[497]`` register (``mantissa_store_200_net``, 352 um
  from its BUFx12f). Read from the final DEF, the 348 violating wires have
  on average 90 um on M2 to M5 and 239 um on M6 and M7, the 676 others
  32 um and 120 um. That wire ran its last 180 um along the spine on M2
  and M4, not over its row. But a wire of 366 um almost all on M6
  (``mantissa_store_206_net``) still reaches 0.75 ns: by distance, every
  violating wire is over 150 um, 47 of them with BUFx6f drivers (150 to
  250 um) and 301 with BUFx12f (250 to 400 um). Keeping the wires on M6 is
  not enough; the wires longer than about 200 um need a repeater.
- ``record``: no whole run has passed.

With those three rows removed and the other two rewritten, ``signoff run
--only structure,clocks,ir,slack,electrical`` on the same files (CPUs
8-14) gave ``PASS`` for ``structure``, ``ir`` and ``clocks`` and ``OPEN``
for ``slack`` and ``electrical``, each miss under its pending row.

The project's flat timing across both levels: func setup -124 ps at SS,
-8 ps at TT, +51 ps at FF (the same ``rst_n`` paths; flat timing counts the
port budgets from the mean arrival of every register, the tiles' too, which
stand 45 to 68 ps after the top's); hold +23, +12 and +4 ps, shift hold
+30, +14 and +3 ps. The second route had -805 ps and -85 ps.

Clock arrival across both levels (``make clock-report-top
FLOW_VARIANT=eco``, on the ECO's final database): the eight taps at 287 to
310 ps at SS, the top's registers 413 to 448 ps (mean 430), the tiles'
475 to 498 ps at the insertion taken from their view (188 ps), skew across
both levels 85 ps at SS and 56 ps at FF; the second route had 247 and
191 ps. The figures are in the specification's clocking section.

The routed top's M6 and M7 (``vpu_top_route.png``, drawn by
``flow/gds_image.py`` with ``layers=60,70`` from the ECO's GDS): the
mantissa wires leave the port column on M6 over the rows and drop on M7
at their tile pairs, as the plan has it, while a share of them runs along
the spine.

Resistance-aware layer assignment, at global route
--------------------------------------------------

The worst setup path's 110 um wire from ``place4435`` to ``rebuffer8246``
ran entirely on M2 in the final DEF, and took 59 ps with 181 ps of slew;
the next wire before it, 129 um, was on M6. Two global routes of the
sixth run's tree ran with the route stage's own settings and repair (four
threads each, CPUs 0-3 and 4-7), timed in the same session on global
route's parasitics with ``scan_en`` held low, one as committed and one
with ``ENABLE_RESISTANCE_AWARE=1`` (``global_route -resistance_aware``):

.. list-table::
   :header-rows: 1

   * - Layer assignment
     - global route
     - demand
     - setup endpoints before repair
     - hold buffers
     - functional setup after repair
     - slew misses
   * - as committed
     - 83 s, overflow 0
     - 821,099
     - 61
     - 121
     - -37.9 ps (TNS -896 ps), the store clock-gate enables
     - 206
   * - resistance-aware
     - 372 s, overflow 0
     - 802,449
     - 24
     - 15
     - -0.00 ps, worst endpoint lane 0's ``pk_shift[3]`` at +0.37 ps
     - 129

Both are estimates on global route's parasitics, not on extracted wires
(the committed route's -37.9 ps came out at -54.4 ps after the detailed
router and the ECO). The route stage and the top's ECO now take the
resistance-aware layer assignment (``flow/backend.mk``,
``flow/vpu_top/eco_repair.tcl``). The slew misses stay: they are the long
mantissa wires.

Repeater bay, a trial at global route
-------------------------------------

A trial on a copy of the flow, not in this commit: a 5.4 um channel
between tile columns 3 and 4 (x = 201.15 to 206.55 um) in place of the
2.16 um one, the die 3.24 um wider (399.438 x 187.92 um, +0.8%), a region
over the channel, and in ``mantissa_drivers.tcl`` one BUFx12f in that
region for each of the 512 mantissa wires to a tile pin east of it
(lanes 4 to 7 and 12 to 15). It takes over the wire's far end, so each
wire becomes two dont_touch wires of about 200 um at most, and both are
typed for the M6-M7 range like the others (1,536 wires). The wires cross
the channel at their own row's height, so the repeaters need no detour to
the spine. Detailed placement first failed on one repair buffer
(``DPL-0036``, ``wire4080`` over tile 11, 29 um from the nearest row), and
passed with ``-max_displacement {500 400}``.

From placement (seven threads, CPUs 8-14) through the tree and a global
route with the route stage's settings, its repair and the resistance-aware
layer assignment, timed on global route's parasitics with ``scan_en`` held
low:

.. list-table::
   :header-rows: 1

   * - Flow
     - overflow
     - functional setup after repair
     - slew misses
     - worst mantissa slew
   * - sixth run's tree, as committed at ``5d6f00e``
     - 0
     - -37.9 ps
     - 206
     -
   * - sixth run's tree, resistance-aware
     - 0
     - -0.00 ps
     - 129
     -
   * - repeater bay, resistance-aware
     - 0
     - +0.83 ps
     - 0 (worst ``place3263/A``, 314.7 ps)
     - 198 ps, at a repeater's input

At placement the trial's sign-off view had 0.000 ns of setup with ideal
clocks, and global route took 7 minutes 11 s. These are estimates: on the
committed flow, global route's parasitics gave 206 slew misses where the
extracted route gave 350, and the worst far end came out at 1.10 ns.
The change is kept out of this commit because a whole run of the
committed flow was going on meanwhile, whose stages read these files.

Next
----

- The repeater bay above, into the flow, the floorplan check and the
  specification's floorplan, then through the detailed router and
  sign-off: the estimate leaves the far ends about 120 ps below the limit,
  against 206 misses on the committed flow's estimate.
- The route, ECO and sign-off again with the resistance-aware layer
  assignment. If the port column's clock-gate enables still miss, the
  gates can be clocked later by the ECO (``ECO_TOP_LATE_GATES``). Read on
  the ECO's database: the 520 registers behind the load gates have
  +66.7 ps of setup and +0.8 ps of hold into them, +188.6 ps of setup
  out; the 520 behind the store gates +51.6 ps and +10.9 ps into them,
  +302.2 ps out.
