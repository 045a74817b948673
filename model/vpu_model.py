"""Cycle-accurate reference model of vpu_top at its ports."""

import re
from collections import Counter, deque
from pathlib import Path

LANES = 16
VALUES = 2 * LANES
ACC_BITS = 40
SHIFT_LIMIT = 40
SPINE_EXP_MIN = -(1 << 11)
SPINE_EXP_MAX = (1 << 11) - 1
THRESHOLD_RESET = 32
LAST_AGE = 9

OPCODES = {0: 'NOP', 1: 'CMUL', 2: 'CMAC', 3: 'ACCLD', 4: 'ACCRD', 5: 'ACCCLR', 6: 'CFG'}

SAT_FLAG = 1 << 8
OVERFLOW_FLAG = 1 << 9
UNDERFLOW_FLAG = 1 << 10
ERROR_FLAG = 1 << 11

PACKAGE = Path(__file__).resolve().parent.parent / 'rtl' / 'vpu_pkg.sv'


class ModelError(Exception):
    pass


def read_vrf_entries(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r'^\s*parameter\s+int\s+VRF_ENTRIES\s*=\s*(\d+)\s*;', text, re.M)
    if not match:
        raise ModelError(f'no VRF_ENTRIES parameter in {path}')
    return int(match.group(1))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Arithmetic building blocks

def rne(value, shift):
    if shift <= 0:
        return value
    floor = value >> shift
    remainder = value - (floor << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and floor & 1):
        return floor + 1
    return floor


def is_tie(value, shift):
    return shift >= 1 and value - ((value >> shift) << shift) == 1 << (shift - 1)


def width(value):
    if value < 0:
        value = ~value
    return value.bit_length() + 1


def carries(value):
    bits = width(value)
    if bits <= 16:
        return False
    shift = bits - 16
    return value >> shift == 32767 and (value >> (shift - 1)) & 1 == 1


def product(a, b, conj=False, negate=False):
    """Complex product of two (I, Q) mantissa pairs."""
    ai, aq = a
    bi, bq = b
    if conj:
        bq = -bq
    real = ai * bi - aq * bq
    imag = ai * bq + aq * bi
    if negate:
        real, imag = -real, -imag
    return real, imag


class Packed:
    __slots__ = ('mantissas', 'exponent', 'flags')

    def __init__(self, mantissas, exponent, flags):
        self.mantissas = mantissas
        self.exponent = exponent
        self.flags = flags

    def lanes(self):
        return tuple((self.mantissas[2 * k], self.mantissas[2 * k + 1]) for k in range(LANES))


def pack(values, exponent, symmetric, events=None):
    """Pack 32 values at one exponent into 16-bit mantissas."""
    events = events if events is not None else Counter()
    if all(v == 0 for v in values):
        events['pack_zero'] += 1
        return Packed([0] * len(values), -128, 0)

    effective = []
    for v in values:
        if carries(v):
            events['pack_carry'] += 1
            effective.append(width(v) + 1)
        else:
            effective.append(width(v))
    shift = max(effective) - 16
    result_exponent = exponent + shift
    flags = 0

    if result_exponent > 127:
        events['pack_overflow'] += 1
        flags |= OVERFLOW_FLAG
        low = -32767 if symmetric else -32768
        mantissas = [32767 if v > 0 else low if v < 0 else 0 for v in values]
        if symmetric and any(v < 0 for v in values):
            events['pack_overflow_symmetric'] += 1
        result_exponent = 127
    else:
        if result_exponent < -128:
            events['pack_underflow'] += 1
            flags |= UNDERFLOW_FLAG
            shift = min(-128 - exponent, SHIFT_LIMIT)
            if shift == SHIFT_LIMIT:
                events['pack_underflow_clamp'] += 1
            result_exponent = -128
        if shift >= 0:
            for v in values:
                if is_tie(v, shift):
                    events['tie_pack_up' if (v >> shift) & 1 else 'tie_pack_down'] += 1
            mantissas = [rne(v, shift) for v in values]
        else:
            events['pack_left_shift'] += 1
            mantissas = [v << -shift for v in values]
        if flags & UNDERFLOW_FLAG and all(m == 0 for m in mantissas):
            events['pack_underflow_to_zero'] += 1

    if symmetric:
        for k, m in enumerate(mantissas):
            if m == -32768:
                mantissas[k] = -32767
                flags |= SAT_FLAG
                events['symmetric_clip'] += 1
                if shift > 0 and values[k] != -32768 << shift:
                    events['symmetric_clip_after_rounding'] += 1

    for m in mantissas:
        assert -32768 <= m <= 32767
    return Packed(mantissas, result_exponent, flags)


# Vectors on the load and store ports

class Vector:
    __slots__ = ('exponent', 'lanes')

    def __init__(self, exponent, lanes):
        if len(lanes) != LANES:
            raise ModelError('a vector has sixteen lanes')
        for i, q in lanes:
            if not (-32768 <= i <= 32767 and -32768 <= q <= 32767):
                raise ModelError(f'mantissa out of range in {lanes}')
        if not -128 <= exponent <= 127:
            raise ModelError(f'exponent {exponent} out of range')
        self.exponent = exponent
        self.lanes = tuple((int(i), int(q)) for i, q in lanes)

    def word(self):
        word = (self.exponent & 0xFF) << 512
        for k, (i, q) in enumerate(self.lanes):
            word |= ((q & 0xFFFF) << 16 | (i & 0xFFFF)) << (32 * k)
        return word

    @classmethod
    def from_word(cls, word):
        lanes = []
        for k in range(LANES):
            lane = word >> (32 * k)
            lanes.append((signed(lane, 16), signed(lane >> 16, 16)))
        return cls(signed(word >> 512, 8), lanes)

    def values(self):
        return [part for lane in self.lanes for part in lane]

    def __repr__(self):
        return f'Vector({self.exponent}, {list(self.lanes)})'


def store_word(exponent, lanes):
    return Vector(exponent, lanes).word()


# Decoded operations in flight

def field(word, lsb, bits):
    return (word >> lsb) & ((1 << bits) - 1)


class Operation:
    """One accepted operation, carried through the stage slots."""

    def __init__(self, word, ld_valid, ld_data, symmetric, entries, events):
        opcode = field(word, 0, 4)
        self.vd = field(word, 4, 5)
        self.va = field(word, 9, 5)
        self.vb = field(word, 14, 5)
        self.conj = bool(field(word, 19, 1))
        self.neg = bool(field(word, 20, 1))
        self.restart_bit = bool(field(word, 21, 1))
        self.threshold_field = field(word, 24, 6)
        self.symmetric_field = bool(field(word, 30, 1))
        ld_en = bool(field(word, 32, 1))
        self.vl = field(word, 33, 5)
        st_en = bool(field(word, 40, 1))
        self.vs = field(word, 41, 5)
        self.symmetric = symmetric
        self.flags = 0

        error = False
        kind = OPCODES.get(opcode)
        if kind is None:
            events[f'error_opcode_{opcode}'] += 1
            error = True
            kind = 'NOP'
        self.decoded = OPCODES.get(opcode, 'UNDEFINED')

        load_use = ld_en or kind == 'ACCLD'
        self.load = ld_en
        if ld_valid and not load_use:
            events['error_ld_valid_unused'] += 1
            error = True
        if load_use and not ld_valid:
            events['error_ld_missing_accld' if kind == 'ACCLD' else 'error_ld_missing'] += 1
            error = True
            self.load = False
            if kind == 'ACCLD':
                kind = 'NOP'

        def out_of_range(name, index):
            if index >= entries:
                events[f'error_index_{name}'] += 1
                return True
            return False

        if self.load and out_of_range('vl', self.vl):
            error = True
            self.load = False
        self.store = st_en
        if st_en and out_of_range('vs', self.vs):
            error = True
            self.store = False

        uses = {'CMUL': ('vd', 'va', 'vb'), 'CMAC': ('va', 'vb'), 'ACCRD': ('vd',)}.get(kind, ())
        if kind == 'CMAC' and self.restart_bit:
            uses = ('vd', 'va', 'vb')
        bad = [name for name in uses if out_of_range(f'{kind.lower()}_{name}', getattr(self, name))]
        if bad:
            error = True
            kind = 'NOP'

        if error:
            self.flags |= ERROR_FLAG
            events['error'] += 1
        self.kind = kind
        if kind in ('CMUL', 'CMAC'):
            if self.conj:
                events['conj'] += 1
            if self.neg:
                events['neg'] += 1
        self.restart = kind == 'ACCCLR' or (kind in ('CMAC', 'ACCLD', 'ACCRD') and self.restart_bit)
        self.writes = kind == 'CMUL' or kind == 'ACCRD' or (kind == 'CMAC' and self.restart_bit)
        self.loaded = Vector.from_word(ld_data) if load_use and ld_valid else None

        # filled in as the operation moves down the pipeline
        self.product_exponent = None
        self.product_values = None
        self.store_exponent = None
        self.store_value = None
        self.result = None


class Result:
    """A packed result on its way to the register file; None fields are unknown."""

    __slots__ = ('exponent', 'lanes', 'underflowed')

    def __init__(self, exponent, lanes, underflowed=False):
        self.exponent = exponent
        self.lanes = lanes
        self.underflowed = underflowed


# Exponent loop

class ExponentLoop:
    """Accumulators, their shared exponent and the three-cycle rescale loop."""

    def __init__(self, events):
        self.events = events
        self.reset()

    def reset(self):
        self.acc = [0] * VALUES
        self.exponent = 0
        self.empty = True
        self.widths = deque([1, 1, 1], maxlen=3)
        self.shifts = deque([0, 0], maxlen=2)
        self.restarts = deque([False, False], maxlen=2)

    def status_exponent(self):
        if self.empty:
            return 0x80
        return max(-128, min(127, self.exponent)) & 0xFF

    def _shift_acc(self, shift, where):
        shift = min(shift, SHIFT_LIMIT)
        for v in self.acc:
            if is_tie(v, shift):
                self.events[f'tie_{where}_' + ('up' if (v >> shift) & 1 else 'down')] += 1
        return [rne(v, shift) for v in self.acc]

    def step(self, kind, restart, operand, threshold):
        """One unstalled cycle with the A operation given by kind (None for none).

        operand is (values, exponent) for CMAC and ACCLD. Returns the
        accumulator value to be packed as (values, exponent), or None.
        """
        events = self.events
        need = max(0, self.widths[0] - threshold)
        if restart or any(self.restarts):
            comp = 0
            if need - self.shifts[0] - self.shifts[1] > 0:
                events['restart_cancels_rescale'] += 1
        else:
            comp = max(0, need - self.shifts[0] - self.shifts[1])
        if need > 0 and comp == 0 and not restart and not any(self.restarts):
            events['rescale_already_applied'] += 1

        packs = kind == 'ACCRD' or (kind == 'CMAC' and restart)
        packed = None
        if packs:
            packed = (list(self.acc), self.exponent) if not self.empty else ([0] * VALUES, 0)
            if self.empty:
                events['pack_empty'] += 1

        accumulate = kind in ('CMAC', 'ACCLD')
        nonzero = accumulate and any(operand[0])
        if accumulate and not nonzero:
            events['zero_operand_restart' if restart else 'zero_operand_accumulate'] += 1
            if not restart and self.empty:
                events['zero_operand_into_empty'] += 1
            if not restart and not self.empty and operand[1] > self.exponent:
                events['zero_operand_above_exponent'] += 1

        if restart:
            if nonzero:
                self.acc = list(operand[0])
                self.exponent = operand[1]
                self.empty = False
                events['restart_from_operand'] += 1
            else:
                self.acc = [0] * VALUES
                self.empty = True
                events['restart_to_empty'] += 1
            shift = 0
        elif nonzero:
            values, operand_exponent = operand
            if self.empty:
                self.acc = list(values)
                self.exponent = operand_exponent
                self.empty = False
                events['accumulate_into_empty'] += 1
                shift = 0
            else:
                shift = max(comp, operand_exponent - self.exponent)
                operand_shift = self.exponent + shift - operand_exponent
                if shift > comp and comp > 0:
                    events['align_over_rescale'] += 1
                if shift >= SHIFT_LIMIT:
                    events['acc_shift_clamp'] += 1
                if operand_shift >= SHIFT_LIMIT:
                    events['operand_shift_clamp'] += 1
                if shift > 0:
                    events['acc_align_shift'] += 1
                if operand_shift > 0:
                    events['operand_align_shift'] += 1
                shifted = self._shift_acc(shift, 'acc')
                limited = min(operand_shift, SHIFT_LIMIT)
                for v in values:
                    if is_tie(v, limited):
                        events['tie_operand_' + ('up' if (v >> limited) & 1 else 'down')] += 1
                self.acc = [a + rne(x, limited) for a, x in zip(shifted, values)]
                self.exponent += shift
        else:
            if not self.empty:
                if comp > 0:
                    events['rescale_in_bubble' if kind is None else 'rescale_alone'] += 1
                self.acc = self._shift_acc(comp, 'acc')
                self.exponent += comp
                shift = comp
            else:
                shift = 0

        if comp > 0 and not self.empty:
            events['rescale'] += 1
        for v in self.acc:
            if not -(1 << (ACC_BITS - 1)) <= v < 1 << (ACC_BITS - 1):
                raise ModelError(f'accumulator overflow: {v:#x}')
        if not self.empty and not SPINE_EXP_MIN <= self.exponent <= SPINE_EXP_MAX:
            raise ModelError(f'accumulator exponent {self.exponent} outside 12 bits')

        self.widths.append(max(width(v) for v in self.acc))
        self.shifts.append(shift)
        self.restarts.append(restart)
        return packed


# The slot

class Outputs:
    __slots__ = ('st_valid', 'st_data', 'status')

    def __init__(self, st_valid, st_data, status):
        self.st_valid = st_valid
        self.st_data = st_data
        self.status = status


class Inputs:
    __slots__ = ('rst_n', 'op_valid', 'op_data', 'stall', 'flush', 'ld_valid', 'ld_data')

    def __init__(self, rst_n=1, op_valid=0, op_data=0, stall=0, flush=0, ld_valid=0, ld_data=0):
        self.rst_n = int(rst_n)
        self.op_valid = int(op_valid)
        self.op_data = op_data
        self.stall = int(stall)
        self.flush = int(flush)
        self.ld_valid = int(ld_valid)
        self.ld_data = ld_data


class VpuModel:
    """vpu_top at its ports, one rising edge per step().

    Undefined state is None. An operation that would carry undefined data into
    an output that the testbench checks raises ModelError.
    """

    def __init__(self, entries=None):
        self.entries = read_vrf_entries() if entries is None else entries
        self.events = Counter()
        self.exp_file = [None] * self.entries
        self.mant_file = [None] * self.entries
        self.underflowed = [False] * self.entries
        self.held_writes = None
        self.stalled_flush = None
        self.slots = [None] * (LAST_AGE + 1)
        self.loop = ExponentLoop(self.events)
        self.threshold = THRESHOLD_RESET
        self.symmetric = False
        self.flags = 0
        self.st_valid = None
        self.st_data = None
        self.status_defined = False
        self.reset_seen = False
        self.reset_last = False
        self.cycle = 0

    # ports

    def outputs(self):
        status = None
        if self.status_defined:
            status = self.flags | self.loop.status_exponent()
        return Outputs(self.st_valid, self.st_data, status)

    def step(self, inputs):
        reset = not inputs.rst_n
        if not self.reset_seen and not reset:
            raise ModelError('rst_n must be low in the first cycle')
        entering = reset and not self.reset_last
        registered_reset = self.reset_last

        # The registered reset acts before the cycle's own work, so a CFG
        # accepted in the first cycle after reset keeps its saturation mode.
        if registered_reset:
            self._reset_state()
            if self.held_writes is not None:
                self._write_mantissas(*self.held_writes)
                self.held_writes = None
            if not reset and not inputs.stall and inputs.op_valid and not inputs.flush:
                self.events['accept_at_reset_end'] += 1
        if entering:
            self._enter_reset(inputs.stall)
        elif reset and inputs.stall:
            self.events['reset_stalled_later'] += 1
        elif inputs.stall:
            self._note_stall(inputs)
        elif not reset:
            self._unstalled(inputs)

        if registered_reset:
            self.status_defined = True
        self.reset_last = reset
        self.cycle += 1

    # reset

    def _enter_reset(self, stalled):
        # The mantissa writes that follow exponents already written complete
        # at the end of the first reset cycle, or of the second when the
        # first is stalled.
        pending = []
        if self.slots[2] is not None and self.slots[2].load:
            pending.append(self.slots[2])
        if self.slots[8] is not None and self.slots[8].writes:
            pending.append(self.slots[8])
        if stalled:
            if pending:
                self.events['reset_stalled_mantissa_completes'] += 1
            self.held_writes = (self.slots[8], self.slots[2])
        else:
            if pending:
                self.events['reset_mantissa_completes'] += 1
            self._write_mantissas(self.slots[8], self.slots[2])
        dropped = self.slots[3]
        if dropped is not None and dropped.store and not stalled:
            self.events['reset_drops_store'] += 1
        if any(self.slots):
            self.events['reset_in_traffic'] += 1
        if self.st_valid:
            self.events['reset_with_st_valid'] += 1
        self.slots = [None] * (LAST_AGE + 1)
        self.st_valid = 0
        self.status_defined = False
        self.reset_seen = True
        self.stalled_flush = None

    def _reset_state(self):
        self.loop.reset()
        self.threshold = THRESHOLD_RESET
        self.symmetric = False
        self.flags = 0

    # stall

    def _note_stall(self, inputs):
        self.events['stall'] += 1
        if inputs.flush and inputs.op_valid:
            self.events['flush_in_stall'] += 1
        self.stalled_flush = inputs.op_data if inputs.flush and inputs.op_valid else None
        for age, op in enumerate(self.slots):
            if op is None:
                continue
            self.events[f'stall_{op.decoded}_{age}'] += 1
            if op.load:
                self.events[f'stall_load_{age}'] += 1
            if op.store:
                self.events[f'stall_store_{age}'] += 1
        if self.st_valid:
            self.events['stall_holds_st_valid'] += 1

    # normal cycle

    def _unstalled(self, inputs):
        events = self.events
        slots = self.slots

        # acceptance
        accepted = None
        if inputs.op_valid and inputs.flush:
            events['flush'] += 1
        if inputs.op_valid and not inputs.flush:
            if self.stalled_flush == inputs.op_data:
                events['flush_dropped_in_stall'] += 1
            accepted = Operation(inputs.op_data, inputs.ld_valid, inputs.ld_data,
                                 self.symmetric, self.entries, events)
            events[f'accept_{accepted.decoded}'] += 1
            if accepted.kind == 'CFG':
                self.symmetric = accepted.symmetric_field
        elif inputs.ld_valid:
            events['ld_valid_without_operation'] += 1
        self.stalled_flush = None

        # D: exponent reads
        op = slots[1]
        if op is not None:
            if op.kind in ('CMUL', 'CMAC'):
                ea = self.exp_file[op.va]
                eb = self.exp_file[op.vb]
                op.product_exponent = None if ea is None or eb is None else ea + eb
            if op.store:
                op.store_exponent = self.exp_file[op.vs]

        # R: mantissa reads
        op = slots[2]
        if op is not None:
            if op.kind in ('CMUL', 'CMAC'):
                ma = self.mant_file[op.va]
                mb = self.mant_file[op.vb]
                if ma is None or mb is None or op.product_exponent is None:
                    op.product_values = None
                else:
                    op.product_values = [part for a, b in zip(ma, mb)
                                         for part in product(a, b, op.conj, op.neg)]
                    if not any(op.product_values) and any(map(any, ma)) and any(map(any, mb)):
                        self.events['zero_product_from_nonzero_sources'] += 1
                    if self.underflowed[op.va] or self.underflowed[op.vb]:
                        self.events['underflowed_result_as_factor'] += 1
            if op.store:
                op.store_value = self.mant_file[op.vs]

        # A: exponent loop and the value to be packed
        op = slots[5]
        self._stage_a(op)

        # register-file writes, the load last so that it wins
        self._write_exponents(slots[7], slots[1])
        self._write_mantissas(slots[8], slots[2])

        # store port
        op = slots[3]
        if op is not None and op.store:
            if op.store_exponent is None or op.store_value is None:
                raise ModelError(f'cycle {self.cycle}: store of v{op.vs}, which holds undefined data')
            self.st_valid = 1
            self.st_data = store_word(op.store_exponent, op.store_value)
            events['store'] += 1
        else:
            self.st_valid = 0

        # threshold from t+5
        op = slots[4]
        if op is not None and op.kind == 'CFG':
            self.threshold = min(32, max(16, op.threshold_field))
            events['cfg_threshold'] += 1

        # flags at t+9
        op = slots[9]
        if op is not None:
            if op.kind == 'CFG':
                if self.flags:
                    events['cfg_clears_flags'] += 1
                self.flags = 0
            if op.flags & ~self.flags:
                events['flags_raised'] += 1
            if op.kind == 'CFG' and op.flags & ERROR_FLAG:
                events['cfg_own_error'] += 1
            self.flags |= op.flags

        self.slots = [None, accepted] + slots[1:LAST_AGE]

    def _stage_a(self, op):
        kind = restart = operand = None
        if op is not None:
            kind = op.kind
            restart = op.restart
            if kind in ('CMAC', 'CMUL'):
                if op.product_values is None:
                    if kind == 'CMAC':
                        raise ModelError(f'cycle {self.cycle}: CMAC reads undefined v{op.va} or v{op.vb}')
                else:
                    operand = (op.product_values, op.product_exponent)
            elif kind == 'ACCLD':
                operand = (op.loaded.values(), op.loaded.exponent)
        packed = self.loop.step(kind if kind != 'CMUL' else 'NOP', bool(restart), operand, self.threshold)
        if op is None:
            return
        if kind == 'CMUL':
            if operand is None:
                op.result = Result(None, None)
                self.events['cmul_undefined_operand'] += 1
                return
            packed = (operand[0], operand[1])
        if op.writes:
            result = pack(packed[0], packed[1], op.symmetric, self.events)
            underflowed = bool(result.flags & UNDERFLOW_FLAG) and not any(result.mantissas)
            op.result = Result(result.exponent, result.lanes(), underflowed)
            op.flags |= result.flags

    def _write_exponents(self, compute, load):
        written = None
        if compute is not None and compute.writes:
            self.exp_file[compute.vd] = compute.result.exponent
            written = compute.vd
        if load is not None and load.load:
            self.exp_file[load.vl] = load.loaded.exponent
            if written == load.vl:
                self.events['load_wins_exponent'] += 1

    def _write_mantissas(self, compute, load):
        written = None
        if compute is not None and compute.writes:
            self.mant_file[compute.vd] = compute.result.lanes
            self.underflowed[compute.vd] = compute.result.underflowed
            written = compute.vd
        if load is not None and load.load:
            self.mant_file[load.vl] = load.loaded.lanes
            self.underflowed[load.vl] = False
            if written == load.vl:
                self.events['load_wins_mantissas'] += 1
