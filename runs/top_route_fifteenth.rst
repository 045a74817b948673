Fifteenth run: the repaired RTL at 16 register-file entries, both levels laid out again
=======================================================================================

Commit ``6bceb0f`` changed the tile and its ports: each lane tests its
operand for zero in R and drives ``opd_zero``, a free-clock register
completes the mantissa writes that a stall holds into the first cycle of a
reset, the flush-hold assertion is gone, ``VRF_ENTRIES`` is 16 and the
functional SDCs hold ``scan_en`` at 0 as delivered. The tile narrowed from
46.224 to 41.256 um and the top from 400.518 to 360.774 um
(``sizing.rst``, section Sixteen entries). This record covers ``make
signoff SIGNOFF_RECORD=1`` started from an empty ``build/`` in a clean
clone at ``6bceb0f``, the top's placement failure in it, and the parts run
again after the fix.

Tile
----

The tile's flow ran from synthesis to its views in 39 minutes. Its first
sign-off runs failed only on the function level (bench, coverage, mutants,
gate simulation), because the vectors of ``6bceb0f`` still held the
24-entry register file. With the vectors of ``2869178`` both runs passed
on the same databases:

::

    SIGNOFF PASS vpu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vpu_tile_eco: 28 passed; ...

.. list-table:: The tile at 24 and at 16 entries (SS unless noted)
   :header-rows: 1

   * - Figure
     - Release 1.0, 24 entries (``86def55``)
     - 16 entries (``6bceb0f``)
   * - die
     - 46.224 x 82.62 um, 3,819 um2
     - 41.256 x 82.62 um, 3,408.6 um2
   * - utilization
     - 62.76%
     - 62.73%
   * - setup, closed tile and after its leakage ECO
     - +8.5 and +5.9 ps
     - +1.4 and +1.65 ps
   * - hold at FF
     - +3.6 ps
     - +8.3 ps
   * - leakage at TT, closed and after the ECO
     - 34.4 and 11.0 uW
     - 27.4 and 9.7 uW
   * - power on the workload at TT, after the ECO
     - 5.67 mW
     - 5.57 mW
   * - scan chains
     - 4 of 404 to 406
     - 4 of 342 (``checks/scan_shift tile`` on the views passes)

The closed tile meets setup by 1.4 ps only. Its worst paths at the clock
tree were ``stall`` into the clock-gate enables (-19.5 ps at SS on the
placement estimate, before repair). The at-speed
``scan_en`` paths that the flow repairs with ``scan_en`` free read
-124 ps there and are not a sign-off path (the functional mode holds
``scan_en`` at 0 and the shift mode runs at 10 ns).

The top's placement
-------------------

The top's flow stopped three minutes into placement::

    [INFO FLW-1023] rst_n: 6 chain cells to 521 loads west of 30 um ...
    [ERROR FLW-1033] No shared gate between the column's band nets; the store enable's structure has changed.

Synthesis still gives the store register one shared enable gate
(``NAND2`` of ``rst_n`` and stall's complement, driving the 520 bits'
``AO21`` through two buffers), but global placement put it at x = 52.5 um,
east of ``COLUMN_CHAIN_WEST``. It was then no load of either chain, got no
band copies, and the script's check of that structure stopped the run. A
trial of the top on the placed tile's abstract, on CPUs beside the run,
found the same. Commit ``861f69c`` moves a gate that drives only column
cells to the column's east edge before the chains are built (FLW 1081).
On the trial it then read::

    [INFO FLW-1081] 1 gates that drive only column cells moved to the column.
    [INFO FLW-1034] 50 band copies of 1 shared gates on the column's band nets, 30 idle buffers removed.

and the trial's placement ended at -39 ps of setup at SS with ideal
clocks. The run's own placement on the routed tile's views ended at
-57 ps (release 1.0's: -60 ps), the worst path ``stall`` into
``load_q[295]`` (``vpu_top_place_timing.txt``).
The rest of ``make signoff`` ran on without a top, so the top's flow was
started again with ``make signoff-top-flow`` in the same clone at
``861f69c``, from placement.

Global route ended with no overflow in its final report, and with five
congestion boxes of one track each beside the port column (x = 5.1 to
10.3 um), which the later incremental routes reported as GRT-0115::

    Total          4121515        955636           23.19%             0 /  0 /  0
    [WARNING GRT-0115] Global routing finished with congestion.

Detailed route converged slowly: 13,425 violations after the first pass,
29 after the 15th, 10 from the 25th and 6 from the 39th on. The router
then worked through "stubborn tiles" iterations of up to 15 minutes each
on two of its eight threads, so at the default end iteration of 64 it
would run several more hours::

    [INFO DRT-0195] Start 43rd stubborn tiles iteration.
        Completing 60% with 6 violations.
        elapsed time = 00:15:23, memory = 14547.84 (MB).

The first 25 passes took about two hours. The ECO on the routed database
runs a detailed route of its own, so the next route of the top should end
its detailed route early
(``ROUTE_END_ITERATION``) and leave the few markers to the ECO's own
detailed route, which cleared 7 markers on release 1.0's top. That has not
been tried.

``make check-floorplan-placed`` on both placed levels first stopped at the
bay's width (``Invalid method`` on a ``dbBox``), and its chain tracer then
broke every top chain on the buffers that repair had put on the scan nets.
With the script of ``a9e164e`` both levels hold their floorplan targets::

    ok    tile orientations checked, widest channel 5.40 um, spine 21.60 um high
    ok    512 repeaters inside the bay, 5.40 um wide
    ok    32 scan chains traced from scan_in to scan_out, 34 to 48 flops of this level each
    vpu_top: floorplan targets held

Not run
-------

At the commit of this record the top is still in detailed route. Its
sign-off, its ECOs and views, and the own checks on both levels' final
netlists (flat timing in both modes with the corrected libraries, scan
shift through both levels, Vt shares, four-state) have not run, and no
figure of the top at 16 entries is claimed.
