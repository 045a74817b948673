Bokhtar-VPU interface
=====================

Bokhtar-VPU is one vector slot of the DSP core. Every cycle it can accept one
64-bit decoded operation from the VLIW dispatch and perform sixteen complex
multiply-accumulates on block-floating-point vectors. This document gives what
is seen at the ports and in the architecturally visible registers, cycle by
cycle, so that the slot can be verified from it. The reference model in
``model/`` implements exactly these rules.

Ports
-----

There is one clock, ``clk``, and every input is sampled and every output
changes on its rising edge. All outputs leave registers.

.. list-table:: Top-level ports of ``vpu_top``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``op_valid``
     - in
     - 1
     - an operation is presented on ``op_data``
   * - ``op_data``
     - in
     - 64
     - decoded operation word
   * - ``stall``
     - in
     - 1
     - global stall from the core
   * - ``flush``
     - in
     - 1
     - cancels the operation presented in the same cycle
   * - ``ld_valid``
     - in
     - 1
     - ``ld_data`` carries a vector for the accepted operation
   * - ``ld_data``
     - in
     - 520
     - load vector from the vector memory
   * - ``st_valid``
     - out
     - 1
     - ``st_data`` carries a store vector
   * - ``st_data``
     - out
     - 520
     - store vector to the vector memory
   * - ``status``
     - out
     - 16
     - accumulator exponent and sticky flags, to the scalar unit
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 32
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - scan chain outputs (tied low in the RTL, stitched in the layout)

A vector on ``ld_data`` and ``st_data`` holds sixteen lanes and one exponent.
Lane ``k`` occupies bits ``[32k+31:32k]``, with the in-phase part I in the low
16 bits and the quadrature part Q in the high 16 bits, both two's complement.
The signed 8-bit exponent is in ``[519:512]``. Lane ``k`` stands for the
complex value ``(I + jQ) * 2^exponent``.

Cycles and acceptance
---------------------

A cycle is *stalled* when ``stall`` is high in it. An operation is *accepted*
in cycle ``t`` when ``op_valid``, ``rst_n`` and not ``stall`` and not ``flush``
are all true in ``t``. In the rest of this document a latency such as ``t+4``
counts unstalled cycles only. A stalled cycle changes no state except as a
reset does (see Reset), and inputs other than ``stall`` and ``rst_n`` are
ignored in it.

``flush`` is sampled only in unstalled cycles, and it cancels only the
operation presented in that cycle. Every operation accepted earlier completes
in full. When dispatch wants to cancel an operation that it presents during a
stall, it must hold ``flush`` high together with the operation until the first
unstalled cycle. A flush during a stall has no effect by itself. A flush
raised during a stall and dropped before it ends has no effect, and the
operation is accepted in the first unstalled cycle.

The slot accepts one operation in every unstalled cycle in which one is
presented. There are no interlocks, bypasses or back-pressure. The pipeline is
exposed, and the latencies below are part of the interface.

Operation word
--------------

.. list-table:: Fields of ``op_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``opcode``
     - compute part, see the next table
   * - 8:4
     - ``vd``
     - destination register of a packed result
   * - 13:9
     - ``va``
     - first multiplier source
   * - 18:14
     - ``vb``
     - second multiplier source
   * - 19
     - ``conj``
     - CMUL, CMAC: use the conjugate of ``vb``
   * - 20
     - ``neg``
     - CMUL, CMAC: negate the product
   * - 21
     - ``restart``
     - CMAC: read out and restart; ACCRD: clear after reading; ACCLD: replace
   * - 29:24
     - ``threshold``
     - CFG: rescale threshold in bits
   * - 30
     - ``symmetric``
     - CFG: saturation mode, 1 for the symmetric range
   * - 32
     - ``ld_en``
     - load part enable
   * - 37:33
     - ``vl``
     - load destination register
   * - 40
     - ``st_en``
     - store part enable
   * - 45:41
     - ``vs``
     - store source register

All other bits are reserved and ignored. The three parts of an operation
(compute, load and store) are independent and may name the same register.

.. list-table:: Compute opcodes
   :header-rows: 1

   * - Code
     - Name
     - Result
   * - 0
     - NOP
     - nothing
   * - 1
     - CMUL
     - ``vd = pack(va * vb)``
   * - 2
     - CMAC
     - accumulators ``+= va * vb``; with ``restart``, also ``vd = pack(acc)``
       of the accumulators as they stood before, and the accumulators restart
       from the product
   * - 3
     - ACCLD
     - accumulators ``+=`` the loaded vector; with ``restart``, the
       accumulators are replaced by it
   * - 4
     - ACCRD
     - ``vd = pack(acc)``; with ``restart``, the accumulators are then cleared
   * - 5
     - ACCCLR
     - the accumulators are cleared
   * - 6
     - CFG
     - sets the threshold and saturation mode and clears the sticky flags
   * - 7 to 15
     - undefined
     - error, see Errors

ACCLD takes the vector on ``ld_data`` in the cycle in which it is accepted,
as a load part does. A load part and ACCLD in one operation use the same
vector.

Registers
---------

.. list-table:: Architecturally visible state
   :header-rows: 1

   * - Register
     - Size
     - Reset
     - Contents
   * - vector register file
     - ``VRF_ENTRIES`` x 16 lanes x 32 bits
     - none
     - lane mantissas, I in the low half
   * - exponent file
     - ``VRF_ENTRIES`` x 8 bits
     - none
     - signed 8-bit exponent for each register
   * - accumulators
     - 16 lanes x 2 x 40 bits
     - 0
     - real and imaginary sums, two's complement
   * - accumulator exponent ``e``
     - 12 bits
     - empty
     - shared exponent of the accumulators, or empty
   * - threshold ``T``
     - 6 bits
     - 32
     - rescale threshold
   * - ``symmetric``
     - 1 bit
     - 0
     - saturation mode
   * - sticky flags
     - 4 bits
     - 0
     - saturation, exponent overflow, exponent underflow, operation error

``VRF_ENTRIES`` is 16 and is a package parameter (``vpu_pkg``). A register
index is five bits wide. An index at or above ``VRF_ENTRIES`` is an error.

The accumulators are *empty* after reset, ACCCLR, ACCRD with ``restart``, or a
restart from a zero operand. While they are empty they hold zero and ``e`` has
no value.

``status`` is laid out as follows.

.. list-table:: ``status``
   :header-rows: 1

   * - Bits
     - Meaning
   * - 7:0
     - accumulator exponent, clamped to -128 to 127; 0x80 while the
       accumulators are empty
   * - 8
     - saturation (a symmetric clip)
   * - 9
     - exponent overflow of a packed result
   * - 10
     - exponent underflow of a packed result
   * - 11
     - operation error
   * - 15:12
     - zero

The reset value of ``status`` is 0x0080.

Timing
------

.. list-table:: Latencies for an operation accepted in cycle t
   :header-rows: 1

   * - Event
     - Cycle
   * - exponents of ``va``, ``vb``, ``vs`` read
     - during t+1
   * - load exponent written
     - end of t+1
   * - mantissas of ``va``, ``vb``, ``vs`` read
     - during t+2
   * - load mantissas written
     - end of t+2
   * - ``st_valid`` high and ``st_data`` at the pins
     - t+4
   * - accumulators updated (CMAC, ACCLD, ACCRD, ACCCLR)
     - end of t+5
   * - value to be packed taken (product or accumulators)
     - t+5
   * - result exponent written to ``vd``
     - end of t+7
   * - result mantissas written to ``vd``
     - end of t+8
   * - the operation's flags in ``status``
     - t+10

So an operation accepted at t+1 reads a register loaded at t, and one
accepted at t+7 reads a result computed at t. An operation accepted earlier
reads the old exponent and the old mantissas. Exponent and mantissas are
always read from the same write.

``st_valid`` is high for exactly one unstalled cycle per store, and a store
transfer takes place in a cycle in which ``st_valid`` is high and ``stall`` is
low. Through a stall the slot holds ``st_valid`` and ``st_data``.
``st_data`` keeps the last stored vector until the next store and is not reset.

``status[7:0]`` in cycle c is the exponent of the accumulators as they stand
during c, that is after the update at the end of c-1. The sticky flags of an
operation accepted at t are merged into ``status`` at the end of t+9 and seen
from t+10.

Arithmetic
----------

Rounding
~~~~~~~~

Every right shift rounds to nearest, ties to even. For an integer ``v`` and a
shift ``s`` of at least 1, ``rne(v, s)`` is ``floor(v / 2^s)`` plus one when
the remainder is more than ``2^(s-1)``, or equal to it and the floor is odd.
``rne(v, 0)`` is ``v``. A right shift by 40 or more of a 40-bit value gives 0.

Width
~~~~~

The width ``w(v)`` of an integer is the smallest ``k`` of at least 1 for which
``-2^(k-1) <= v < 2^(k-1)``. So ``w(0) = w(-1) = 1`` and ``w(0x7FFF) = 16``.

Product
~~~~~~~

For CMUL and CMAC, lane ``k`` of ``va`` is ``a = ai + j aq`` and of ``vb`` is
``b = bi + j bq``. With ``conj``, ``bq`` is replaced by ``-bq`` (computed at 17
bits, so -32768 becomes 32768). The product is

``pr = ai*bi - aq*bq`` and ``pi = ai*bq + aq*bi``,

both negated when ``neg`` is set. Each fits in 33 bits. The product exponent
is ``p = ea + eb`` (9 bits). A lane's product is zero exactly when its lane of
``va`` or of ``vb`` is zero.

Packing
~~~~~~~

Packing turns 32 values (real and imaginary in each of 16 lanes) at one
exponent ``ev`` into a 16-bit vector. The values are the product (CMUL) or the
accumulators (ACCRD, CMAC with ``restart``).

1. For each value ``v`` with ``w(v) > 16``, let ``s = w(v) - 16``. The value
   *carries* when ``floor(v / 2^s) = 32767`` and bit ``s-1`` of ``v`` is 1,
   since rounding would then give 32768. Its effective width is ``w(v) + 1``
   when it carries and ``w(v)`` otherwise.
2. ``W`` is the largest effective width over the 32 values.
3. If every value is zero, the result mantissas are 0 and the exponent is
   -128. No flag is raised.
4. Otherwise ``s = W - 16`` and ``er = ev + s``.

   - If ``er > 127``, the result saturates. Each positive value gives 32767,
     each negative value -32768 (or -32767 in symmetric mode, without the
     saturation flag), and zero gives
     0. The exponent is 127 and the exponent overflow flag is set.
   - If ``er < -128``, the shift becomes ``s = -128 - ev`` (limited to 40),
     the exponent is -128 and the exponent underflow flag is set.
   - Otherwise the exponent is ``er``.

   Each mantissa is ``rne(v, s)`` for ``s >= 0``, or ``v * 2^-s`` for
   ``s < 0``.
5. In symmetric mode a mantissa of -32768 becomes -32767 and the saturation
   flag is set.

A result whose mantissas all round to zero after an underflow keeps exponent
-128, and as an operand it is zero (see Exponent loop).

Example: a largest lane of 0x7FFF_C000 (``w = 32``) carries at ``s = 16``,
so ``W = 33``, ``s = 17``, and it packs to 0x4000 at ``ev + 17`` without
saturation.

Exponent loop
~~~~~~~~~~~~~

The accumulators hold 40-bit values ``A`` at the shared exponent ``e``. In
every unstalled cycle they may be shifted right to keep the largest value
within ``T`` bits, and an operand may be aligned and added. The decision for
cycle c uses the accumulators as they stood three cycles before, since it
takes three cycles to reduce the lanes and return.

Definitions for unstalled cycle c:

- ``acc(c)``, ``e(c)`` and ``empty(c)`` are the state after cycle c.
- ``W(c)`` is the largest ``w(v)`` over the 32 values of ``acc(c)``, with no
  carry adjustment, and ``need(c) = max(0, W(c) - T(c+3))``.
- ``T(c)`` is the threshold in force in cycle c. A CFG accepted at t sets it
  for every cycle from t+5. The field is clamped to 16 to 32.
- The A operation of cycle c is the one accepted at c-5, or none.
- A *restart* is an A operation that is ACCCLR, ACCRD with ``restart``,
  ACCLD with ``restart``, or CMAC with ``restart``, and is not cancelled by an
  error.
- ``sh(c)`` is the accumulator shift applied in cycle c.
- ``comp(c) = max(0, need(c-3) - sh(c-2) - sh(c-1))``, but 0 when a restart
  occurred in c-2, c-1 or c.

The operand of CMAC is the product at ``p``. The operand of ACCLD is the
loaded vector, each 16-bit mantissa sign-extended, at the loaded exponent. An
operand that is zero in every one of its 32 values is *zero*, whatever its
exponent and whatever its sources.

In cycle c, by the A operation:

1. Restart. Where the operation packs (ACCRD, CMAC with ``restart``), the
   value packed is ``acc(c-1)`` at ``e(c-1)``, or zero when empty. Then for
   CMAC and ACCLD with a non-zero operand the accumulators become the operand
   unshifted and ``e`` becomes its exponent. Otherwise they become zero and
   empty. ``sh(c) = 0``.
2. Accumulate (CMAC, ACCLD without ``restart``) with a non-zero operand
   ``x`` at exponent ``px``.

   - If the accumulators are empty, they become ``x`` and ``e`` becomes
     ``px``. ``sh(c) = 0``.
   - Otherwise ``S = max(comp(c), px - e(c-1))`` and
     ``So = e(c-1) + S - px``. Each value becomes
     ``rne(A, min(S, 40)) + rne(x, min(So, 40))`` and ``e(c) = e(c-1) + S``.
     ``sh(c) = S``.

3. Anything else (no operation, NOP, CMUL, CFG, ACCRD without ``restart``, an
   operation cancelled by an error, or an accumulate with a zero operand). If
   the operation is ACCRD, the value packed is ``acc(c-1)`` at ``e(c-1)``, or
   zero when empty. If the accumulators are not empty, each value becomes
   ``rne(A, comp(c))`` and ``e(c) = e(c-1) + comp(c)``, so
   ``sh(c) = comp(c)``. Otherwise nothing changes and ``sh(c) = 0``.

``e`` is kept at 12 bits, so differences of exponents never wrap. With a
threshold of at most 32 the 40-bit accumulators cannot overflow, because
eight guard bits hold the growth of three products between observation and
correction.

Cases
-----

Load and compute on one register
   When a load and a packed result are written to one register in the same
   cycle, the load wins, for both the exponent and the mantissas, because it
   belongs to the younger operation. This happens for a load accepted six
   cycles after the compute operation.

Two parts of one operation
   A load part reads nothing. A store part of the same operation as a load to
   the same register reads the old contents, since the load writes at the end
   of t+2.

Restart against decisions in flight
   A restart cancels every rescale decided from the accumulators before it.
   Shifts applied before the restart are not subtracted later.

CFG against operations in flight
   The threshold changes from the cycle in which the CFG reaches t+5. The
   saturation mode applies to every operation accepted after the CFG and to
   none accepted before it. The flag clear acts at t+9 of the CFG, after the
   flags of every earlier operation and before those of every later one.
   A CFG's own error flag is set after its clear.

Flush
   A flush in an unstalled cycle cancels the operation presented in that
   cycle as a whole, so none of its parts or flags take effect. It has no
   effect on any operation accepted earlier, nor on the exponent loop.

Stall
   A stalled cycle freezes every pipeline register, the accumulators, the loop
   state, the register files and the outputs, whatever stage an operation is
   in.

Reset
   Let ``rst_n`` be low in cycles x to x+L-1, with L of at least 1, stalled or
   not.

   - No operation is accepted from x to x+L-1. The first can be accepted in
     x+L, with its load in the same cycle.
   - Operations accepted before x are cancelled, except for writes that take
     effect at the end of cycle x-1 or earlier. For an exponent write this is
     exact. A mantissa write takes effect exactly when its exponent was
     written at the end of x-1 or earlier: at the end of x, or at the end of
     x+1 when ``stall`` is high in x. So every register holds one write
     whole.
   - ``st_valid`` is low from x+1 until the first store accepted after reset,
     so a store whose port register is loaded at the end of x or later is
     dropped.
   - The accumulators, their exponent, the loop state, the threshold, the
     saturation mode and the sticky flags are reset at the end of x+1 and of
     every later cycle up to x+L. ``status`` is 0x0080 from x+2 until the
     first flags of an operation accepted after reset. In x+1 it may still
     show the updates made at the end of x.
   - The register file, the exponent file and ``st_data`` are not reset.

Errors
   Each case below sets the operation error flag for the operation accepted
   in that cycle and has the outcome given. Errors are checked only for an
   accepted operation.

   - ``ld_valid`` high and no load use (neither ``ld_en`` nor ACCLD): the
     operation proceeds and the load data are ignored.
   - A load use with ``ld_valid`` low: the load part and ACCLD are cancelled.
   - An undefined opcode: the compute part acts as NOP.
   - A register index at or above ``VRF_ENTRIES`` in a field that a part uses:
     that part is cancelled. The load part uses ``vl``, the store part ``vs``,
     CMUL ``vd``, ``va`` and ``vb``, CMAC ``va`` and ``vb`` and, with
     ``restart``, ``vd``, and ACCRD ``vd``.

   A cancelled compute part makes no alignment shift and no restart. The
   other parts of the operation still take place.

Lane tile ports
---------------

The lane tile ``vpu_tile`` is a hardened block, instantiated sixteen times.
Tile ``k`` holds lane ``k``. Its ports carry the spine's controls for one
lane and return the lane's masks and store data.

.. list-table:: Ports of ``vpu_tile``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Stage
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - clock
   * - ``reset``
     - in
     - 1
     -
     - registered reset from the spine, active high
   * - ``stall``
     - in
     - 1
     -
     - global stall, to the clock-gate enables
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, test enable of every clock gate
   * - ``scan_in``
     - in
     - 4
     -
     - scan chain inputs
   * - ``dec_mul``
     - in
     - 1
     - D
     - the operation multiplies (CMUL, CMAC, compute part not cancelled)
   * - ``dec_va``, ``dec_vb``
     - in
     - 5, 5
     - D
     - multiplier sources
   * - ``dec_conj``, ``dec_neg``
     - in
     - 1, 1
     - D
     - product controls
   * - ``dec_store``, ``dec_vs``
     - in
     - 1, 5
     - D
     - store part and its source
   * - ``dec_load``, ``dec_vl``
     - in
     - 1, 5
     - D
     - load part and its destination
   * - ``dec_accld``
     - in
     - 1
     - D
     - ACCLD, the loaded vector is carried to A as the operand
   * - ``dec_pack``
     - in
     - 1
     - D
     - the operation writes a packed result
   * - ``dec_pack_acc``
     - in
     - 1
     - D
     - the packed value is the accumulators, else the product
   * - ``dec_vd``
     - in
     - 5
     - D
     - packed result destination
   * - ``ld_mant``
     - in
     - 32
     - D
     - the lane's slice of the load port register
   * - ``acc_shift``
     - in
     - 6
     - A-1
     - accumulator shift for the next A cycle, 0 to 40
   * - ``opd_shift``
     - in
     - 6
     - A-1
     - operand shift for the next A cycle, 0 to 40
   * - ``acc_keep``
     - in
     - 1
     - A-1
     - 0 when the accumulator part of the next sum is zero (restart)
   * - ``opd_add``
     - in
     - 1
     - A-1
     - the aligned operand is added in the next A cycle
   * - ``pk_shift``
     - in
     - 7
     - N2
     - signed normalization shift for the next N3 cycle, -15 to 40
   * - ``pk_ovf``
     - in
     - 1
     - N2
     - the next N3 result saturates (exponent overflow)
   * - ``pk_sym``
     - in
     - 1
     - N2
     - symmetric mode for the next N3 result
   * - ``loop_mask``
     - out
     - 24
     - n+1
     - bits 38 to 15 of the width mask of the accumulators
   * - ``pk_mask``
     - out
     - 40
     - N1
     - width mask of the value to be packed, carry included
   * - ``pk_nz``
     - out
     - 1
     - N1
     - the value to be packed is not zero
   * - ``opd_zero``
     - out
     - 1
     - M1
     - the lane's operand in R was zero (a factor of the product, or the
       loaded lane for ACCLD)
   * - ``st_mant``
     - out
     - 32
     - M1
     - store data of the lane, from the tile's store register
   * - ``pk_sat``
     - out
     - 1
     - N3+1
     - a symmetric clip happened in the last N3 cycle
   * - ``scan_out``
     - out
     - 4
     -
     - scan chain outputs (tied low in the RTL)

A width mask ``m`` of a set of values has bit ``j`` set when the largest
width is more than ``j+1``, so the width is one plus the number of set bits,
and masks of several tiles combine by OR. ``loop_mask`` is bits 38 to 15 of
the mask of the two accumulators (real and imaginary) as they stand during the
cycle. Bit 39 would need a width of 41 bits, so it is never set and not sent. ``pk_mask`` is the full 40-bit mask of the two values to be packed,
with each value's carry (see Packing) counted in its width.

Inputs marked D are registered by the tile at the end of the operation's D
cycle (t+1), and ``ld_mant`` with them. Inputs marked A-1 and N2 are
registered at the end of the cycle before the one that uses them. Outputs
marked n+1 and N1 are combinational from the tile's registers and are
registered by the spine at the end of the same cycle. ``st_mant`` and
``pk_sat`` leave registers. Every register that holds a valid bit, the
accumulators and the loop inputs are cleared when ``reset`` is high, stalled
or not, and no register-file write takes place in a cycle in which ``reset`` is
high. Payload registers are not reset.
