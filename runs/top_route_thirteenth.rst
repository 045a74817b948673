Top, thirteenth run: the chain's cells, the repeaters' height, and a stopped cold run
======================================================================================

This record covers a cold ``make signoff`` that was stopped in the top's
detailed route because its chain wires broke the kit's width rules, the
repeater placement that shortens the mantissa segments between the port
column and the repeater bay, three trials of a wider rule on those
segments, and the flow of commit ``69c7aa2``, whose chain is built of
inverters.

What the twelfth run left
-------------------------

Commit ``e75f45f`` missed setup at SS by 8.3 ps on 5 endpoints, all
``stall`` into a tile's pin, and slew on 73 pins, all far ends of the 512
segments between the port column and the bay, 197 to 235 um long
(``runs/top_route_twelfth.rst``). Flat timing across both levels missed by
39.2 ps on ``stall`` into the western tiles' register-file entry gates.
The chain from the ``stall`` pin to the column took 190 ps.

A model of the chain
--------------------

``flow/vpu_top/chain_model.py`` builds the chain as a netlist of its cells
over distributed RC segments (13.6 ohm/um and 0.19 fF/um, the routed
wires' figures at three times the spacing) and times it in OpenSTA at SS.
The twelfth run's chain of six ``BUFx12f`` comes out at 192 ps, against
190 ps routed. A buffer's own delay is about 20 ps of a 33 ps segment, so
the cell, not the wire, sets the chain's delay:

.. list-table:: The chain in the model, from the pin's cell to the last cell's output (ps, SS)
   :header-rows: 1

   * - Chain
     - Delay
   * - six ``BUFx12f``, five segments of 74 um (the twelfth run)
     - 192.3
   * - four ``BUFx12f``, three segments of 124 um
     - 181.5
   * - six ``INVx13``, five segments of 74 um
     - 156.7
   * - four ``INVx13``, three segments of 124 um
     - 161.0
   * - six ``CKINVDCx16``, five segments of 74 um
     - 158.1

A first version of the model also had wires of twice the width (half the
resistance), and gave 155 to 163 ps for four ``BUFx12f`` at 124 um.

The chain at twice the width (stopped)
--------------------------------------

Commit ``fa68fcb`` gave the chain's wires twice the width at three times
the spacing and four ``BUFx12f`` a pin; ``1ebb3ba`` added the repeaters'
height (below). ``make signoff`` ran at ``1ebb3ba`` in a clean clone with
an empty ``build/`` from 22:02 UTC, eight threads.

- Tile: synthesis to views in 67 minutes; both tile configurations passed
  (``SIGNOFF PASS``, 28 and 29 checks).
- Top placement: worst -57 ps (``stall`` into ``load_q[156]``), as on the
  twelfth run; the platform's average wire RC at placement does not see a
  chain rule.
- Global route: 0 overflow in 16.5 minutes; the stage's repair started at
  -57.0 ps on 72 endpoints (the spine's loop gate enable) and ended at
  +0.2 ps with none missing (the twelfth run: -4.8 ps on 4).
- Detailed route: 10,803, 3,542, 3,542, 551, 213, 157, 132, 129, 20, 18, 10,
  10, then 6 to 17 markers for 13 iterations and 3 at the 27th, most of
  them ``Rect Only`` on M6 where the chain's wide wires meet a via.

The kit's KLayout deck, which sign-off runs, has ``M6.W.3 : M6 vertical
width may not be an even integer multiple of its minimum width``, the same
on M7, and ``V5.M6.AUX.2 : V5 must exactly be the same width as M6``; the
technology LEF's width table on M6 and M7 is 0.032, 0.16, 0.288, 0.416 and
0.544 um. A wire of twice the minimum width is not allowed, and the next
width is five times the minimum. The run was stopped at 00:38 UTC, in the
top's detailed route, and its figures are not sign-off figures.

Repeaters at the height of their column end
-------------------------------------------

Every far-lane register stands in the half of its row next to the spine
(lanes 4 to 7 and 12 to 15 have their pins there), and the repeater's
place between its two ends does not change the wire length, so the placer
had pulled the repeaters toward the tiles' pins and the column's segment
carried the vertical run. ``flow/vpu_top/mantissa_repeaters.tcl`` moves
each repeater, after global placement, to the height of the cell at its
column end; detailed placement then legalizes it in the bay.

.. list-table:: Pin-to-pin span of the 512 segments at placement (um)
   :header-rows: 1

   * - Placement
     - Column to bay: min, median, 90%, max
     - Over 205 um
     - Bay to tile: median, max
   * - trial on the placed tile's abstract (``1ebb3ba``, six threads)
     - 196.9, 201.9, 206.0, 215.6
     - 77
     - 25.6, 153.5
   * - ``69c7aa2`` on the routed tile's views (eight threads)
     - 197.2, 201.7, 205.2, 212.2
     - 60
     - 30.9, 126.8

The twelfth run's routed segments reached 235 um. In
``flow/vpu_top/chain_model.py``'s segment (13.9 ohm/um, 0.26 fF/um, a
``BUFx12f_L`` into another) the far-end slew is 273 ps at 235 um, 232 ps at
215 um, 213 ps at 205 um and 200 ps at 198 um. Sign-off read 0.4088 ns at
the worst pin, so the model's slew is low by about a third, and only its
ratios are used here: scaled by them, a straight 200 um segment would read
about 0.30 ns and a 212 um one about 0.34 ns, against the limit of
0.32 ns. These are estimates; the routed figures follow.

The longest segments at twice the width (withdrawn)
---------------------------------------------------

Three trials on the placed and clocked top of ``1ebb3ba`` (six threads,
CPUs 9-14) gave the segments whose pins spanned more than 202 um (248 and
249 of 512) a rule of their own in global route:

- twice the width on M6 and M7: ``[ERROR GRT-0228] Horizontal edge usage
  exceeds the maximum allowed. (12, 167) usage=65441 limit=3300`` after
  73 seconds;
- twice the width and twice the spacing: the same error at the same edge;
- the chain's rule (twice the width, three times the spacing): the router
  disabled it on 50 wires (``GRT-0273``) and then stopped with
  ``GRT-0228`` at (325, 151), usage 65451.

A usage of 65,441 against a limit of 3,300 reads as a count that wrapped
below zero, so global route cannot carry a second wide rule here. The
width is not allowed by the deck either (above), so the rule is withdrawn
and no code landed.

The flow of commit ``69c7aa2``
------------------------------

The chain's wires go back to the usual width, at three times the spacing,
and each pin's chain is six ``INVx13``: every other wire carries the
complement, and a tile pair's cell on such a wire is an ``INVx4``. On the
placed top all 16 tile pins and all 1,592 cell loads of ``stall`` that
exist both before and after the chain keep their polarity (an odb script
that counts the inverters from the pin to each load); the store enable's
shared gate is replaced by its 50 band copies.

The trial ran in a clean clone at ``69c7aa2`` on the tile views of the
stopped cold run above (the tile's inputs are the same), eight threads on
CPUs 0-7, from synthesis on.

- Placement: worst -60 ps (``stall`` into ``load_q[395]``, through the six
  inverters and two group and band cells), ``stall`` to the tiles' pins
  -12 ps; as above, the placement estimate does not see the chain's rule.
- Global route: 0 overflow in 11 minutes; the stage's repair started at
  -54.8 ps on 61 endpoints (the loop gate's enable in the spine) and ended
  at +7.3 ps with none missing (the twelfth run: -4.8 ps on 4).
- Detailed route: 0 markers after 16 iterations (10,369, 3,623, 4,047,
  712, 322, 192, 149, 141, 95, 85, 23, 23, 2, 2, 1, 1, 0), about 50
  minutes.
- Final stage, before the ECO (the flow's extraction, OpenSTA at SS, worst
  slack by class):

.. list-table::
   :header-rows: 1

   * - Class
     - Twelfth run, ``e75f45f`` (ps)
     - This trial, ``69c7aa2`` (ps)
   * - ``stall`` into the column
     - -2.7
     - +54.0
   * - ``rst_n`` into the column
     - +32.3
     - +121.9
   * - ``stall`` to the tiles' pins
     - -8.3
     - +25.7
   * - tiles' ``loop_mask`` into the spine
     - -60.9
     - -71.8
   * - spine into the tiles' ``pk_shift``
     - -35.7
     - -42.1

- The ECO's repair started at -71.8 ps on 80 endpoints (``loop_mask[1]``)
  and ended at +10.2 ps with none missing; 47 hold buffers; its route 0
  markers after 7 iterations (1,372, 192, 116, 9, 7, 7, 0).

The inverter chain gained 34 to 57 ps on every ``stall`` and ``rst_n``
class, more than the model's 36 ps on the chain alone, so the ECO no
longer stops on the chain's nets (``RSZ-0075``) and brings the loop class
back as on the eleventh run.

Sign-off of the closed top (``signoff/vpu_top.toml`` on the ECO database,
from 02:27 UTC beside the leakage-recovery ECO)::

    fail slew/func/SS: 78 pins over; worst _11286_/A 0.4144 ns (at most 0.32), _11315_/A 0.4115 ns (at most 0.32)
    fail pending/*: nothing fails under the pending row vpu_top:slack: remove the row
    fail vpu_tile: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL vpu_top (not signed off): 26 passed; failed: slack, levels; open: electrical, record; not applicable: frozen, antenna, rebuilt, faults

Setup and hold are met at every corner: setup +8.0 ps at SS, hold +9.6 ps
at FF (the figures line: ``setup_slack_ns=0.008026 hold_slack_ns=0.009647``,
cell area 2,233.3 um2). The slack group failed only on the pending row,
which now lists a miss that is gone. ``levels`` failed because this trial's
tile was judged in the clone of the stopped cold run, not in this one;
inside ``make signoff`` the tile's own runs come first in the same
``build/``. Slew misses on 78 pins at SS (47 at TT, 37 at FF), all on the
segments between the port column and the bay.

The leakage-recovery ECO (``make leakage-top``) swapped 2,314 cells, 1,243
of them from SLVT to RVT: SLVT 22.3% to 11.4% of cells, RVT 35.7% to 48.9%,
leakage at TT 56.51 to 36.43 uW and at SS 413.75 to 285.66 uW for the top's
own cells, setup at SS +8.03 to +5.20 ps.

Sign-off of the leakage-recovery ECO's database
(``signoff/vpu_top_eco.toml``, with its ``[frozen]`` table from the closed
top)::

    SIGNOFF FAIL vpu_top_eco (not signed off): 27 passed; failed: slack, levels; open: electrical, record; not applicable: antenna, rebuilt, faults

Setup +5.2 ps at SS and hold +9.6 ps at FF; the slack group failed only on
its stale pending row, and ``levels`` as above. DRC, LVS, IR, clocks and
``frozen`` passed at both configurations; slew misses on the same 78 pins.

The own checks on this trial's views: four-state, scan shift (32 chains,
27,564 flip-flops), utilization (62.76%) and Vt shares pass. Flat timing
misses setup at SS in the functional mode by 44.9 ps (TNS -10.04 ns), met
at TT (+80 ps) and FF (+126 ps) and in shift; hold met at every corner
(+4 ps at FF). Its worst path is no longer ``stall``: it runs from the
spine's ``pk_mask[17]`` into ``g_lane[6]``'s ``n3_shift[0]`` register, and
spends 131 ps in ``place7287`` (a ``BUFx2_R`` driving 38 fF with 313 ps of
slew) and 136 ps in the tile's first hold buffer behind that slew::

     6   38.30  313.16  130.64 1371.85 ^ place7287/Y (BUFx2_ASAP7_75t_R)
     1    0.57   24.06  136.18 1508.03 ^ g_lane[6].u_tile/hold2619/Y (BUFx2_ASAP7_75t_R)
                                -44.89   slack (VIOLATED)

``place7287`` is a ``BUFx2_L`` in the closed top; the leakage-recovery
ECO, which judges slack in the top's own view, where the ``pk_shift`` class
meets, took it to RVT. The same flat check (``checks/flat_timing.tcl`` at SS in
the functional mode, run by hand) on the closed top's netlist and SPEF, with
the tile after its ECO, gives -22.5 ps (TNS -1.68 ns): ``stall`` into the
spine's loop gate (``u_spine.u_lsr.u_gate_loop/u_icg``) and ``pk_mask[35]``
into ``g_lane[1]``'s ``n3_shift[3]`` (-21.6 ps). So the top's leakage
ECO, whose floor is 5 ps of setup in the top's own view, costs about 22 ps
across both levels on the loop class; why the two views differ on this
path was not analysed in this run.

Why the segments still miss slew
--------------------------------

The segments' spans were 197 to 212 um, but their wires were not. The
worst, ``mantissa_rep_store_183_net`` (span 201 um, 3.34 kohm and 64 fF
in the flow's SPEF), is routed from its repeater at y = 86.4 um down to an
M6 track at y = 60.8 um, west along it for 195 um, and up again on M7 to
its column end at y = 86.0 um: about 250 um of wire, 50 um of it a detour.
Both its ends stand at the height of the spine (83.2 to 104.8 um), whose
M6 is the most crowded on the die (``vpu_top_route.png``: the far lanes'
wires all leave the column in the half of their row next to the spine).
Among the segments' far-end pins, slew was over the limit on 10 of 97
with a span under 200 um, 49 of 316 at 200 to 204 um and 18 of 95 over
204 um: the span no longer predicts the miss, the route does.

Records
-------

``runs/vpu_top_place.png`` and ``runs/vpu_top_place_timing.txt`` are from
this trial's placement (``69c7aa2``), ``runs/vpu_top_route.png`` is its
ECO database's M6 and M7 (``flow/gds_image.py`` with ``layers=60,70``).
None of these figures comes from ``make signoff`` from an empty
``build/``: the closing run is still to be made at ``69c7aa2`` or later.
