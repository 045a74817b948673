Sixteenth run: the top on the 16-entry tile, with an evenly filled port column
==============================================================================

The fifteenth run's top (``861f69c``) did not finish its detailed route
(``top_route_fifteenth.rst``). This run took the same tile views and the
same synthesized and floorplanned top, and ran the top again from
placement with the port registers at their pins' heights (``0400753``),
then its ECO with detours removed (``d8617cc``, ``b0d2880``). Each stage
ran on eight threads pinned to CPUs 0-7, in a clone whose stage stamps
matched the fifteenth run's up to the floorplan.

Where the fifteenth route stalled
---------------------------------

The detailed router's marker reports of the fifteenth run (every fifth
pass) put all its late markers in the port column: 933 of 948 after the
fifth pass, and every one from the 15th on, at x = 4.5 to 5.5 um in the
rows from 40 to 70 and 120 to 140 um. There the column's M5 supply pair
(VSS at 4.848 to 4.968 um, VDD at 5.04 to 5.16 um) drops a via stack to
every M2 rail, and its M3 pads leave the track beside them unusable. The
last six markers were M3 spacing between such a VSS pad and a signal
wire, and one M2 short.

The column's cell area, read from the global route's database in 10 um
rows of its 6.102 um width, was 95% of the rows from 40 to 140 um and 20
to 48% towards its ends (69% over its height). The port buffers stood at
their pins' heights, but port_column.tcl's walk from each pin stopped at
the first gate with more than one other net, short of most registers,
and global placement had drawn those towards the spine, where the tiles'
mantissa pins face. The gates that column_chains.tcl fences beside each
register then filled the middle rows.

Placement
---------

Commit ``0400753`` moves each of the 1,040 load and store registers to its
pin's height by name (FLW 1084), ahead of the column's gates, chains and
mantissa wire ends, which follow the registers::

    [INFO FLW-0926] Fenced 1570 port buffers and moved 1570 cells to their pins' heights.
    [INFO FLW-1084] Moved 1040 port registers to their pins' heights.
    [INFO FLW-1026] Fenced 1563 gates beside the column registers they feed, 2083 D gates to SLVT, 1072 buffers between them removed.

.. list-table:: The port column's cell area by 10 um row, on each run's global route database (share of 6.102 x 10 um)
   :header-rows: 1

   * - Rows (um)
     - Fifteenth run
     - Sixteenth run
   * - 0 to 40
     - 21 to 48%
     - 51 to 74%
   * - 40 to 80
     - 88 to 95%
     - 76 to 78%
   * - 80 to 110 (beside the spine)
     - 87 to 95%
     - 21 to 51%
   * - 110 to 150
     - 72 to 95%
     - 74 to 79%
   * - 150 to 190
     - 20 to 47%
     - 53 to 73%
   * - whole column
     - 69%
     - 68%

Placement took four minutes. With ideal clocks at SS the worst setup
path with ``scan_en`` held low was -22 ps (``stall`` into
``st_data[107]``; the fifteenth run: -57 ps), and ``stall`` into the
spine's clock-gate enables +11 ps (``vpu_top_place_timing.txt``,
``vpu_top_place.png``). ``make check-floorplan-placed`` first reported
chain 6 broken after 48 flops: repair had put one buffer on
``st_data[64]``'s scan-out net that drives both lane 1's ``scan_in[2]``
and a second buffer towards functional logic, and the tracer followed
every buffer behind a buffer. With the script of ``fa7c951`` both placed
levels hold their targets::

    ok    32 scan chains traced from scan_in to scan_out, 34 to 48 flops of this level each
    vpu_top: floorplan targets held

With the SI pin of ``st_data[64]``'s register disconnected in a copy of
the database, the script reports the chain broken after 47 flops and
fails (FLW-0951).

Clock tree and routing
----------------------

- Clock tree, 8 minutes: SS setup -142.8 ps (the at-speed ``scan_en``
  paths, which only the flow times), hold +16.5 ps; FF setup +38.9 ps,
  hold +9.1 ps.
- Global route, 14 minutes: no overflow, and no congestion warning
  (GRT-0115) this time. The stage's repair started at -41.5 ps and ended
  at -38.9 ps, on a band copy of an exponent-entry gate's enable.
- Detailed route, 44.5 minutes: 0 markers after 12 iterations (9,796,
  3,051, 3,055, 462, 136, 68, 28, 17, 16, 16, 9, 9, 0), where the
  fifteenth run stood at 13,425, 5,706, 6,356, 2,355 and 1,270 after its
  first five.

A capped copy of the fifteenth run's detailed route (end iteration 25,
CPUs 8-14) ran beside this one and was stopped once this route had
finished.

The stall inverter's detour
---------------------------

On the final stage's parasitics (OpenSTA at SS, ``scan_en`` held low)
the worst path was ``stall`` into ``u_decode.u_gate_r_payload``'s enable,
-86.5 ps, 3,532.6 ns of TNS. The path runs from the east pin to a
``BUFx16f`` at x = 283 um, then 143 um west to an inverter at x = 141 um
(122 ps), then 90 um back east to its only loads at 231 um::

     1   43.8   16.7   38.7 1228.7 v wire9721/Y (BUFx16f_ASAP7_75t_SL)
     2   24.7   79.2  122.0 1350.7 ^ _10075_/Y (CKINVDCx16_ASAP7_75t_SL)
     ...
     2   18.0  106.6   70.8 1502.8 ^ _12732_/Y (OA21x2_ASAP7_75t_SL)
                                     -86.5   slack (VIOLATED)

With that inverter's arcs disabled, the worst path was -37.7 ps (lane
8's ``loop_mask[10]`` into the spine's mask register, through two
``BUFx3`` and an ``OR4``), which is the kind the ECO's repair reaches. The
first ECO on this route ended its setup repair at -80.7 ps on the same
path and was stopped in its detailed route. Commit ``d8617cc`` lets the
top's ECO move each buffer and inverter on its 500 worst failing setup
paths to the median of its nets' other pins where that shortens them by
40 um or more; a first probe that read whole paths, clock arrival
included, also picked two clock trunk buffers, so only the data part of
each path counts. On this route it moves that one inverter::

    [INFO FLW-1085] _10075_ (CKINVDCx16_ASAP7_75t_SL) moved from (141.4, 90.0) to (231.3, 96.0) um, 185.6 um shorter.

The ECO with it first stopped on ODB-0359 (the cell was locked for
legalization); ``b0d2880`` unlocks it before the move.

The ECO in two rounds
---------------------

The first round (``b0d2880``) ran its repair with the detour in place:
setup ended at -80.7 ps in its own view, 49 cells resized, and hold took
178 buffers. The inverter then moved, and 549 nets were routed again
(3,213, 442, 259, 46, 23, 17, 17, 2, 2, 0 markers; about 40 minutes, 12 of
them the first pass). On that result the leakage-recovery ECO read the
closed top at -38.0 ps at SS, lane 8's ``loop_mask`` into the spine's mask
register, which the repair had not reached while the detour set its
worst slack, and stopped (FLW-1110, setup -38.00 ps against a floor of
-38.00 ps, a difference below its print's resolution).

Commit ``d2e7b58`` runs the same ECO a second time on the first round's
routed result. The second round moved no cell, repaired setup from
-38.0 to -5.2 ps in its own view with four cells (one upsized, three
swapped to a faster Vt), the worst left on ``stall`` into
``st_data[366]``'s D input in the port column, and routed 11 nets again
(265, 47, 36, 5, 2, 2, 0 markers; 27 minutes). The first round's database
had been renamed from ``eco`` to ``eco_first`` by hand and the second run
with the commands that ``make eco-top`` gives, so the stamps are those of
``d2e7b58``.

Leakage-recovery ECO
--------------------

``make leakage-top`` on the second round's result (its own timing, the
flow's extraction)::

    [INFO FLW-1111] Closed vpu_top: 1 slew and capacitance violations.
    [INFO FLW-1101] Closed vpu_top: leakage 55.95 uW at TT, 409.97 uW at SS.
    [INFO FLW-1102] Closed vpu_top: SS setup -3.14 ps, hold +29.36 ps.
    [INFO FLW-1102] Closed vpu_top: FF setup +122.89 ps, hold +10.01 ps.
    [INFO FLW-1109] 2948 cells swapped, 1701 of them from SLVT to RVT, and 4669 taken back.
    [INFO FLW-1100] Leakage ECO, func mode: SLVT 795 (5.6%), LVT 6084 (43.0%), RVT 7274 (51.4%) of 14153 cells.
    [INFO FLW-1101] Leakage ECO, func mode: leakage 31.98 uW at TT, 264.42 uW at SS.
    [INFO FLW-1102] Leakage ECO, func mode: SS setup -2.81 ps, hold +29.36 ps.

The ECO leaves a level no worse than it found it, so the closed top's
setup miss stands as its floor. The views were then written from it.

Sign-off of the closed top
--------------------------

``make signoff-top-run SIGNOFF_RECORD=1`` (CPUs 0-7, from 02:09 UTC, 23
minutes, most of them DRC), with ``signoff/pending`` as it stood before
this run::

    fail setup/func/SS: -0.003139 ns (at least 0), stall to u_spine.u_port.st_data[366]$_DFFE_PP_/D; 5 of 4663 endpoints miss, by 0.01188 ns in all
    fail slew/func/SS: 1 pins over; worst place6482/Y 0.3269 ns (at most 0.32)
    fail slew/shift/SS: 1 pins over; worst place6482/Y 0.3269 ns (at most 0.32)
    fail pending/*: nothing fails under the pending row vpu_top:record: remove the row
    SIGNOFF FAIL vpu_top (not signed off): 27 passed; failed: slack, record; open: electrical; not applicable: frozen, antenna, rebuilt, faults

Every other check passed, ``drc`` (0 violations), ``lvs``, ``levels``,
``ir``, ``bench``, ``mutants`` and ``gatesim`` among them. Figures of the
run (``report.json``): setup at SS, TT, FF -3.1, +86.2, +122.9 ps; hold
+29.4, +17.8, +10.0 ps; the shift mode +5.46 ns of setup at SS; clock
arrival at the top's registers 445 ps at SS, skew 75.9 ps, port skew
38.6 ps; IR drop 1.11% on VDD and 1.22% on VSS; power 105.9 mW on the
workload at TT, 89.1 mW of it in the tiles; 0 router markers; 547 mm of
wire, 235.6 mm of it on M6. The 78 slew misses of release 1.0, all far
ends of the mantissa segments between the column and the bay, are gone;
the one pin over is ``place6482``, a ``BUFx2`` that placement's repair
left in the spine at x = 217 um on ``acc_shift[2]``, which drives the six
tiles of columns 5 to 7 up to 101 um east. Neither ECO round resized it.

The worst setup paths run from ``stall`` through its inverter chain and a
band buffer to the D gates of the column's store and load registers. The
ECO keeps the column's cells on their own width (a resize there once moved
them up to 16 um from their registers, ``runs/top_route_tenth.rst``), so
its repair could swap their threshold only, and they are already SLVT.

With the pending rows of the commit that records this run, which name the
setup and slew items and drop ``vpu_top:record`` (the record check writes
the figures to ``runs/signoff.csv`` whatever the verdict), ``signoff run
signoff/vpu_top.toml --only slack,electrical`` on the same databases reads::

    OPEN  electrical   11 of 13 items passed, 48 s
    OPEN  slack        29 of 30 items passed, 48 s
    SIGNOFF PARTIAL vpu_top (not signed off): 0 passed; open: slack, electrical; ...

Sign-off of the leakage-recovery ECO
------------------------------------

``make signoff-top-eco-run SIGNOFF_RECORD=1`` (CPUs 8-14, after the own
checks), with the same pending list::

    fail setup/func/SS: -0.002812 ns (at least 0), stall to u_spine.u_port.load_q[238]$_DFFE_PN_/D; 3 of 4663 endpoints miss, by 0.004645 ns in all
    fail pending/*: nothing fails under the pending row vpu_top_eco:record: remove the row
    SIGNOFF FAIL vpu_top_eco (not signed off): 28 passed; failed: slack, record; open: electrical; not applicable: antenna, rebuilt, faults

``frozen`` passed (the ECO changed thresholds only), and so did DRC;
setup at TT and FF +89.2 and +126.9 ps, hold +10.0 ps at FF; power on the
workload at TT 105.6 mW. With this commit's pending rows, ``--only
slack,electrical`` reads both checks OPEN here too.

The project's own checks
------------------------

``make signoff-checks`` on both levels' views (CPUs 8-14):

- flat timing, every corner and mode reading the clock-gate library
  copies that pass the clock with SE or ENA constant::

      flat_timing slow func: setup WNS -0.063 ns TNS -24.410 ns, hold WNS 0.026 ns TNS 0.000 ns, 23410 of 23410 registers clocked, 0 unconstrained endpoints
      flat_timing slow shift: setup WNS 5.401 ns TNS 0.000 ns, hold WNS 0.026 ns TNS 0.000 ns, 23410 of 23410 registers clocked, 0 unconstrained endpoints
      flat_timing typical func: setup WNS 0.066 ns ... hold WNS 0.015 ns
      flat_timing typical shift: setup WNS 5.530 ns ... hold WNS 0.015 ns
      flat_timing fast func: setup WNS 0.107 ns ... hold WNS 0.008 ns
      flat_timing fast shift: setup WNS 5.571 ns ... hold WNS 0.008 ns

  The shift mode is met at every corner with every register clocked. The
  functional miss at SS is the known one into the tiles: ``pk_mask[31]``
  into lane 7's ``n3_shift[2]``, whose last top cell is a ``BUFx3``
  driving 41.9 fF at 232 ps of slew (-45 ps on release 1.0). The top's
  own timing reads these paths on the tile's Liberty view, which carries
  no on-chip variation, and does not see them fail.
- scan shift: 32 chains through both levels, 23,410 flip-flops, the
  longest 732, pass.
- four-state (RTL and both netlists), utilization (tile 62.73%) and Vt
  shares (top 5.6% SLVT and 51.4% RVT after its leakage ECO) pass.

Summary
-------

``make signoff-top-flow`` afterwards found every stage of the top up to
date (``synth-top to views-top in 0 min``: each stage's stamp matched the
clone's files, the flow having run stage by stage as above), and
``make signoff-summary`` gave::

    vpu_tile signoff       PASS     PASS: 27 passed
    vpu_tile_eco signoff   PASS     PASS: 28 passed
    vpu_top flow           PASS     synth-top to views-top in 0 min
    vpu_top signoff        FAIL     FAIL: failed 2 (slack, record); open 1 (electrical); 27 passed
    vpu_top_eco signoff    FAIL     FAIL: failed 2 (slack, record); open 1 (electrical); 28 passed
    four-state             PASS     four_state: PASS netlist
    scan-shift             PASS     scan_shift: PASS top, 32 chains, 23410 flip-flops
    utilization            PASS     utilization: PASS 62.73%
    vt-shares              PASS     vt_shares: PASS
    flat-timing            pending  flat_timing: FAIL flat-timing/func/slow/setup -0.063 ns (TNS -24.410 ns)

    FAIL, not signed off: 8 passed, 1 pending, 2 failed

Not run
-------

- A third ECO round or any other repair of the 3.1 ps setup miss and the
  slew pin: the stall paths end on column D gates that the ECO keeps on
  their width, and ``place6482`` was not resized by either round's
  ``repair_design``; the cause of that has not been looked into.
- ``make signoff`` from an empty ``build/``: the top was built from the
  fifteenth run's synthesis, floorplan and tile views in a clone whose
  stamps matched them.
- Flat timing's clock skew across both levels was not tabulated.
