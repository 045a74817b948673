Bokhtar-VPU design review
=========================

The plan for Bokhtar-VPU was reviewed from the requirements and the plan
alone, by working concrete cases through it step by step: area and pin counts
against the floorplan, timing budgets across the level boundary and the
corners, the clock and power plans, and the design's own hazards. Only faults
that could be shown with a failing case were kept. Entries DR-18 to DR-21
come from a second reading of the plan of the same kind, and DR-22 and DR-23
were found while settling them.

Of the 23 entries, 16 are serious, 6 minor and one a note. All serious ones
are fixed in *Bokhtar-VPU specification* and *Bokhtar-VPU interface*. DR-17
is left without a fix for the reason given. Tests are named
by the testbench run that covers them (see *Bokhtar-VPU verification*), and
layout checks by the flow stage at which they are judged.

.. list-table:: Review result
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - ACCCLR at t, then a CMAC at t+1 with a product exponent of -30. The
       cleared accumulators sat at the lowest exponent, so alignment needed
       an accumulator shift of 482 and a negative operand shift, or a stale
       decision rounded the product to 0. The first tap of every FIR output
       was lost or mis-scaled.
     - serious
     - Every overwrite is a restart: shift 0 for both operands, ``e`` taken
       from the operand (or the accumulators marked empty), decisions in
       flight dropped.
     - restart run (ACCCLR then CMAC after a large exponent gap, and
       "ACCRD with restart, CMAC" against "ACCCLR, CMAC" on the same data)
   * - DR-02
     - An N-tap FIR needed N CMAC words and one ACCRD word per output, so 16
       taps gave 15.06 complex MACs per cycle and 4 taps gave 12.8.
     - serious
     - CMAC with restart packs the old accumulators into ``vd`` and restarts
       from its own product.
     - workload run (one operation per cycle, sustained)
   * - DR-03
     - With the accumulators enabled by ``valid & !stall``, a rescale
       decided for a bubble was never applied and a later ACCRD returned
       twice the sum. Valid bits enabled the same way held a CMAC through a
       bubble, so it accumulated twice, and ``st_valid`` repeated a store.
     - serious
     - Valid bits, ``st_valid``, the accumulators, the loop registers and
       the spine's exponent state are enabled by ``!stall | reset`` alone.
     - stall run (CMAC, three bubbles with a rescale in them, then ACCRD,
       and single operations between bubbles, each store seen once)
   * - DR-04
     - A largest lane of 0x7FFF_C000 got shift 16, rounded to 0x8000 and
       saturated, where 0x4000 at one more exponent fits with a third of the
       error.
     - minor
     - N1 counts the rounding carry in the lane's width, and N2 adds one to
       the shift and the exponent.
     - extremes run (packs to 0x4000 with no saturation flag)
   * - DR-05
     - A flush in t+3 could not stop a store, which was loaded into the west
       port register at the end of t+3 and showed at the pins in t+4, before
       a registered flush from the east end arrived.
     - serious
     - No longer a case. A flush never reaches an accepted operation
       (DR-18), so this store completes.
     - flush run (flush at t+2 and t+3 after a store)
   * - DR-06
     - A flush split operations with several writes. A load flushed in t+1
       kept its new exponent over old mantissas, and so did a CMUL flushed
       in t+7. An ACCRD with restart flushed in t+5 lost the sum from both
       the accumulators and ``vd``. A CFG flushed in t+5 changed the
       threshold but not the saturation mode.
     - serious
     - First fixed by a commit cycle for each part, now by the single age
       limit of DR-18. Every accepted operation completes all its writes.
     - flush run (flush in each cycle from t to t+8 after operations with
       load, CMUL, ACCRD with restart, CFG and store parts)
   * - DR-07
     - The alignment shift of a CMAC with ``p = 20`` was registered at t+4,
       and a flush in t+4 cancelled only the add, which left lane 0 at 0
       with exponent 20.
     - serious
     - A flush never reaches an accepted operation (DR-18). A compute part
       cancelled by an error makes no alignment shift.
     - flush run (flush at t+3 and t+4 after a CMAC whose product exponent
       exceeds the accumulator's) and errors run
   * - DR-08
     - With ``rst_n`` registered before use, the operation in the first
       cycle after reset was cleared at the I register, and a store issued
       three cycles before reset still raised ``st_valid`` during reset.
     - serious
     - The I register takes ``rst_n`` from the pin, and the registered reset
       leaves its valid bit alone. Loads are qualified from the accepted
       operation. The cycles from which ``st_valid`` and ``status`` take
       their reset values are stated.
     - reset run (an operation with a load in the first cycle after each
       reset)
   * - DR-09
     - ACCLD with replace right after a growth that had triggered a 2-bit
       shift had its loaded (1, 0) shifted to 0. ACCRD with clear left
       ``e`` at 24, so the next dot product's products at ``p = 0`` were
       shifted right by 24.
     - serious
     - Every overwrite is a restart, as in DR-01.
     - restart run (ACCLD with restart and ACCRD with restart right after a
       triggered rescale)
   * - DR-10
     - A saturation flag from an ACCRD issued before a CFG was set after the
       CFG's clear, or the clear wiped the flag of a later undefined opcode.
     - minor
     - Each operation carries its flags to F (t+9), where they merge into
       ``status`` in issue order and the CFG's clear acts.
     - config run (ACCRD that saturates, CFG one cycle later, then an
       undefined opcode)
   * - DR-11
     - After ACCCLR, ``p - e`` reached 512 and wrapped in 10 bits.
     - minor
     - Exponents and their differences are 12 bits in the spine, and only
       the shift amounts are clamped at 40. Empty accumulators have no
       exponent to subtract.
     - extremes run (ACCCLR then CMAC at the extreme product exponents)
   * - DR-12
     - The ``stall`` budget could not close. From 1,176 ps the input delay,
       uncertainty, driving cell, gate setup, the gate's early clock and the
       derate leave 290 to 325 ps, not the 450 ps planned, and the trunk was
       planned on M7, which is vertical.
     - serious
     - 290 ps, split as 170 ps in the top and 120 ps in the tile. The trunk
       is on M6, ``stall`` enters each enable through its last gate, gated
       branches are one buffer deep, and the tile's ``stall`` input delay is
       850 ps.
     - placed timing at SS at both levels, and the flat timing script
   * - DR-13
     - A port register bank in the spine under T0 needed about 960 M7
       crossings per half over T0, which had 687 tracks.
     - serious
     - The port registers stand in a column about 5 um wide along the west
       edge, with taps from the project's own script.
     - top placement and global route (no overflow at the west end)
   * - DR-14
     - A tile of 44 x 90 um was at 60.6% with the scan netlist (logic cells
       taken at 0.08 um2) and would reach 65 to 75% after 8 to 24% growth.
     - serious
     - The outline is the scan netlist area x 1.15 over 0.62, from the first
       synthesis, about 50 x 102 um.
     - tile synthesis, which sets the outline, and the utilization script at
       the tile's final placement
   * - DR-15
     - The scan flip-flop overhead at SS (100 to 135 ps by Vt), the derate
       across the array (about 90 ps) and the driving cell (about 40 ps)
       were understated, so the port budgets were 20 to 60 ps too generous
       and loop cycle n+2 lacked its return wire.
     - minor
     - The budget table is restated, and the n+1 register moves next to the
       reduction.
     - placed timing at SS
   * - DR-16
     - A store loaded into the west port register at the end of the cycle
       in which ``rst_n`` falls still raised ``st_valid`` in the next cycle,
       before the registered reset reached the west edge.
     - minor
     - The pin ``rst_n`` stops that load and clears ``st_valid``, so
       ``st_valid`` is low from the cycle after ``rst_n`` falls and such a
       store is dropped.
     - reset run (reset entry one, two and three cycles after a store)
   * - DR-17
     - The port registers could instead stand in the spine next to each
       tile pair, with the pin wires running once along M6 over the row
       (about 150 ps for 360 um at SS).
     - note
     - None. The column gives the shortest port paths. This arrangement is
       the fallback if the column's taps or routing fail, and the run record
       will then say why.
     - top placement and global route
   * - DR-18
     - A flush cancelled the compute part of an operation whose store (or
       load) had already committed, so no operation was a correct restart
       point for dispatch.
     - serious
     - One age limit. A flush cancels only the operation presented with it,
       and every earlier one completes.
     - flush run
   * - DR-19
     - An all-zero vector with a large exponent (127) fed to a CMAC shifted
       the accumulated sum right by 40 and erased it. As the first product
       after a restart it set ``e`` to 127, and later products near
       exponent 0 rounded to zero.
     - serious
     - A zero operand makes no alignment shift, and a restart from it
       leaves the accumulators empty (see DR-23 for how it is found).
     - restart run
   * - DR-20
     - After a one-cycle reset an operation from before it overwrote new
       data. A CMUL into ``v3`` accepted at cycle 9, ``rst_n`` low in cycle
       10 only and a load into ``v3`` accepted at 11 left the CMUL's result
       in ``v3``.
     - serious
     - Fixed at the cause. The reset cancels every operation in flight
       through the pin-level suppression and the registered reset, so no
       minimum reset length is needed.
     - reset run (the one-cycle reset above)
   * - DR-21
     - A flush raised during a stall had no defined effect, and dropped
       before the stall ended it let the operation through.
     - minor
     - ``flush`` is sampled only in unstalled cycles. Dispatch that wants
       to cancel an operation holds ``flush`` with it through the stall,
       and a flush dropped before the stall ends has no effect.
     - flush run (flush held through a stall, and one dropped inside it)
   * - DR-22
     - A reset whose first cycle is stalled can lose the mantissa write of a
       result whose exponent was written in the last unstalled cycle, which
       leaves a new exponent over old mantissas.
     - serious
     - The first cycle of the registered reset completes the mantissa
       writes that a stall held, so every register holds one write whole.
     - reset run (a load and a CMUL result held by a stall in the first
       reset cycle, and stall low there for contrast)
   * - DR-23
     - A product that is zero in every lane although neither source is all
       zero (the sources' non-zero lanes do not overlap) is not zero-flagged
       and still aligns the accumulators.
     - serious
     - An operand is zero when it is zero in every lane. Each tile tests
       its lane's factors (or loaded lane) after the register-file read in
       R, and the spine has the AND of the sixteen from M1, before it
       decides the A cycle in M2.
     - restart run (products with non-overlapping non-zero lanes, an
       all-zero ACCLD and an underflowed result as operands)
