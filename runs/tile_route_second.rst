Tile second route: stitched scan, 62% outline, shallower gated branches
=======================================================================

This run took the tile from synthesis to GDS with the chains stitched by
location (``flow/scan_stitch.tcl``), the core cut from 90.72 to 81.0 um high
for the specification's 62%, the 24-bit ``loop_mask`` and the head buffers
of every gated branch removed after the tree (``flow/direct_gates.tcl``).
It ran on eight threads (cores 0 to 7) and was followed by a whole
``signoff run signoff/vpu_tile.toml``.

Clock gates
-----------

In the first route, ``stall`` missed the register-file entry gates by
25.8 ps because the tree builder clocks each gate early by its branch's
delay. A first attempt swapped the entry gates for ``ICGx4`` driving their
32 registers directly behind three delay buffers. On the CTS database the
gate's output then drove 40.6 fF with a slew of 133 ps at SS, the
registers came 60 ps late, and hold repair added 1,140 buffers. It was
stopped there. The change that ran removes only the single buffers at the
head of each gated branch and sizes every gate to ``ICGx3_ASAP7_75t_L``,
so that all branches lose about one buffer delay together::

    [INFO FLW-0964] 40 clock gates sized to ICGx3_ASAP7_75t_L, 39 buffers removed at the heads of their branches.

On the first route's tree before repair, the worst gate check moved from
-27.2 ps (``u_cmul.u_pair_gate``) to +24.8 ps, and setup TNS from -323 ps to
0 (placement parasitics).

Route
-----

Global route ended with no overflow (M2 58%, M3 62%, M4 23%, M5 30% of the
adjusted resources). The detailed router went from 5,171 markers after its
first pass to 962, 828, 53, 11, 5 and 0, in about 70 minutes.

Sign-off
--------

``SIGNOFF FAIL``, 18 checks passed. Structure, routing, DRC and LVS failed
only because their pending rows from the first route no longer match a
miss. Parasitics, power and IR failed on the names of the scan port
buffers::

    fail SS: 16 of 16480 loaded nets have no or partial parasitics (unrouted or open?): _00196_, _00236_, _00247_, _00249_, net2219 and 11 more
    error run: the parasitics do not fit the layout (instance scan_out\[0\]_buffer:A not found)

The stitching script named its port buffers and their nets after the ports,
brackets included (``scan_in[0]_buffered``). A SPEF carries such a net name
unescaped, and the timer reads it back as a bus bit, so every net on those
buffers lost its parasitics. The names now drop the brackets
(``scan_in_0_buffered``).

Timing misses by a few picoseconds remain::

    fail setup/func/SS: -0.004396 ns (at least 0), reset to u_acc_re.u_acc_gate/u_icg/ENA; 6 of 3284 endpoints miss
    fail hold/func/FF: -0.013293 ns (at least 0), u_vrf.g_entry[17].stored[2]$_DFF_P_/QN to u_vrf.g_entry[20].stored[2]$_DFF_P_/SI; 38 of 3284 endpoints miss

The flow had repaired hold to 10 ps with placement parasitics, and the
routed clock wires took about 23 ps of that on scan paths between register
file entries. Hold is now repaired to 25 ps. The flow also spent its setup
repair on ``scan_en`` at the functional period (1,133 endpoints, all on SE
pins). Setup is now repaired with ``scan_en`` held low, as sign-off times
it, and hold with it free.

.. list-table:: Second route against the first
   :header-rows: 1

   * - Figure
     - First route
     - Second route
   * - core
     - 45.36 x 90.72 um
     - 45.36 x 81.0 um
   * - utilization (signoff)
     - 55.4%
     - 62.5%
   * - router markers
     - 3,050 (stopped after the first pass)
     - 0
   * - DRC, LVS
     - 10 rules, 195 shorts
     - clean
   * - setup WNS at SS
     - -25.8 ps (stall)
     - -4.4 ps (reset)
   * - hold WNS at FF
     - +9 ps
     - -13.3 ps (scan, 38 endpoints)
   * - clock latency, skew, port skew
     - 221, 30, 22 ps
     - 192, 68, 24 ps
   * - hold buffers
     - 196 (chains not stitched)
     - 926
   * - wire length
     - 86,162 um
     - 90,763 um

Power and IR drop were not measured in this run, because their parasitics
did not fit.

The next run carried the name fix, the split repair and a hold margin of
25 ps. Its tree stage inserted hold buffers for 1,692 endpoints, most of
them scan-enable and scan-input pins, and the cell area grew by 8.4%::

    utilization 65.60% (65.01% without taps), target 62% +/- 1

That is outside the specification's 62%, so it was stopped before routing.
The margin went back to 10 ps, and what the routed clock wires take from it
is repaired by an ECO on the routed database (``flow/eco_hold.tcl``), which
touches only the endpoints that sign-off's parasitics show short.
