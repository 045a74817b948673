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
delivered closed top meets setup at SS (+2.80 ps in this script's timing),
so the setup floor is that figure, through every swapped cell too, and
hold keeps its 2 ps margin:

.. list-table:: Slot top, its own cells, ``make leakage-top`` on the seventeenth run (commit ``716e7c8``)
   :header-rows: 1

   * - Figure
     - Closed top
     - After the ECO
   * - leakage at TT
     - 54.38 uW
     - 28.37 uW
   * - leakage at SS
     - 398.98 uW
     - 240.12 uW
   * - SLVT, by count and by area
     - 3,135 (22.1%), 325.9 um2 (15.3%)
     - 684 (4.8%), 81.2 um2 (3.8%)
   * - LVT
     - 6,037 (42.5%), 1,176.8 um2 (55.4%)
     - 5,384 (37.9%), 1,132.4 um2 (53.3%)
   * - RVT
     - 5,032 (35.4%), 622.7 um2 (29.3%)
     - 8,136 (57.3%), 911.7 um2 (42.9%)
   * - worst setup at SS, TT, FF (functional)
     - +2.80, +111.19, +159.12 ps
     - +2.99, +101.27, +147.40 ps
   * - worst hold at SS, TT, FF
     - +23.06, +17.63, +9.78 ps
     - +24.70, +17.63, +9.78 ps

3,304 cells were swapped (2,251 of them from SLVT to RVT) and 4,107 swaps
taken back; 1,881 cells on clock nets were held. Neither the closed top
nor the ECO has a slew or capacitance miss in this script's timing. What
flat timing across both levels and sign-off make of the result is in
``runs/top_route_seventeenth.rst``.

With its sixteen tiles, each counted once at its own figure, the slot
leaks 492.5 uW at TT before both ECOs (16 x 27.38 + 54.38) and 184.2 uW
after (16 x 9.74 + 28.37); at SS 3.66 mW before and 1.70 mW after
(16 x 203.87 + 398.98 and 16 x 91.33 + 240.12 uW), both levels from the
seventeenth run.

Sixteen tiles at 9.74 uW each are 155.8 uW at TT and, at 91.33 uW, 1.46 mW
at SS, before the top's own cells.
