Top clock tree and global route, first run
==========================================

The top was placed again on the placed views of the 82.62 um tile
(``make place-top``) and taken through its own clock tree and global route
with ``make cts-top route-top`` on six cores. Trials ran on copies of the
placement under ``build/top_trial``.

Spine congestion
----------------

The last placement's global-route probe ended with::

    Total          3924355        934751           23.82%             7 /  0 / 794

(M2 191, M4 381, M6 221), all of it in the spine. We counted, at cuts every
20 um along the spine, the nets whose pins all lie within its height: about
1,200 between x = 140 and 160 um (1,201 at x = 150 um), against about 1,005
horizontal tracks there (21.6 um of M2, M4 and M6 at the platform's 25%
cut). At x = 150 um, 639 of them were load and store mantissa wires
between the port column and the tiles east of the cut. Global placement had buffered them as long wires::

    [INFO RSZ-0037] Found 845 long wires.
    [INFO RSZ-0038] Inserted 1672 buffers in 854 nets.

and the only rows on their way are the spine's, so every mantissa ran along
the spine instead of over its own tile row, as the floorplan intends.

Each mantissa wire now has a driver at each end and is kept from further
buffering (``flow/vpu_top/mantissa_drivers.tcl`` before global placement):
the load bit's driver stands beside its register in the column, and the
store bit's beside the tile pin. After global placement the end cells move
next to their register or pin (``mantissa_ends.tcl``). Global placement
then found 291 long wires, and the busiest cut of the spine carries 634
nets. With BUFx6f drivers, the 128 wires of lanes 7 and 15, the farthest
tiles, reach 320 to 374 ps of slew at SS on an all-M6 estimate, over the
320 ps limit, so the next placement needs stronger drivers for them. A
global-route probe of the trial placement with the platform's layer
settings ended after an hour with::

    Total          3649369        941221           25.79%             2 /  0 / 12

(M2 4, M4 8), one track over in two gcell columns at x = 58 and 124 um, on
mantissa and mask nets. The top's global route then took layer settings of
its own (``flow/vpu_top/route_layers.tcl``), which give the spine about
1,030 horizontal tracks. After the tree, with its hold buffers, it ended
after 66 minutes with::

    Total          3669307        968092           26.38%             3 /  0 / 17
    [ERROR GRT-0116] Global routing finished with congestion.

(M2 3, M4 8, M6 6) in 15 gcells, 14 of them in the spine and 11 at the
same two columns (``vpu_top_congestion.png``, drawn with
``flow/vpu_top/congestion_boxes.tcl`` and ``flow/layout_image.py``). The
report names mantissa wires 199 times there and the loop and packing masks
36 times. So some mantissa wires still run along the spine, where an
L-shaped route is as short as one over their tile row, and detailed route
was not started.

Clock tree
----------

The trunk (``flow/vpu_top/clock_trunk.tcl``) is a balanced binary tree of
BUFx12f on the spine's middle line, from the clk pin through one repeater
to eight taps, one under each tile pair's clock pins. Each tap drives a
buffer for its two tiles and a head for the spine's gates near it, and the
tree builder builds only below the heads. After the tree, delay buffers go
in front of every tile driver and head until each is within half a buffer
of the latest (``cts_post.tcl``), 428 ps at SS on late arrivals. The placed
tile's views time its ports with an ideal clock, and their clock-tree arcs
(14.7 and 720.3 ps at SS) describe its unbuffered clock net, so the top is
balanced against 0 ps of insertion until the tile has its tree.

Every clock gate takes ``stall`` in its enable, so its clock must come
little ahead of its registers'. In the first trial the port column's load
and store gates each drove 520 registers through a three-level tree, and
were clocked 210 ps before them::

    stall to u_spine.u_port.u_gate_store/u_icg/ENA   -205.2 ps before repair, -92.5 ps after

Now every gate is an ICGx4 that drives its registers without buffers, and a
gate whose registers are more than 48 or spread over more than 20 um is
copied per band (36 copies, 22 of them in the column).

Every ``ld_data`` bit then missed hold at FF by up to 75 ps. Its input delay
counts from the mean clock arrival through a reference pin, which gets no
reconvergence credit, so the 5% derates on about 250 ps of latency count in
full. The repair needed 3,110 hold buffers, beyond the 20% of the cells that
``repair_timing`` allows by default (in the trial it stopped with
``RSZ-0060 Max buffer count reached`` at 2,293), so the top repairs hold
first with a limit of 40%.

.. list-table:: Before and after (SS unless stated)
   :header-rows: 1

   * - Figure
     - last placement (92.34 um tile)
     - this run
   * - nets within the spine at x = 150 um
     - 1,201
     - 561
   * - long wires buffered in global placement
     - 845
     - 291
   * - global-route overflow
     - 794 (M2 191, M4 381, M6 221)
     - 12 (probe, platform settings), 17 (route stage, after the tree)
   * - setup WNS, sign-off view, placement
     - +0.001 ns
     - -0.006 ns
   * - setup WNS, sign-off view, after the tree
     -
     - -0.012 ns (``stall`` into tile 9), TNS -0.016 ns
   * - stall into the column's gates after the tree
     -
     - -0.205 ns (one gate a bank, before repair), -0.002 ns (band copies)
   * - hold WNS after the tree, flow view (FF)
     -
     - +0.010 ns, with 3,110 hold buffers
   * - hold WNS after the tree, sign-off view
     -
     - -0.003 ns (SS), -0.007 ns (FF, decode registers)
   * - standard cells at placement
     - 9,694
     - 9,172

Route trial and first whole run
-------------------------------

To see every sign-off check once on a real top layout, the same tree was
routed as a trial (``make route-top final-top ROUTE_ALLOW_CONGESTION=1
ROUTE_END_ITERATION=3``, on the database of this tree, with the placed tile
views and the tile's insertion taken as 0). Global route stopped its
rip-up after two rounds and kept 1,617 of overflow. The flow's incremental
global routes after power recovery also had to accept overflow
(``flow/route_trial.tcl``), and antenna repair was skipped, because it
stopped the stage with ``EST-0005``. The detailed router went from 10,486
markers to 2,350, 1,928 and 220 in four passes, and the final stage merged
the tile's GDS into the top's (``vpu_top_route.png``).

The whole ``signoff run signoff/vpu_top.toml`` stopped in every check that
reads the routed netlist::

    ERROR: Cannot add cell `\clk_repeat_1' because a signal with the same name was already created

The trunk and the mantissa drivers named each new net after the cell that
drives it, so the netlist declares a wire and a cell of one name. The same
names cost 1,104 nets their parasitics (``mantissa_load_37`` and others),
and the views stopped on them (``FLW-0932``, 2,188 drivers). New nets now
take a ``_net`` suffix. The checks that could run read:

.. list-table:: First whole run of the top (route trial)
   :header-rows: 1

   * - Check
     - Result
   * - setup at SS
     - -96 ps, ``loop_mask[1]`` of lane 8 into the spine's reduction (125 endpoints), with the tile's routed views against a trunk balanced for no tile insertion
   * - slew
     - 138 pins over 0.32 ns at SS (worst 0.49 ns on a placement buffer), port column SI pins at TT and FF
   * - clock-pin slew at TT
     - 77 ps against 60 ps, port column registers under their ICGx4 gates
   * - routing
     - the trial's markers in the spine (end-of-line keep-out, cut spacing), at x = 216 and 275 um
   * - LVS (metal traced to the cells' pins)
     - 21 shorts, VDD and VSS among them
   * - DRC
     - seven rules that stock blocks do not break, 40 markers in all, in the spine at x = 216 and 276 um (M4.AUX.3 14, M4.S.2 10, M4.S.1 8), after 48 minutes of the deck
   * - bench, coverage, design, mutants
     - pass

Left open
---------

The next top run carries the net names, balances the trunk against the
routed tile's views (``TILE_VIEWS=build/views/vpu_tile``,
``TILE_CLOCK_INSERTION`` empty), and needs the spine fixed before its
route: stronger drivers for the farthest lanes' mantissa wires and either
keeping them out of the spine's two busy columns or four more rows of
spine (1.08 um, about 50 horizontal tracks). The port column's gates need
a smaller load each or a buffer level for the clock-pin slew. The
equivalence of the copied clock gates, the top's IR drop at the chosen
bump pitch and flat timing across the levels are still unchecked.
