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

At the top the functional mode's timing is stricter than sign-off's in
two ways, for flat timing across both levels, which reads less slack than
the top's own timing on paths from the input ports and out of the tiles
(``flow/flat_margins.tcl``, ``flow/leakage.mk``): every max port delay is
30 ps more than the SDC's (``LEAKAGE_TOP_PORT_MARGIN``), and the tiles'
arcs take a late derate of 1.066 in place of 1.05
(``LEAKAGE_TOP_BLOCK_DERATE``). The closed top then starts below zero in
this timing, on ``stall`` into the tiles' ``stall`` pins, so its floors
are those of a level that starts with misses: no swapped cell may leave a
path through it under zero, and no met endpoint may come to miss. The
5 ps setup margin does not apply then. The output delays take the 30 ps
too, which flat timing does not need.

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

.. list-table:: Lane tile, ``make leakage-tile`` inside ``make signoff`` at commit ``6bceb0f`` (fifteenth run; the eighteenth run's gave the same figures)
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
delivered closed top meets setup at SS in sign-off (+1.5 ps), and reads
-28.48 ps on 5 endpoints in this script's stricter timing (above), so no
swapped cell may leave a path under zero there, and hold keeps its 2 ps
margin:

.. list-table:: Slot top, its own cells, ``make leakage-top`` in the eighteenth run (``make signoff`` at ``92d73df``); slack in the script's stricter timing
   :header-rows: 1

   * - Figure
     - Closed top
     - After the ECO
   * - leakage at TT
     - 54.63 uW
     - 28.87 uW
   * - leakage at SS
     - 400.59 uW
     - 244.16 uW
   * - SLVT, by count and by area
     - 3,143 (21.9%), 327.7 um2 (15.4%)
     - 665 (4.6%), 79.7 um2 (3.7%)
   * - LVT
     - 6,033 (42.1%), 1,176.5 um2 (55.1%)
     - 5,876 (41.0%), 1,179.7 um2 (55.3%)
   * - RVT
     - 5,148 (35.9%), 630.8 um2 (29.5%)
     - 7,783 (54.3%), 875.7 um2 (41.0%)
   * - worst setup at SS, TT, FF (functional)
     - -28.48, +80.01, +132.77 ps
     - -27.76, +80.68, +130.83 ps
   * - worst hold at SS, TT, FF
     - +22.99, +19.65, +11.89 ps
     - +22.90, +19.65, +12.02 ps

3,246 cells were swapped (1,867 of them from SLVT to RVT) and 4,330 swaps
taken back; 1,881 cells on clock nets were held. Neither the closed top
nor the ECO has a slew or capacitance miss in this script's timing.
Sign-off reads setup +1.5 ps at SS on the closed top and +0.8 ps after
the ECO (``stall`` into lane 8's ``stall`` pin, and ``pk_mask[25]`` into
lane 9's ``pk_shift[4]``). On the seventeenth run's database, whose ECO
swapped without the stricter timing, the same script left 28.37 uW, 4.8%
SLVT and 57.3% RVT, and flat timing missed by 29 ps on 812 endpoints,
against 16 ps on 108 here (``runs/top_route_eighteenth.rst``).

With its sixteen tiles, each counted once at its own figure, the slot
leaks 492.7 uW at TT before both ECOs (16 x 27.38 + 54.63) and 184.7 uW
after (16 x 9.74 + 28.87); at SS 3.66 mW before and 1.71 mW after
(16 x 203.87 + 400.59 and 16 x 91.33 + 244.16 uW), both levels from the
eighteenth run.

Sixteen tiles at 9.74 uW each are 155.8 uW at TT and, at 91.33 uW, 1.46 mW
at SS, before the top's own cells.
