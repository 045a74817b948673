Tile rebuilt from its committed flow
====================================

The tile's results in the build cache came from its fourth route and ECO
(``tile_eco_first.rst``), placed with an earlier ``flow/scan_stitch.tcl``:
two later commits changed the stitching (plain ``scan_out`` buffer names,
and the sweep of buffers that drive nothing), so the placement's stamp no
longer matched, and ``make signoff`` would have rebuilt the tile from its
placement on. We rebuilt it from the committed flow with the same stage
targets that ``make signoff`` runs (``synth-tile`` to ``views-tile``), eight
threads on CPUs 8-14, beside the top's third run on CPUs 0-7, and kept the
earlier results and views aside for comparison.

Synthesis and floorplan were up to date. From placement on, the run
repeated the earlier one step for step:

- the placement report and picture (``runs/vpu_tile_place_timing.txt``,
  ``vpu_tile_place.png``) came out byte for byte the same; the sweep found
  nothing (``FLW-0947 Removed 0 buffers and ties that drove nothing``);
- the detailed router's markers after each pass were the same, 4,979, 1,024,
  857, 53, 4, 4 and 0, in 101 minutes (83 before, on CPUs of its own);
- the ECO made the same repairs (10 setup endpoints, 4 cells resized, 1
  cloned, 169 hold buffers, 355 nets to route again), now with no name to
  change (``FLW-0972 0 cells and nets renamed``, 8 before), since the
  stitching now writes the ``scan_out`` buffers' names plain.

The LEF, the three Liberty views, the netlist and the SDC came out byte for
byte the same as the earlier views; the GDS has the same geometry
(KLayout's layout comparison) and the SPEF differs in its ``*DATE`` line
only. The top's stages, which read the LEF and the slow and fast Liberty,
therefore stand. ``make signoff`` at commit ``7f696d0`` found every tile
stage up to date and ran the tile's whole ``signoff`` on CPUs 8-14 beside
the top's flow (``vpu_tile synth-tile to views-tile in 0 min``), with the
ECO run's figures to the last digit::

    figures: ... cell_area_um2=2283.8 wire_length_um=90560 power_mw=5.8522 period_ns=1.176 setup_slack_ns=-0.001392 hold_slack_ns=0.003291 ...
    SIGNOFF OPEN vpu_tile (not signed off): 25 passed; open: slack, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
