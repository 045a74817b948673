Top, eighth run: repeater bay, denser mesh, column enables at D
================================================================

Run: ``make signoff`` at commit ``39df157`` (the flow of ``521a701`` and
``39df157``), summary at 11:29 UTC, top flow 225 min from synthesis. The
tile came from the cache and passed its whole ``signoff`` run again (28
checks). A seventh ``make signoff`` on commit ``9213d49`` was stopped by the
end of its session in the detailed router and left no record.

What changed
------------

- A 5.4 um repeater bay between tile columns 3 and 4 with one ``BUFx12f``
  for each of the 512 mantissa wires to the far half of a row.
- M8 straps at a 5.4 um pitch and M9 at 10.8 um (were 10.8 and 21.6).
- The port column's load and store registers take ``stall`` and ``rst_n``
  at their D inputs, no longer in their clock-gate enables (RTL, same
  outcome at the ports: bench passes, and 200,000 random cycles of the old
  and new ``vpu_port`` side by side matched). Each pin has a chain of six
  ``BUFx12f`` along the spine to the column and a buffer for each of eight
  bands of the column. The column is 6.102 um wide; die 400.518 x 187.92 um.

Results
-------

.. list-table:: Top sign-off, sixth run against eighth run
   :header-rows: 1

   * - Figure
     - Sixth (``5d6f00e``)
     - Eighth (``39df157``)
   * - die area
     - 74,047 um2
     - 75,265 um2 (goal 76,000)
   * - IR drop, VDD and VSS
     - 1.97%, 1.80%
     - 1.28%, 1.19%
   * - slew, pins over 0.32 ns at SS
     - 350 (348 mantissa far ends, worst 1.10 ns)
     - 117 (39 repeater inputs of load wires, worst 0.387 ns; the rest
       on the column's D-input fan-out, worst 0.638 ns at ``_13405_/A``)
   * - setup at SS, TT, FF (func)
     - -54.4, +37.1, +86.6 ps
     - -454, -287, -184 ps (``stall`` to ``load_q`` D, 1,133 endpoints at SS)
   * - hold
     - +9.8 ps at FF
     - +7.8 ps
   * - clocks
     - pass
     - port skew 70.8 ps against 58.8 (``u_decode.reset_q`` at 357.6 ps,
       mean 428.3 ps); 2 of 1,108 port registers
   * - DRC, LVS, routing
     - pass
     - pass
   * - power
     - 105.8 mW
     - 110.8 mW

Global route of this run ended without overflow (M6 at 27% of its
resources). Its setup repair left -64.9 ps on 1,091 column D inputs. The
path at global route, from ``stall``: chain of six cells 218 ps (about
38 ps a segment), the column's band buffer and the inverter twin 77 ps,
then the netlist's shared NAND2 into a second tree and the AND-OR, 474 ps
from the pin against 428 ps of budget. The budget is small because the
column's registers are clocked about 50 ps before the mean arrival that the
port budgets count from (the trunk balances the spine's side of tap 0 as a
whole, column included).

Diagnosis
---------

The bay and the mesh did what they were for: no store wire misses its slew
and the drop has 0.7% of margin on VDD. The D-input enables did not close
the east-edge path. They gain the gate's setup and its clock's lead, but
the fan-out to about 2,000 gates costs more than it gains, the timing
repair after routing made the column's fan-out worse (slew up to 0.64 ns),
and the column's clock sits early. The flat timing misses as well
(``flat_timing: FAIL slow func``). Next: clock the column as its own side of
the trunk at the mean, drive each band from the chain with ``BUFx24``, and
weigh again the gate enables with the column's gates clocked at the mean.
The 39 load repeater inputs need a stronger column driver
(``MANTISSA_FAR_DRIVER_CELL`` for every wire into the bay).

Tile leakage-recovery ECO
-------------------------

``make leakage-tile`` on the closed tile (the eco variant of commit
``9354958``'s flow), then ``signoff run signoff/vpu_tile_eco.toml``:
3,363 cells swapped (1,973 SLVT to RVT, 229 SLVT to LVT, 1,161 LVT to
RVT), 368 swaps taken back. Leakage at TT 34.44 to 11.03 uW and at SS
248.5 to 105.4 uW (the flow's own report, same SPEF and default activity).
SLVT 14.5% to 1.3% of cells, RVT 66.9% to 85.7%. Setup at SS +5.9 ps (was
+8.5), hold at FF +3.6 ps. The sign-off run passed every check but
``record``; the ``[frozen]`` check saw 3,363 cells resized and nothing
added, removed or moved. The stage was rebuilt once while that run read it,
so its DRC read the second build's GDS; a clean run with ``--record`` is
still to come. ``repair_timing -recover_power`` alone, tried once outside
the flow, resized 819 cells for 16% less leakage at TT.
