Tile fourth route and the first hold ECO
=========================================

The fourth run of the tile repeated the second (``tile_route_second.rst``)
with setup repaired with ``scan_en`` held low and hold with it free, at the
10 ps hold margin, and the scan port buffers renamed. It then went through
the new hold ECO on the routed database (``flow/eco_hold.tcl``) and a whole
``signoff run``.

Tree and route
--------------

Setup repair after the tree, now seeing only functional paths, started
from 36 endpoints (-121.8 ps on ``stall`` into ``u_cmul.u_pair_gate``, with
the stall input still unbuffered) and ended at -11.7 ps on the flow's
estimate. Hold repair inserted 925 buffers, as in the second run. Global
route had no overflow (M2 58%, M3 62%, M4 23%, M5 30%), and the detailed
router went from 4,979 markers to 1,024, 857, 53, 4 and 0.

Names
-----

The views stopped on the tile's scan outputs::

    [ERROR FLW-0932] Drivers without parasitics: {scan_out[0]_buffer/Y} {scan_out[1]_buffer/Y} ... (12 in all).

The name fix after the second run had reached only the scan inputs'
buffers. Both sides now have plain names in ``flow/scan_stitch.tcl``, and
the ECO renames any cell or net whose name holds an unescaped bus index
(8 on this database) before it extracts.

Hold ECO
--------

With extracted parasitics the ECO found the same hold miss as sign-off had
on the second run::

    worst slack min -12.66
    [INFO RSZ-0032] Inserted 68 hold buffers.
    [INFO FLW-0970] 389 nets to route again.

Only the new buffers moved (201 cells legalized, 2.8 um at most), but the
router, given the incremental global route's guides, routed every net
again rather than the 389 touched ones, and its first pass stood at 345,206
markers at 60%. It was stopped there. The ECO then ran with the repair off
(``ECO_HOLD_REPAIR=0``), for its renaming and the final stage alone, and
the views and sign-off below come from that database. Routing only the
touched nets (with the other nets' wires kept) is the next work on this
stage.

A first whole run on this database showed why the ECO must not extract:
``extract_parasitics`` drops the wires' patches from the database, and
sign-off's routing check then found 6,947 min-area markers on M2 and 1,831
corner-spacing markers on M2 to M4::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO now reads the final stage's SPEF instead, and the run below is on
the database it wrote then.

Sign-off
--------

``SIGNOFF FAIL``, 20 checks passed. Structure, routing, DRC and LVS failed
only on their pending rows from the first route, which are now removed.
The real misses::

    fail slew/func/SS: 25 pins over; worst u_vrf.g_entry[10].u_entry_gate/u_icg/SE 0.3636 ns (at most 0.32)
    fail setup/func/SS: -0.021136 ns (at least 0), stall to u_vrf.g_entry[8].u_entry_gate/u_icg/ENA; 4 of 3284 endpoints miss
    fail hold/func/FF: -0.012656 ns (at least 0), u_vrf.g_entry[6].stored[6]$_DFF_P_/QN to u_vrf.g_entry[2].stored[6]$_DFF_P_/SI; 45 of 3284 endpoints miss

The slew misses are new. The gates were sized to ``ICGx3`` after
placement's repair, which loads ``scan_en`` more, and in the second run the
setup repair of the SE paths (then timed with ``scan_en`` free) had sized
the scan-enable tree up as a side effect. The tree stage now repairs slew
and capacitance once the gates are sized. The stall miss is 17 ps worse
than the second run's worst path, on a placement that differs only in the
scan buffers' names.

.. list-table:: Fourth route against the second
   :header-rows: 1

   * - Figure
     - Second route
     - Fourth route
   * - setup WNS at SS
     - -4.4 ps (reset)
     - -21.1 ps (stall)
   * - hold WNS at FF
     - -13.3 ps, 38 endpoints
     - -12.7 ps, 45 endpoints
   * - slew misses
     - none
     - 25 SE pins at SS
   * - utilization (signoff)
     - 62.5%
     - 62.3%
   * - clock latency, skew, port skew
     - 192, 68, 24 ps
     - 193, 72, 26 ps
   * - power on the workload at TT
     - not measured
     - 5.80 mW (clock 1.10, leakage 0.035)
   * - static IR drop
     - not measured
     - 0.14% (0.99 mV), against the tile's 1%

The project's own checks on this database: ``checks/scan_shift`` passes on
the final netlist (4 chains of 404 to 406 flip-flops, 1,622 in all),
``checks/utilization.tcl`` reads 62.34%, and the Vt shares are 14.6% SLVT
and 66.5% RVT of 16,489 cells, inside the mix before any recovery.
