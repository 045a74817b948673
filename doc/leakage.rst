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
and capacitance violations may not rise above the closed database's, nor
the number of endpoints that miss setup or hold.

The checks are the margins (5 ps of setup, 2 ps of hold), or the closed
database's own worst slack where that is lower. A cell is a candidate only
where the slack through it is at least the pass's threshold above the
setup margin, or above zero where the closed database misses setup, so that
a level that starts with misses keeps every met endpoint met.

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

.. list-table:: Lane tile, ``make leakage-tile`` inside ``make signoff`` at commit ``6bceb0f`` (fifteenth run)
   :header-rows: 1

   * - Figure
     - Closed tile
     - After the ECO
   * - leakage at TT (0.7 V, 25 C)
     - 27.38 uW
     - 9.74 uW
   * - leakage at SS (0.63 V, 100 C)
     - 203.87 uW
     - 91.33 uW
   * - SLVT, by count and by area
     - 1,941 (12.9%), 215.4 um2 (10.6%)
     - 244 (1.6%), 29.6 um2 (1.5%)
   * - LVT
     - 2,606 (17.3%), 670.9 um2 (33.0%)
     - 1,798 (11.9%), 596.9 um2 (29.4%)
   * - RVT
     - 10,505 (69.8%), 1,144.1 um2 (56.3%)
     - 13,010 (86.4%), 1,403.9 um2 (69.1%)
   * - worst setup at SS, TT, FF (functional)
     - +1.41, +76.95, +121.63 ps
     - +1.65, +77.17, +121.87 ps
   * - worst hold at SS, TT, FF
     - +26.48, +15.44, +8.32 ps
     - +25.66, +14.86, +8.32 ps

2,662 cells were swapped (1,540 of them from SLVT to RVT) and 371 swaps
taken back; 1,701 cells on clock nets were held. The closed tile meets
setup by only 1.41 ps at SS, so that is the setup floor of every pass, and
the swaps still remove 64% of its leakage at TT.

The top's leakage-recovery ECO (``make leakage-top``) runs the same script
on the top's closed database, with the tiles' views after their own ECO
at each corner. On the tenth run, whose closed top missed setup, the
script let every cell use slack down to that worst, and an output path
that met came to miss by 9.7 ps; since then, where the start misses, no
endpoint that met may come to miss (``runs/top_route_tenth.rst``). The
closed top of the closing run meets setup, so its floors are the margins
(5 ps of setup, 2 ps of hold), as the tile's are:

.. list-table:: Slot top, its own cells, ``make leakage-top`` inside ``make signoff`` at commit ``86def55``
   :header-rows: 1

   * - Figure
     - Closed top
     - After the ECO
   * - leakage at TT
     - 56.51 uW
     - 36.43 uW
   * - leakage at SS
     - 413.75 uW
     - 285.79 uW
   * - SLVT, by count and by area
     - 3,289 (22.3%), 347.0 um2 (15.5%)
     - 1,680 (11.4%), 178.7 um2 (8.0%)
   * - LVT
     - 6,186 (42.0%), 1,218.7 um2 (54.6%)
     - 5,847 (39.7%), 1,183.0 um2 (53.0%)
   * - RVT
     - 5,264 (35.7%), 667.6 um2 (29.9%)
     - 7,212 (48.9%), 871.6 um2 (39.0%)
   * - worst setup at SS, TT, FF (functional)
     - +8.03, +106.14, +141.50 ps
     - +5.20, +98.39, +140.77 ps
   * - worst hold at SS, TT, FF
     - +12.48, +14.76, +9.65 ps
     - +12.48, +14.76, +9.65 ps

2,314 cells were swapped (1,243 of them from SLVT to RVT) and 5,386 swaps
taken back; 1,962 cells on clock nets were held. The Vt mix holds the
specification's shares at the top by the project's own check on the ECO
database (``make vt-shares``). The ECO took 78 slew misses from the closed
top and added none. Flat timing across both levels, which the ECO's own
timing does not see, lost 22 ps at SS through one of its swaps (a
``BUFx2`` on ``pk_mask[17]`` into lane 6, LVT to RVT), from -22.5 ps to
-44.9 ps on the same flow's trial (``runs/top_route_fourteenth.rst``).

With its sixteen tiles, each counted once at its own figure, the slot
leaks 607.6 uW at TT before both ECOs (16 x 34.44 + 56.51) and 212.9 uW
after (16 x 11.03 + 36.43); at SS 4.39 mW before and 1.97 mW after
(16 x 248.46 + 413.75 and 16 x 105.39 + 285.79 uW), all from the closing
run at ``86def55``.

Sixteen tiles at 11.03 uW each are 176.5 uW at TT and, at 105.39 uW, 1.69 mW
at SS, before the top's own cells.
