Tile size and register-file depth
=================================

The first syntheses of ``vpu_tile`` and of the top without its tiles were
counted by ``make cell-counts`` (``flow/cell_counts.py``, output in
``cell_counts.txt``). The tile came in well under the planned 22,000 cells,
so we swept ``VRF_ENTRIES`` over the accepted range on copies of ``rtl/``
that differ only in that parameter.

.. list-table:: Synthesized tile (ASAP7, SS, before scan swap)
   :header-rows: 1

   * - ``VRF_ENTRIES``
     - cells
     - flops
     - scan area (um2)
   * - 12
     - 14,474
     - 1,238
     - 1,859.8
   * - 16
     - 15,260
     - 1,366
     - 1,969.4
   * - 20
     - 16,117
     - 1,494
     - 2,095.0
   * - 24
     - 16,924
     - 1,622
     - 2,214.0

The table is the sweep on the current RTL (``cell_counts.txt``). A first
sweep on an earlier tile RTL gave 13,911 to 16,225 cells over the same
range. 24 entries come nearest the plan either way, so
``vpu_pkg::VRF_ENTRIES`` was set to 24 (commit ``ddce83d``) and the vectors
were regenerated. With it set, the tile
is still 23% below the planned 22,000 cells (16,924), and the spine with its
port column is 6,334 cells against the planned 14,000. Nothing was added to
make up the difference. The specification's cell figures are the plan's
estimates and are corrected to these counts.

The tile's ASAP7 cells are larger in function than the plan assumed (full
adders and AOI/OAI compounds absorb much of the Booth tree and the
shifters), and the pipeline has 1,622 flops at 24 entries against the plan's
estimate of about 2,100.

First outline
-------------

The first tile outline followed from the scan netlist at 24 entries:
2,214.0 um2 x 1.15 / 0.62 = 4,107 um2 of core, about 1:2 with the short
edge toward the spine, rounded to sites and rows: core 45.360 x 90.72 um,
die 46.224 x 92.34 um (the ring on three sides and a pin strip on the
south side). The factor 1.15 covers the clock tree, repair and hold
buffers, so the 62% is reached at the final placement, not at this one
(51.8% of the rows after placement). This outline was used up to the
tile's first route (``placement.rst``, ``tile_route_first.rst``) and is
kept here as history.

Outline in use
--------------

The flow now builds the tile at 46.224 x 82.62 um (3,819 um2) around a
core of 45.36 x 81.0 um (``DIE_AREA`` and ``CORE_AREA`` in
``flow/vpu_tile/config.mk``).

The tree and repair grew the cells by far less than the 15% allowed. The
first routed tile held 2,280 um2 of cells, taps and hold buffers included,
which is only 55.4% of the first core (``tile_route_first.rst``). So for
the second route we kept the width and cut the height to hold that area at
62% (``tile_route_second.rst``)::

    2,280 um2 / 0.62 = 3,677 um2 of core
    3,677 um2 / 45.36 um = 81.07 um, rounded to 300 rows of 0.27 um = 81.0 um

The die keeps the margins of the first outline: 0.432 um on the west and
east sides and 0.54 um on the north side for the supply ring, and 1.08 um
on the south side, where ``flow/vpu_tile/floorplan.tcl`` places every
signal pin clear of the M5 straps. That gives 45.36 + 2 x 0.432 = 46.224 um
by 81.0 + 1.08 + 0.54 = 82.62 um.

.. list-table:: Tile utilization by database
   :header-rows: 1

   * - Outline
     - Database
     - Utilization
     - Record
   * - first, core 45.36 x 90.72 um
     - first route
     - 55.4%
     - ``tile_route_first.rst``
   * - in use, core 45.36 x 81.0 um
     - second route
     - 62.5%
     - ``tile_route_second.rst``
   * - in use
     - fourth route
     - 62.3%
     - ``tile_route_fourth.rst``
   * - in use
     - ECO on the fourth route
     - 62.75%
     - ``tile_eco_first.rst``
   * - in use
     - signed-off ECO, in the ``make signoff`` of commit ``5d6f00e``
     - 62.76%
     - ``top_route_sixth.rst`` (summary)

The figures of the second and fourth routes are sign-off's, and the others
come from ``checks/utilization.tcl`` (``make utilization``), which counts
standard cells with their taps over the area of the rows and passes within
one point of 62%. The signed-off tile has 2,283.9 um2 of cells without taps
on this core (``signoff.csv``), and its die is within the specification's
outline goal of 3,820 um2.

Sixteen entries
---------------

``VRF_ENTRIES`` went from 24 to 16 at commit ``6bceb0f``, the depth that the
requirements give for the lane's register-file slice. The same commit adds
each lane's zero test of its operand and the reset-release register, so the
sweep above was run again on that RTL (``make cell-counts``,
``cell_counts.txt``): 15,509 cells and 1,994.8 um2 of scan area at 16
entries against 17,098 cells and 2,233.2 um2 at 24.

We kept the height of 300 rows and scaled the routed cell area of the 24-entry
tile by the scan area of the earlier sweep (1,969.4 against 2,214.0 um2),
which gives the same width to within three sites::

    2,280 um2 x 1,969.4 / 2,214.0 = 2,028 um2 of cells
    2,028 um2 / 0.62 / 81.0 um = 40.38 um, rounded to 748 sites = 40.392 um

The die is 40.392 + 2 x 0.432 = 41.256 um by 82.62 um (3,408.6 um2), and
the top narrows by 8 x 4.968 um to 360.774 um. The clock-tree database of the
first layout at 16 entries reads 62.51% on ``checks/utilization.tcl``
(2,045.0 um2 of cells, taps included).
