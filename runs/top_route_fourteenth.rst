Top, fourteenth run: the slew misses and the flat misses traced, and a closing run
==================================================================================

This record covers where the thirteenth run's 78 slew misses and its flat
timing misses come from, two ECOs tried on them, and ``make signoff`` from
an empty ``build/`` at commit ``86def55``.

What the thirteenth run left
----------------------------

The trial of commit ``69c7aa2`` met setup (+8.0 ps at SS) and hold
(+9.6 ps at FF) at the top, and missed slew on 78 pins (worst
``_11286_/A``, 0.4144 ns against 0.32 ns). Flat timing across both levels
missed by 22.5 ps at SS on the closed top and by 44.9 ps after the top's
leakage-recovery ECO (``runs/top_route_thirteenth.rst``). The figures
below were read on that trial's databases.

The slew misses
---------------

An OpenSTA session on the trial's closed top, with the slow Liberty and
the tile's slow view, read the same 78 pins and the same slews to the
last digit from sign-off's SPEF (``parasitics/SS.spef``) and from the
flow's own (``6_final.spef``). All 78 are far ends of the 512 segments
between the port column and the repeater bay, each driven by a
``BUFx12f_ASAP7_75t_L``: 47 toward the column (``mantissa_rep_store_N_net``)
and 31 toward the bay (``mantissa_load_N_net``). The ECO's repair sees
them too, but leaves them: the mantissa wires are dont_touch, and its
``repair_design`` found 9 slew violations, none of them on these wires.

.. list-table:: The 512 segments' far ends at SS (thirteenth trial)
   :header-rows: 1

   * - Segments
     - Count
     - Median slew (ps)
     - Worst (ps)
     - Over 0.32 ns
   * - column to bay (loads)
     - 256
     - 252
     - 375
     - 31
   * - bay to column (stores)
     - 256
     - 253
     - 414
     - 47
   * - bay to the tiles (loads), for comparison
     - 256
     - 21
     - 50
     - 0

The spine's height does not decide it: of the segments with neither end
within the spine's height, 49 of 299 missed (worst 370 ps), of those with
one end there 10 of 28, and with both 19 of 185. Two segments of nearly
the same route set the cause apart:

.. list-table:: Two column segments, routed (thirteenth trial, SS)
   :header-rows: 1

   * - Segment
     - Route (um)
     - Vias
     - Wire capacitance (fF)
     - Far-end slew (ps)
   * - ``mantissa_load_404_net``
     - M6 200.0, M7 8.7, M5 3.1
     - 24
     - 55.9
     - 356
   * - ``mantissa_load_345_net``
     - M6 200.7, M5 0.5
     - 10
     - 41.7
     - 252
   * - ``mantissa_rep_store_183_net`` (the worst)
     - M6 200.2, M7 41.8, M5 8.7
     - 18
     - 63.7
     - 414

The resistance of 200 um of M6 varies little; the capacitance follows the
neighbours, and the worst also climbs 20 um off its height and back. A
stronger driver does not reach the limit: with every driver of the 78
swapped in the same session, the misses and the worst slew were

.. list-table:: Driver of the 78 missing segments (same wires, SS)
   :header-rows: 1

   * - Driver
     - Pins over 0.32 ns
     - Worst (ps)
   * - ``BUFx12f_ASAP7_75t_L`` (as built)
     - 78
     - 414.4
   * - ``BUFx12f_ASAP7_75t_SL``
     - 63
     - 408.4
   * - ``BUFx16f_ASAP7_75t_L``
     - 56
     - 405.3
   * - ``BUFx16f_ASAP7_75t_SL``
     - 44
     - 400.5
   * - ``BUFx24_ASAP7_75t_L``
     - 42
     - 397.9
   * - ``BUFx24_ASAP7_75t_SL``
     - 35
     - 394.4

Twice the spacing in the ECO (stopped)
--------------------------------------

The first ECO gave the 194 segments over 0.27 ns a rule of twice the
spacing on M6 and M7 and an SLVT driver (whose swap makes the incremental
global route take the net), and routed them again: 625 nets. It ran on
the thirteenth trial's routed database, seven threads on CPUs 8-14, from
03:33 UTC. The detailed router's first pass stood at 19,160 markers at
half of the die and had reached 60% after 37 minutes; the run was stopped
at 04:13. The second ECO below showed 8,973 markers at 30% of its first
pass and fell from there, so the count alone did not show that the rule
could not be routed. Its slew was not measured.

The flat misses
---------------

Flat timing reads both levels' netlists and SPEF and the top's SDC. Its
two worst paths on the closed top of the thirteenth trial, at SS, each
compared with the same path in the top's own view (the tile's slow
Liberty view, sign-off's SPEF):

- ``pk_mask[35]`` in the spine into lane 1's ``n3_shift[3]``: the top's
  view ends at the tile's pin ``pk_shift[3]`` with +16.4 ps, where the
  view's setup check is -31.76 ps (fall). Flat timing runs on for 170.3 ps
  inside the tile (five ``BUFx2``, 5% late derate) to a register clocked
  182.3 ps after the tile's clock pin (5% early derate), with 18.2 ps of
  setup: -21.6 ps. Written as a setup check at the pin, that is
  +6.2 ps, 38 ps more than the view's. The tile's views are written by
  ``write_timing_model``, which leaves ``set_timing_derate`` out
  (OpenROAD issue 4359); at 5% on the 162 ps of data and 192 ps of clock
  inside the tile that is about 18 ps. The other 20 ps were not traced.
  The view's checks are scalars, taken with no transition at the pin (the
  views' SDC has no driving cell), where the top drives 77 ps, which
  slows the tile's first buffer; that is a likely part.
- ``stall`` into the spine's loop gate (``u_spine.u_lsr.u_gate_loop``):
  the same cells and the same 300 ps from the pin in both views, but the
  input delay starts at the mean clock arrival (``at_mean_arrival`` of
  the sign-off helper). The top's view counts its own registers (the
  tiles are macros there) and takes ``load_q[28]``'s clock, 490.8 ps;
  flat timing counts every register, the tiles' too, and starts 523.1 ps
  after the edge. The top's view gives +9.8 ps, flat timing -22.5 ps.

After the top's leakage-recovery ECO, flat timing missed by 44.9 ps
through ``place7287``, a ``BUFx2`` on ``pk_mask[17]`` into lane 6, which
the ECO took from LVT to RVT: the ECO keeps 5 ps of setup in the top's
own view, where this path had more before the swap and kept more after.

So the top needs about 40 ps more setup than its own view asks on the
paths into the tiles and from its input ports. The flow can give the
top's ECO a setup margin of its own (``ECO_TOP_SETUP_MARGIN``, 45 ps on
the trials below), and the leakage-recovery ECO can keep a margin through
every cell it swaps
(``LEAKAGE_THROUGH_MARGIN``; the tile's stays 0, which leaves the tile's
ECO as it was). Both were tried below; the defaults stay as they were.

A second repeater in the spine, with a 45 ps margin (stopped)
--------------------------------------------------------------

The spine's west half, which the column's segments pass, held few cells on
the thirteenth trial: 4 to 82 um2 of cells in each 20 um of its length,
against 432 um2 of rows. ``flow/vpu_top/mantissa_slew.tcl`` gives each
segment whose far end reads more than ``ECO_MANTISSA_SLEW`` on the routed
parasitics a second ``BUFx12f`` in the spine row nearest the segment's
height, 40% to 60% of the way from the column by the segment's number;
the other segments keep their wires. The same ECO ran with the 45 ps setup
margin above. Three trials on the thirteenth trial's routed database,
seven threads on CPUs 8-14:

.. list-table::
   :header-rows: 1

   * - Trial
     - Segments with a repeater
     - ECO repair, worst setup in its own view
     - Nets routed again
     - Detailed route
   * - all at halfway, over 0.27 ns
     - 194
     - +21.3 ps (from -71.8), 204 endpoints under the margin, 47 hold
       buffers
     - 791
     - 15,359, then 1,011 markers; stopped in the third pass by
       ``[ERROR DRT-1231] Pin u_spine.u_port.load_q\[175\]$_DFFE_PN_/SE
       does not have access point``
   * - 40% to 60%, over 0.29 ns, the column's restored cells held in place
     - 152
     - the same
     - 707
     - 8,746, then 867; the same stop on the same pin
   * - the same, the router started again once that pin's net had lost its
       wire (``FLW-1069``)
     - 152
     - the same
     - 707, and one more
     - 9,630, 1,738, 1,423, 1,011, 967, 965, 960, 938, 927, 927, 876;
       stopped at 07:45 UTC

The incremental global route ended each time with ``GRT-0115`` (routing
finished with congestion); the thirteenth trial's ECO (10 ps margin, 237
nets) had no such warning and routed clean in seven passes.
``load_q[175]`` is a port column register. No slew was measured on these
trials. A fourth trial, the 45 ps margin alone with no spine repeaters
(403 nets routed again), started at 07:45 UTC on CPUs 0-7: its global
route too ended with ``GRT-0115``, which points to the margin's repair,
not the repeaters, for the congestion. Its detailed route went 3,561,
then 373 markers, and stopped on the same ``DRT-1231`` at
``load_q[175]/SE``, so the margin's repair, not the repeaters, brings that
pin's loss of access too; the router then started again (``FLW-1069``).
Its result is not in this record.

The flow keeps what was tried, with defaults that leave every stage as it
was at ``86def55``: ``ECO_TOP_SETUP_MARGIN`` defaults to the tile's 10 ps,
``LEAKAGE_TOP_THROUGH_MARGIN`` to 0 and ``ECO_MANTISSA_SLEW`` to empty (no
repeaters). The top's ECO script now starts its detailed route again,
at most twice, when it stops on a pin without an access point, after
taking that pin's net's wire away too, and holds a port column cell whose
width it restores at its place.

``make signoff`` from an empty ``build/`` at ``86def55``
--------------------------------------------------------

``make signoff`` ran in a clean clone at commit ``86def55`` (the flow of
``69c7aa2`` with records only added), ``build/`` a new, empty folder, from
03:32 UTC: the levels' flows and the closed top's run on CPUs 0-7 (eight
threads), the tile's runs, the own checks and the top ECO's run on CPUs
8-14. The trials above shared CPUs 8-14 with it from 03:33.

- Tile: synthesis to views in 63 minutes; ``signoff/vpu_tile.toml``
  ``SIGNOFF PASS`` (28 passed; setup +8.5 ps at SS, hold +3.6 ps at FF)
  and ``signoff/vpu_tile_eco.toml`` ``SIGNOFF PASS`` (29 passed; setup
  +5.9 ps), their figures equal to ``runs/signoff.csv``'s rows (``record``
  passed).
- Top: synthesis to views in 138 minutes, every stage step for step as the
  thirteenth run's trial of ``69c7aa2``: global route 0 overflow and its
  repair ending at +7.3 ps; detailed route 10,369, 3,623, 4,047, 712 ... 2,
  1, 1, 0 markers; the ECO's repair ending at +10.2 ps, 47 hold buffers,
  its route 1,372, 192, 116, 9, 7, 7, 0; the leakage-recovery ECO from
  22.3% SLVT and 35.7% RVT of cells to 11.4% and 48.9%.
- Closed top (``signoff/vpu_top.toml``)::

    OPEN  electrical   7 of 13 items passed, 74 s
            fail slew/func/SS: 78 pins over; worst _11286_/A 0.4144 ns (at most 0.32), _11315_/A 0.4115 ns (at most 0.32)
    PASS  drc          3 of 3 items passed, 1337 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN vpu_top (not signed off): 28 passed; open: electrical, record; not applicable: frozen, antenna, rebuilt, faults

  Setup +8.0 ps at SS, +106.1 ps at TT, +144.8 ps at FF; hold +12.5 ps at
  SS and +9.6 ps at FF; clock skew 69.4 ps, port skew 34.7 ps; IR drop
  1.20%; cell area 2,233.3 um2 on a die of 75,265 um2.
- Own checks on the ECO databases: four-state, scan shift (32 chains,
  27,564 flip-flops), utilization (62.76%) and Vt shares pass; flat timing
  fails at SS in the functional mode, setup -45 ps (TNS -10.04 ns), and
  passes at TT (+80 ps) and FF (+126 ps) and in shift.
- Top's leakage-recovery ECO (``signoff/vpu_top_eco.toml``)::

    PASS  frozen       20 of 20 items passed, 140 s
    OPEN  electrical   7 of 13 items passed, 123 s
    SIGNOFF OPEN vpu_top_eco (not signed off): 29 passed; open: electrical, record; not applicable: antenna, rebuilt, faults

  Setup +5.2 ps at SS, hold +9.6 ps at FF, the same 78 slew misses;
  2,314 cells swapped, SLVT 22.3% to 11.4% and RVT 35.7% to 48.9% of the
  top's cells, leakage at TT 56.51 to 36.43 uW (``doc/leakage.rst``).

The run ended at 07:51 UTC after 259 minutes. Its summary
(``build/signoff/summary.txt``)::

    Part                   Result   Detail
    vpu_tile flow          PASS     synth-tile to views-tile in 63 min
    vpu_tile signoff       PASS     PASS: 28 passed
    vpu_tile_eco signoff   PASS     PASS: 29 passed
    vpu_top flow           PASS     synth-top to views-top in 138 min
    vpu_top signoff        pending  OPEN: open 2 (electrical, record); 28 passed
    vpu_top_eco signoff    pending  OPEN: open 2 (electrical, record); 29 passed
    four-state             PASS     four_state: PASS netlist
    scan-shift             PASS     scan_shift: PASS top, 32 chains, 27564 flip-flops
    utilization            PASS     utilization: PASS 62.76%
    vt-shares              PASS     vt_shares: PASS
    flat-timing            pending  flat_timing: FAIL slow func: negative slack

    OPEN, not signed off: 8 passed, 3 pending, 0 failed

This is the closing run of release 1.0: the tile is signed off from an
empty ``build/``, and the top is not. The run wrote no rows to
``runs/signoff.csv`` (``make signoff`` had no ``--record`` at
``86def55``); the tile's rows already matched, and the top has none, since
no whole top run has passed.

Release runs
------------

``signoff run --release`` on each level's leakage-recovery ECO
configuration, in the closing run's ``build/``, each with its own
``--out``, from 08:02 UTC:

- ``signoff/vpu_tile_eco.toml --release``: ``SIGNOFF PASS vpu_tile_eco: 29
  passed; not applicable: macros, antenna, rebuilt, levels, faults``.
- ``signoff/vpu_top_eco.toml --release``: ``SIGNOFF FAIL vpu_top_eco (not
  signed off): 29 passed; failed: electrical, record; not applicable:
  antenna, rebuilt, faults``. Under the release bars the pending rows do
  not hold: the 78 slew misses and the missing record row fail.
