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
closed top of the sixteenth run misses setup by 3.14 ps at SS in this
script's timing, so that is its setup floor, and five endpoints that miss
may miss by no more than they did; hold keeps its 2 ps margin:

.. list-table:: Slot top, its own cells, ``make leakage-top`` on the sixteenth run (commit ``d2e7b58``)
   :header-rows: 1

   * - Figure
     - Closed top
     - After the ECO
   * - leakage at TT
     - 55.95 uW
     - 31.98 uW
   * - leakage at SS
     - 409.97 uW
     - 264.42 uW
   * - SLVT, by count and by area
     - 3,141 (22.2%), 332.0 um2 (15.7%)
     - 795 (5.6%), 100.2 um2 (4.7%)
   * - LVT
     - 6,041 (42.7%), 1,176.6 um2 (55.5%)
     - 6,084 (43.0%), 1,197.3 um2 (56.4%)
   * - RVT
     - 4,971 (35.1%), 612.7 um2 (28.9%)
     - 7,274 (51.4%), 823.8 um2 (38.8%)
   * - worst setup at SS, TT, FF (functional)
     - -3.14, +86.23, +122.89 ps
     - -2.81, +89.18, +126.91 ps
   * - worst hold at SS, TT, FF
     - +29.36, +17.79, +10.01 ps
     - +29.36, +17.79, +10.01 ps

2,948 cells were swapped (1,701 of them from SLVT to RVT) and 4,669 swaps
taken back; 1,879 cells on clock nets were held. The closed top has one
slew or capacitance miss in this script's timing, and the ECO added none.
What flat timing across both levels and sign-off make of the result is in
``runs/top_route_sixteenth.rst``.

With its sixteen tiles, each counted once at its own figure, the slot
leaks 494.0 uW at TT before both ECOs (16 x 27.38 + 55.95) and 187.8 uW
after (16 x 9.74 + 31.98); at SS 3.67 mW before and 1.73 mW after
(16 x 203.87 + 409.97 and 16 x 91.33 + 264.42 uW), the tile from the
fifteenth run at ``6bceb0f`` and the top from the sixteenth.

Sixteen tiles at 9.74 uW each are 155.8 uW at TT and, at 91.33 uW, 1.46 mW
at SS, before the top's own cells.
