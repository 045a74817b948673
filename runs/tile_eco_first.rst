Tile slew, setup and hold ECO
=============================

The fourth routed tile (``tile_route_fourth.rst``) failed its whole
``signoff`` run on 25 scan-enable slew pins, -21.1 ps of setup on ``stall``
into the register-file entry gates and -12.7 ps of hold at FF on scan
paths between entries. We repaired all three on the routed database with
``make eco-tile`` (``flow/eco_repair.tcl``, eco variant, eight cores), so the
tree and route of the fourth run stand as they were. The tree stage's
``repair_design`` after gate sizing, committed earlier but never run, was
taken out again, and the ECO repairs slew instead.

Useful skew on the entry gates
------------------------------

The entry gates are clocked 87 ps after the clk pin, while the tile's port
budgets count from the registers' mean arrival (206 ps). Their registers'
read paths have 670 ps to spare at SS, so the ECO puts a buffer in front of
each of the 24 gates' clock pins. The 768 entry registers are half of the
tile's flip-flops and move the mean too, so the gain is about half the
buffer's delay. We tried the candidates on the fourth run's database with
the SDC read again after the insertion:

.. list-table:: Worst setup at SS (ps)
   :header-rows: 1

   * - Entry gates
     - WNS
     - worst endpoint
   * - as routed
     - -20.4
     - ``g_entry[8]`` gate
   * - one BUFx2
     - -13.2
     - ``u_cmul.u_pair_gate``
   * - one BUFx4
     - -6.2
     - ``u_cmul.u_pair_gate``
   * - two BUFx2
     - -23.1
     - ``u_cmul.u_pair_gate``

A BUFx2 in front of the pair gate as well, tried on the ECO's result, took
the WNS from -1.4 to -12.0 ps (the operand gate), for the same reason.

ECO
---

::

    [INFO FLW-0973] 24 clock gates clocked one BUFx4_ASAP7_75t_R later.
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0051] Resized 4 instances: 1 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0032] Inserted 169 hold buffers.
    [INFO FLW-0970] 355 nets to route again.

In a new session the detailed router does not keep the wires of untouched
nets: it routes every net again from the global route's guides stored in
the database. A trial that only removed one net's wire showed the same (a
full track assignment and 171 markers after the first pass). The ECO's
route went from 778 markers to 231, 215, 21 and 0 in five passes, 46
minutes in all. Setup then stood at -4.3 ps in the ECO's own view, on the
pair gate.

Sign-off
--------

``make signoff-tile-run`` on the eco variant: 24 checks pass, among them
DRC, LVS, routing, IR drop, power and the gate-level simulations, and
``electrical`` failed only on its pending row, which had nothing left under
it. With that row removed, a second run ended ``SIGNOFF OPEN vpu_tile``: 25
passed, open on ``slack`` and ``record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - fourth run
     - this ECO
   * - setup WNS, func, SS
     - -21.1 ps, 4 endpoints
     - -1.4 ps, 1 endpoint (stall to ``u_cmul.u_pair_gate``)
   * - hold WNS, FF
     - -12.7 ps, 45 endpoints
     - +3.3 ps
   * - slew over 0.32 ns at SS
     - 25 pins
     - 0
   * - utilization (``make utilization``)
     - 62.3%
     - 62.75%
   * - cells (``flow/vt_report.py``)
     - 16,489
     - 16,684 (14.5% SLVT, 66.9% RVT)
   * - clock latency, skew, port skew (SS)
     - 193, 72, 26 ps
     - 206, 95, 30 ps
   * - power at TT on the workload
     - 5.80 mW
     - 5.85 mW (leakage 0.035 mW)
   * - IR drop
     - 0.14%
     - 0.14%

The scan shift simulation passes on the ECO's netlist (4 chains, longest
406 flip-flops). The remaining miss is the pair gate, clocked 62 ps after
the clk pin, with 80 ps of logic from the ``stall`` pin. It is a budget
question between the levels and goes with the top's ``stall`` distribution.
