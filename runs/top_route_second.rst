Top on the routed tile's views
==============================

The top now reads the routed tile's hand-off views (``build/views/vpu_tile``)
and balances its trunk against their clock-tree arcs (179.4 ps at SS, the
midpoint of the early and late arcs). The trunk's and the mantissa drivers'
nets carry a ``_net`` suffix. Lanes 5 to 7 and 13 to 15 get BUFx12f at
both ends of their mantissa wires (384 drivers), and a port-column clock
gate drives at most 24 registers within 12 um, for the clock-pin slew.

Trial with four more spine rows
-------------------------------

We first placed the top with the spine four rows taller (22.68 um) on the
tile's views before its ECO, and took it through the tree and global
route on seven cores.

After the tree, on placement parasitics at SS, setup was -68.7 ps on
``stall`` into the western tiles' ``stall`` pins and -42 ps into the port
column's gate enables. Every other tile input had over 250 ps to spare, the
tiles' outputs into the spine 55 ps or more (``scan_out``, then
``loop_mask`` at 83.6 ps), and hold into the tiles 36 ps at FF::

    640.00 1155.02 v input external delay           (reference register at 515 ps)
     20.68 1182.81 v input635/Y (BUFx12f_ASAP7_75t_SL)
     ...   five more BUFx12f along the spine
     16.87 1415.89 v g_lane[8].u_tile/stall (vpu_tile)
           1483.47 ^ g_lane[8].u_tile/clk (vpu_tile)
    -99.07 1349.40   library setup time
                                -66.49   slack (VIOLATED)

The tile's clock pins are clocked 208 ps before the register that the
port budgets count from, and its view asks for ``stall`` 99 ps before
that. The column's gate enables fan out to 67 band copies over the
column's height, 160 ps after their last gate. Both paths are on estimated
wires (32 ohm/um, against 12 on M6).

Global route overflowed by 1,039, 596, 186, 70, 23 and 19 after 5 to 30
rounds of rip-up and ended after 75 minutes with::

    Total          3734914        964238           25.82%             3 /  0 / 23

(M2 7, M4 12, M6 4), one track over in each gcell, at x = 108 to 127 um
and 177 um in the spine. The report names the mantissa wires of lanes 5 to
7 and 13 to 15 and the lanes' loop and packing masks there. The earlier
run, with the spine four rows lower, had ended at 17.

Changes for the run
-------------------

- The spine is back at 21.6 um, since the four rows bought nothing.
- Within the spine, global route cuts M2 by 0.25 and M4 and M6 by 0.08 in
  place of 0.35 and 0.15 (``flow/vpu_top/route_layers.tcl``). The stage
  accepts what overflow is left after thirty rounds and leaves it to the
  detailed router, without antenna repair, which needs a global route
  without overflow.
- The tiles are clocked 40 ps after the spine (``TILE_CLOCK_LATE``), which
  gives ``stall`` into the tiles that much and takes it from the tiles'
  outputs into the spine.

Run
---

Placement on the tile's final views (``make place-top``, 8 cores, 9
minutes): setup -14 ps at SS with ideal clocks in the sign-off view, on
``stall`` into a tile. After the tree::

    [INFO FLW-0984] Clock trunk: 25 buffers, 8 taps, 6 spine heads, 44 gates driving their registers directly, 90 band copies of the larger ones.
    [INFO FLW-0985] Clock trunk balanced with 19 delay buffers
    [INFO RSZ-0032] Inserted 3143 hold buffers.
        final |       1 |     118 |       18 |      5 |     4 |    +0.0% |  -34.368 |   -21917.4 |     -866.6 |     40 | u_spine.u_port.u_gate_load/u_icg_band16/ENA

The tiles now take ``stall`` with room, and the worst 40 endpoints are the
port column's gate enables (-34 ps). The trunk's tile drivers for pairs 1
and 2 got one delay buffer more than they needed (the step is 19 ps), so
those four tiles stand 59 ps after the spine rather than 40.

The spine's own cut went wrong. Where a gcell already had no capacity on
M2 or M4, the region adjustment wrapped it round to 65,535 tracks::

    [WARNING GRT-0113] Underflow in reduce: cap, reducedCap: 0, 65535
    M2         Horizontal     525259      42664058          -8022.48%

so the router saw unlimited room in those gcells. It ended after thirty
rounds with 144 of overflow (M2 28, M4 86, M5 3, M6 27), and the detailed
router's first pass left 18,342 markers, against 10,486 in the earlier
trial that had 1,617 of overflow. The region adjustment has to go.

The detailed router nonetheless converged, in seven passes and 79 minutes
on eight cores::

    18,342 -> 1,385 -> 1,095 -> 29 -> 2 -> 2 -> 0 markers
    [INFO ANT-0002] Found 0 net violations.

and the final stage wrote the top's GDS with the tiles' merged in
(``vpu_top_route.png`` shows M6 and M7: the mantissa wires run over their
tile rows on M6 and drop on M7, and the spine carries the rest). The
views followed from ``make views-top``.

Whole sign-off run
------------------

``make signoff-top-run`` on this route, with the tile's final views, 48
minutes on eight cores (DRC 46 of them). It ended ``SIGNOFF FAIL``: the
checks below that pass also failed on pending rows that had nothing left
under them, which are now removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing, DRC (152 of the die's 760 windows), LVS (metal traced to
       the pins), grid, placement, macros, parasitics, crossings,
       gate-level simulations, bench, coverage, mutants, constraints, SDC
     - pass
   * - power at TT on the workload
     - 107.3 mW, each tile counted with its own 5.85 mW
   * - structure
     - 11 undriven pins on dangling placement buffers (``place4437`` and
       others), from the RTL's ties to the tiles' scan pins, which global
       placement had buffered before the chains were stitched. The 23
       reserved ``op_data`` bits and ``status[15:12]``, constant by the
       interface, are now listed under ``[[allow]]``.
   * - equiv, rtl
     - 64 tile ``scan_in`` pins differ from the RTL's ties. They are now
       held at 0 with ``scan_en`` in the comparison (the tiles ignore them
       in functional mode); ``signoff --only rtl,equiv`` then passes.
   * - slew at SS
     - 851 pins over 0.32 ns, the worst 2.49 ns at the tile end of a load
       mantissa wire (``_5963_/A``), and 236 port-column ``st_data``
       inputs
   * - setup at SS
     - -738 ps, ``u_spine.u_lsr.pk_mask[31]`` into lane 15's ``pk_shift``
       (593 endpoints)
   * - hold
     - -41 ps at SS and -85 ps at FF, ``ld_data`` into the port column
       and store exponents into ``st_data``
   * - port skew at SS
     - 140 ps against 58.8 ps, 65 of 1,108 port registers
   * - IR drop
     - VDD passes; VSS 2.61 V at ``mantissa_store_210`` (357.3, 83.7), a
       cell in the spine's bottom row with no working VSS path

The project's own checks (``make signoff-checks``): the scan shift passes
through the top's 32 chains (27,564 flip-flops), the four-state netlist run
passes, utilization and Vt shares pass. Flat timing, with both levels'
netlists and SPEF, misses setup in the functional mode by 805 ps at SS,
344 ps at TT and 217 ps at FF, and hold by 37, 60 and 85 ps (80 to 120 ps
in shift mode).

Across both levels the routed clock is far from the tree's balance
(``make clock-report-top``)::

    pair  tap_min  tap_max tile_regs spine_min spine_mean spine_max      skew
       0    709.7    709.7     899.9     845.1     857.0     868.3     +42.9
       6    549.1    549.2     739.3     701.6     702.0     702.2     +37.4
    top registers (1612): 671.3 to 868.3, mean 811.6
    skew across both levels: 246.7

After the tree the top's registers were balanced at about 436 ps. The
western taps now arrive 160 ps after the eastern ones, and the trunk's
route guides run to up to four times the trunk's length, much of it on M4
and M5.

What this route tells us
------------------------

We think the zero-capacity gcells that the spine's region cut turned into
unlimited ones explain most of it. The load mantissa wire with the worst
slew (``mantissa_load_221_net``, about 360 um from its driver to its tile
pin) has about 900 um of route guides, 290 of them on M2 and M3, and the
trunk detoured in the same way. This was not traced gcell by gcell. The region cut comes out, and the next route keeps the platform's
spine capacity with overflow allowed (23 in the trial). The trunk should be
routed on M6 and M7 and balanced again on the routed parasitics, and the
stitching must remove the buffers that its disconnected ties leave behind.
The VSS hole is in the grid: the spine's VSS M5 straps run from y = 84.22
to 103.70 um, so the VSS rails of its bottom and top rows (83.70 and
104.22 um) have no strap over them and reach VSS only along their own
395 um of M1 and M2 (1,256 nodes at 2.4 to 2.6 V). The VDD straps reach
both rows. The tiles' grid halo of 0.54 um above and below the tiles cut
the straps short; without it, a floorplan of this placement has VSS straps
from 83.68 to 104.24 um and 57 VSS vias on the bottom rail between x = 340
and 395 um, so the next run drops the halo in y.
