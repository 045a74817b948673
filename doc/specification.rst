Bokhtar-VPU specification
=========================

Bokhtar-VPU is the block-floating-point vector slot of the radar and radio
VLIW DSP. In every cycle it can accept one 64-bit decoded operation and
perform sixteen complex multiply-accumulates, one in each of sixteen lane
tiles, while a control spine decodes the operation, keeps the shared
exponents and runs the exponent loop. A vector is sixteen lanes of 16-bit I
and Q with one signed 8-bit exponent. The SoC carries two slots in each of
its four DSP cores, so eight copies of this block go into the die and its
area goes straight into die cost.

The slot is built in ASAP7 for 850 MHz at SS, 0.63 V and 100 C, which is a
period of 1,176 ps. What is seen at the ports and in the registers, cycle by
cycle, is binding in *Bokhtar-VPU interface*, and this document does not
repeat its tables. Where the two ever differ, the interface wins. Figures
marked as estimates have not been measured yet, and the run records replace
them as the runs come in.

Levels and units
----------------

The design is hardened at two levels. The lane tile is hardened once and
placed sixteen times in the top, and the spine is flat in the top.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (planned, synthesized)
     - Layers
   * - tile
     - ``vpu_tile``
     - 16 in the top
     - 22,000, 15,509
     - M1 to M5, supplies included
   * - top
     - ``vpu_top``, with ``vpu_spine`` flat
     - 1
     - 14,000, 7,915 of its own
     - M1 to M7 for signals, M8 and M9 for supplies

The planned sizes were estimates. The synthesized counts come from
``make cell-counts`` (``runs/cell_counts.txt``). With every unit at its
specified size, the tile is 30% and the spine 43% below the plan, so the
slot is about 256,000 cells in place of 366,000. No logic was added to reach
a size.

There is one clock, ``clk``, and there are two modes: ``func`` at 1.176 ns
and ``shift`` (scan shift at 100 MHz, 10 ns). The register-file depth is the
package parameter ``vpu_pkg::VRF_ENTRIES``. It is 16, the depth of the lane's
register-file slice in *Bokhtar-VPU requirements*, and the exponent file has
the same depth. The tile is
instantiated without parameter overrides. The sign-off configurations are
``signoff/vpu_tile.toml`` and ``signoff/vpu_top.toml``, and each includes
the specification's limits for its level.

.. list-table:: Units of the tile
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - complex multiplier
     - ``vpu_cmul``
     - four 16 x 16 signed products (radix-4 Booth, carry-save trees),
       combined into 33-bit real and imaginary parts over two stages, with
       conjugate and negate
   * - load rescale shifter
     - ``vpu_align``
     - right shift of the incoming operand (product or loaded mantissas) to
       the accumulator exponent, rounded from guard, round and sticky bits
   * - accumulators
     - ``vpu_accum``, two
     - 40-bit real and imaginary registers, each with a rescale shifter, the
       carry-save add of the aligned operand and a width mask
   * - output packer
     - ``vpu_pack``
     - normalization shift, rounding, saturation and packing to 16-bit I and
       Q
   * - register-file slice
     - ``vpu_vrf``
     - ``VRF_ENTRIES`` x 32 bits in flip-flops, three read ports and two
       write ports

.. list-table:: Units of the spine
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - decoder and sequencer
     - ``vpu_decode``
     - I register, decode, error checks, valid bits, the controls broadcast
       to the tiles, the registered reset, and ``status`` with its sticky
       flags
   * - width reduction
     - ``vpu_lsr``
     - OR of the sixteen tiles' width masks for the loop and for packing
   * - exponent logic
     - ``vpu_exp``
     - exponent file, accumulator exponent, need,
       compensation, alignment and normalization amounts
   * - configuration
     - ``vpu_cfg``
     - copies of the threshold and the saturation mode, one for each stage
       that uses them
   * - port registers
     - ``vpu_port``
     - load and store port registers, placed in the west column

Every register bank sits behind a clock gate, an instance of the wrapper
``vpu_clock_gate`` around ``ICGx1_ASAP7_75t_R``. There are no SRAMs, no
synchronizers and no second clock.

An operation word has three independent parts: a compute part, a load part
and a store part. That is why the register file has three read ports (``va``,
``vb``, ``vs``) and two write ports (the load and the packed result). CMAC
carries a restart flag that packs the old accumulators into ``vd`` and starts
the next sum from the product in the same operation. Without it a 16-tap FIR
needs seventeen operation words per output and the slot would average 15.06
complex MACs per cycle. With it every word is a CMAC and all sixteen
multipliers stay busy.

Pipeline
--------

Cycle ``t`` is the cycle in which an operation is accepted, and latencies
count unstalled cycles only (see *Bokhtar-VPU interface*, section Cycles and
acceptance). Each operation moves through nine stages, and the
operation's status flags take one more cycle to merge.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Cycle
     - Place
     - Work
   * - I
     - t
     - spine, east end
     - ``op_valid`` and ``op_data`` are registered at the east pins,
       qualified by ``rst_n``, ``stall`` and ``flush`` from the pins.
       ``ld_data`` is registered in the west column.
   * - D
     - t+1
     - spine to tiles
     - Decode, error checks, exponent-file reads and product exponent. The
       controls reach every tile's D registers. The load exponent is written
       at the end of the cycle.
   * - R
     - t+2
     - tile
     - Register-file reads of ``va``, ``vb`` and ``vs``, and each lane's test
       of its operand for zero. The load mantissas are written at the end of
       the cycle.
   * - M1
     - t+3
     - tile
     - Booth encoding and compression. Store mantissas reach the store
       register in the west column. The spine registers the AND of the
       sixteen lanes' zero tests.
   * - M2
     - t+4
     - tile
     - Complex combine and carry-propagate add. ``st_valid`` and
       ``st_data`` are at the pins.
   * - A
     - t+5
     - tile
     - Alignment and accumulate. The value to be packed (product or
       accumulators) is captured.
   * - N1
     - t+6
     - tile
     - Width mask of the value to be packed, carry included.
   * - N2
     - t+7
     - spine
     - OR across lanes, normalization shift and result exponent. The
       exponent is written at the end of the cycle.
   * - N3
     - t+8
     - tile
     - Shift, round, saturate and pack. The mantissas are written at the
       end of the cycle.
   * - F
     - t+9
     - spine
     - The lanes' clip flags and the operation's own flags are merged into
       ``status``, which shows them from t+10.

A result's exponent is written one cycle before its mantissas. This matches
the one-cycle gap between exponent reads (D) and mantissa reads (R), so a
reader always gets both halves of the same write. An operation accepted at
t+1 sees a load accepted at t, and one accepted at t+7 sees a compute result
accepted at t. Earlier readers see the old exponent and the old mantissas.
There are no interlocks or bypasses, and the latencies are part of the
interface. The longest latency is the packed result at t+8, inside the
specification's 12 cycles, and store data reach the pins at t+4.

When a load and a packed result meet on one register in one cycle, the load
wins because it belongs to the younger operation (it was accepted six cycles
after the compute operation).

Every right shift rounds to nearest, ties to even. The alignment shifter
keeps guard, round and sticky bits across the shift in the way of the M-DSP
floating-point MAC paper, section 2.3.2, and the rounding increments enter
the carry-save add instead of a separate incrementer. The accumulate loop
follows the carry-save accumulation loop of the floating-point accelerator
thesis (Zhejiang University, 2013).

Packing has one trap worth knowing. A lane can round up out of 16 bits after
the shift has been fixed, as a largest lane of 0x7FFF_C000 does at shift 16
(it rounds to 0x8000). N1 therefore counts such a carry in the lane's width,
so N2 chooses shift 17 and the lane packs to 0x4000 without saturation. With
that, saturation always means a true overflow.

Exponent loop
-------------

The accumulators keep their largest value within the rescale threshold by
shifting right when they grow. Measuring the width needs all sixteen lanes,
so the decision crosses the array twice and the loop closes in exactly three
cycles. It runs in every unstalled cycle, whatever is issued.

.. list-table:: Loop cycles
   :header-rows: 1

   * - Cycle
     - Place
     - Work
   * - n+1
     - tile to spine
     - width mask of both accumulators from ``acc(n)`` (``loop_mask``),
       carried to the spine and registered next to the reduction
   * - n+2
     - spine
     - OR over the sixteen tiles, threshold compare, compensation and
       alignment amounts, registered at each tile's inputs
   * - n+3
     - tile
     - rescale shift of both accumulators and alignment of the operand, then
       the add

``loop_mask`` carries only bits 38 to 15 of the mask (bit 39 is never set in a
40-bit accumulator). The threshold is never
below 16, so widths of 16 and less never cause a shift.

Need and compensation
~~~~~~~~~~~~~~~~~~~~~

The shift applied in cycle c is decided from the accumulators after c-3.
The need is the number of bits by which their width exceeds the threshold.
The accumulators observed in c-3 have already been shifted in c-2 and c-1,
so the compensation for c is the need minus those two shifts, and never less
than zero. One growth is then corrected once and not three times. As an
example, a sum that grows two bits past the threshold in cycle n is shifted
by 2 in n+3. The decisions for n+4 and n+5 still see the wide values of n+1
and n+2, but each subtracts the 2 already applied, so they shift by 0.

The threshold compare for cycle c uses the threshold in force in c. A CFG
accepted at t changes it from t+5, so the spine's copy changes one cycle
ahead of the CFG's own A stage.

Alignment
~~~~~~~~~

When an operand arrives at exponent ``p`` and the accumulators are at ``e``,
the accumulator shift becomes the larger of the compensation and ``p - e``,
and the operand is shifted by ``e`` plus that shift minus ``p``. Both shifts
are then right shifts, and only one of them is ever large. For example,
with ``e = 4``, a compensation of 1 and a product at ``p = 10``, the
accumulators shift by 6, the product is added unshifted and ``e`` becomes
10. With the product at ``p = 2`` instead, the accumulators shift by 1 and
the product by 3.

Restarts and empty accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ACCCLR, ACCLD with restart, ACCRD with restart and CMAC with restart
overwrite the accumulators. The spine knows the A-stage operation one cycle
ahead, because it makes the decision for A in the cycle before. For a
restart it sends shift 0 for both the accumulators and the operand, clears
``acc_keep`` so that the old sum is dropped, and sets ``e`` to the operand's
exponent (or marks the accumulators empty). It also drops the compensation
for the restart cycle and the two after it, since those were decided from
the old sum. Later compensation
subtracts only shifts applied after the restart.

After reset, ACCCLR or ACCRD with restart the accumulators are empty. They
hold zero and ``e`` has no value, and ``status[7:0]`` shows 0x80. The first
non-zero operand into empty accumulators is taken unshifted at its own
exponent. There is no minimum exponent to align from, which is what lost
the first tap of every FIR output before the fix (DR-01 in *Bokhtar-VPU
design review*).

Zero operands
~~~~~~~~~~~~~

An operand that is zero in every lane makes no alignment shift and adds
nothing, so the cycle only applies the compensation. A restart from it
leaves the accumulators empty. Without this, a zero operand at exponent 127
fed to a CMAC would shift the sum right by 40 and erase it, and as the first
product after a restart it would set ``e`` to 127, so every later product
near exponent 0 would round to zero.

Each tile tests its own lane in R, after the register-file read. A complex
product is zero exactly when one of its factors is, and conjugation and
negation keep zero, so the lane's product is zero when its ``va`` or ``vb``
lane is. For ACCLD the test is on the loaded lane. The tile registers the
answer at the end of R and drives it on ``opd_zero``, and the decoder
registers the AND of the sixteen at the end of M1, one cycle before the
spine decides the A cycle in M2. The test reads the mantissas themselves, so
it also covers a product whose sources are both non-zero (``va`` non-zero
only in lane 0 and ``vb`` only in lane 1, for example) and a packed result
whose mantissas all rounded to zero after an underflow.

Widths and limits
~~~~~~~~~~~~~~~~~

The amounts sent to the tiles are clamped at 40. This is exact, because a
right shift of a 40-bit value by 40 with rounding gives 0 (the one tie,
-2^39, rounds to the even value 0), and the same holds for a 33-bit product.

Exponents and their differences are carried at 12 bits in the spine and are
clamped only where they leave it. Product exponents lie between -256 and
254, loaded exponents between -128 and 127, and ``e`` cannot move further
from the operands than the 40-bit width allows, so differences stay well
inside the range of 12 bits (-2,048 to 2,047) and never wrap.

The threshold is at most 32, which leaves eight guard bits in the 40-bit
accumulator. At most three operands land between an observation and its
correction. A product is at most 2^31 in magnitude after alignment (for
example, -32768 - 32768j times the conjugate of the same value has a real
part of 2 x 2^30), and the corrected sum is within 2^31 at T = 32.
So a sum stays within 2^31 + 3 x 2^31 = 2^33 and needs at most 35 of the 40
bits.

Commit and cancellation
-----------------------

An accepted operation always completes, with every part and every write.
There is one age limit and it is the moment of acceptance. A flush cancels
only the operation presented in the same cycle, and only a reset cancels
operations already in flight.

Flush
~~~~~

The I register takes ``op_valid`` qualified by ``flush`` from the pin, so a
flushed operation is never accepted, and the flush does not travel down the
pipeline at all. It only has to reach the I register's valid flip-flop at the
east pins, which leaves about 1,176 - 640 - 40 - 35 - 30 = 430 ps for a short
path (input delay, driving cell, uncertainty and setup).

An earlier version of the plan committed each part at its own cycle (a
load at the end of t+1, a store at t+3, a compute part at t+4) and let a
registered flush stop every part that had not committed yet. A flush in
cycle x then cancelled the compute part of the operation accepted at x-3
while its store had already left, so no operation was a correct restart
point for dispatch (DR-18). The single
age limit removes that case, and a flush always names exactly the operation
that dispatch restarts from.

``flush`` is sampled only in unstalled cycles. An operation presented during
a stall is taken in the first unstalled cycle, so dispatch that wants to
cancel it holds ``flush`` high with it until then. A flush raised and dropped
within a stall has no effect.

Errors are decided at D from the accepted operation and the ``ld_valid``
registered with it. They cancel single parts as *Bokhtar-VPU interface*,
section Errors, gives, and a cancelled compute part makes no alignment shift
and no restart.

Reset
~~~~~

``rst_n`` is synchronous and acts the same in stalled cycles. Let it be low
in cycles x to x+L-1. It reaches the design in two ways: from the pin, and
through one reset register at the east end whose output (``reset`` of the
tiles) is high in x+1 to x+L.

.. list-table:: What a reset does and when
   :header-rows: 1

   * - Cycle
     - Acts through
     - Effect
   * - x to x+L-1
     - ``rst_n`` pin
     - no operation is accepted at the I register
   * - x
     - ``rst_n`` pin
     - exponent-file writes are suppressed, no
       store is loaded into the west port register, and ``st_valid`` is
       cleared, so it is low from x+1
   * - end of x
     - (nothing yet)
     - mantissa writes still take place
   * - x+1 to x+L
     - registered reset
     - no write to either register file and no store, except that x+1
       completes the mantissa writes that a stall held in x, every valid
       bit except the I register's is cleared, and the accumulators, loop
       state, threshold, saturation mode and sticky flags are reset at the
       end of each of these cycles
   * - x+2
     - registered reset
     - ``status`` is 0x0080 until the first operation after reset changes
       it
   * - x+L
     - ``rst_n`` pin
     - the first operation after reset can be accepted, with its load

The two paths keep every exponent with its own mantissas. Exponents are
written one cycle before their mantissas, and the reset suppresses exponent
writes one cycle before it suppresses mantissa writes. A load accepted at x-2
writes its exponent at the end of x-1 and its mantissas at the end of x, so
both land. A load accepted at x-1 would write its exponent at the end of x
(suppressed by the pin) and its mantissas at the end of x+1 (suppressed by
the registered reset), so neither lands. Packed results work the same way
with the pair t+7 and t+8. The split also suits the floorplan. The pin reset
has to reach only the exponent file in the spine and the port column, and
the tiles get the registered copy, which has a whole cycle to cross the die.

Because every operation in flight is cancelled in one step, no minimum reset
length is needed. In an earlier version of the plan each stage had its own
delayed reset copy, and a one-cycle reset could miss an operation (DR-20).
For example, a CMUL into ``v3`` accepted at cycle 9, a reset in cycle 10
alone and a load into ``v3`` accepted at 11 left the CMUL's result to
overwrite the loaded value at 16 and 17. Now the CMUL is cancelled.

The I register's valid bit is the only one that the registered reset leaves
alone, since it already takes ``rst_n`` from the pin. Otherwise the first
operation after a one-cycle reset would be cleared in its I register.

A reset may begin in a stalled cycle, since the SoC's reset and the core's
stall are independent. The stall then holds the R-stage load and the N3
result, whose exponents were written in the last unstalled cycle. Each tile
keeps a register on the free clock that remembers a stalled cycle out of
reset, and the first cycle of the registered reset behind such a cycle
completes those two mantissa writes. So every register holds one write
whole, stalled or not.

Stall
-----

A stall freezes every pipeline register, the accumulators, the loop, the
register files and the outputs, whatever stage an operation is in. It acts
through the clock gates. Valid bits, ``st_valid``, the accumulators, the loop
registers and the spine's exponent state are enabled by ``!stall | reset``
alone, because they must also advance in bubbles. Payload banks are enabled
by ``valid & !stall | reset``. When the accumulators were gated by the valid
bit as well, a rescale decided for a bubble was never applied, and a
following ACCRD returned twice the sum (DR-03).

``stall`` enters each enable through the enable's last two-input gate, and
every other enable term comes from a register, so only the stall itself is
late. That path is the hardest in the design and is derived under Sizes and
margins. Because every enable includes ``reset``, a reset acts during a
stall.

The port column is the exception. It stands on the west edge, about 400 um
from the ``stall`` and ``rst_n`` pins on the east edge, and a clock gate's
enable is due before the clock reaches the gate, about 100 ps ahead of the
registers behind it. Through the gates, those two pins missed by 54 ps in
the top's own timing and by 124 ps across both levels
(runs/top_route_sixth.rst). So the column's registers take them at their D
inputs instead, and the outcome at the ports is the same. A D input is due
about 100 ps later than a gate's enable, and it costs each register an
AND-OR gate, which the flow fences into the column beside its register (the
column grew from 5.0 to 6.1 um for them). Those loads would slow the tree
that also carries ``stall`` to the tiles, so each pin has its own chain of
six ``INVx13`` along the middle of the spine to the column, at most 80 um a
segment on M6 and M7 at three times the usual spacing
(``flow/vpu_top/column_chains.tcl``). The spacing takes about a fifth of
the wire's capacitance. An inverter's own delay is about half a buffer's,
and ``flow/vpu_top/chain_model.py`` times the chain from the routed wires'
figures at 157 ps, against 192 ps for six ``BUFx12f``. Wider wires are not
an option: the kit's deck allows no M6 or M7 of an even multiple of the
minimum width, and the next width in the technology's table is five times
the minimum. Every other chain wire carries the complement, so a tile
pair's cell on such a wire is an inverter. The chain's last cell drives four
group buffers along the column, and each group buffer drives the cells of
its eight bands, one ``BUFx16f`` for ``stall`` and one inverter for its
complement in each band of about 6 um. The enable that synthesis shares
over the 520 store bits (``rst_n`` and not ``stall``) gets copies of its
gate in each band, 16 loads a copy, so that no path crosses a second tree.
The band and group nets are dont_touch, so the resizer can size their
cells but not string buffers behind them, and the column's D gates and
the enable's copies start on SLVT. The column's registers are clocked
40 ps after the spine's, with the tiles, because across both levels the
port budgets count from the tiles' clock (``runs/top_route_twelfth.rst``). On the ninth run's global route the
column's stall and reset paths were met (``runs/top_route_ninth.rst``),
and ``stall`` missed by 15 ps into the four western tiles on the rest of
its tree. The tiles' 16 ``stall`` pins therefore hang on the chain too, one
``BUFx6f`` (or ``INVx4`` on a complement wire) for each tile column's pair,
on the chain wire that passes over their pins.

.. list-table:: Port column enables
   :header-rows: 1

   * - Register
     - Clock-gate enable
     - Load condition at D
   * - load register (``ld_mant``, ``d_load_exp``)
     - ``ld_valid``
     - ``!stall``
   * - ``st_data``
     - ``m1_store & !reset``
     - ``rst_n & !stall``
   * - ``st_valid``
     - none (one register on the free clock)
     - ``!rst_n | reset | !stall``

Through a stall the slot holds ``st_valid`` and ``st_data``, and the store
transfer happens in the first cycle in which ``st_valid`` is high and
``stall`` is low.

Configuration
-------------

A CFG operation is the in-band configuration packet. It sets the rescale
threshold (clamped to 16 to 32) and the saturation mode and clears the
sticky flags. The reset values are a threshold of 32, the full saturation
range and no flags. Each stage that uses the configuration keeps its own
copy and updates it when the CFG passes, so a CFG acts on every operation
accepted after it and on none before it.

.. list-table:: Where the configuration is used
   :header-rows: 1

   * - Setting
     - Used at
     - Takes effect
   * - threshold
     - loop decision in the spine
     - for every cycle from t+5 of the CFG
   * - saturation mode
     - N2 (``pk_sym``), for the next N3
     - for every operation accepted after the CFG
   * - flag clear
     - F, where flags merge into ``status``
     - at t+9, after the flags of every earlier operation

Each operation carries its own flags down the pipeline to F, which keeps
flags and clears in issue order. For example, an ACCRD that saturates, a CFG
one cycle later and then an undefined opcode leave only the error flag set.

Floorplan
---------

Two rows of eight tiles face a horizontal spine. Each tile stands with its
short edge and all its pins on the spine, and the lower row is the same
tile mirrored. The load and store port registers stand in a column along the
west edge.

::

    west (vector memory)                              east (dispatch, status, clk)
    +--+------+--+------+--+ ... +------+--+------+
    |  | T0   |  | T1   |  |     | T6   |  | T7   |   upper row, pins on the south edge
    |P +------+--+------+--+ ... +------+--+------+
    |  | spine: reduction and exponent logic (centre), decode and I register (east)
    |  +------+--+------+--+ ... +------+--+------+
    |  | T8   |  | T9   |  |     | T14  |  | T15  |   lower row, mirrored
    +--+------+--+------+--+ ... +------+--+------+
    P: load and store port registers, full height of the west edge

Tile k is lane k, and tiles k and k+8 form a pair whose pins face each other
across the spine.

.. list-table:: Floorplan (planned, and as placed)
   :header-rows: 1

   * - Item
     - Planned
     - As placed
   * - tile outline (die)
     - about 50 x 102 um (5,100 um2)
     - 41.256 x 82.62 um (3,409 um2)
   * - channels between tiles
     - 2 to 4 um, no cells (the specification allows 10 um)
     - 2.16 um, and 4.32 um east of the column
   * - repeater bay
     - none
     - 5.4 um between tile columns 3 and 4, full height
   * - west port column
     - about 5 um wide, full height
     - 6.1 um, full height
   * - spine height
     - about 16 um
     - 21.6 um
   * - die
     - about 430 x 220 um
     - 360.774 x 187.92 um (67,797 um2, against the specification's
       76,000 um2)

The tile's core holds its routed cell area at 62% in 300 rows
(``runs/sizing.rst``, section Sixteen entries). The spine is 21.6 um high,
which clears global-route overflow at placement (``runs/placement.rst``).

Inside the tile the data flow runs from the spine edge outward and back. The
pins, control and load registers come first, then the register file, the
multiplier furthest from the edge, and the accumulators, packer and loop
logic next to the pins again, because the loop's wires to the spine must
stay short.

The load and store port registers stand in the west column beside their
pins. Each tile's 64 mantissa wires leave the column on M6 over the tile's
own row and drop to its pins on M7. A wire to the far half of a row is up to
390 um long, and without a repeater its far end reached 1.10 ns of slew at
SS against the 0.32 ns limit (``runs/top_route_sixth.rst``). Tiles can hold
no top-level cell, so a 5.4 um repeater bay takes the place of the channel
between tile columns 3 and 4, the middle of each row, and each of the 512
wires to columns 4 to 7 gets one ``BUFx12f`` there. Each repeater stands
at the height of its column end (``flow/vpu_top/mantissa_repeaters.tcl``),
so the segment between the column and the bay runs straight, about 198 um,
and the bay's segment to the tile takes the vertical run: the far lanes'
registers stand in the half of their row next to the spine. Placed so, the
column's segments spanned 197 to 216 um on a trial
(``runs/top_route_thirteenth.rst``); the twelfth run's placer had left
them up to 235 um long, and all its slew misses were their far ends
(``runs/top_route_twelfth.rst``). Between the tiles' 1.08 um halos the bay
leaves 3.2 um of each of its 616 rows, room for two such cells, so the
repeaters take about 40% of it and leave room for its taps and for repair
buffers. The bay widens the die by 3.24 um. The column's rows are narrower than 14 um,
which the stock tap script skips, so the project's own script places their
taps.

On release 1.0's layout the routed column segments reached 0.414 ns at
their far ends, 78 of them over the limit (``runs/top_route_fourteenth.rst``):
200 um of M6 varies little in resistance, but a segment between
neighbours at the minimum spacing carried up to 64 fF where a freer one
carried 42 fF. A wider spacing on the slowest segments and a second
``BUFx12f`` in the spine for them (``flow/vpu_top/mantissa_slew.tcl``,
which no stage sources now) were tried in the top's ECO, and neither routed to the end. On
the 16-entry layout, with the port registers at their pins' heights, no
segment end is over the limit, and the top's ECO takes any driver that
still breaks it on the routed parasitics to a stronger cell of its
family; sign-off reads 0.302 ns at worst, 0.311 ns after the leakage-recovery
ECO (``runs/top_route_eighteenth.rst``).

``ld_data`` and ``st_data`` pins are on the west edge, split between the
upper and lower halves by the row of their lane, with the exponents and the
valid bits at the spine's height. ``op_valid``, ``op_data``, ``stall``,
``flush``, ``status``, ``rst_n``, ``clk`` and the scan ports are on the east
edge within the spine's height.

Clocking
--------

``clk`` enters on the east edge at the spine. Its tree is a trunk running
west along the spine with one tap for each tile pair, eight taps in all.
The trunk is a balanced tree of ``BUFx12f`` on the spine's middle line, laid
by ``flow/vpu_top/clock_trunk.tcl`` before the tree builder runs. Each tap
drives one buffer for the clock pins of the pair's two tiles, which face
each other there, and one head buffer for the spine's gates near it, and
the tree builder builds only below the heads. The west column hangs off the
westmost tap by a head of its own, so that delay put in front of a spine
head never delays the column, and its clock nets take the default routing
rule in place of the tree builder's double width and spacing. After the tree, delay buffers go in front of each tile driver
and head until all arrive within half a buffer delay of the latest, counting
each tile's insertion delay from its timing view, so that registers on both
sides of a tile port see nearly the same clock. The port column's clock
gates, and its one register on the free clock, are sides of their own,
with the delay buffers at their clock pins: on tap 0's spine side they
came about 50 ps before the mean (``runs/top_route_eighth.rst``). They are
balanced 40 ps after the spine's sides (``COLUMN_CLOCK_LATE``), level with
the tiles' registers (``TILE_CLOCK_LATE``). Where a
column side is later than every other side, the target rises to it. Then
every top register on a port path more than 30 ps before the mean gets
delay buffers at its own clock pin (``PORT_CLOCK_WINDOW``), since the port
skew limit holds them within 58.8 ps of it. The balance reads placement
parasitics with the clock wires at M6's resistance, the layer the top's
clock routes on: at M5's resistance, the ninth run's column came 56 ps
before the input delays' reference register on global route's wires
(``runs/top_route_ninth.rst``). Hold on the column's inputs is repaired
right after the balance, with the kit's RVT delay cells allowed
(``HOLD_DELAY_CELLS``): the ninth run's 2,496 ``BUFx2`` became 769
``HB4xp67`` on the tenth (``runs/top_route_tenth.rst``).

.. list-table:: Clock arrival across both levels (routed top after its ECO on the tile's final views, ``make clock-report-top FLOW_VARIANT=eco``, ``runs/top_route_sixth.rst``)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - tile insertion taken from the tile's view (midpoint of its arcs)
     - 188 ps
     - 116 ps
   * - trunk taps (8)
     - 287 to 310 ps
     - 186 to 200 ps
   * - top registers (1,612)
     - 413 to 448 ps, mean 430 ps
     - 261 to 293 ps, mean 276 ps
   * - tile registers (at the insertion taken)
     - 475 to 498 ps, mean 491 ps
     - 302 to 316 ps, mean 312 ps
   * - clock-gate clock pins at the top (133)
     - 376 to 411 ps, mean 396 ps
     - 245 to 268 ps, mean 255 ps
   * - skew across both levels
     - 85 ps
     - 56 ps

The tree was balanced on placement parasitics, the tiles 40 ps after the
spine (``TILE_CLOCK_LATE``). On the route, with the trunk's nets on M6 and
M7, the eight taps arrive within 23 ps of each other at SS, and the tiles'
registers stand 45 to 68 ps after the top's mean. The second route, whose
trunk detoured through the spine on M4 and M5, had its western taps 160 ps
after the eastern ones and 247 ps of skew across both levels
(``runs/top_route_second.rst``).

The clock gates sit at the root of their banks. The tree builder balances
each gated branch by clocking its gate early, by the gate's delay and the
branch's buffers, and that early clock comes out of the stall budget. After
the tree is built, the flow removes the single buffers at the head of every
gated branch and sizes every gate to ``ICGx3_ASAP7_75t_L``, so that each
gate drives its branch's first fanout itself (``flow/direct_gates.tcl``).
All branches lose about one buffer delay together, so the registers stay
balanced among themselves, and the SDC, read again after this step, counts
the port budgets from their new mean arrival. In the tile this moved the
worst gate check by about 50 ps. The tile's ECO then puts one ``BUFx4``
in front of each register-file entry gate (``flow/eco_repair.tcl``). The
entries' read paths have over 600 ps to spare, and ``stall`` reaches those
gates over the tile's longest wires. Their 768 registers are half of the
tile's, so the mean arrival moves with them and the gain is about half the
buffer's delay.

.. list-table:: Tile clock tree (sign-off figures after the tile's ECO, ``runs/tile_eco_first.rst``)
   :header-rows: 1

   * - Figure
     - Value
   * - mean clock arrival at the registers
     - 206 ps at SS, 150 ps at TT, 120 ps at FF
   * - skew between registers
     - 95 ps, with the entry registers one buffer later
   * - skew of port registers from the mean
     - 29.8 ps (the limit is 30 ps)
   * - clock-pin slew at TT
     - 33 ps (the limit is 60 ps)

Power grid
----------

Each tile has M1 and M2 rails and M4 and M5 straps, with its supply pins on
M5. The top has an M8 and M9 mesh that reaches the spine's and the column's
rails and each tile's M5 pins through stacked vias. The top is fed at an
array of source points that stand for the SoC's bumps above it.

The specification allows a static drop of 3% per rail, 18.9 mV at 0.63 V.
The drops of the two levels add, so the limit is shared out. The tile takes
1% (6.3 mV) from its M5 pins to its cells, which its strap pitch controls.
The top takes 2% (12.6 mV) from the source points to the tile pins, which
the M8 and M9 mesh and the source pitch control.

The source points stand for bumps on a 43.2 um pitch for each rail, four M9
strap pitches, with the VDD and VSS bumps staggered so that neighbouring
bumps are about 29 um apart. Each bump is three points on its M9 strap
inside a 16 um pad. The top draws about 16 x 5.9 mW plus the spine's share,
about 1.4 W/mm2 (an estimate from the tile's power at TT). The sign-off tool's
notes on this kit (``signoff help closing``, section on ASAP7 at 20,000
cells and more) report 1.3% at a 50 um pitch and 1.6 W/mm2 with the same
pad model, which scales to about 0.85% here. A 64.8 um pitch would
scale to about 1.9% and leave no room under the 2%.

With M8 straps at a 10.8 um pitch and M9 at 21.6 um, the top's drop was
1.97% of VDD (``runs/top_route_sixth.rst``), with no margin left for the
repeaters and the leakage-recovery ECO. Setting one layer's resistance to
nearly zero in turn on that routed top showed where the drop lay: about
30% in M8, 30% in M9 and 15% in the stacks from M8 down to the M5 straps
and pins. The mesh now has M8 straps (1.6 um wide) at a 5.4 um pitch and
M9 straps at 10.8 um, which doubles M8, M9 and the stacks. Scaling the
layers' resistance by the same factors on that top gave 1.37% (an
estimate). The M9 straps under the source points stay where they were.

Scan and clock gating
---------------------

Scan is full, and ASAP7 scan flip-flops have no asynchronous reset, so the
RTL uses none. The scan ports stand in the RTL with their outputs tied low.
The flow swaps every flip-flop for its scan twin after the floorplan and
stitches the chains by location after global placement
(``flow/scan_stitch.tcl``).

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Chains
     - Order
   * - tile
     - 4, about 405 flip-flops each
     - chain k takes the k-th quarter of the flip-flops by x, runs north
       along the west half of that quarter and back south along the east
       half, and ends on a reset flip-flop near ``scan_out[k]``
   * - top
     - 32
     - chain k runs from ``scan_in[k]`` through the k-th of 32 segments of
       the spine's and column's flip-flops (cut by x), then through chain
       k mod 4 of lane k/4 and of lane k/4 + 8, to ``scan_out[k]``

``SDFH`` has only an inverted output, so each flip-flop inverts the chain,
and a pattern leaves a chain inverted when its length is odd. Each chain
ends on a flip-flop with a synchronous reset, so ``scan_out`` is known after
reset without a scan load. Each scan port has its own buffer at the pin.
The chains are checked twice: the floorplan check traces every chain from
``scan_in`` to ``scan_out`` at global placement, and ``checks/scan_shift``
shifts a pattern through every chain of the final netlists of both levels.

Every register bank has a clock gate, and ``scan_en`` is the test enable of
every gate, so in shift mode every bank is clocked. The enables in
functional mode are given under Stall.

Vt plan and leakage recovery
----------------------------

Each level is closed first, using LVT and SLVT cells where timing needs
them. Then it is brought to the specification's Vt mix (SLVT at most 25% of
cells, RVT at least 35%) by an ECO on its routed database that swaps cells by
slack, with setup and hold still met in every mode and corner. For the tile
that is at most 3,800 SLVT cells and at least 5,320 RVT cells of the 15,201
placed, and for the top's own 9,694 placed cells at most 2,420 and at least
3,390 (from the placed counts; the tree and repair will add cells). The shares are counted over the cells
that each level places itself.

ASAP7 cells of the three Vt flavours share their footprints, so a swap moves
no cell and changes no routing. Leakage at TT and the Vt shares are reported
before and after the ECO for both levels.

Sizes and margins
-----------------

The numbers below are the plan's estimates, kept because they show how the
outline is derived. The first synthesis gave smaller figures, so the same
derivation was repeated with them: a scan netlist of 2,214.0 um2 at 24
entries gives 2,214.0 x 1.15 / 0.62 = 4,107 um2 of core, 45.360 x 90.72 um
at about 1:2, and the first outline, a die of 46.224 x 92.34 um with the
ring and the pin strip (``runs/sizing.rst``, section First outline). The tree and repair added less than the 15%
allowed, and the first routed tile held 2,280 um2 of cells, 55.4% of that
core. With 16 register-file entries the outline holds the routed area
scaled by the scan area at 62%, a core of 40.392 x 81.0 um (300 rows) in a
die of 41.256 x 82.62 um (``runs/sizing.rst``, section Sixteen entries).

Tile outline
~~~~~~~~~~~~

The tile holds about 22,000 cells, of which about 2,100 are scan flip-flops
(512 of them the register file). A scan flip-flop (``SDFHx1``) is 0.36 um2.
The other cells average about 0.10 um2, because the platform bars the xp
cells. That gives a scan netlist of about 2,100 x 0.36 + 19,900 x 0.10 =
2,750 um2. The clock tree, repair and hold buffers add about 15%, and the
utilization target is 62%, so the outline is 2,750 x 1.15 / 0.62 = 5,100 um2.
At an aspect of about 1:2 that is about 50 x 102 um, or 926 sites by 378
rows of the 0.054 x 0.27 um site.

An earlier outline of 44 x 90 um was already at 60.6% with the scan netlist
and would have reached 65 to 75% after routing, so the outline is always set
from the scan netlist of the first synthesis and checked at the final
placement.

The tile has 96 input and 103 output pins, 199 in all (*Bokhtar-VPU
interface*, section Lane tile ports). The short edge is 50 um, which is
about 1,040 tracks of M5 at its 48 nm pitch, so the pins use fewer than one
track in five.

Die
~~~

The die is the column, eight tiles and the channels wide, and two tile rows
and the spine high:

- width: 5 + 8 x 50 + 8 x 3 = 429 um, about 430 um;
- height: 102 + 16 + 102 = 220 um.

The spine holds about 14,000 cells. At the tile's average of about
0.125 um2 per cell that is about 1,750 um2, a quarter of the spine's
6,700 um2, which leaves room for the broadcast buffers and the stall and
clock trunks. The column holds about 1,060 port registers and their
buffers, about 490 um2 of cells in 1,100 um2.

The die has 150 pins on the east edge (``clk``, ``rst_n``, ``op_valid``, 64
of ``op_data``, ``stall``, ``flush``, 16 of ``status``, ``scan_en`` and 64 scan
pins), all within the spine's 16 um. That is about 250 tracks of M6 and 330
of M4, so the east pins use both layers. The 1,042 load and store pins on
the west edge have 220 um, one pin per 0.21 um.

Routing at the west end
~~~~~~~~~~~~~~~~~~~~~~~

Over T0, and likewise over T8, the load and store wires of the seven other
tiles of the row run on M6: 7 x 64 = 448 wires against about 1,590 M6
tracks in the tile's 102 um. When the port registers stood in the spine
under T0, the same wires needed about 960 M7 crossings per half over a tile
(then 44 um wide) that had 687 tracks, which is why the column was
introduced (DR-13).

If the column's taps or routing fail at placement, the fallback is to place
each lane's port registers in the spine next to its own tile pair. The pin
wires then run once along M6 over the row, about 150 ps for 360 um at SS,
which still fits the port budgets.

The masks returning to the reduction are the largest bundle in the spine.
Each tile sends 66 wires (``loop_mask``, ``pk_mask``, ``pk_nz`` and
``pk_sat``), so eight raw masks would put 528 wires across the spine next to
the centre, against about 580 M4 and M6 tracks in its height. Because the
reduction is an OR, its gates can stand along the spine, each combining a
pair's masks with the partial result from the pairs further out, and a cut
of the spine then carries one set of masks. The top's global route will show
whether placement gets there. If not, M6 over the tile rows gives relief.

Stage budgets
~~~~~~~~~~~~~

At SS the period is 1,176 ps. Uncertainty takes 35 ps, clock-to-output plus
setup of a scan flip-flop 100 to 135 ps by Vt, and the 5% derate about 90 ps
on a path whose launch and capture clocks cross the array. That leaves
1,176 - 35 - 135 - 90 = 916 ps to 1,176 - 35 - 100 - 90 = 951 ps, so about
900 to 950 ps of logic and wire in a stage. Every input also loses about
40 ps to its driving cell.

``stall`` is the hardest path. From 1,176 ps the input delay (640),
uncertainty (35), driving cell (40) and the clock gate's setup (45 to 64)
leave about 400 ps, and the gate's early clock and the derate on the trunk
take about another 100 ps. That leaves about 290 ps, shared as 170 ps in the
top (a repeated trunk on M6 along the spine to each tile pair) and 120 ps in
the tile (to the last gate of each enable). The tile's constraints then give
``stall`` an input delay of 640 + 40 + 170 = 850 ps.

.. list-table:: Path budgets at SS (estimates)
   :header-rows: 1

   * - Path
     - Budget
     - Note
   * - ``stall`` to every clock-gate enable
     - about 290 ps, 170 in the top and 120 in the tile
     - see above
   * - ``op_data`` pin to the I register
     - about 600 ps
     - the register sits at the east pins
   * - ``flush`` pin to the I register's valid bit
     - about 430 ps
     - see Flush
   * - ``rst_n`` and ``stall`` pins to the column's D inputs
     - about 400 ps
     - up to 430 um of wire, about 180 ps on M6, then the fan-out over
       the column's 1,041 registers
   * - ``rst_n`` pin to the exponent-file write enable
     - about 400 ps
     - in the spine
   * - decode to every tile's D registers
     - one cycle
     - across the die
   * - loop cycle n+1
     - about 500 ps
     - mask logic, then up to 220 um to the reduction
   * - loop cycle n+2
     - about 650 ps
     - reduction and decision at the centre, then up to 220 um to each tile
   * - loop cycle n+3
     - about 850 ps
     - short wire from the tile's input register, two 6-level shifters,
       rounding, carry-save and 40-bit add
   * - ``ld_data`` pins to the column register
     - about 490 ps
     - 1,176 - 590 - 40 - 35 less setup
   * - column register to ``st_data`` pins
     - about 530 ps
     - 1,176 - 530 - 35 less clock-to-output
   * - ``status`` register to its pins
     - about 590 ps
     - 1,176 - 470 - 35 less clock-to-output

Every timing exception has a written reason, and a multicycle or false path
inside the clock has a proof or a testbench assertion. There is no crossing,
since there is one clock and no asynchronous input.

Port budgets of the tile
~~~~~~~~~~~~~~~~~~~~~~~~

The tile's ports are timed as parts of the paths above. The top keeps its
part of each path up to the tile pin, and the tile keeps the rest. The
split of each port follows, and the tile's constraints are written from it.

.. include:: budgets.rst
