Top, tenth run: the column on its own clock head, delay cells for hold, stall's tile pins on the chain
=====================================================================================================

Run: the top's stages by ``make place-top`` and ``make route-top`` at
commit ``a3f74b9`` (placement 23:17 UTC, detailed route ended 00:26 UTC),
then ``make signoff`` at the same commit, which took the tile from the cache
(both tile configurations passed again: 28 and 29 checks) and ran the
top's final stage, ECO and sign-off. The ECO's harm to the port column
found there was fixed in ``flow/vpu_top/eco_repair.tcl`` and the ECO, the
leakage-recovery ECO, the views and the top's sign-off were run again
(see *ECO*). A first attempt at commit ``0dc40ce`` with a wider column was
stopped at global route (see *The wider column*).

What changed
------------

Against the ninth run (``runs/top_route_ninth.rst``), whose detailed route
stalled on two markers at the port column's east edge:

- The port column's clock gates and its one register on the free clock hang
  on a head of their own, ``clk_head_column``, on the westmost tap
  (``flow/vpu_top/clock_trunk.tcl``), and its clock nets take the default
  routing rule: one of the ninth run's two last markers was a short between
  the tree builder's double-width root net of tap 0's head and VDD on M7.
- The top's tree is balanced with the clock wires at M6's resistance
  (``flow/vpu_top/cts_pre.tcl``), the layer they route on.
- The tree stage's hold repair on the column's inputs may use the kit's RVT
  delay cells (``HOLD_DELAY_CELLS``, ``flow/backend.mk``).
- The 16 tiles' ``stall`` pins hang on the stall chain, one ``BUFx6f`` for
  each tile column's pair on the chain wire over their pins
  (``flow/vpu_top/column_chains.tcl``).
- The global-route stage legalizes its repair buffers with the placement's
  reach (``TOP_MAX_DISPLACEMENT``), after a trial's ``DPL-0036``.

Placement, tree and global route
--------------------------------

Placement (ideal clocks, ``scan_en`` low): worst -72 ps, ``stall`` into
``st_data[64]``; ``stall`` into ``g_lane[8]``'s pin +15 ps (the ninth run's
failing class). The tree's balance: target 420.5 ps at SS, the column's 47
sides 417 to 439 ps, mean over the top's registers 427.1 ps, 0 of 1,108
port registers delayed. Hold repair inserted 775 ``HB4xp67_ASAP7_75t_R``
(ninth run: 2,496 ``BUFx2``); a probe on the ninth run's tree, its hold
buffers removed, took 1,571 ``HB4xp67`` where ``BUFx2`` had taken 2,510.

Global route: 0 overflow after 13 extra rounds (M2 42.9%, M6 27.0% of
resources), 10 min 38 s. The stage's repair (setup with ``scan_en`` low)
ended at -19.7 ps on 137 endpoints, all ``stall`` into the column's D
inputs, and 14 hold buffers.

Detailed route
--------------

Violations by iteration: 10,299, 3,527, 4,111, 589, 247, 95, 56, 27, 27,
5, 1, 1, 0, in 46 minutes (the ninth run had 2 left after 40 iterations).
The column's east edge, where the ninth run's markers stood, routed clean
once the hold buffers there were a third as many.

ECO
---

The first ECO (``make signoff`` at ``a3f74b9``) took setup at SS from
about -30 ps before it (a probe with OpenSTA on the routed database's own
SPEF: ``stall`` into ``load_q[426]``, -30.1 ps) to -430 ps after it, and
slew misses from none in the column to 170 pins (worst 1.296 ns at
``_11323_/A1``). Its setup repair sized 1,040 cells up, 81 of them D gates
in the full column fence (``AO21x1`` to ``AO21x2``, ``AND2x2`` to
``AND2x4``), and legalization moved those up to 16 um from their
registers::

    16.038 um  _11323_  AO21x1_ASAP7_75t_SL -> AO21x2_ASAP7_75t_SL  (1.512, 73.44) -> (1.134, 57.78)
    15.876 um  _11338_  AO21x1_ASAP7_75t_SL -> AO21x2_ASAP7_75t_SL  (1.944, 72.36) -> (1.188, 57.24)
     1   64.3651    0.4176    0.2292    1.7692 ^ _11338_/Y (AO21x2_ASAP7_75t_SL)
                    0.6086    0.1644    1.9336 ^ u_spine.u_port.st_data[456]$_DFFE_PP_/D

The leakage-recovery ECO then refused the database (``FLW-1110``, 173 slew
and capacitance violations), so the first sign-off ran without views.
Holding the column's cells ``dont_touch`` stopped the repair
(``RSZ-3006``: a buffer before a ``dont_touch`` load). The ECO now gives
each column cell whose width the repair changed its own master back before
legalization (492 cells); threshold swaps stay. Its second run: SS setup
-59.6 ps, TT +53.4 ps, FF +108.8 ps, hold +30.3 / +17.9 / +9.4 ps, 84 slew
and capacitance violations (the leakage ECO's own timing, ``Closed
vpu_top``). The leakage-recovery ECO now fails only where it leaves more
slew and capacitance violations than the closed database had, as it
already did for slack.

Sign-off
--------

``signoff run signoff/vpu_top.toml`` on the closed top after the second
ECO, and ``signoff/vpu_top_eco.toml`` on its leakage-recovery ECO
(``make signoff-top-run``, ``make signoff-top-eco-run``):

.. list-table:: Top sign-off, eighth run against tenth run
   :header-rows: 1

   * - Figure
     - Eighth (``39df157``)
     - Tenth, closed
     - Tenth, leakage-recovery ECO
   * - verdict
     - FAIL (slack, electrical, clocks)
     - FAIL: 26 passed, open slack, electrical, record; failed clocks
       (only its pending row, which nothing under it fails)
     - FAIL: slack, electrical; frozen passed (20 items)
   * - setup at SS, functional
     - -454 ps, 1,133 endpoints
     - -59.6 ps, ``stall`` to ``load_q[139]``, 954 of 4,851 endpoints;
       met at TT and FF
     - -59.5 ps, 1,172 endpoints; output setup -9.7 ps on
       ``scan_out[0]``
   * - hold
     - +7.8 ps
     - +9.4 ps at FF
     - +9.4 ps at FF
   * - slew, pins over 0.32 ns at SS
     - 117
     - 84, worst 0.387 ns (column D gates at the end of store wires
       from the repeater bay)
     - 84
   * - port skew, clocks
     - 70.8 ps against 58.8 ps
     - met
     - met
   * - DRC, LVS, IR, antennas, routing
     - met
     - met
     - met
   * - cell area, power at TT
     - in ``top_route_eighth.rst``
     - 2,280.7 um2, 107.7 mW (first ECO: 2,297.8 um2, 108.0 mW)
     - 2,280.7 um2

The leakage-recovery ECO took the top's own leakage at TT from 65.77 to
33.43 uW and at SS from 468.06 to 268.43 uW, SLVT from 23.8% to 7.1% of
cells and RVT from 34.7% to 51.5% (``doc/leakage.rst``). Its floor lets
every path use slack down to the closed top's worst, so 218 more endpoints
miss setup than in the closed top, by no more than it, and one output path
that met (``scan_out[0]``) now misses by 9.7 ps: the floor should hold
each endpoint to its own start where that is negative, not to the worst.

The project's own checks on the views of both levels' ECO databases
(``make signoff-checks``): four-state, scan shift (32 chains, 27,564
flip-flops through both levels), utilization (62.76%) and Vt shares pass;
flat timing misses setup at SS in the functional mode by 115 ps (TNS -128
ns) on the same ``stall`` paths, and meets setup at TT and FF, shift at
every corner, and hold at every corner (+4 ps at FF).

What is left of the setup class, on the routed top's SPEF: the chain's six
cells take 197 ps from the pin buffer, the chain's last wire (16 band
buffers over the column's height, 81 fF) 45 ps, the far band buffer 86
ps, then four repair buffers and the band inverter (67 ps) and the D gate.
The column's capture clock comes about 50 ps before the input delays'
reference pin with the 5% derates counted on both (no reconvergence credit
between the west tap and the reference).

The wider column
----------------

The first attempt widened the column to 7.182 um into its channel (3.24
um), to relieve the ninth run's 80% full column rows. Global route ended
with 53,412 overflow (M7 43,862, M6 9,455), like the trial of a wider column
with the tiles moved east (51,214, ``runs/top_route_ninth.rst``), while the
6.102 um column with the same tree and chain changes routed with none. The
report's 94 overflowing gcells all lie at x = 5.7 to 7.4 um, the wider
column's east part, where the mantissa wires (typed as clock nets for
global route, so held to M6 and M7) leave the column. The cause inside the
router's layer assignment was not isolated; the outline stays at 6.102 um.

Column enable tree: a trial
---------------------------

A copy of the flow (not committed) tried the next step for the column's
D inputs: 32 bands in place of 16, and the chain's last wire driving four
group buffers that each drive eight band buffers, in place of 16 band
buffers on one wire over the column's height. On this run's routed top that
wire had 81 fF and took 45 ps at its driver and 86 ps at the far band
buffer. The trial's global route had 0 overflow, and the stage's repair
ended at -9.0 ps (this run: -19.7 ps). On the same probe of global route's parasitics that gave this
run -24.5 ps, the trial gave -6.5 ps (``stall`` into ``st_data[230]``): the
group buffer 58 ps, one repair buffer, the band buffer 23 ps and the band
inverter 21 ps. Its detailed route, run again after this run's sign-off on
CPUs 8-14, stood at 34 markers from the 13th iteration (10,567 after the
first) and was stopped there; every marker of its fifth iteration's
report lies at x < 10 um, y = 50 to 130 um, in and beside the port column,
on M2 to M5, where its 32 band buffers, 32 band inverters, 32 copies of the
store enable gate and eight group buffers stand. The shorter enable tree
gains about 18 ps but brings the column's crowding back; the cells it adds
need room that the column and its channel do not have, so it is not in
the flow.
