Runs
====

One row per run that reached a stage worth recording. Timing is setup and
hold WNS and setup TNS at SS in ns, with ideal clocks before the tree and the
sign-off view (``scan_en`` held low) where both views were reported.
Overflow is the global router's total, DRC the router's violation count, and
area the standard-cell area in um2 without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - tile, 16 entries
     - tile
     - placement
     - -0.007
     - -0.126
     - 0.010
     -
     -
     -
     - ``placement.rst``
   * - tile, 24 entries, final placement
     - tile
     - placement
     - +0.063
     - 0
     - 0.010
     -
     -
     - 2,106
     - ``placement.rst``
   * - tile, stock tree trial
     - tile
     - global route
     - -0.096
     -
     - not met
     - GRT-0232
     -
     -
     - ``tile_cts_trial.rst``
   * - top, first
     - top
     - placement, global-route probe
     - -0.284
     -
     -
     - 10,570
     -
     -
     - ``placement.rst``
   * - top, second and third
     - top
     - global placement, stopped
     -
     -
     -
     -
     -
     -
     - ``placement.rst``
   * - top, fourth
     - top
     - placement, global-route probe
     - -0.001
     -
     - 0.012
     - 4,138
     -
     -
     - ``placement.rst``
   * - top, final placement
     - top
     - placement, global-route probe
     - +0.001
     - 0
     - 0.010
     - 794
     -
     - 1,300
     - ``placement.rst``
   * - tile, tree and first routing pass, whole sign-off run
     - tile
     - detailed route, first pass; GDS
     - -0.026
     - -0.37
     - +0.009
     - 0
     - 3,050
     - 2,257
     - ``tile_route_first.rst``
   * - tile, ICGx4 gates driving the register file directly
     - tile
     - clock tree, stopped
     -
     -
     - +0.010
     -
     -
     -
     - ``tile_route_second.rst``
   * - tile, stitched scan, 81 um core, whole sign-off run
     - tile
     - detailed route; GDS
     - -0.004
     - -0.015
     - -0.013
     - 0
     - 0
     - 2,276
     - ``tile_route_second.rst``
   * - tile, hold repaired to 25 ps
     - tile
     - clock tree, stopped (65.6% utilization)
     -
     -
     - +0.019
     -
     -
     - 2,388
     - ``tile_route_second.rst``
   * - tile, fourth route, eco variant without repair, whole sign-off run
     - tile
     - detailed route; GDS
     - -0.021
     - -0.044
     - -0.013
     - 0
     - 0
     - 2,269
     - ``tile_route_fourth.rst``
   * - tile, slew, setup and hold ECO on the fourth route, whole sign-off run
     - tile
     - ECO, detailed route; GDS
     - -0.001
     - -0.001
     - +0.003
     - 0
     - 0
     - 2,284
     - ``tile_eco_first.rst``
   * - top, trunk and spine mantissa drivers
     - top
     - global route, stopped (GRT-0116)
     - -0.012
     - -0.016
     - -0.007
     - 17
     -
     -
     - ``top_route_first.rst``
   * - top, route trial with overflow allowed, whole sign-off run
     - top
     - detailed route, four passes; GDS
     - -0.096
     - -3.39
     -
     - 1,617
     - 220
     -
     - ``top_route_first.rst``
   * - top, trial on the tile's views before its ECO, spine four rows taller
     - top
     - global route, stopped (GRT-0116)
     - -0.069
     -
     - +0.010
     - 23
     -
     -
     - ``top_route_second.rst``
   * - top on the tile's final views, tiles clocked 40 ps late, whole sign-off run
     - top
     - detailed route; GDS
     - -0.738
     - -214
     - -0.041
     - 144
     - 0
     - 1,694
     - ``top_route_second.rst``
   * - tile rebuilt from the committed flow, fourth route and ECO repeated
     - tile
     - ECO, detailed route; views
     - -0.001
     - -0.001
     - +0.003
     - 0
     - 0
     - 2,284
     - ``tile_rebuild.rst``
   * - top, no region cut, clock network on M6 and M7, no grid halo in y
     - top
     - detailed route, stopped after seventeen passes
     - -0.712
     -
     -
     - 15
     - 315
     -
     - ``top_route_third.rst``
   * - top, grid halo 0.4 um in y, repair on global route's parasitics
     - top
     - global route's repair, stopped
     - -1.224
     - -28.9
     -
     - 34
     -
     -
     - ``top_route_third.rst``
   * - tile ECO with the operand-pair clock gate on SLVT; SIGNOFF PASS
     - tile
     - ECO, detailed route; views; whole sign-off
     - +0.009
     - 0
     - +0.004
     - 0
     - 0
     - 2,284
     - ``tile_eco_second.rst``
   * - top, mantissa wires typed CLOCK, whole spine's M2 and M4 cut by 0.7
     - top
     - global route, stopped after forty rounds
     -
     -
     -
     -
     -
     -
     - ``top_route_fifth.rst``
   * - top from synthesis on the signed-off tile, mantissa wires typed CLOCK, spine's west end cut by 0.85
     - top
     - global route, stopped
     -
     -
     -
     - 131,173
     -
     -
     - ``top_route_fifth.rst``
   * - top, sixth: the tiles' M5 obstruction as the top's own for global route; the first complete ``make signoff``
     - top
     - ECO, detailed route; views; whole sign-off
     - -0.054
     - -2.28
     - +0.029
     - 0
     - 0
     - 1,704
     - ``top_route_sixth.rst``
   * - top, trial: repeater bay between tile columns 3 and 4, resistance-aware layer assignment (a copy of the flow)
     - top
     - global route
     - +0.001
     -
     -
     - 0
     -
     -
     - ``top_route_sixth.rst``
   * - top, eighth: repeater bay, denser M8 and M9 mesh, column enables at D with stall and reset chains
     - top
     - ECO, detailed route; views; whole sign-off
     - -0.454
     - -101.2
     - +0.008
     - 0
     - 0
     - 2,276
     - ``top_route_eighth.rst``
   * - tile leakage-recovery ECO, 3,363 cells to higher thresholds
     - tile
     - ECO on the closed tile; views; whole sign-off (no record)
     - +0.006
     - 0
     - +0.004
     - 0
     - 0
     - 2,284
     - ``top_route_eighth.rst``
   * - top, ninth: the port column as its own clock sides, band copies of its enables, from an empty ``build/``
     - top
     - global route; detailed route stopped with 2 markers
     - -0.015
     - -0.056
     - met
     - 0
     - 2
     - 2,324
     - ``top_route_ninth.rst``
   * - top, tenth: the column on its own clock head, delay cells for hold, stall's tile pins on the chain
     - top
     - sign-off of the closed top and of its leakage-recovery ECO (FAIL: setup, slew)
     - -0.060
     - -23.7
     - 0.009
     - 0
     - 0
     - 2,281
     - ``top_route_tenth.rst``
   * - tile, rebuilt from an empty ``build/``, closed and leakage-recovery ECO
     - tile
     - ECO; views; whole sign-off of both (PASS)
     - +0.006
     - 0
     - +0.004
     - 0
     - 0
     - 2,284
     - ``top_route_ninth.rst``
   * - top, eleventh trial: stall and reset chains of three cells, on the placed tile's abstract
     - top
     - final stage, probed before the ECO (withdrawn)
     - -0.080
     - -43.5
     -
     - 0
     - 0
     -
     - ``top_route_eleventh.rst``
   * - top, eleventh trial: the chain's wires at three times the spacing, on the placed tile's abstract
     - top
     - final stage, probed before the ECO
     - -0.043 (column -0.005)
     - -0.19
     -
     - 0
     - 0
     -
     - ``top_route_eleventh.rst``
   * - tile and top from an empty ``build/``, commit ``58d6e8f``
     - both
     - ``make signoff``: tile PASS at both configurations; top as on the tenth run (see record)
     - -0.060
     - -23.7
     - 0.009
     - 0
     - 0
     - 2,281
     - ``top_route_eleventh.rst``
   * - top, twelfth run: the chain at three times the spacing through the flow (commit ``967730f``, the third cold run's placement and tree)
     - top
     - sign-off, closed top and its leakage ECO
     - -0.024
     - -0.20
     - 0.009
     - 0
     - 0
     - 2,243
     - ``top_route_twelfth.rst``
   * - top, twelfth trial: four group buffers over 16 bands
     - top
     - final stage, probed before the ECO
     - -0.106 (column -0.013)
     -
     -
     - 0
     - 0
     -
     - ``top_route_twelfth.rst``
   * - top, twelfth trials: the far mantissa segments at three times the spacing, on M6 and M7 and on M6 alone (withdrawn)
     - top
     - global route, stopped (rule dropped on 181 and 53 wires)
     -
     -
     -
     -
     -
     -
     - ``top_route_twelfth.rst``
   * - top, twelfth run: group level and 32 bands in the column's trees, column clocked with the tiles (commit ``e75f45f``)
     - top
     - sign-off, closed top
     - -0.008
     - -0.029
     - 0.008
     - 0
     - 0
     - 2,225
     - ``top_route_twelfth.rst``
   * - top, thirteenth run: ``make signoff`` from an empty ``build/``, the chain at twice the width (commit ``1ebb3ba``; stopped: the width breaks M6.W.3)
     - top
     - detailed route, stopped (tile signed off in the same run)
     - +0.0002 (global route's repair)
     -
     -
     - 0
     - 3 (iteration 27)
     -
     - ``top_route_thirteenth.rst``
   * - top, thirteenth trials: the longest column-to-bay segments at twice the width (withdrawn)
     - top
     - global route, stopped (GRT-0228)
     -
     -
     -
     -
     -
     -
     - ``top_route_thirteenth.rst``
   * - top, thirteenth run's trial: six ``INVx13`` a chain, repeaters at their column end's height (commit ``69c7aa2``, the stopped run's tile views)
     - top
     - sign-off, closed top
     - +0.008
     - 0
     - 0.010
     - 0
     - 0
     - 2,233
     - ``top_route_thirteenth.rst``
   * - tile, fourteenth run: ``make signoff`` from an empty ``build/`` at ``86def55`` (the closing run of release 1.0)
     - tile
     - sign-off, leakage-recovery ECO (SIGNOFF PASS at both configurations)
     - +0.006
     - 0
     - 0.004
     - 0
     - 0
     - 2,284
     - ``top_route_fourteenth.rst``
   * - top, fourteenth run: ``make signoff`` from an empty ``build/`` at ``86def55`` (the closing run of release 1.0)
     - top
     - sign-off, closed top (SIGNOFF OPEN: slew)
     - +0.008
     - 0
     - 0.010
     - 0
     - 0
     - 2,233
     - ``top_route_fourteenth.rst``
   * - top, fourteenth trial: twice the spacing on the 194 slowest column segments in the ECO (stopped)
     - top
     - ECO, detailed route, stopped in its first pass
     -
     -
     -
     -
     - 19,160 (half of the first pass)
     -
     - ``top_route_fourteenth.rst``
   * - top, fourteenth trials: a second repeater in the spine for the slowest column segments, 45 ps setup margin (three trials, stopped)
     - top
     - ECO, detailed route, stopped
     - +0.021 (the ECO's own view)
     -
     - 0.010
     -
     - 876 (11th pass)
     -
     - ``top_route_fourteenth.rst``
   * - tile, fifteenth run: ``make signoff`` from an empty ``build/`` at ``6bceb0f`` (16 entries), sign-off runs with the vectors of ``2869178``
     - tile
     - sign-off, leakage-recovery ECO (SIGNOFF PASS at both configurations)
     - +0.002
     - 0
     - 0.008
     - 0
     - 0
     - 2,030
     - ``top_route_fifteenth.rst``
   * - top, fifteenth run: placement at ``6bceb0f`` (stopped, FLW-1033)
     - top
     - global placement, stopped
     -
     -
     -
     -
     -
     -
     - ``top_route_fifteenth.rst``
   * - top, fifteenth run: ``make signoff-top-flow`` at ``861f69c``
     - top
     - detailed route, stopped at 6 violations after 43 passes
     -
     -
     -
     - 0
     - 6
     -
     - ``top_route_fifteenth.rst``
   * - top, sixteenth run: port registers at their pins' heights, ``make place-top`` to ``make route-top`` at ``0400753``
     - top
     - detailed route, 0 violations after 12 passes
     - -0.039 (global route's repair, flow's view)
     -
     -
     - 0
     - 0
     -
     - ``top_route_sixteenth.rst``
   * - top, sixteenth run: one ECO round with the stall inverter moved (``b0d2880``)
     - top
     - ECO, 0 violations; leakage ECO stopped (FLW-1110)
     - -0.038 (leakage ECO's view)
     -
     -
     -
     - 0
     -
     - ``top_route_sixteenth.rst``
   * - top, sixteenth run: two ECO rounds, leakage ECO and views (``d2e7b58``)
     - top
     - sign-off, closed top (SIGNOFF FAIL: setup at SS; slew open)
     - -0.003
     - -0.012
     - 0.010
     - 0
     - 0
     - 2,121
     - ``top_route_sixteenth.rst``
   * - top, seventeenth run, trial: tile views with check tables, band twins of 24 (``b18b537``)
     - top
     - global route, 0 overflow
     - -0.030 (global route's repair, flow's view)
     -
     -
     - 0
     -
     -
     - ``top_route_seventeenth.rst``
   * - top, seventeenth run, trial: and eight column groups (``9dd8631``)
     - top
     - global route, 0 overflow
     - +0.002 (global route's repair, flow's view)
     -
     -
     - 0
     -
     -
     - ``top_route_seventeenth.rst``
   * - both levels, seventeenth run: ``make signoff`` from an empty ``build/`` (``384f66a``)
     - top
     - sign-off, closed top (SIGNOFF FAIL: setup at SS)
     - -0.017
     - -0.305
     - 0.010
     - 0
     - 0
     - 2,126
     - ``top_route_seventeenth.rst``
   * - top, seventeenth run: the ECO, leakage ECO and views again (``716e7c8``)
     - top
     - sign-off, closed top (SIGNOFF PASS)
     - +0.003
     - 0
     - 0.010
     - 0
     - 0
     - 2,125
     - ``top_route_seventeenth.rst``
   * - top, eighteenth run, trial: leakage ECO with flat-timing margins on the seventeenth run's ECO (``9b01492``)
     - top
     - leakage ECO; flat timing -0.014 (85 endpoints)
     - -0.027 (leakage ECO's stricter view)
     -
     - 0.010
     -
     -
     -
     - ``top_route_eighteenth.rst``
   * - top, eighteenth run, trial: and the ECO with the port margin, from the routed top (``92d73df``)
     - top
     - leakage ECO; flat timing -0.016 (108 endpoints)
     - -0.028 (leakage ECO's stricter view)
     -
     - 0.012
     -
     - 0
     -
     - ``top_route_eighteenth.rst``
   * - both levels, eighteenth run: ``make signoff`` from an empty ``build/`` (``92d73df``)
     - top
     - sign-off, closed top and leakage-recovery ECO (SIGNOFF PASS at both)
     - +0.002
     - 0
     - 0.012
     - 0
     - 0
     - 2,135
     - ``top_route_eighteenth.rst``

Records that decided something without a layout: ``sizing.rst`` (cell
counts and the register-file depth) and ``bench.rst`` (throughput window and
mutants).
