Bokhtar-VPU leakage recovery
============================

Each level gets a leakage-recovery ECO on its closed, routed database
(``make leakage-tile``, ``make leakage-top``; ``flow/leakage_eco.tcl``,
``flow/leakage.mk``). The hand-off views and the project's own checks come
from the ECO databases, and each has a sign-off configuration of its own
(``signoff/vpu_tile_eco.toml``, ``signoff/vpu_top_eco.toml``) whose
``[frozen]`` table starts from the closed database.

What the ECO does
-----------------

Cells step up one threshold at a time, SLVT to LVT and LVT to RVT, in
passes at falling thresholds of slack through the cell (400, 200, 120, 80,
50, 30, 20 and 12 ps). After each pass setup and hold are timed in the
functional mode at SS, TT and FF together, with 5% OCV, the specification's
uncertainty and the closed database's extraction for every corner; where a
check breaks, the pass takes back half of the breaking swaps, least slack
first, until every check holds, and a cell taken back is not tried again.
The shift mode is then timed on the result in a session of its own. Slew
and capacitance violations may not rise above the closed database's.

Held as they are: every cell on a clock net (buffers, inverters, clock
gates and flip-flops, whose clock pins load the tree), every dont_touch
cell (the top's stall and reset chains), the netlist, the placement, the
routing and fill, the scan chains and their order, the pins, the outline
and the supply grid. The three flavors share one footprint and one set of
pin shapes, which the script checks for every pair it may swap, so no wire
moves; the final stage extracts and writes the GDS again.

Figures
-------

Leakage is the flow's own report of the same session (OpenSTA
``design_power``, its default switching activity, the closed database's
SPEF), before and after the swaps. The Vt shares are from
``flow/vt_report.py`` on the netlists before and after, standard cells only.

.. list-table:: Lane tile, ``make leakage-tile`` inside ``make signoff`` at commit ``628d287``
   :header-rows: 1

   * - Figure
     - Closed tile
     - After the ECO
   * - leakage at TT (0.7 V, 25 C)
     - 34.44 uW
     - 11.03 uW
   * - leakage at SS (0.63 V, 100 C)
     - 248.46 uW
     - 105.39 uW
   * - SLVT, by count and by area
     - 2,416 (14.5%), 268.9 um2 (11.8%)
     - 214 (1.3%), 26.8 um2 (1.2%)
   * - LVT
     - 3,106 (18.6%), 795.0 um2 (34.8%)
     - 2,174 (13.0%), 705.8 um2 (30.9%)
   * - RVT
     - 11,163 (66.9%), 1,220.0 um2 (53.4%)
     - 14,297 (85.7%), 1,551.4 um2 (67.9%)
   * - worst setup at SS, TT, FF (functional)
     - +8.54, +82.32, +123.02 ps
     - +5.89, +82.43, +123.12 ps
   * - worst hold at SS, TT, FF
     - +22.75, +11.56, +3.62 ps
     - +22.75, +11.56, +3.62 ps

3,363 cells were swapped (1,973 of them from SLVT to RVT) and 368 swaps
taken back; 2,014 cells on clock nets were held. The same stage gave the
same figures on the earlier build of commit ``46fd39f``, and
``repair_timing -recover_power``, tried once alone on that build outside
the flow, resized 819 cells for 16% less leakage at TT, against 68% here.

The top's leakage-recovery ECO (``make leakage-top``) runs the same script
on the top's closed database, with the tiles' views after their own ECO
at each corner. It has not run yet: no top database has closed (the ninth
run stopped in the detailed router, ``runs/top_route_ninth.rst``), so there
are no top figures here, neither on its own nor with its sixteen tiles.
Where the closed database's functional setup is already negative, the
script lets the ECO end no worse than it started, and the top's own sign-off
configuration judges the result.

Sixteen tiles at 11.03 uW each are 176.5 uW at TT and, at 105.39 uW, 1.69 mW
at SS, before the top's own cells.
