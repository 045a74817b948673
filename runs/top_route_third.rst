Top third route, and the top's ECO
==================================

The third top run on the tile's final views, with what the second route
called for (``top_route_second.rst``): no region cut in the spine's global
route, the stitching's sweep of buffers that drive nothing, the top's grid
without the tiles' halo in y, and the clock network's upper levels on M6
and M7 (``set_routing_layers -clock M6-M7``, commit ``4c175ef``). The
stages ran on eight threads on CPUs 0-7 while the tile was rebuilt beside
it (``tile_rebuild.rst``); the tile's views were held (``make -o``) for the
top's stages, which read the views of the tile's ECO run.

Placement and tree
------------------

``make place-top`` (9 minutes): the sweep took out the chain of placement
buffers on the RTL's ties to the tiles' scan pins::

    [INFO FLW-0947] Removed 15 buffers and ties that drove nothing.

Setup at SS with ideal clocks is -14 ps, on ``stall`` into lane 9, as in
the second run. The tree (``make cts-top``, 4 minutes)::

    [INFO FLW-0984] Clock trunk: 25 buffers, 8 taps, 6 spine heads, 44 gates driving their registers directly, 90 band copies of the larger ones.
    [INFO FLW-0985] Clock trunk balanced with 19 delay buffers
        final |       0 |    3132 |            0 |    +0.4% |  10.008 |   0.000 | u_spine.u_port.load_q[364]$_DFF_P_/D
        final |       1 |     114 |       17 |      4 |     3 |    +0.0% |  -38.618 |   -21925.8 |     -775.4 |     44 | u_spine.u_port.u_gate_store/u_icg_band22/ENA

3,132 hold buffers, and the port column's gate enables 39 ps short on the
tree's placement estimate, as in the second run.

Global route
------------

Thirty rounds of rip-up, 69 minutes, and no ``GRT-0113`` underflow now
that the region cut is gone::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              318796        168191           52.76%             1 /  0 /  1
    M4              386439        202498           52.40%             1 /  0 /  8
    M6              836454        270763           32.37%             1 /  0 /  6
    Total          3667317        991774           27.04%             3 /  0 / 15

15 gcells one track over (144 on the second route), each with load or
store mantissa wires and the lanes' loop and packing masks in it.

Timing on global route's parasitics was far from the tree's estimate::

    [INFO FLW-0009] Clock clk slack -711.706

(-826 ps on the second route). The worst paths run from the spine's
``u_lsr.pk_mask`` registers through about twelve cells in the spine to
the eastern tiles' ``pk_shift`` pins. On the tree's placement estimate the
path to lane 15's ``pk_shift[3]`` has +30 ps; on the second route's
extracted parasitics it had -738 ps, the same cells with two to three times
the load::

    net driver                    placement estimate      routed (second route)
                                  cap fF   slew ps        cap fF   slew ps
    pk_mask[31] QN (SDFHx1)        13.5     134.6          29.4     382.2
    _7560_ (OR4x1)                 14.0     121.2          26.0     290.9
    _7580_ (AOI22x1)                9.7     130.5          35.3     467.6
    data path                           981 ps                  1,631 ps

The cells stand within the spine (y = 86 to 90 um) between x = 177 and
228 um. Neither the tree stage nor the route stage repairs setup or slew
in this flow (``SKIP_CTS_REPAIR_TIMING``, ``SKIP_INCREMENTAL_REPAIR``):
the tile's misses are repaired by its ECO on the routed database, and the
top had no ECO. ``make eco-top`` now runs the same ECO on the routed top
(``flow/vpu_top/eco_repair.tcl``), and ``make signoff`` runs it before the
top's views.

Detailed route, stopped
-----------------------

The detailed router fell from 13,073 markers after its first pass to 526
after its fourth, and then hardly moved: 401, 363, 352, 343, 338, 334, 329,
322, 322, 319, 318 and 315 after the seventeenth, about four minutes a
pass. We stopped it there (113 minutes on eight threads). The markers at
the fifteenth pass (``5_route_drc.rpt-15.rpt``)::

    Viol/Layer          M3     M4     V4     M5     M7
    Metal Spacing        0      6      0    251      1
    Short                3      3      0     47      0

    violation type: Metal Spacing
        srcs: net:pk_mask_lanes\[336\] net:VDD
        bbox = (25.9920, 83.2560) - (26.0160, 83.2570) on Layer M5

All but a few lie at y = 83.26 or 104.66 um, on the ends of the spine's
VDD straps and a signal wire beside them, between the spine's edge rows
and the tiles (83.16 and 104.76 um), where the tiles' pins are reached
on M5. Taking the tiles' grid halo out in y had let the straps run there:
a floorplan of each halo, from the same placement, gives these strap
ends::

    halo (um)   VDD straps (um)       VSS straps (um)       VSS vias on the edge rails
    0.54        83.732 to 103.973     84.217 to 103.703      20
    0.5         83.732 to 103.973     84.217 to 103.703      20
    0.4         83.632 to 103.973     83.677 to 104.243     800
    0.3         83.532 to 103.973     83.677 to 104.243     800
    0.1         83.332 to 104.588     83.677 to 104.243     800
    0           83.256 to 104.664     83.677 to 104.243     800

The next run takes 0.4 um: the VSS straps reach both edge rails, and the
nearest strap end stands 0.472 um from a tile's edge, against 0.572 um on
the second route, which had no marker there, and 0.096 um on this one.
It also lets the top's global route repair slew, setup and hold on its
own parasitics before the detailed router runs (the flow's incremental
repair, skipped in the tile), so that the pk_mask paths reach the router
repaired; the ECO then repairs what the routed wires leave.

ECO trial on the second route
-----------------------------

While the fourth run's global route ran, we tried ``make eco-top``'s script
on a copy of the second route's database (seven threads on CPUs 8-14),
to see what the ECO can repair at the top before it runs on a new route.
It read the second route's extraction with sign-off's figures (``worst
slack max -737.97``, ``min -84.57``), then::

    [INFO RSZ-0034] Found 125 slew violations.
    [INFO RSZ-0038] Inserted 86 buffers in 125 nets.
    [INFO RSZ-0094] Found 608 endpoints with setup violations.
        final |       0 |    1023 |        0 |      7 |    92 |    +0.0% | -233.802 |     -747.2 |    -3745.9 |     77 | g_lane\[15\].u_tile/ld_mant[7]
    [INFO RSZ-0046] Found 624 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2957 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Sizing took setup from -738 to -234 ps; what is left is the load mantissa
wires into the eastern lanes, which the flow keeps from buffering. Hold
repair stopped at the default limit of 20% of the cells with -64 ps left.
With the limit at 40%, as the tree stage already has for the same inputs
(``ECO_HOLD_BUFFER_PERCENT``, ``flow/vpu_top/eco_repair.tcl``), hold came
to +9.3 ps with 4,376 buffers, and the legalization then failed::

    [INFO RSZ-0032] Inserted 4376 hold buffers.
    worst slack min 9.25
    worst slack max -233.80
    [INFO DPL-0034] Detailed placement failed on the following 736 instances:
    [ERROR DPL-0036] Detailed placement failed.

736 of the hold buffers found no room in the fenced port column, which
already holds the tree stage's 3,132. On the second route the column's
registers were clocked up to 160 ps late by the detoured trunk, so the new
route, with the trunk on M6 and M7, should need far fewer; if it does not,
the column's hold delay has to stand outside the column, near the
``ld_data`` pins.

Fourth run, stopped in global route's repair
--------------------------------------------

``make signoff`` at commit ``7f696d0`` ran the top's fourth run on CPUs
0-7 from the floorplan, with the grid halo at 0.4 um: placement as before
(15 dangling buffers swept, -14 ps with ideal clocks), the same tree (25
trunk buffers, 19 delay buffers), and global route's thirty rounds in 54
minutes, ending at 34 of overflow (M2 6, M4 11, M6 15, M7 2), against 15 on
the third run. The route stage's repair then ran on global route's
parasitics::

    [INFO RSZ-0034] Found 87 slew violations.
    [INFO RSZ-0038] Inserted 138 buffers in 88 nets.
    [INFO RSZ-0094] Found 1688 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -1579.526 |   -31296.3 |  -154157.3 |   1688 | g_lane\[13\].u_tile/ld_mant[27]
         416* |       3 |     115 |       55 |      9 |     0 |    +0.0% | -1223.785 |   -28921.1 |  -172326.2 |   1688 | g_lane\[13\].u_tile/ld_mant[27]

The worst endpoint is a load mantissa wire into lane 13, 1.58 ns short,
where the third run's global route had its worst path at -712 ps on the
pk_mask logic. The wire is kept from buffering, so the repair could only
size around it; after 416 moves in 15 minutes it still stood at -1,224 ps,
and we stopped the run there. Why that wire is so slow on this global
route (its layers, or a detour through the 34 overflowed gcells) is the
next thing to read, on global route's own guides and parasitics, before
the next detailed route.
