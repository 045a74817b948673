Eighteenth run: the top's hold margin and flat-timing margins, ``make signoff`` from an empty build
====================================================================================================

The seventeenth run (``top_route_seventeenth.rst``) signed off both
levels, but its top was not one ``make signoff`` from an empty build at
one commit, its hold at FF (+9.8 ps) was 0.2 ps under the sixteenth
run's, and flat timing across both levels missed by 29 ps at SS on 812
endpoints, 11 of them on paths from the tiles into the spine whose cause
was not traced. This run reads the causes off the seventeenth run's
databases, mends them in the top's ECO and its leakage-recovery ECO
(``b4df9dc``, ``9b01492``, ``92d73df``), tries each mend on those
databases, and builds both levels with one ``make signoff
SIGNOFF_RECORD=1`` at ``92d73df`` in a clean clone whose ``build/``
started empty.

Causes, on the seventeenth run's databases
------------------------------------------

Each figure below is OpenSTA on the seventeenth run's sign-off databases
and views, with the sign-off command's libraries and the SDC of
``constraints/``.

Flat timing after the leakage-recovery ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing across both levels, every failing endpoint grouped by its
start and end, on the top's netlist and on the sign-off command's own
extraction of each of its two databases:

.. list-table:: Flat timing at SS, functional setup, seventeenth run
   :header-rows: 1

   * - Top database
     - Worst
     - Endpoints under 0
     - Worst groups
   * - closed (after the ECO)
     - -14.5 ps
     - 36
     - ``stall`` into the tiles' clock-gate enables (-14.5 ps), ``ld_valid``
       into ``i_ld_valid`` (-13.5 ps), one tile into ``pk_mask`` (-1.8 ps)
   * - leakage-recovery ECO
     - -28.8 ps
     - 812
     - ``stall`` into ``load_q`` (-28.8 ps, 352), ``rst_n`` into ``st_data``
       (-28.8 ps, 308), ``stall`` into ``st_data`` (-26.5 ps, 97), 11 from
       the tiles into ``pk_mask`` and ``loop_mask`` (-7.4 ps)

The second row is the figure of the seventeenth run's flat-timing check,
which reads the views' netlist and SPEF. So the swaps made the misses:
they spend slack down to the ECO's floor in the top's own timing, and
flat timing has less on two kinds of path.

- Paths from the input ports. The port budgets count from the mean clock
  arrival, which the top's own timing takes over its own registers
  (451 ps at SS) and flat timing over all 23,410, the tiles' included
  (480.1 ps). An input path has 29.1 ps less there.
- Paths out of the tiles. On the worst, lane 1's accumulator into the
  spine's ``loop_mask[7]``, the top's own timing reads +3.0 ps and flat
  timing -7.4 ps::

      view: 309.7 ^ g_lane[1].u_tile/clk (vpu_tile)
            794.3 1104.0 ^ g_lane[1].u_tile/loop_mask[7] (vpu_tile)
              8.8 1112.8 ^ place8634/A (BUFx3_ASAP7_75t_R)
      flat:  90.2 1107.2 ^ g_lane[1].u_tile/output117/Y (BUFx2_ASAP7_75t_R)
             14.6 1121.8 ^ place8634/A (BUFx3_ASAP7_75t_R)

  The view puts the pin 3.2 ps before flat timing puts the driver inside
  the tile, and its wire reads 5.8 ps shorter; with the slower slew at
  ``place8634`` that is 10.4 ps. The view's clock-to-output arcs are tables
  over the load alone, written with no transition at the clock port. In
  the tile's own timing (no derate, 14.5 fF at the pin) the same path
  takes 7.7 ps longer with 27.6 ps of slew at the clock port, about what
  the top's tree brings there, than with none.

Hold at FF
~~~~~~~~~~

The worst hold endpoint of the closed top at FF, ``stored_exp[6]`` of the
first exponent entry from ``m1_cfg`` on its scan input, read +9.8 ps,
where the ECO had repaired to 10 ps on the first round's wires. On that
database 2 endpoints lay under 10 ps at FF, 26 under 11 ps and 86 under
12 ps.

Mends
-----

- ``b4df9dc``: the top's ECO repairs hold to 12 ps
  (``ECO_TOP_HOLD_MARGIN``); the tile keeps 10 ps.
- ``9b01492``: the top's leakage-recovery ECO times its functional-mode
  swaps with each max port delay 30 ps more (``LEAKAGE_TOP_PORT_MARGIN``)
  and the tiles' arcs derated late by 1.066 in place of 1.05
  (``LEAKAGE_TOP_BLOCK_DERATE``), through ``flow/flat_margins.tcl``;
  sign-off, the shift mode and the written SDC keep the SDC as it stands.
- ``92d73df``: both rounds of the top's ECO repair setup with the same
  30 ps on every max port delay (``ECO_TOP_PORT_MARGIN``), and set the
  SDC's delays back before the SDC is written.
- ``c9fd005``: ``make flat-margins-selftest`` (in CI) checks the margin,
  its undoing and three bad inputs on a small netlist.

Both margins raise the output delays too. Flat timing needs no margin
there: a later mean clock arrival gives an output more time, not less.
Those paths lose swaps and repair that they need not lose; this was seen
after the run below had started, and is left for the next layout.

Trials on the seventeenth run's databases
-----------------------------------------

Each in a clone whose ``build/`` held copies of the seventeenth run's top
backend and views, on CPUs 8-14 (seven threads), with ``make
leakage-top``, ``make eco-top`` and then OpenSTA's flat timing on the
result, as above.

.. list-table:: Trials, flat timing at SS on the leakage-recovery ECO's netlist and SPEF
   :header-rows: 1

   * - Trial
     - Leakage at TT, SLVT, RVT
     - Flat worst, endpoints under 0
     - Worst groups
   * - the seventeenth run (``716e7c8``)
     - 28.37 uW, 4.8%, 57.3%
     - -28.8 ps, 812
     - the port column from ``stall`` and ``rst_n``
   * - leakage ECO with the margins (``9b01492``), on the seventeenth run's ECO
     - 28.96 uW, 4.7%, 53.5%
     - -13.8 ps, 85
     - ``stall`` into the tiles' clock-gate enables (-13.8 ps), ``ld_valid``
       (-13.5 ps), the port column (-2.0 ps)
   * - and the ECO with the port margin (``92d73df``), from the routed top
     - 28.87 uW, 4.6%, 54.3%
     - -15.6 ps, 108
     - ``stall`` into the tiles' clock-gate enables (-15.6 ps), the port
       column (-2.6 ps)

With the port margin the ECO mended ``ld_valid`` and the spine's gate
enables, but not ``stall`` into the tiles: that path runs through the port
column's stall tree to the tiles' pins, whose cells the flow keeps at their
own width, and the resizer could buffer none of its drivers (RSZ-0075,
``makeBufferedNet failed for driver column_stall_tiles_7/Y``). In the
stricter timing of the margins the closed top read -28.5 ps at SS on 5
endpoints (-27.2 ps on 7 on the seventeenth run's ECO), all of them
``stall`` into a tile's ``stall`` pin, where flat timing reads the same
paths at -15.6 ps at worst: the view's setup check at the pin, like its
arcs, counts the tile's clock from a port with no transition.

``make signoff`` from an empty build
------------------------------------

A clean clone at ``92d73df``, ``build/`` a link to a new, empty folder
under ``/var/cache``, ``make signoff SIGNOFF_RECORD=1`` from 09:58 UTC to
13:22 UTC without a restart. The levels' flows and the closed top's
sign-off ran on CPUs 0-7 (eight threads), the tile's sign-off runs, the own
checks and the top ECO's sign-off on CPUs 8-14, as ``flow/signoff.mk`` sets
them. The second trial above shared CPUs 8-14 with it until 11:37 UTC,
and a CI run from 11:38 to 11:53.

Tile
~~~~

The tile came out as the fifteenth run's, to the figure: both runs
``SIGNOFF PASS`` (27 and 28 checks), setup +1.409 ps at SS (+1.651 ps after
its leakage-recovery ECO), hold +8.3 ps at FF, IR drop 0.14%, 62.73%
utilization, 5.73 mW at TT on the workload. Synthesis to views took
42 minutes.

Top
~~~

- Synthesis to views in 128 minutes. Placement, tree and global route as
  the seventeenth run's, to the figure (the same placement report; 0
  overflow). Detailed route, 45 minutes: 0 markers after 9 passes
  (9,530, 3,043, 3,079, 398, 118, 6, 5, 5, 0).
- ECO, first round, its repair in the stricter timing of the port
  margin: from -57.8 ps (lane 1's ``pk_shift[3]``) to -35.0 ps (a spine
  entry gate's enable), 88 cells resized, 3 buffers; 44 slew violations and
  60 buffers by ``repair_design``, three drivers upsized on the routed
  slew, none left; 258 hold buffers to 12.0 ps at FF; two chained cells
  moved off their detour, 206.4 um of nets shorter; 4,591, 584, 393, 8, 5,
  4, 4, 0 markers.
- ECO, second round: from -28.5 ps (``stall`` into lane 8's ``stall`` pin)
  to the same, 14 cells resized, 4 buffers by ``repair_design``, 11 hold
  buffers; 450, 42, 30, 3, 3, 0 markers. The two rounds took 54 minutes.
- Leakage-recovery ECO, in its stricter timing: the closed top at SS
  -28.48 ps on 5 endpoints, no slew or capacitance violation; 3,246 cells
  swapped, leakage of the top's own cells at TT 54.63 to 28.87 uW (400.59
  to 244.16 uW at SS), SLVT 21.9% to 4.6% and RVT 35.9% to 54.3% of cells;
  -27.76 ps at SS, hold +12.02 ps at FF.
- Views: the top's Liberty views hold 2,396 checks of 599 pins as tables,
  the derates adding up to 66.6 ps to a setup check at SS.

The trial of ``92d73df`` above gave these figures to the last digit, with
seven threads where this run had eight.

Sign-off of the closed top (``signoff/vpu_top.toml``)::

    SIGNOFF PASS vpu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +1.5 ps at SS (``stall`` into lane 8's ``stall`` pin), +110.0 ps at
TT, +162.1 ps at FF; hold +23.0, +19.7 and +12.0 ps; the worst slew
0.302 ns (``scan_out_16_buffer/A``); IR drop 1.08% on VDD and 1.22% on
VSS; clock arrival at the top's registers a mean 451 ps at SS, skew
79.5 ps, port skew 40.9 ps; 106.0 mW at TT on the workload, 89.1 mW of it
in the tiles; 550.3 mm of wire, 236.4 mm of it on M6; cell area
2,135.0 um2. ``record`` wrote these figures to ``runs/signoff.csv``.

The worst path, with the tile's setup check at its ``stall`` pin from the
view's table::

     2    5.0406    0.0234    0.0301    1.3068 ^ column_stall_tiles_7/Y (INVx8_ASAP7_75t_SL)
                    0.0236    0.0010    1.3078 ^ g_lane[8].u_tile/stall (vpu_tile)
     ...
                             -0.0873    1.3093   library setup time
                                        0.0015   slack (MET)

Sign-off of its leakage-recovery ECO (``signoff/vpu_top_eco.toml``)::

    PASS  frozen       20 of 20 items passed, 82 s
    SIGNOFF PASS vpu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +0.8 ps at SS (``pk_mask[25]`` into lane 9's ``pk_shift[4]``),
+110.7 ps at TT, +160.1 ps at FF; hold +22.9, +19.7 and +12.0 ps; the
worst slew 0.311 ns (``place6519/Y``); IR drop as the closed top's;
105.7 mW at TT on the workload.

``make signoff-summary``::

    vpu_tile flow          PASS     synth-tile to views-tile in 42 min
    vpu_tile signoff       PASS     PASS: 27 passed
    vpu_tile_eco signoff   PASS     PASS: 28 passed
    vpu_top flow           PASS     synth-top to views-top in 128 min
    vpu_top signoff        PASS     PASS: 29 passed
    vpu_top_eco signoff    PASS     PASS: 30 passed
    four-state             PASS     four_state: PASS netlist
    scan-shift             PASS     scan_shift: PASS top, 32 chains, 23410 flip-flops
    utilization            PASS     utilization: PASS 62.73%
    vt-shares              PASS     vt_shares: PASS
    flat-timing            pending  flat_timing: FAIL flat-timing/func/slow/setup -0.016 ns (TNS -0.312 ns)

    OPEN, not signed off: 10 passed, 1 pending, 0 failed

The own checks (``make signoff-checks``, CPUs 8-14):

- flat timing::

      flat_timing slow func: setup WNS -0.016 ns TNS -0.312 ns, hold WNS 0.026 ns TNS 0.000 ns, 23410 of 23410 registers clocked, 0 unconstrained endpoints
      flat_timing slow shift: setup WNS 5.438 ns TNS 0.000 ns, hold WNS 0.026 ns ...
      flat_timing typical func: setup WNS 0.098 ns ... hold WNS 0.015 ns
      flat_timing fast func: setup WNS 0.142 ns ... hold WNS 0.008 ns

  The 108 failing endpoints at SS, grouped by start and end (OpenSTA on
  both levels' views): ``stall`` into the tiles' clock-gate enables
  (-15.6 ps at lane tiles' ``u_cmul.u_pair_gate``, 38 endpoints),
  ``stall`` into ``load_q`` (-2.6 ps, 33) and ``st_data`` (-2.4 ps, 27),
  ``rst_n`` into ``st_data`` (-2.1 ps, 7), ``stall`` into two of the
  spine's gate enables (-2.1 ps), and a tile's ``n1_re`` into ``pk_mask``
  (-1.8 ps). Flat timing's mean clock arrival is 480.3 ps at SS. The row
  of ``signoff/pending`` names the key, and the check reads pending.
- scan shift (32 chains, 23,410 flip-flops), four-state, utilization
  (62.73%) and Vt shares pass.

``make check-floorplan-placed`` on both placed levels afterwards: the
targets held (widest channel 5.40 um, 512 repeaters in the bay, 32 chains
of 34 to 48 of the top's flops).

The figures against release 1.0
-------------------------------

.. list-table:: Figures at SS, release 1.0, the sixteenth and seventeenth runs and this one
   :header-rows: 1

   * - Figure
     - Release 1.0 (``86def55``)
     - Sixteenth run (``d2e7b58``)
     - Seventeenth run (``716e7c8``)
     - Eighteenth run (``92d73df``)
   * - top, closed, setup
     - +8.0 ps
     - -3.1 ps
     - +2.8 ps
     - +1.5 ps
   * - top, leakage-recovery ECO, setup
     - +5.2 ps
     - -2.8 ps
     - +3.0 ps
     - +0.8 ps
   * - flat timing, functional setup
     - -45 ps (TNS -10.04 ns)
     - -63 ps (TNS -24.41 ns)
     - -29 ps (TNS -9.58 ns)
     - -16 ps (TNS -0.31 ns)
   * - slew over 0.32 ns
     - 78 pins
     - 1 pin
     - none
     - none (0.311 ns at worst)
   * - hold at FF, closed top
     - +9.6 ps
     - +10.0 ps
     - +9.8 ps
     - +12.0 ps
   * - IR drop, VSS
     - 1.20%
     - 1.22%
     - 1.22%
     - 1.22%
   * - the top's own cells after the leakage ECO: leakage at TT, SLVT, RVT
     - 36.43 uW, 11.4%, 48.9%
     - 31.98 uW, 5.6%, 51.4%
     - 28.37 uW, 4.8%, 57.3%
     - 28.87 uW, 4.6%, 54.3%

Setup is met at SS in both databases, with less slack than on release 1.0:
the leakage-recovery ECO's own floor is zero here (its stricter timing
starts below zero), where it was the closed top's +2.8 ps on the
seventeenth run. IR drop on VSS is the sixteenth run's and 0.02 points
over release 1.0's; the ECOs change no supply wire. Leakage is 0.5 uW
over the seventeenth run's and the RVT share 3 points under it, as the
swaps now leave alone the paths that flat timing reads short.

Flat timing: three mends
------------------------

- ``7713315`` (seventeenth run): the tile's views carry their checks as
  tables with the SDC's derates. No path from the spine into the tiles has
  failed since (-62.6 ps on the sixteenth run).
- ``9b01492``: the leakage-recovery ECO keeps the margins. On the
  seventeenth run's databases flat timing went from -28.8 ps on 812
  endpoints to -13.8 ps on 85.
- ``92d73df``: the ECO repairs with the port margin. ``ld_valid`` and the
  spine's gate enables were mended; ``stall`` into the tiles, whose cells
  the ECO can't buffer, was not: -16 ps on 108 endpoints here.

What stays is ``stall`` into the tiles' clock-gate enables. Sign-off reads
these paths at +1.5 ps at the tiles' pins; flat timing takes 29 ps off for
its later mean clock arrival and gives back about 12 ps inside the tiles.
Part of those 12 ps is the view's check, which counts the tile's clock
from a port with no transition; the rest was not split up. The path is the port column's inverter chain (``column_stall_0``
to ``column_stall_4`` and ``column_stall_tiles_N``, SLVT ``INVx13`` and
``INVx8``), which the flow keeps at its own width.

Not run
-------

- The margins on the input delays alone: that the outputs take them too
  was seen only after this run had started.
- A repair of ``stall``'s path into the tiles: the port column's chain
  would need cells of its own sizing, which no stage of the flow gives it.
- Views whose clock-to-output arcs and checks count the top's clock
  transition at the tiles' pins.
