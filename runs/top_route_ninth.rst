Top, ninth run: the column as its own clock sides, band copies of its enables
================================================================================

Run: ``make signoff`` from an empty ``build/`` on a new machine. The first
attempt, at commit ``628d287``, built the tile from synthesis (tile stages,
leakage-recovery ECO and views in 63 minutes) and stopped in the top's
``cts_post.tcl``; the second, at commit ``070b003`` (the fix below), started
at 18:21 UTC from the cached tile and placement. Both tile configurations
passed inside it. The top's detailed route did not converge and the run
was stopped in it at 20:49 UTC, so the top has no sign-off result from this
run (see *Detailed route*).

What changed
------------

Against the eighth run (``runs/top_route_eighth.rst``), whose setup at SS
was -454 ps on ``stall`` into the port column's D inputs:

- Clock: each of the port column's 46 clock gates, and its one register on
  the free clock, is a side of the trunk balance of its own
  (``flow/vpu_top/cts_post.tcl``). On the eighth run the column sat on tap
  0's spine side and came about 50 ps before the mean. The balance target
  rises to the latest column side where that is later than every other side,
  since delay buffers only add. Every top register on a port path more than
  30 ps before the mean gets delay buffers at its own clock pin (the eighth
  run had ``u_decode.reset_q`` 70.8 ps early against the limit of 58.8).
- Column enables (``flow/vpu_top/column_chains.tcl``): the store enable gate
  that synthesis shares over all 520 bits (``rst_n`` and not ``stall``) gets
  a copy in each band; ``stall``'s complement gets an inverter in each band
  in place of one twin with its own band buffers; 16 bands of about 12 um in
  place of 8; the column's 2,083 D gates start on SLVT and the chains on
  ``BUFx12f`` SLVT.
- Load mantissa wires into the repeater bay take ``BUFx12f`` (448 of 1,024
  wires, was 384): 39 bay inputs had up to 0.387 ns of slew.
- The tile's views come from its leakage-recovery ECO, so the top is built
  against the tile as handed off.

Tile
----

``vpu_tile`` (``signoff/vpu_tile.toml``, closed database): ``SIGNOFF PASS``,
28 checks; ``vpu_tile_eco`` (``signoff/vpu_tile_eco.toml``, the
leakage-recovery ECO with its ``[frozen]`` table): ``SIGNOFF PASS``, 29
checks, setup +5.9 ps at SS, hold +3.6 ps at FF, power 5.67 mW at TT. Both
runs' figures equal the rows of ``runs/signoff.csv`` (their ``record``
checks passed), and the leakage ECO logged the same swaps and leakage as on
the earlier machine (``doc/leakage.rst``): the tile rebuilds exactly from
an empty ``build/``.

The first attempt's stop
------------------------

::

    Error: cts.tcl, 90 domain error: argument not in valid range

Tap 0's spine side holds only column registers, so once those are sides of
their own it was a mean over no registers. Sides without registers are now
left out and named in ``4_cts_trunk.rpt``. The timer also counts the tiles'
clock pins among the registers: as port registers they took six delay
buffers each and broke hold by 102 ps at SS in a trial of the fixed stage.
They are left out of the mean and of the port registers, as the port skew
check leaves them out; 0 of 1,108 port registers then needed delay.

Placement, tree and global route
--------------------------------

At placement (ideal clocks, placement parasitics, ``scan_en`` low) the worst
functional path was ``stall`` into ``st_data[223]``, -73 ps
(``runs/vpu_top_place_timing.txt``). Trials of the placement on the placed
tile's abstract, before the tile was routed, compared the structures on
one estimate: -88 ps with the eighth run's, -43 ps with this one. The tree's balance, on placement parasitics
with the clock wires at M5's resistance: target 445.9 ps at SS, the column's
sides 455 to 464 ps after one delay buffer each, mean over the top's
registers 451.8 ps. Hold repair after the tree inserted 2,496 buffers, on
``ld_data`` into the column and the column's scan inputs.

Global route: 0 overflow (M6 at 26.9%, M2 at 44.2% of resources). After the
stage's repair, 4 setup endpoints at -16 ps, all ``stall`` into the western
tiles' ``stall`` pins (``g_lane[8]``, ``[0]``, ``[9]``, ``[1]``), TNS
-55.8 ps; hold met.

The same global route, run again on ``5_1_grt.odb`` with the stage's
settings and timed on its parasitics with ``scan_en`` low
(CPUs 8-14, a probe outside the flow)::

    g_lane[8].u_tile/stall (vpu_tile)    1344.00 1359.28  -15.29 (VIOLATED)
    ...
    stall to u_spine.u_port.load_q[391] D               +6.5 (MET)
    rst_n to u_spine.u_port.st_data[459] D              +7.5 (MET)
    ld_data to u_spine.u_port.load_q[413] D, hold      +11.9 (MET)

The column's D inputs are met at global route, against -64.9 ps on 1,091
endpoints in the eighth run. The path: six chain cells 197 ps from the pin
buffer (25 to 38 ps a segment on M6 and M7), band buffer 78 ps (it includes
the chain end's wire over the column's height), two buffers that repair
added, 47 ps, the SLVT AND2 and AO21, 70 ps.

But the column's clock is early again at global route: its registers'
late arrival is 388.8 ps, the input delays' reference register 445.3 ps.
The tree was balanced on placement parasitics with clock wires at M5's
resistance (19.3 ohm/um), while global route puts the top's clock on M6 and
M7 (11.9 and 12.5 ohm/um). The column hangs at the far west end of the
trunk on long wires from tap 0, which the estimate made slow: at placement
the column came 10 to 18 ps after the target, on global route's wires 56 ps
before the reference. Balancing the top's tree with its clock wires at M6's
resistance is the next step for this class; it is not in the committed
flow, since no run has tried it.

Detailed route
--------------

Violations by iteration: 11,754, 4,870, 5,077, 1,192, then slowly to 103
by the 17th iteration, 7 from the 24th, 3 at the 33rd and 2 from the 38th.
From the 40th the router's stubborn-tile iterations took 15 minutes each
with 2 markers left, which at 64 iterations would have taken about five
more hours; the run was stopped there. Every remaining marker lies at
x = 4.5 to 6.6 um, on the column's east edge: shorts on M2 and M6, and
spacing to ``clknet_0_clk_spine_0_net`` and VDD on M3, M4 and M7. From the
global route's database, the 2 um strip at x = 6 to 8 um is 71% filled,
with 2,080 BUFx2 hold buffers and 446 INVx1, and the strips of the column
itself 80 and 81%. The hold buffers pile up against the column's fence:
with the column clocked later than on the eighth run, every ``ld_data`` bit
and scan input into the column needs more hold delay.

What it shows, and what comes next
----------------------------------

- The column's enables (band copies, band inverters, SLVT D gates) and its
  own clock sides take the stall and reset paths into the column from
  -64.9 ps on 1,091 endpoints to met at global route (+6.5 ps). What is
  left of the setup class at global route is ``stall`` into the four
  western tiles' ``stall`` pins (-15.3 ps), on the pin's remaining tree,
  which the chain does not serve.
- The balance has to see the top's clock wires as they are routed. A trial
  on a copy of the flow (CPUs 8-14, from this run's placement, not
  committed) with ``set_wire_rc -clock -layer M6`` after the shared
  ``cts_pre.tcl`` gave a target of 418.0 ps, the column's sides at 410 to
  413 ps with no delay buffer, and 2,353 hold buffers (2,496 here): the hold
  buffers on ``ld_data`` and the scan inputs come from the port budget
  itself, not from the column's lateness. That trial's global route then
  stopped in its repair's legalization (``DPL-0036``, one repair buffer that
  found no place), so it gave no timing.
- The detailed router's hot spot is the column's east edge, which now holds
  the band cells (47) and 64 more ``BUFx12f`` load drivers than before, next
  to the strip of hold buffers. The column and its east channel need room
  for those before the next route.

A second trial on the copy of the flow (CPUs 0-7 after the run was
stopped, not committed) took both steps together from the floorplan: clock
wires at M6's resistance, and the column 2.16 um wider (8.262 um, die
402.678 um wide, 75,671 um2 against the goal of 76,000). It showed two
things that the next change must handle, and was stopped after global
route:

- In that placement the column's clock gates share tap 0's head with
  spine registers. Delay buffers for the spine side at the head then delay
  the column too: its sides came to 488 to 489 ps against a target of
  416.6 ps, 68 port registers needed delay buffers, and hold repair took
  3,090 buffers. The column needs a head of its own on the trunk.
- Global route ended with 51,214 overflow (M7 42,985, M6 8,187), against 0
  with the committed outline: moving every tile 2.16 um east is not free.
  A wider column must keep the tiles' x positions, for example by taking
  the width from the channel east of the column or from the repeater bay,
  or move the tiles by a step that the M6 and M7 tracks and the tiles' pins
  share.
