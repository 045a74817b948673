Bokhtar-VPU integration notes
=============================

Bokhtar-VPU is delivered as one hard block, ``vpu_top``. It contains the
control spine (flat), the column of load and store port registers on its
west edge, and sixteen instances of the hardened lane tile ``vpu_tile`` in
two rows that face the spine. The SoC places eight of these blocks, two in
each DSP core. The block runs on one clock, ``clk``, at 850 MHz (SS,
0.63 V, 100 C), and has no asynchronous input, no SRAM and no
synchronizer. What the ports do cycle by cycle is binding in *Bokhtar-VPU
interface*. These notes give what is needed to place, power, clock and time
the block, or to build a top of one's own from sixteen tiles.

Both levels are signed off, each with its closed database and its
leakage-recovery ECO, from which its views are written (*Bokhtar-VPU
leakage recovery*). They come from the eighteenth run: one ``make
signoff`` from an empty ``build/`` at commit ``92d73df``
(``runs/top_route_eighteenth.rst``). Flat timing across both levels
misses setup at SS by 16 ps, on paths from ``stall`` and ``rst_n``, whose
budgets it counts from a later mean clock arrival (Port budgets), and by
1.8 ps on one path from a tile into the spine. The outlines, tile positions, pins,
timing, power and checks below are those of that layout unless a figure
names another run.

Outlines
--------

.. list-table:: Outlines (um, origin at the die's south-west corner)
   :header-rows: 1

   * - Level
     - Die
     - Core
     - Layers used
     - Obstructed in the LEF
   * - tile
     - 41.256 x 82.62 (3,409 um2)
     - (0.432, 1.08) to (40.824, 82.08)
     - M2 to M5 for signals, M1, M2, M4 and M5 for supplies
     - M1 to M5 from (0.036, 0) to (41.22, 82.476)
   * - top
     - 360.774 x 187.92 (67,797 um2)
     - (0.432, 0.54) to (360.342, 187.38)
     - M2 to M7 for signals, M1, M2, M5, M8 and M9 for supplies
     - M1 to M9 over the whole block

The tile's figures are read from its final database and LEF view, and the
top's die and core from its floorplan stage, as the eighteenth run's
``make signoff`` built both (``runs/top_route_eighteenth.rst``). The tile's outline holds its cells at 62% utilization, and its
derivation is in ``runs/sizing.rst`` (section Sixteen entries). The top's
die is the sum of what stands across it and up it
(``flow/vpu_top/config.mk``):

- width: 0.432 margin, 6.102 port column, 4.32 channel, 8 x 41.256 tiles,
  6 x 2.16 channels, 5.4 repeater bay, 1.08 halo and 0.432 margin, which is
  360.774 um;
- height: 0.54 margin, 82.62 lower row, 21.6 spine, 82.62 upper row and
  0.54 margin, which is 187.92 um.

The specification's goal for the top's die is at most 76,000 um2
(``signoff/vpu_top.limits.toml``).

Placing the tiles
-----------------

Lane k sits in tile column k mod 8. The upper row holds lanes 0 to 7 as
drawn (R0), with their pins on the south edge, and the lower row holds
lanes 8 to 15 mirrored about the x axis (MX), with their pins on the north
edge. Mirroring keeps every pin's x position, so tiles k and k+8 have their
pins at the same x on either side of the 21.6 um spine, and the spine's
logic for that pair stands between them.

``flow/vpu_top/floorplan.tcl`` finds the tiles by their master, takes the
lane from each instance's name and places the tile with ``place_macro`` as
FIRM. A tile column's west edge is computed as the port column's east edge
plus 4.32 um plus c x (41.256 + 2.16) um for column c, and 3.24 um more
for columns 4 to 7, where the 5.4 um bay takes the place of a 2.16 um
channel. The upper row's north edge lies on the core's north edge and the
lower row's south edge on the core's south edge.

.. list-table:: Tile positions at the floorplan stage of the eighteenth run
   :header-rows: 1

   * - Tile column
     - Lanes
     - West edge x (um)
   * - 0
     - 0, 8
     - 10.896
   * - 1
     - 1, 9
     - 54.288
   * - 2
     - 2, 10
     - 97.728
   * - 3
     - 3, 11
     - 141.120
   * - 4
     - 4, 12
     - 187.776
   * - 5
     - 5, 13
     - 231.216
   * - 6
     - 6, 14
     - 274.608
   * - 7
     - 7, 15
     - 318.048

The upper row spans y = 104.76 to 187.38 um and the lower row y = 0.54 to
83.16 um. ``place_macro`` puts each tile 0.018 or 0.042 um east of its
computed point, on a multiple of 0.048 um, where the tile's M5 pins fall on
the top's M5 tracks. The gaps as placed are 4.362 um east of the port
column, 2.136 and 2.184 um in turn between tiles and 5.4 um at the bay, and
1.038 um remain from the eighth column to the core's east edge.

.. list-table:: Keep-outs and regions of the top
   :header-rows: 1

   * - Item
     - Extent
     - Set in
   * - no standard-cell rows beside a tile
     - 1.08 um east and west, 0.54 um north and south
     - ``MACRO_ROWS_HALO_X``, ``MACRO_ROWS_HALO_Y`` in
       ``flow/vpu_top/config.mk``
   * - the spine's and column's M5 straps end short of a tile
     - 1.08 um in x, 0.4 um in y
     - the ``tiles`` grid in ``flow/vpu_top/pdn.tcl``
   * - no top-level wire on M1 to M5 over a tile
     - the whole tile
     - the tile's LEF
   * - port column, exclusive fence for ``u_spine.u_port``
     - x = 0.432 to 6.534 um, full height
     - ``flow/vpu_top/floorplan.tcl``
   * - repeater bay, inclusive region
     - x = 182.358 to 187.758 um, full height
     - ``flow/vpu_top/floorplan.tcl``

With 1.08 um of keep-out on each side, a channel between tiles holds wires
only. The column's rows run on to x = 9.774 um, so the channel east of the
column keeps 3.24 um of rows for the repair buffers on the column's nets.
The bay keeps 616 rows from x = 183.492 to 186.678 um for its 512
``BUFx12f`` repeaters, one for each load and store mantissa wire to tile
columns 4 to 7, and for repair buffers. Over the tiles the top uses M6 and
M7 for the mantissa wires and M8 and M9 for its supply mesh.

``make check-floorplan-placed`` runs ``flow/check_floorplan.tcl`` on both
placed levels and lists every miss before it fails. For the top it checks
that sixteen tiles are placed, lanes 0 to 7 in R0 and lanes 8 to 15 in MX,
that no gap in a row is negative or wider than the specification's 10 um,
that no standard cell lies in a tile's keep-out and that every mantissa
repeater stands in the bay. It also checks pin sides, routing layers and
scan chains at both levels and the tile's utilization. CI runs the same
script on the tile at global placement (``make check-floorplan``). The
README's Channels row names the last recorded pass on each level.

A top of one's own must keep the orientations, since the tile's pins are on
one edge only, and may choose its channels within 10 um. It must keep its
cells and wires off M1 to M5 over the tiles and reach every M5 supply strap
of every tile (see Power).

Pins
----

All 199 signal pins of the tile (96 inputs, 103 outputs) are on M5 at its
south edge, the north edge in MX, each 0.024 um wide and 0.084 um deep, on
a pitch of at least 0.096 um. They are grouped from west to east as follows,
as the tile's LEF view of the eighteenth run places them.

.. list-table:: Tile pins (x of each pin's west edge from the tile's west edge, in either orientation)
   :header-rows: 1

   * - Ports
     - x (um)
   * - ``ld_mant[31:0]``, ``st_mant[31:0]``
     - 0.864 to 6.912
   * - ``acc_shift``, ``opd_shift``, ``acc_keep``, ``opd_add``,
       ``loop_mask``, ``opd_zero``, ``pk_shift``, ``pk_ovf``, ``pk_sym``,
       ``pk_mask``, ``pk_nz``, ``pk_sat``
     - 9.120 to 17.664
   * - ``reset``, ``clk``, ``stall``
     - 20.640 to 20.832
   * - ``dec_*``
     - 21.888 to 24.960
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 36.768 to 37.536

The top has 1,042 pins on its west edge, toward the vector memory, and 150
on its east edge, toward dispatch and the scalar unit. The pins are placed
with the floorplan, and the layers and heights below are those of the
floorplan stage of the eighteenth run.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - y (um)
   * - west
     - ``ld_data[255:0]``, ``st_data[255:0]`` (lanes 0 to 7)
     - M6
     - 106.88 to 183.26, each lane in its own eighth of the upper row,
       lane 0 at the north
   * - west
     - ``ld_data[511:256]``, ``st_data[511:256]`` (lanes 8 to 15)
     - M4
     - 7.82 to 83.16, the same in the lower row, lane 8 at the south
   * - west
     - ``ld_valid``, ``ld_data[519:512]``, ``st_valid``,
       ``st_data[519:512]``
     - M4
     - 93.46 to 94.30, in the spine
   * - east
     - ``scan_en``, ``scan_in[31:0]``, ``scan_out[31:0]``
     - M6
     - 87.55 to 91.68
   * - east
     - ``status[15:0]``
     - M6
     - 93.89 to 94.88
   * - east
     - ``clk``, ``rst_n``, ``stall``, ``flush``
     - M4
     - 95.47 to 95.64
   * - east
     - ``op_valid``, ``op_data[63:0]``
     - M4
     - 96.77 to 99.86

Within a lane's band the load and store bits alternate, so ``ld_data[32k]``
and ``st_data[32k]`` are neighbours.

Power
-----

The supplies are ``VDD`` and ``VSS``. The tile's supply pins are its M5
straps, 0.12 um wide, one VDD and one VSS strap every 2.976 um (13 VDD and
14 VSS straps), and the west and east sides of its two rings. The straps and
the outer, VDD ring run from y = 0.684 to 82.476 um in the tile's frame,
and the inner, VSS ring from y = 0.876 to 82.284 um. The tile's share of
the static drop, 1%, is measured from these pins, and the signed-off tile
reads 0.14% (``runs/top_route_eighteenth.rst``).
So the top around it must feed every one of these straps, within its own 2%.

The top does that with an M8 and M9 mesh over the whole die
(``flow/vpu_top/pdn.tcl``):

.. list-table:: Top supply grid at the floorplan stage of the eighteenth run
   :header-rows: 1

   * - Layer
     - Straps
     - Reaches
   * - M1, M2
     - rails on the top's rows
     - the cells
   * - M5
     - 0.12 um, a VDD and VSS pair every 2.976 um, outside the tiles
     - the rails
   * - M8 (horizontal)
     - 1.6 um wide, 1.0 um apart, a VDD and VSS pair every 5.4 um
     - the spine's M5 straps and every tile's M5 pins, through stacks of
       at most 2 x 2 cuts at each crossing
   * - M9 (vertical)
     - 1.6 um wide, 1.0 um apart, a pair every 10.8 um, VDD centred at
       x = 7.032 + 10.8 i um and VSS at x = 4.432 + 10.8 i um
     - M8, and the SoC from above, as the top's supply pins

The source points in ``[power]`` of ``signoff/vpu_top.toml`` stand for
the SoC's bumps over the block. Each rail has a bump every 43.2 um in both
directions, on every fourth M9 strap of that rail, and the VSS array is
offset from the VDD array by 19.0 um in x and 21.6 um in y, so the nearest
bumps of the two rails are about 29 um apart. A bump is three contacts of
1.6 x 1.6 um on its strap, at its centre and 6 um north and south of it,
within a 16 um pad.

.. list-table:: Bump centres in the top's frame (um)
   :header-rows: 1

   * - Rail
     - x
     - y
     - Bumps
   * - VDD
     - 7.032 + 43.2 i, i = 0 to 8
     - 29.52 + 43.2 j, j = 0 to 3
     - 36
   * - VSS
     - 26.032 + 43.2 i, i = 0 to 7
     - 7.92 + 43.2 j, j = 0 to 4
     - 40

The SoC's grid must provide the following:

- a connection from above to each rail's M9 strap at every point of this
  array, or at a denser array on the same straps, since the block's LEF
  obstructs M1 to M9 over its whole area and leaves no other way in;
- the rail's voltage at each of these points, because sign-off holds every
  contact as an ideal source (0.70 V at TT for VDD, 0 V for VSS), so the
  SoC's own drop down to the points comes on top of the block's 3% and
  belongs to the SoC's budget;
- the current, about 151 mA at TT on the sustained workload, or 4.2 mA a
  VDD bump and 3.8 mA a VSS bump on average (sign-off's 105.9 mW at
  0.70 V on the closed top, 89.1 mW of it in the sixteen tiles, each timed
  and powered by its own views).

A coarser array has not been analysed. The specification's scaling gives about 1.9%
at a 64.8 um pitch (*Bokhtar-VPU specification*, section Power grid).

With these bumps the top's static drop at TT on the workload was 7.6 mV on
VDD (1.08% of 0.70 V) and 8.5 mV on VSS (1.22%), against its 2%
(sign-off of the closed top). With M8 at twice this
pitch and M9 at twice its pitch, the sixth run had read 1.97% and 1.80%
(``runs/top_route_sixth.rst``).

Clock
-----

``clk`` enters on the east edge on M4 at y = 95.47 um. Its trunk is a
balanced tree of ``BUFx12f`` along the middle of the spine with eight taps,
one midway between the clock pins of each tile pair
(``flow/vpu_top/clock_trunk.tcl``). Each tap drives one buffer for the
pair's two tile ``clk`` pins and one head buffer for the spine's gates near
it, and the port column hangs off the westmost tap. After the tree is built,
``BUFx2`` delay buffers go in front of each tile driver and head, one at a
time at SS, until every side is within half a buffer delay of the latest
(``flow/vpu_top/cts_post.tcl``). The tiles count at the insertion delay of
their slow view and are set 40 ps after the spine (``TILE_CLOCK_LATE``).

Each tile's insertion delay comes from the clock-tree arcs of ``clk`` in
its Liberty views. The min arc is the tile's earliest register and the max
arc its latest, and the top balances the midpoint.

.. list-table:: Tile insertion delay (ps, the signed-off tile's views)
   :header-rows: 1

   * - Corner
     - Min arc
     - Max arc
     - Midpoint
   * - SS, 0.63 V, 100 C
     - 130.7
     - 244.5
     - 187.6
   * - TT, 0.70 V, 25 C
     - 100.1
     - 182.3
     - 141.2
   * - FF, 0.77 V, 0 C
     - 83.1
     - 149.0
     - 116.0

On the closed top, sign-off read the clock at the top's own registers a
mean 451 ps after the ``clk`` pin at SS, the register nearest the mean at
453, 343 and 281 ps at SS, TT and FF, 79 ps of skew among them at SS, and
the registers on port paths within 40.8 ps of the mean (the limit is
58.8 ps). Across both levels flat timing puts the mean at 480 ps at SS,
since the tiles' registers come 40 ps after the spine's; its skew across
both levels was not tabulated. The sixth run's table, before the repeater bay moved tile
columns 4 to 7 and their taps 3.24 um east, is in *Bokhtar-VPU
specification*, section Clocking.

The top's own Liberty views also carry clock-tree arcs on ``clk``, but in
its slow view the min arc is larger than the max arc (384 and 288 ps on
the rise), which is not yet explained. Until it is, the SoC should
balance against the arrival figures above and not against those arcs.

A top of one's own must bring each tile's ``clk`` pin so far ahead of its
own registers that the tile's registers, at the midpoint above, see about
the same edge. Only then do the tile's port budgets below add to the top's.

Port budgets
------------

The port delays of both levels count from the mean clock arrival at that
level's own registers (``at_mean_arrival`` from the sign-off command's
``sdc.tcl``, which names the register clock pin nearest the mean as the
reference). At the top that is 451 ps after ``clk`` at SS on the
eighteenth run's layout (``make signoff`` at ``92d73df``). Timed flat across both levels, the
same SDC counts the tiles' registers too, which are clocked
``TILE_CLOCK_LATE`` (40 ps) after the spine's, and puts the mean at 480 ps:
every path from an input port there has 29 ps less slack than in the
top's own timing. The budgets below hold against the top's own registers,
as sign-off times them; an SoC that places the block's inputs against the
mean across both levels must give them those 29 ps. The top's ECO repairs
setup, and its leakage-recovery ECO keeps its swaps, with every max port
delay 30 ps more than the SDC's (``ECO_TOP_PORT_MARGIN``,
``LEAKAGE_TOP_PORT_MARGIN``, ``flow/flat_margins.tcl``), so that a path
from an input keeps those 29 ps wherever the repair reaches it; it did not
reach ``stall`` into the tiles (below). Sign-off, the views and the SDC
keep the budgets below. The output delays take the margin too, though
a later mean gives an output more time.
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded
with 10 fF. Setup uncertainty is 35 ps and hold uncertainty 10 ps, with a
5% derate on cells and nets. Every minimum delay is 0.

.. list-table:: Top port budgets, functional mode (``constraints/vpu_top_func.sdc``)
   :header-rows: 1

   * - Ports
     - Dir
     - Delay outside the block (ps)
   * - ``op_valid``, ``op_data``
     - in
     - 470
   * - ``stall``, ``flush``, ``rst_n``
     - in
     - 640
   * - ``ld_valid``, ``ld_data``
     - in
     - 590
   * - ``st_valid``, ``st_data``
     - out
     - 530
   * - ``status``
     - out
     - 470
   * - ``scan_en``, ``scan_in``
     - in
     - 640
   * - ``scan_out``
     - out
     - 530

In the shift mode (``constraints/vpu_top_shift.sdc``, 10 ns) every port
has 4,000 ps outside the block. Sign-off holds ``scan_en`` low in the
functional mode and high in the shift mode, so a change of ``scan_en`` is
never timed. The SoC's test control must change it only with the clock
stopped or at the shift rate.

A top of one's own takes the tile's budgets from its SDC. They are derived
in *Bokhtar-VPU specification*, section Port budgets of the tile.

.. list-table:: Tile port budgets, functional mode (``constraints/vpu_tile_func.sdc``)
   :header-rows: 1

   * - Ports
     - Dir
     - Delay outside the tile (ps)
   * - ``stall``, ``scan_en``
     - in
     - 850
   * - ``reset``
     - in
     - 700
   * - ``dec_*``, ``ld_mant``
     - in
     - 850
   * - ``acc_shift``, ``opd_shift``, ``acc_keep``, ``opd_add``
     - in
     - 850
   * - ``pk_shift``, ``pk_ovf``, ``pk_sym``
     - in
     - 850
   * - ``scan_in``
     - in
     - 640
   * - ``loop_mask``, ``pk_mask``, ``pk_nz``
     - out
     - 500
   * - ``st_mant``, ``pk_sat``
     - out
     - 850
   * - ``scan_out``
     - out
     - 530

The signed-off tile meets its budgets with +1.4 ps of setup at SS and
+8.3 ps of hold at FF. The signed-off top meets them with +1.5 ps of
setup at SS (+0.8 ps after its leakage-recovery ECO), +110.0 ps at TT and
+162.1 ps at FF, and hold at every corner (+12.0 ps at FF). Timed flat
across both levels it gives -16 ps of setup at SS on 108 endpoints:
``stall`` into the tiles' clock-gate enables (-15.6 ps), and ``stall`` and
``rst_n`` into the port column and two of the spine's gate enables
(-2.6 ps), whose budgets count there from the later mean above, and
-1.8 ps on one path from a tile's ``n1_re`` into the spine's ``pk_mask``,
which the tile's view reads faster than its netlist (Hand-off views).
``stall`` reaches the tiles through the port column's inverter chain,
whose cells the flow keeps at their own width
(``runs/top_route_eighteenth.rst``).

Reset, stall and flush at the ports
-----------------------------------

The block has no interlocks and no back-pressure. It accepts an operation
in every unstalled cycle in which ``op_valid`` and ``rst_n`` are high and
``flush`` is low,
and the SoC must keep these rules (*Bokhtar-VPU interface*, sections Cycles
and acceptance, and Cases):

- ``rst_n`` is synchronous and active low, and the block has no
  synchronizer, so the SoC delivers it synchronous to ``clk``. A reset may
  be one cycle long and acts in stalled cycles too.
- While ``rst_n`` is low, in cycles x to x+L-1, no operation is accepted.
  The first can be accepted in x+L, with its load in the same cycle.
- ``stall`` may be high or low in any cycle of a reset. Every register is
  left with one write whole.
- ``st_valid`` is low from x+1 until the first store accepted after the
  reset, and ``status`` reads 0x0080 from x+2. The register file, the
  exponent file and ``st_data`` are not reset.
- A stalled cycle changes no state but through a reset, and every input
  but ``stall`` and ``rst_n`` is ignored in it. A store transfers in a cycle
  in which ``st_valid`` is high and ``stall`` is low, and the block holds
  ``st_valid`` and ``st_data`` through a stall.
- ``flush`` is sampled only in unstalled cycles and cancels only the
  operation presented in that cycle. To cancel an operation presented
  during a stall, dispatch holds ``flush`` high with it until the first
  unstalled cycle. A flush dropped before then has no effect.
- ``ld_valid`` and ``ld_data`` belong to the operation accepted in the same
  cycle. A load use without ``ld_valid``, or ``ld_valid`` without a load
  use, sets the operation error flag in ``status``.

Scan
----

Scan is full. ``scan_en`` high selects shift, at up to 100 MHz, and is also
the test enable of every clock gate, so every register is clocked while
shifting. ``scan_en`` must be low in functional operation.
``flow/scan_stitch.tcl`` stitches the chains by location after global
placement.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Chains
     - Order
     - Length (flip-flops)
   * - tile
     - 4
     - chain k takes the k-th quarter of the tile's flip-flops by x, runs
       north along the west half of that quarter and back south along the
       east half, and ends on a reset flip-flop near ``scan_out[k]``
     - 342 each, 1,368 in all (``runs/top_route_fifteenth.rst``)
   * - top
     - 32
     - chain k runs from ``scan_in[k]`` through segment k of the top's own
       1,522 flip-flops (cut by x into 32 segments of 34 to 48, the port
       column first, each swept in bands of two rows), then through tile
       chain k mod 4 of lane k/4 and of lane k/4 + 8, to ``scan_out[k]``
     - up to 732, 23,410 in all (``runs/top_route_eighteenth.rst``)

For example, top chain 13 runs through segment 13, then chain 1 of lane 3
and chain 1 of lane 11. Each scan port has its own buffer at the pin.
``SDFH`` has only an inverted output, so a chain of odd length leaves its
pattern inverted. Every chain ends on a flip-flop with a synchronous reset,
so ``scan_out`` is known after a reset without a scan load. The order inside
a chain follows the placement, so the test patterns are generated from the
netlist view of each delivery.

Hand-off views
--------------

``make views`` (or ``make views-tile`` and ``make views-top``) writes the
views of each level into ``build/views/LEVEL`` from the database that the
level's leakage-recovery ECO left (``make leakage-tile``, ``make
leakage-top``, after the slew, setup and hold ECO of ``make eco-tile`` and
``make eco-top``). It reads those
databases as files and never starts a route. ``make signoff`` builds both
levels from a clean checkout to their views and runs sign-off on them. GDS,
netlists and SPEF are never committed, so each delivery rebuilds them.

.. list-table:: Views in ``build/views/LEVEL``
   :header-rows: 1

   * - View
     - Files
     - Written by
   * - LEF abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, in the slow session
   * - Liberty at SS, TT and FF
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model``, one session per corner, with the final SDC
       less its ``set_driving_cell`` and that corner's parasitics; its
       checks then become tables over the input's transition, with the
       SDC's derates (``flow/view_checks.tcl``)
   * - gate-level netlist
     - ``LEVEL.v``
     - copied from the ECO's final stage
   * - parasitics
     - ``LEVEL.spef``
     - copied from the ECO's final stage, one SPEF that every corner reads
   * - layout
     - ``LEVEL.gds``
     - copied from the ECO's final stage, the top's with the tile's GDS
       merged
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - copied from ``constraints/``

The Liberty views leave the driving cell out because ``write_timing_model``
would otherwise count it into every arc. ``write_timing_model`` also
leaves ``set_timing_derate`` out (OpenROAD issue 4359) and writes each
input's setup and hold checks as scalars, taken with no transition at the
pin. A timer that reads a view with a 5% derate derates its
clock-to-output arcs as cell delays, but not its checks. So
``flow/view_checks.tcl`` rewrites each corner's view, in the same session,
with every check as a table over the input's transition (5 to 320 ps,
``VIEW_CHECK_TRANSITIONS`` in ``flow/views.mk``): the level's own timer
gives each input's setup and hold slack with the SDC's derates at each
transition and once without derate at none, as ``write_timing_model``
took it, and the difference is added to the scalar. On the tile's slow
view the derates add 36 ps to a setup check at 5 ps, and ``pk_shift[3]``'s
setup check rises from -36.0 ps (rise) to -9.4 ps at 5 ps and 52.6 ps at
320 ps. Clock-to-output arcs and the clock-tree arcs stay as
``write_timing_model`` writes them: tables over the output's load alone,
taken from a clock port with no transition. The top's tree brings the
tiles' clock pins about 28 ps of slew at SS, so on a path out of a tile
the view reads less than the tile's own netlist does. On the seventeenth
run's tile, the path from its accumulator to ``loop_mask[7]`` took 7.7 ps
longer in the tile's own timing (no derate, 14.5 fF at the pin) with
27.6 ps of slew at the clock port than with none. At the top, from lane
1's accumulator to the spine's ``loop_mask[7]``, the view put the tile's output pin 3.2 ps earlier than flat timing put its
driver inside the tile, and the wire from that driver read 5.8 ps shorter
than the top's wire from the pin: with the slower slew at the next cell,
10.4 ps on an arc of 794 ps. The top's leakage-recovery ECO gives the
tiles' arcs a late derate of 1.066 in place of the SDC's 1.05
(``LEAKAGE_TOP_BLOCK_DERATE`` in ``flow/leakage.mk``) so that its swaps
keep that margin; sign-off and the views keep the plain derate. The SDC views source
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so a timer that reads them
needs that file or an explicit reference pin in its place.

The top's own flow and sign-off read the tile's LEF, Liberty and GDS as
handed off, from ``build/views/vpu_tile``. ``flow/vpu_top/config.mk`` takes
the LEF, the slow and fast Liberty and the GDS from there (``TILE_VIEWS``,
which ``make views`` sets to that folder whatever its setting), and
``signoff/vpu_top.toml`` names the same LEF and GDS and all three Liberty
views for its ``vpu_tile`` macro. The project's flat timing and scan shift
read the tile's netlist and SPEF views. The one derived copy is made for
global route alone. The route stage writes a renamed copy of the tile's LEF
without its M5 obstruction, swaps the tiles to it, adds the same rectangles
as the top's own obstructions, and puts the tiles back on the handed-off
master before the detailed router runs (``runs/top_route_sixth.rst``). The
handed-off files are never edited.

The tile's views in ``build/views/vpu_tile`` come from its leakage-recovery
ECO, signed off with ``signoff/vpu_tile_eco.toml`` in the eighteenth
run's ``make signoff`` (``runs/top_route_eighteenth.rst``), and the top is
built against them from its floorplan on. The top's views come
from its own leakage-recovery ECO.

What was checked
----------------

.. list-table:: Checks on the delivered levels, the eighteenth run (``runs/top_route_eighteenth.rst``)
   :header-rows: 1

   * - Check
     - Tile
     - Top
   * - whole ``signoff`` run, closed database
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - whole ``signoff`` run, leakage-recovery ECO
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - DRC and LVS, the top's GDS with the tile's merged
     - clean
     - clean
   * - setup at SS, hold at FF (closed)
     - +1.4 ps, +8.3 ps
     - +1.5 ps, +12.0 ps
   * - slew, 0.32 ns at SS
     - met
     - met (0.302 ns at worst, 0.311 ns after the leakage-recovery ECO)
   * - static IR drop
     - 0.14%
     - 1.22%
   * - flat timing across both levels, after both ECOs
     -
     - functional setup -16 ps at SS (TNS -0.31 ns, 108 endpoints:
       ``stall`` and ``rst_n``, and one path from a tile into the spine),
       +98 ps at TT, +142 ps at FF; shift met at every corner; hold met at
       every corner in both modes; all 23,410 registers clocked
   * - scan shift through every chain
     - 4 chains
     - 32 chains, 23,410 flip-flops

The following was not checked:

- flat timing that passes: it misses at SS as above, listed in
  ``signoff/pending``;
- the top's views in any SoC, and the clock-tree arcs of its Liberty views;
- current density at the source points and in the mesh, which sign-off
  reports but does not judge, and any bump array other than the one above;
- changes of ``scan_en``, which no mode times;
- antennas, since ASAP7 has no antenna rules;
- the tile's views in any top other than ``vpu_top``.
