Seventeenth run: derated tile views and a finer column tree, ``make signoff`` from an empty build
=================================================================================================

The sixteenth run's top (``d2e7b58``, ``top_route_sixteenth.rst``) missed
setup at SS by 3.1 ps in sign-off, and flat timing across both levels by
63 ps, where release 1.0 had met setup at the top (+8.0 ps) and missed
flat timing by 45 ps. This run reads the causes off the sixteenth run's
databases, mends them in the flow (``7713315``, ``b18b537``, ``8ca00b6``,
``9dd8631``), and builds both levels again with ``make signoff
SIGNOFF_RECORD=1`` in a clean clone whose ``build/`` started empty.

Causes, on the sixteenth run's databases
----------------------------------------

Paths into the tiles
~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` writes the same Liberty with and without
``set_timing_derate``: a model of the sixteenth run's routed tile written
both ways in OpenSTA differed in no byte. Its checks are scalars, taken
with no transition at the pin. On the worst flat path, ``pk_mask[31]`` in
the spine into lane 7's ``n3_shift[2]``, the top's last cell is a
``BUFx3`` driving 41.9 fF at 232 ps of slew, and flat timing then gives the
tile's first buffer (a hold buffer) 131 ps, where the scalar check assumes
a buffer at no slew::

     6   41.87  231.56  119.04 1391.59 ^ place6417/Y (BUFx3_ASAP7_75t_R)
     1    2.93   34.77  131.40 1523.00 ^ g_lane[7].u_tile/hold2177/Y (BUFx2_ASAP7_75t_R)
     ...
                                -62.64   slack (VIOLATED)

The top's own timing read the same path as met. Of the 1,262 endpoints that
flat timing failed at SS (OpenSTA on both levels' views of the sixteenth
run, every failing endpoint grouped by its start and end), 80 were such
paths from the spine into the tiles (``pk_mask`` into ``n3_shift``,
-62.6 ps, 55 endpoints; ``lag_base_q`` into ``loop_opd_shift``, -57.6 ps,
17), and 15 ran from the tiles into the spine (-10.2 ps at worst).

The stall paths into the port column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's five failing paths all ran from ``stall`` through its chain, a
group ``BUFx24``, the band inverter that gives the complement, the store
enable's band copy and a buffer to the store registers' D gates::

    12   68.9998    0.0547    0.0705    1.3934 ^ stall_column_group_0/Y (BUFx24_ASAP7_75t_SL)
    57   44.2413    0.0565    0.0404    1.4337 v stall_column_inverted_0_6/Y (CKINVDCx16_ASAP7_75t_SL)
     2    2.5221    0.0457    0.0608    1.4945 ^ _11233__band_6_1/Y (NAND2x2_ASAP7_75t_SL)

The same ``NAND2x2`` took 26.8 ps on the ``rst_n`` path, behind a band
buffer with 14 loads and 24 ps of slew. Since ``0400753`` the port
registers stand at their pins' heights, and the bands are equal in height,
so a band's share of the registers follows the pins: the 32 band
inverters of ``stall``'s complement drove 1 to 66 loads each (28 ``AO21``
D gates, 27 ``AND3`` and two enable copies on the worst).

The other 1,167 endpoints that flat timing failed start at an input
port: ``stall`` (-34.9 ps into ``load_q``, -32.0 ps into ``st_data``,
-32.2 ps into the tiles' clock-gate enables, -23.4 ps into the spine's),
``rst_n`` (-31.1 ps), ``ld_valid`` and ``scan_in``. Their budgets count
from the mean clock arrival, which sign-off takes over the top's own
registers (the tiles are macros there) and flat timing over all 23,410,
the tiles' included, which come ``TILE_CLOCK_LATE`` (40 ps) after the
spine's: 476.8 ps at SS in flat timing, against sign-off's 445 ps.

The slew pin
~~~~~~~~~~~~

On the flow's own extraction ``place6482/Y`` reads 326.8 ps on the first
round's wires (the second round's input) and 326.9 ps on the second's, as
in sign-off. In a session on the second round's input, as the ECO sets it
up, the timer lists the pin over its limit, and ``repair_design`` finds
two other slew violations without it, and seven others with a 5% slew
margin: the resizer weighs each net on its own estimate of the wire.

Mends
-----

- ``7713315``, ``b18b537``: ``flow/views.tcl`` rewrites each corner's
  Liberty view with its checks as tables over the input's transition, 5 to
  320 ps, from the level's own timer with and without the SDC's derates
  (``flow/view_checks.tcl``). The top's flow, its ECO, its sign-off and
  its views all read these views. On the sixteenth run's closed top, with
  the tile's new slow view in place of the old, the top's own timing reads
  the path above at -39.5 ps (before: met), and 34 tile input endpoints
  below 0.
- ``7713315``: a band's complement loads are shared among twins of at most
  ``COLUMN_INVERTED_LOADS`` (24).
- ``9dd8631``: eight group cells a column tree instead of four.
- ``8ca00b6``: the top ECO's ``repair_design`` takes pins within 5% of the
  slew limit too (``ECO_TOP_SLEW_MARGIN``), which alone did not reach
  ``place6482``.
- ``983655b``, ``384f66a``: after ``repair_design`` the top ECO reads the
  timer's slew violators, and each one's driver climbs its own family's
  drive ladder at its threshold until the pin is 5% under its limit
  (FLW-1113). On the sixteenth run's second-round input ``place6482`` went
  from ``BUFx2`` to ``BUFx3`` and none was left; on this layout's routed
  database before the ECO, without ``repair_design``, 27 drivers went up
  (``SDFHx1`` ``stored_exp[4]`` at 365 ps among them) and two SE pins of
  column registers were left.
- ``7713315``: ``flow/vpu_top/mantissa_slew.tcl`` leaves the top's ECO.
- ``716e7c8``: buffers and inverters in a row on a failing path move off
  their detour together (below).
- ``ececfed``: ``signoff/pending`` names flat timing's miss.

Trials at placement and global route
------------------------------------

Each on CPUs 8-14 (seven threads), in a clone whose build was a copy of the
sixteenth run's, from the tile's views on.

.. list-table:: The top at placement (ideal clocks, SS, ``scan_en`` held low) and at global route (the stage's repair)
   :header-rows: 1

   * - Flow
     - Placement WNS, TNS (ns)
     - Worst at placement
     - Global route repair, start and end (ps)
     - Worst at its end
   * - sixteenth run (``d2e7b58``)
     - -0.022, -2.327
     - ``stall`` into ``st_data[107]``
     - -41.5 to -38.9
     - ``stall`` into a spine clock-gate enable
   * - tile views with tables, band twins of 24 (``b18b537``)
     - -0.031, -0.795
     - ``stall`` into a spine clock-gate enable
     - -82.6 to -29.7, 59 endpoints under 0
     - ``stall`` into ``load_q[207]``
   * - and eight groups (``9dd8631``)
     - -0.016, -0.143
     - ``pk_mask[15]`` into lane 1's ``pk_shift[2]``
     - -86.1 to +1.6, none under 0
     - ``stall`` into lane 8's ``stall`` pin

The global route repair now starts on the paths into the tiles, which the
tables show (``g_lane[1].u_tile/pk_shift[2]``). With band twins alone,
placement's estimate gave the group ``BUFx24`` 20 loads and 111 fF, 96 to
105 ps, which the load registers' paths then missed by. Both trials had
no overflow.

``make signoff`` from an empty build
------------------------------------

A clean clone, ``build/`` a link to a new, empty folder under
``/var/cache``. The levels' flows and the closed top's sign-off ran on CPUs
0-7 (eight threads), the tile's sign-off runs, the own checks and the top
ECO's sign-off on CPUs 8-14, as ``flow/signoff.mk`` sets them. The
trials above shared CPUs 8-14 with it until 05:40 UTC.

The build went in four steps, each with make's own commands, and each
restart redid only the stages whose inputs had changed:

- ``make signoff-tile-flow`` at ``0831bca`` from 03:36 UTC: the tile,
  synthesis to views, in 36 minutes.
- ``make signoff SIGNOFF_RECORD=1`` at ``8ca00b6`` from 04:13: the tile's
  views again (their tables), the tile's two sign-off runs, and the top
  up to its detailed route, which was stopped once ``9dd8631`` had
  changed its placement.
- the same at ``9dd8631`` from 05:01: the top from synthesis to the start
  of its ECO, stopped once ``384f66a`` had changed the ECO.
- the same at ``384f66a`` from 06:19: every stage before the ECO up to
  date, the ECO, the leakage-recovery ECO, the views, and every sign-off
  run and own check.

Every stage's stamp in that folder matches the files of ``384f66a``, whose
tile files are those of ``0831bca``.

Tile
~~~~

The tile came out as the fifteenth run's, to the figure: both runs
``SIGNOFF PASS`` (27 and 28 checks), setup +1.409 ps at SS (+1.651 ps after
its leakage-recovery ECO), hold +8.3 ps at FF, IR drop 0.14%, 62.73%
utilization, 5.73 mW at TT on the workload; ``record`` passed against
``runs/signoff.csv``. Its views' tables::

    [INFO FLW-0943] 380 checks of 95 pins in vpu_tile_slow.lib are tables over 7 transitions; derates add up to 36.0 ps to a setup check at 5 ps.
    [INFO FLW-0943] 380 checks of 95 pins in vpu_tile_typical.lib are tables over 7 transitions; derates add up to 26.6 ps to a setup check at 5 ps.
    [INFO FLW-0943] 380 checks of 95 pins in vpu_tile_fast.lib are tables over 7 transitions; derates add up to 21.2 ps to a setup check at 5 ps.

Top, ``384f66a``
~~~~~~~~~~~~~~~~

- Placement, tree and global route as the trial of ``9dd8631`` above, to
  the figure (eight threads here, seven there).
- Detailed route, 38 minutes: 0 markers after 9 passes (9,530, 3,043,
  3,079, 398, 118, 6, 5, 5, 0).
- ECO, first round: the repair from -57.8 ps (lane 1's ``pk_shift[3]``)
  to -5.0 ps in its own view, 59 cells resized, 3 buffers; 44 slew
  violations and 60 buffers by ``repair_design``, then three drivers
  upsized on the routed slew, ``SDFHx1`` ``stored_exp[4]`` among them
  (FLW-1113), none left; 145 hold buffers; no detour moved; 3,625, 448,
  312, 15, 1, 1, 0 markers.
- ECO, second round: the repair from -32.0 ps (``stall`` into
  ``load_q[194]``) to -13.9 ps (``stall`` into a spine clock-gate enable),
  25 cells resized; 7 hold buffers; 378, 63, 54, 10, 8, 8, 0 markers. The
  two rounds took 45 minutes.
- Leakage-recovery ECO: the closed top at SS -17.37 ps, 33 endpoints
  under 0, no slew or capacitance violation; 3,255 cells swapped, leakage
  of the top's own cells at TT 54.49 to 29.11 uW (399.69 to 245.12 uW at
  SS), SLVT 22.1% to 5.1% and RVT 35.4% to 56.6% of cells.

Sign-off of the closed top (``signoff/vpu_top.toml``)::

    FAIL  slack        29 of 30 items passed, 47 s
            fail setup/func/SS: -0.017371 ns (at least 0), stall to u_spine.u_exp.g_entry[1].u_gate_entry/u_icg_band1/ENA; 33 of 4661 endpoints miss, by 0.3053 ns in all
    SIGNOFF FAIL vpu_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

``electrical`` passed, so no pin is over the slew limit. Setup +93.0 ps at
TT and +140.2 ps at FF; hold +23.0, +17.6 and +9.7 ps at SS, TT and FF;
IR drop 1.22%; 105.9 mW at TT on the workload; 549.6 mm of wire.

All 33 failing endpoints are clock-gate enables in the spine that
``stall`` reaches: the 16 exponent entries' gates and four decode payload
gates. The path runs from the east pin to a ``BUFx16f`` at x = 232 um,
then 143 um west to a repair buffer and, beside it, the inverter that
gives stall's complement (x = 89 um), and back east to its loads at 180
and 199 um::

     2   37.5   25.1   55.7 1213.5 v wire9749/Y (BUFx16f_ASAP7_75t_SL)
     1    7.5   18.3   73.0 1286.5 v rebuffer11256/Y (BUFx12f_ASAP7_75t_SL)
     2   32.1   31.5   11.4 1297.9 ^ _10075_/Y (INVx13_ASAP7_75t_SL)
     2   13.0   22.1   56.5 1354.4 ^ place8766/Y (BUFx12f_ASAP7_75t_SL)
     ...
                            -17.4   slack (VIOLATED)

This is the detour of the sixteenth run, the inverter standing 52 um
further west after placement (x = 89 um at ``3_place``, between its
driver at 233 um and its loads at 180 and 199 um). Why placement left it
there was not traced. The ECO's detour mover (``detours.tcl``) weighed one
cell at a time, and each of the two cells stood at its own median, so it
moved neither (FLW-1086: 0 cells) in either round.

In flat timing (OpenSTA on both levels' views, every failing endpoint
grouped by its start and end) no path from the spine into the tiles
fails any more; 803 endpoints fail, -49.5 ps at worst, every one from an
input port except 11 from the tiles into the spine (-9.8 ps at worst):
``stall`` into the spine's entry-gate enables (-49.5 ps, 34 endpoints),
``rst_n`` and ``stall`` into the port column (-31.9, -30.9 and -29.3 ps,
705 endpoints), ``stall`` into the tiles' clock-gate enables (-13.7 ps).
Flat timing's mean clock arrival is 480.1 ps at SS, 29 ps after sign-off's
451 ps for the top's own registers (480.1 and 445 ps on the sixteenth
run).

The ECO again, at ``716e7c8``
-----------------------------

Commit ``716e7c8`` lets a run of buffers and inverters on a failing path,
each the only load of the one before, move as one to the median of the
run's outer pins (FLW-1087, FLW-1088). It changes the top's ECO script
alone, so in a copy of the build folder above (seven threads on CPUs
8-14; ``flow/signoff.mk``'s stages as make targets) ``make eco-top``,
``make leakage-top`` and ``make views-top`` ran again from 07:14 UTC, every
earlier stage up to date. Then ``make signoff-top-run SIGNOFF_RECORD=1``
on CPUs 0-7 beside ``make signoff-checks`` and ``make signoff-top-eco-run
SIGNOFF_RECORD=1`` on CPUs 8-14, at ``ececfed`` (``signoff/pending`` only),
and ``make signoff-summary``; the tile's rows of the summary are those of
the build above, whose tile this copy holds.

- First round: the same repair as above, then::

      [INFO FLW-1087] rebuffer11256 (BUFx12f_ASAP7_75t_SL), one of 2 chained cells, moved from (89.7, 101.1) to (200.8, 97.9) um.
      [INFO FLW-1087] _10075_ (INVx13_ASAP7_75t_SL), one of 2 chained cells, moved from (89.6, 100.8) to (200.8, 97.9) um.
      [INFO FLW-1088] 2 chained cells moved together, 206.4 um of nets shorter.

  3,651, 472, 298, 8, 4, 4, 0 markers.
- Second round: the repair from -0.9 ps (5 endpoints, lane 8's
  ``loop_mask[6]`` into the spine) to +3.2 ps (``stall`` into lane 8's
  ``stall`` pin), 6 cells resized, 4 hold buffers; 218, 45, 36, 2, 2, 0
  markers. Both rounds took 65 minutes.
- Leakage-recovery ECO: the closed top at SS +2.80 ps in its own timing,
  no slew or capacitance violation; 3,304 cells swapped, leakage of the
  top's own cells at TT 54.38 to 28.37 uW (398.98 to 240.12 uW at SS),
  SLVT 22.1% to 4.8% and RVT 35.4% to 57.3% of cells; setup +2.99 ps at
  SS, hold +9.78 ps at FF.
- Views: the top's Liberty views hold 2,396 checks of 599 pins as tables,
  the derates adding up to 67.1 ps to a setup check at SS.

Sign-off of the closed top (``signoff/vpu_top.toml``)::

    SIGNOFF PASS vpu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +2.8 ps at SS, +111.2 ps at TT, +158.4 ps at FF; hold +23.1, +17.6
and +9.8 ps; the worst slew 0.302 ns (``scan_out_16_buffer/A``); IR drop
1.08% on VDD and 1.22% on VSS; clock arrival at the top's registers a mean
451 ps at SS, skew 79.5 ps, port skew 40.8 ps; 105.9 mW at TT on the
workload, 89.1 mW of it in the tiles; 549.4 mm of wire, 236.0 mm of it on
M6; cell area 2,125.4 um2. ``record`` wrote these figures to
``runs/signoff.csv``.

Sign-off of its leakage-recovery ECO (``signoff/vpu_top_eco.toml``)::

    PASS  frozen       20 of 20 items passed, 106 s
    SIGNOFF PASS vpu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +3.0 ps at SS, +101.3 ps at TT, +146.7 ps at FF; hold +9.8 ps at FF;
105.6 mW at TT on the workload.

``make signoff-summary``::

    vpu_tile flow          PASS     synth-tile to views-tile in 0 min
    vpu_tile signoff       PASS     PASS: 27 passed
    vpu_tile_eco signoff   PASS     PASS: 28 passed
    vpu_top flow           PASS     synth-top to views-top in 49 min
    vpu_top signoff        PASS     PASS: 29 passed
    vpu_top_eco signoff    PASS     PASS: 30 passed
    four-state             PASS     four_state: PASS netlist
    scan-shift             PASS     scan_shift: PASS top, 32 chains, 23410 flip-flops
    utilization            PASS     utilization: PASS 62.73%
    vt-shares              PASS     vt_shares: PASS
    flat-timing            pending  flat_timing: FAIL flat-timing/func/slow/setup -0.029 ns (TNS -9.577 ns)

    OPEN, not signed off: 10 passed, 1 pending, 0 failed

The flow and tile rows are those of ``384f66a``'s run, whose status files
the copy kept.

The own checks (``make signoff-checks``, CPUs 8-14):

- flat timing::

      flat_timing slow func: setup WNS -0.029 ns TNS -9.577 ns, hold WNS 0.026 ns TNS 0.000 ns, 23410 of 23410 registers clocked, 0 unconstrained endpoints
      flat_timing slow shift: setup WNS 5.401 ns TNS 0.000 ns, hold WNS 0.026 ns ...
      flat_timing typical func: setup WNS 0.078 ns ... hold WNS 0.015 ns
      flat_timing fast func: setup WNS 0.129 ns ... hold WNS 0.008 ns

  Of the 812 failing endpoints at SS, 801 start at an input port: ``stall``
  into ``load_q`` (-28.8 ps, 352 endpoints), ``rst_n`` into ``st_data``
  (-28.8 ps, 308), ``stall`` into ``st_data`` (-26.5 ps, 97), ``stall``
  into clock-gate enables of the spine (-23.9 ps) and of the tiles
  (-13.8 ps), ``scan_in`` and ``ld_valid``. Flat timing's mean clock
  arrival, from which their budgets count, is 480.1 ps at SS, 29 ps after
  sign-off's 451 ps, and the top's own timing reads these paths at +2.8 ps
  and more. The other 11 run from the tiles' ``n1_re``, ``n1_im`` and
  accumulator registers into the spine's ``pk_mask`` and ``loop_mask``
  (-7.4 ps at worst), which the top's own timing reads at +9.6 ps and
  more; the gap was not traced. No path from the spine into the tiles
  fails. The row of ``signoff/pending`` names the key, and the check reads
  pending.
- scan shift (32 chains, 23,410 flip-flops), four-state, utilization
  (62.73%) and Vt shares pass.

``make check-floorplan-placed`` on both placed levels afterwards: the
targets held (widest channel 5.40 um, 512 repeaters in the bay, 32 chains
of 34 to 48 of the top's flops).

The figures against release 1.0
-------------------------------

.. list-table:: Figures at SS, release 1.0, the sixteenth run and this one
   :header-rows: 1

   * - Figure
     - Release 1.0 (``86def55``)
     - Sixteenth run (``d2e7b58``)
     - Seventeenth run (``716e7c8``)
   * - top, closed, setup
     - +8.0 ps
     - -3.1 ps
     - +2.8 ps
   * - top, leakage-recovery ECO, setup
     - +5.2 ps
     - -2.8 ps
     - +3.0 ps
   * - flat timing, functional setup
     - -45 ps (TNS -10.04 ns)
     - -63 ps (TNS -24.41 ns)
     - -29 ps (TNS -9.58 ns)
   * - slew over 0.32 ns
     - 78 pins
     - 1 pin
     - none
   * - hold at FF, closed top
     - +9.6 ps
     - +10.0 ps
     - +9.8 ps
   * - IR drop, VSS
     - 1.20%
     - 1.22%
     - 1.22%
   * - the top's own cells after the leakage ECO: leakage at TT, SLVT, RVT
     - 36.43 uW, 11.4%, 48.9%
     - 31.98 uW, 5.6%, 51.4%
     - 28.37 uW, 4.8%, 57.3%

Hold at FF is 0.2 ps under the sixteenth run's and 0.2 ps over release
1.0's; the ECO's hold repair aims at 10 ps in the flow's own timing.

Not run
-------

- One ``make signoff`` from an empty ``build/`` at ``716e7c8``: the top's
  ECO and every stage after it ran in a copy of ``384f66a``'s build, as
  make targets, with seven threads where ``make signoff`` gives the ECO
  eight; the summary's flow and tile rows are those of ``384f66a``'s run.
- A mend of flat timing's port reference: the top's flow and sign-off
  time the ports against the top's own registers, as the interface
  defines them (``doc/integration.rst``, Port budgets).
- Why placement left the stall inverter at x = 89 um, and the gap on the
  paths from the tiles into the spine.
