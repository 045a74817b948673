Bokhtar-VPU integration notes
=============================

Bokhtar-VPU is one vector slot of the DSP core, delivered as a hard block
(``vpu_top``) that contains sixteen copies of the lane tile (``vpu_tile``)
and the control spine. The SoC places eight of them, two in each of its four
DSP cores. The block runs on one clock at 850 MHz (SS, 0.63 V, 100 C) and
has no asynchronous inputs, no SRAMs and no synchronizers. These notes give
what the integrator needs to place, connect and time it. The port list, the
operation word and the cycle-level behaviour are in *Bokhtar-VPU interface*,
section Ports and the sections after it.

Outline and pins
----------------

The block is about 430 x 220 um (the plan's estimate, to be replaced by the
first routed top). Two rows of eight tiles face a horizontal spine, and the
load and store port registers stand in a column along the west edge. Signals
use M1 to M7 and the block's supply mesh uses M8 and M9, so the SoC routes no
signals over the block and joins its supplies at the source points (see
Supplies and IR drop).

.. list-table:: Pin sides
   :header-rows: 1

   * - Edge
     - Ports
     - Placement
   * - west
     - ``ld_valid``, ``ld_data``, ``st_valid``, ``st_data`` (1,042 pins)
     - lanes 0 to 7 in the upper half and lanes 8 to 15 in the lower half,
       the exponents and valid bits at the spine's height
   * - east
     - ``clk``, ``rst_n``, ``op_valid``, ``op_data``, ``stall``, ``flush``,
       ``status``, ``scan_en``, ``scan_in``, ``scan_out`` (150 pins)
     - within the spine's height, about 16 um

The pin sides follow the core's floorplan, with the vector memory to the
west of the block and the dispatch and scalar unit to the east.

Port budgets
------------

The budgets below are the specification's, for the ``func`` mode. The
minimum input and output delays are 0. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output is loaded with 10 fF.

.. list-table:: Port budgets (func, 1.176 ns)
   :header-rows: 1

   * - Ports
     - Direction
     - Delay outside the block
   * - ``op_valid``, ``op_data``
     - in
     - 470 ps
   * - ``stall``, ``flush``
     - in
     - 640 ps
   * - ``rst_n``
     - in
     - 640 ps
   * - ``ld_valid``, ``ld_data``
     - in
     - 590 ps
   * - ``st_valid``, ``st_data``
     - out
     - 530 ps
   * - ``status``
     - out
     - 470 ps
   * - ``scan_en``, ``scan_in``
     - in
     - 640 ps
   * - ``scan_out``
     - out
     - 530 ps

In the ``shift`` mode (scan shift at 100 MHz, 10 ns) every input and output
has 4.0 ns outside the block. All outputs leave registers.

The tile
--------

The tile is hardened once and placed sixteen times. Tile k holds lane k. The
upper row (tiles 0 to 7) uses the tile as built, with its pins on the south
edge, and the lower row (tiles 8 to 15) is the same tile mirrored about the
horizontal axis, so every tile has its short edge and all its pins on the
spine. Tiles k and k+8 face each other across the spine. The tile is about
50 x 102 um (an estimate until the first synthesis sets it) and uses M1 to
M5, supplies included. Its ports are listed in *Bokhtar-VPU interface*,
section Lane tile ports. It is instantiated without parameter overrides.

The top's views already contain the sixteen tiles. The tile's own views are
delivered so that the GDS can be merged and the block can be timed flat.

Clock and reset
---------------

``clk`` enters on the east edge at the spine and runs west along a trunk
with one tap for each tile pair. The top's Liberty view gives its insertion
delay. There is no other clock, and the block has no generated or divided
clock.

``rst_n`` is synchronous and active low, and the block has no synchronizer,
so the SoC must deliver it synchronized to ``clk``. A reset of any length,
down to one cycle, cancels every operation in flight. The first operation
can be accepted in the cycle after ``rst_n`` rises, with its load. The
register file, the exponent file and ``st_data`` are not reset.

Supplies and IR drop
--------------------

The supplies are ``VDD`` and ``VSS``. The top's M8 and M9 mesh reaches the
spine, the port column and each tile's M5 supply pins through stacked vias.
The SoC feeds the mesh at an array of source points that stand for its bumps
above the block. The pitch of those points is set by the top's IR-drop work
and is not chosen yet. It will be given here with the mesh's layer widths.

The static drop limit is 3% per rail (18.9 mV at 0.63 V), measured from the
source points. It is shared as 2% (12.6 mV) in the top, from the source
points to the tile pins, and 1% (6.3 mV) inside the tile.

Scan
----

The block has 32 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Each
is made of two tile chains (the tile has four) and a share of the spine's and
the port column's registers, about 1,100 flip-flops by the plan's estimate.
``scan_en`` high selects shift, at up to 100 MHz, and it is also the test
enable of every clock gate, so every register is clocked while shifting.
``scan_en`` must be low in functional operation. The chain lengths and order
will be delivered with the netlist (planned).

Dispatch rules
--------------

The block has no interlocks and no back-pressure. The dispatch side must
keep these rules, which *Bokhtar-VPU interface* states in full:

- ``flush`` cancels only the operation presented in the same cycle and is
  sampled only in unstalled cycles. To cancel an operation presented during
  a stall, dispatch holds ``flush`` high with the operation until the first
  unstalled cycle.
- ``stall`` must be low in the first cycle of a reset. Otherwise a
  mantissa write that belongs to an exponent already written can be lost,
  and that register holds a new exponent over old mantissas. With ``stall``
  low, every register write stays whole.
- ``ld_data`` and ``ld_valid`` belong to the operation accepted in the same
  cycle. ``ld_valid`` without a load use, or a load use without it, raises
  the operation error flag.
- A store transfer happens in a cycle in which ``st_valid`` is high and
  ``stall`` is low. Through a stall the block holds ``st_valid`` and
  ``st_data``.
- The sticky flags in ``status`` stay set until a CFG operation clears them.

Hand-off views
--------------

The Makefile builds the views below from a clean checkout into
``build/views/LEVEL`` (``make views``, or ``make views-tile`` and ``make
views-top``). GDS, netlists and SPEF are not committed to the repository,
so they are rebuilt for each delivery. Each Liberty view is written in a
session of its own corner, from the SDC without ``set_driving_cell``, with
that corner's parasitics read from the routed SPEF.

.. list-table:: Views
   :header-rows: 1

   * - View
     - File
     - State
   * - GDS
     - ``vpu_tile.gds``, ``vpu_top.gds``
     - both built, the tile from its ECO on the fourth route, the top from its first clean route (which misses timing)
   * - LEF abstract
     - ``vpu_tile.lef``, ``vpu_top.lef``
     - both built
   * - Liberty at SS, TT and FF
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - both built
   * - gate-level netlist
     - ``LEVEL.v``
     - both built
   * - SPEF of the final layout
     - ``LEVEL.spef`` (one rule set serves every corner on this kit)
     - both built
   * - SDC, for the ``func`` and ``shift`` modes
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - both built
   * - leakage at TT and Vt shares, before and after the recovery ECO
     - ``runs/``
     - planned

The views of record are those of the recovery ECO database, which is the one
that is signed off.
