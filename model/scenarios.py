"""Scenario programs for the vpu_top testbench runs."""

import itertools
import math
import random

from vpu_model import LANES, Inputs, Vector, product, read_vrf_entries, width

ENTRIES = read_vrf_entries()
OUT_OF_RANGE = (ENTRIES, 31)

RESERVED_BITS = (0b11 << 22) | (1 << 31) | (0b11 << 38) | (((1 << 18) - 1) << 46)


# Operation words

class Op:
    def __init__(self, opcode, vd=0, va=0, vb=0, conj=False, neg=False, restart=False,
                 threshold=0, symmetric=False, ld=None, st=None, extra=0):
        word = opcode | vd << 4 | va << 9 | vb << 14
        word |= int(conj) << 19 | int(neg) << 20 | int(restart) << 21
        word |= threshold << 24 | int(symmetric) << 30
        if ld is not None:
            word |= 1 << 32 | ld << 33
        if st is not None:
            word |= 1 << 40 | st << 41
        self.word = word | extra
        self.uses_load = ld is not None or opcode == 3


def nop(**parts):
    return Op(0, **parts)


def cmul(va, vb, vd, conj=False, neg=False, **parts):
    return Op(1, vd=vd, va=va, vb=vb, conj=conj, neg=neg, **parts)


def cmac(va, vb, restart=False, vd=0, conj=False, neg=False, **parts):
    return Op(2, vd=vd, va=va, vb=vb, conj=conj, neg=neg, restart=restart, **parts)


def accld(restart=False, **parts):
    return Op(3, restart=restart, **parts)


def accrd(vd, restart=False, **parts):
    return Op(4, vd=vd, restart=restart, **parts)


def accclr(**parts):
    return Op(5, **parts)


def cfg(threshold=32, symmetric=False, **parts):
    return Op(6, threshold=threshold, symmetric=symmetric, **parts)


def undefined(opcode, **parts):
    return Op(opcode, **parts)


# Vectors

def vec(exponent, lanes):
    """lanes is one (I, Q) pair for every lane, or a list of sixteen."""
    if isinstance(lanes, tuple):
        lanes = [lanes] * LANES
    return Vector(exponent, list(lanes) + [(0, 0)] * (LANES - len(lanes)))


def noise(rng, exponent, bits=16):
    top = 1 << (bits - 1)
    return Vector(exponent, [(rng.randrange(-top, top), rng.randrange(-top, top)) for _ in range(LANES)])


def zero(exponent):
    return vec(exponent, (0, 0))


# Programs

class Program:
    """A list of clock cycles with their inputs."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.lines = []

    def cycle(self, op=None, data=None, ld_valid=None, stall=False, flush=False, rst=False):
        if ld_valid is None:
            ld_valid = op is not None and op.uses_load
        self.lines.append(Inputs(
            rst_n=not rst, op_valid=op is not None, op_data=op.word if op else 0,
            stall=stall, flush=flush, ld_valid=ld_valid,
            ld_data=data.word() if data is not None else 0))

    def issue(self, op, data=None, stall=0, flush=False, ld_valid=None):
        """Present op in `stall` stalled cycles and then in one unstalled cycle."""
        for _ in range(stall):
            self.cycle(op, None, ld_valid, stall=True, flush=flush)
        self.cycle(op, data, ld_valid, flush=flush)

    def bubble(self, count=1):
        for _ in range(count):
            self.cycle()

    def stall(self, count=1):
        for _ in range(count):
            self.cycle(stall=True)

    def reset(self, count=1, stalls=()):
        for k in range(count):
            self.cycle(rst=True, stall=k in stalls)

    def load(self, register, vector, **parts):
        self.issue(nop(ld=register, **parts), vector)

    def store(self, register):
        self.issue(nop(st=register))

    def drain(self):
        self.bubble(11)

    def fill(self, registers=range(ENTRIES), exponents=(-2, 3), bits=16):
        for r in registers:
            self.load(r, noise(self.rng, self.rng.randint(*exponents), bits))

    def observe(self, registers=range(ENTRIES)):
        self.drain()
        for r in registers:
            self.store(r)
        self.drain()

    def power_up(self, count=4):
        self.reset(count)


# Each run lists the model events that it must hit, so a scenario that drifts
# away from its case fails at generation.
RUNS = {}


def run(name, requires=()):
    def register(function):
        RUNS[name] = (function, tuple(requires))
        return function
    return register


def all_stages(prefix):
    return [f'{prefix}_{age}' for age in range(1, 10)]


# Rounding and carry sweeps

# Registers of the sweeps, all below the smallest register-file depth
SCALE_REGISTERS = {0: 0, 7: 1, 15: 2}
SCALE_SHIFTS = {register: shift for shift, register in SCALE_REGISTERS.items()}
FULL_REGISTER = 3
UNIT_REGISTER = 4
SPLIT_REGISTER = 5
SETTER_REGISTER = 6
SMALL_REGISTER = 7
OPERAND_REGISTERS = (8, 9, 10)
RESULT_REGISTER = 11

PARTS = 2 * LANES
SCALE_EXPONENT = -64
SCALES = {0: (1, 0), 7: (128, 0), 15: (-32768, 0)}
FULL = (-32768, -32768)
ADDEND = vec(-128, [(k - 7, 3 - k % 5) for k in range(LANES)])
SMALL = vec(0, [(5 - k, k - 9) for k in range(LANES)])


def tie(guard):
    return 1 << guard


def negative_tie(guard):
    return -3 << guard


def sticky(guard, position):
    return (1 << guard) + (1 << position)


def negative_sticky(guard, position):
    return (-3 << guard) + (1 << position)


def scale_for(guard):
    return 0 if guard <= 13 else 7 if guard <= 20 else 15


def rounding_cases(guard, walk=True):
    """Values with the guard bit at `guard`, the kept bit clear and at most one bit below."""
    cases = [tie(guard), negative_tie(guard)]
    if guard >= 1:
        cases.append(negative_sticky(guard, guard - 1))
        positions = range(scale_for(guard), guard) if walk else [guard - 1]
        cases += [sticky(guard, position) for position in positions]
    return cases


def rotations(cases):
    """Sets of 32 values in which every lane and part takes every case once."""
    return [[cases[(k + n) % len(cases)] for k in range(PARTS)] for n in range(len(cases))]


def pairs(values):
    return [(values[2 * k], values[2 * k + 1]) for k in range(LANES)]


def scaled(values, shift):
    """vb mantissas whose product with SCALES[shift] gives values."""
    mantissas = []
    for v in values:
        assert v % (1 << shift) == 0, (v, shift)
        mantissa = v >> shift if shift < 15 else -(v >> 15)
        assert -32768 <= mantissa <= 32767, (v, shift)
        mantissas.append(mantissa)
    return pairs(mantissas)


def decompose(values):
    """CMAC terms (va, vb mantissas, conj, neg) whose products sum to values."""
    counts, high, low = [], [], []
    for v in values:
        for count in (0, -1, 1, -2, 2, -3, 3, -4, 4):
            rest = v - (count << 31)
            centred = ((rest + 16384) & 32767) - 16384
            found = [(-(rest - digit) >> 15, digit) for digit in (centred, centred - 32768, centred + 32768)
                     if -32768 <= digit <= 32767 and -32768 <= -(rest - digit) >> 15 <= 32767]
            if found:
                break
        else:
            raise ValueError(f'no terms for {v}')
        counts.append(count)
        high.append(found[0][0])
        low.append(found[0][1])

    terms = []
    if any(high):
        terms.append((SCALE_REGISTERS[15], pairs(high), False, False))
    if any(low):
        terms.append((SCALE_REGISTERS[0], pairs(low), False, False))

    # A full-scale product gives 2^31 in the real part with conj and in the
    # imaginary part without it.
    for part in (0, 1):
        for sign in (1, -1):
            needed = [max(0, sign * counts[2 * k + part]) for k in range(LANES)]
            for m in range(max(needed)):
                lanes = [FULL if needed[k] > m else (0, 0) for k in range(LANES)]
                terms.append((FULL_REGISTER, lanes, part == 0, sign < 0))
    return terms


def store_tail(p):
    for _ in range(7):
        p.store(RESULT_REGISTER)


def load_registers(p):
    for shift, register in SCALE_REGISTERS.items():
        p.load(register, vec(SCALE_EXPONENT, SCALES[shift]))
    p.load(FULL_REGISTER, vec(SCALE_EXPONENT, FULL))
    p.load(SMALL_REGISTER, SMALL)


def product_stream(p, items, readout=False):
    """Back-to-back CMULs, or CMAC read-outs, of (va, vb vector, conj) items.

    Each operation loads the next vb and stores the result register, which
    then holds the result of the operation seven places before.
    """
    operand = OPERAND_REGISTERS[0]
    p.load(operand, items[0][1])
    for n, (scale, _, conj) in enumerate(items):
        following = items[n + 1][1] if n + 1 < len(items) else None
        parts = dict(ld=operand if following is not None else None, st=RESULT_REGISTER)
        if readout:
            op = cmac(va=scale, vb=operand, restart=True, vd=RESULT_REGISTER, conj=conj, **parts)
        else:
            op = cmul(va=scale, vb=operand, vd=RESULT_REGISTER, conj=conj, **parts)
        p.issue(op, following)
    if readout:
        p.issue(accrd(vd=RESULT_REGISTER, restart=True, st=RESULT_REGISTER))
    store_tail(p)


def accumulated(p, values, exponent, realign=True):
    """Accumulators built as values at exponent from CMAC products, read out by
    ACCRD and, with realign, aligned to exponent -128 by an ACCLD there."""
    terms = decompose(values)
    registers = {}
    for _, lanes, _, _ in terms:
        key = tuple(lanes)
        if key not in registers:
            registers[key] = OPERAND_REGISTERS[len(registers)]
            p.issue(nop(ld=registers[key], st=RESULT_REGISTER), vec(exponent - SCALE_EXPONENT, lanes))

    def build():
        for n, (scale, lanes, conj, neg) in enumerate(terms):
            p.issue(cmac(va=scale, vb=registers[tuple(lanes)], restart=n == 0, vd=RESULT_REGISTER,
                         conj=conj, neg=neg, st=RESULT_REGISTER))

    build()
    p.issue(accrd(vd=RESULT_REGISTER, st=RESULT_REGISTER))
    if not realign:
        return

    # A sum wider than 32 bits three cycles before the ACCLD has been rescaled
    # by then, so such a sum is built again without the read-out.
    sums = [0] * PARTS
    widths = []
    for scale, lanes, conj, neg in terms:
        multiplier = FULL if scale == FULL_REGISTER else SCALES[SCALE_SHIFTS[scale]]
        products = [part for b in lanes for part in product(multiplier, b, conj, neg)]
        sums = [total + part for total, part in zip(sums, products)]
        widths.append(max(width(v) for v in sums))
    if max(widths[:len(terms) - 2], default=0) > 32:
        build()
    p.issue(accld(st=RESULT_REGISTER), ADDEND)


def wide_cases(guard):
    """Cases whose guard bit is above bit 28, built from several products."""
    cases = [tie(guard), sticky(guard, guard - 1), sticky(guard, guard - 2), sticky(guard, 15),
             sticky(guard, 14), sticky(guard, 0)]
    if guard <= 31:
        cases += [negative_tie(guard), negative_sticky(guard, guard - 1)]
    return cases


def pack_rounding(p):
    load_registers(p)

    # shift 1 to 29 from exponent underflow, every sticky position the single product reaches
    items = []
    for guard in range(29):
        scale = scale_for(guard)
        for values in rotations(rounding_cases(guard)):
            items.append((SCALE_REGISTERS[scale], vec(-129 - guard - SCALE_EXPONENT, scaled(values, scale)), False))
    product_stream(p, items)

    # shift 1 to 14 set by 2^(s+14) in the real part of lane 0 or lane 8
    items = []
    for setter, register in ((0, UNIT_REGISTER), (8, SPLIT_REGISTER)):
        p.load(register, vec(SCALE_EXPONENT, [(-32768, 0) if k == setter else (1, 0) for k in range(LANES)]))
        for guard in range(14):
            for values in rotations(rounding_cases(guard, walk=False)):
                lanes = scaled(values, 0)
                lanes[setter] = (-(1 << guard), 0)
                items.append((register, vec(-SCALE_EXPONENT, lanes), False))
    product_stream(p, items)
    product_stream(p, items, readout=True)


def carrier(top, part):
    """va, vb lane and conj for a product of 2^top - 1 (or 0x7FFF8000 for top 31) in one part."""
    if top == 16:
        return UNIT_REGISTER, (32767, -32768), part == 1
    if top <= 30:
        digit = -(1 << (top - 15))
        return SPLIT_REGISTER, ((digit, 1) if part == 0 else (-1, digit)), False
    return FULL_REGISTER, (-32768, -32767), part == 0


def carry_sweep(p):
    p.load(UNIT_REGISTER, vec(SCALE_EXPONENT, (1, 1)))
    p.load(SPLIT_REGISTER, vec(SCALE_EXPONENT, (-32768, 1)))
    p.load(FULL_REGISTER, vec(SCALE_EXPONENT, FULL))

    # one carrying value in one lane and part, the widest of its result, carry into bits 16 to 31
    items = []
    for top in range(16, 32):
        for part in (0, 1):
            for lane in range(LANES):
                register, mantissas, conj = carrier(top, part)
                lanes = [(0, 0)] * LANES
                lanes[lane] = mantissas
                items.append((register, vec(0, lanes), conj))
    items.append((UNIT_REGISTER, vec(0, (-1, 0)), False))
    product_stream(p, items)

    # the same at bits 32 and 33, from the accumulators
    load_registers(p)
    for value in ((1 << 32) - (1 << 16), (1 << 33) - (1 << 17)):
        for index in range(PARTS):
            values = [0] * PARTS
            values[index] = value
            accumulated(p, values, -40, realign=False)
    p.issue(accrd(vd=RESULT_REGISTER, restart=True, st=RESULT_REGISTER))
    store_tail(p)


WALKED = (4, 9, 13, 17, 20, 24, 28)


def rescale_rounding(p):
    load_registers(p)

    # accumulators at -128 - s, aligned by s to an ACCLD at -128 and read out exactly
    sets = []
    for guard in range(29):
        scale = scale_for(guard)
        for values in rotations(rounding_cases(guard, walk=guard in WALKED)):
            sets.append((SCALE_REGISTERS[scale], vec(-129 - guard - SCALE_EXPONENT, scaled(values, scale))))
    operand = OPERAND_REGISTERS[0]
    p.load(operand, sets[0][1])
    for n, (scale, _) in enumerate(sets):
        following = sets[n + 1][1] if n + 1 < len(sets) else None
        p.issue(cmac(va=scale, vb=operand, restart=True, vd=RESULT_REGISTER,
                     ld=operand if following is not None else None, st=RESULT_REGISTER), following)
        p.issue(accld(st=RESULT_REGISTER), ADDEND)

    # sticky bits below the reach of one product, and guard bits 29 to 32, packed too
    for guard, positions in ((14, range(7)), (20, range(7)), (24, range(15)), (28, range(15))):
        for values in rotations([sticky(guard, position) for position in positions]):
            accumulated(p, values, -129 - guard)
    for guard in (29, 30, 31, 32):
        for case in wide_cases(guard):
            for part in (0, 1):
                values = [case if k % 2 == part else 0 for k in range(PARTS)]
                accumulated(p, values, -129 - guard)
    p.issue(accrd(vd=RESULT_REGISTER, restart=True, st=RESULT_REGISTER))
    store_tail(p)


def operand_rounding(p):
    load_registers(p)

    # products aligned by 1 to 40 to accumulators that hold small values at -64
    sets = []
    for guard in range(29):
        scale = scale_for(guard)
        for values in rotations(rounding_cases(guard, walk=guard in WALKED)):
            sets.append((guard + 1, SCALE_REGISTERS[scale], scaled(values, scale), False, False))

    # (-32768, -32768) x (-m/2, m/2) gives m * 2^15 in the real part, or with conj in the imaginary part
    for guard, multiples in ((29, (16384, -49152, 24576, -40960, 16386)), (30, (32768, 49152, 32770))):
        for multiple in multiples:
            for conj in (False, True):
                sets.append((guard + 1, FULL_REGISTER, [(-multiple // 2, multiple // 2)] * LANES, conj, False))
    for shift in range(31, 41):
        for conj in (False, True):
            sets.append((shift, FULL_REGISTER, [FULL] * LANES, conj, shift % 2 == 1))
    operand = OPERAND_REGISTERS[0]
    for shift, scale, lanes, conj, neg in sets:
        p.issue(cmac(va=SCALE_REGISTERS[0], vb=SMALL_REGISTER, restart=True, vd=RESULT_REGISTER,
                     ld=operand, st=RESULT_REGISTER), vec(-shift, lanes))
        p.issue(cmac(va=scale, vb=operand, conj=conj, neg=neg, st=RESULT_REGISTER))
    p.issue(accrd(vd=RESULT_REGISTER, restart=True, st=RESULT_REGISTER))
    store_tail(p)


def comp_rounding(p):
    load_registers(p)
    p.load(SETTER_REGISTER, vec(SCALE_EXPONENT, [(-32768, 0)] + [(0, 0)] * (LANES - 1)))
    p.issue(cfg(threshold=16))
    p.bubble(4)

    # 2^(s+14) in lane 0 sets the width, the threshold 16 rescales by s three cycles later
    sets = []
    for guard in range(16):
        scale = scale_for(guard)
        for values in rotations(rounding_cases(guard, walk=guard in (7, 13))):
            if values[0] < 0:
                values[0] = tie(guard)
            setter = vec(0, [(-(1 << guard), 0)] + [(0, 0)] * (LANES - 1))
            sets.append((setter, SCALE_REGISTERS[scale], vec(0, scaled(values, scale))))
    setter_operand, operand = OPERAND_REGISTERS[1], OPERAND_REGISTERS[0]
    p.load(setter_operand, sets[0][0])
    for n, (_, scale, patterns) in enumerate(sets):
        following = sets[n + 1][0] if n + 1 < len(sets) else None
        p.issue(cmac(va=SETTER_REGISTER, vb=setter_operand, restart=True, vd=RESULT_REGISTER,
                     ld=operand, st=RESULT_REGISTER), patterns)
        p.issue(cmac(va=scale, vb=operand, ld=setter_operand if following is not None else None,
                     st=RESULT_REGISTER), following)
        p.store(RESULT_REGISTER)
        p.store(RESULT_REGISTER)
    p.issue(accrd(vd=RESULT_REGISTER, restart=True, st=RESULT_REGISTER))
    p.issue(cfg(threshold=32))
    store_tail(p)


def ignored_product_controls(p):
    loaded = vec(2, [(-32768, 32767), (32767, -32768), (-32768, -32768), (-1, 1)] * 4)
    added = vec(2, [(k * 2049 - 16000, 12000 - k * 1500) for k in range(LANES)])
    for register, (conj, neg) in zip((9, 10, 11), ((True, False), (False, True), (True, True))):
        p.issue(accld(restart=True, conj=conj, neg=neg), loaded)
        p.issue(accld(conj=conj, neg=neg), added)
        p.issue(accld(conj=conj, neg=neg), loaded)
        p.issue(accrd(vd=register, restart=True))
    p.observe([9, 10, 11])


def saturation_stalls(p):
    p.load(0, vec(0, (-32768, 0)))
    p.load(1, vec(0, (16384, 0)))
    p.load(2, vec(0, (1, 0)))
    clipped = cmul(va=0, vb=2, vd=4)
    plain = cmul(va=1, vb=2, vd=5)

    def case(first, second=None, gap=0, before=8, stalls=2):
        p.issue(cfg(threshold=32, symmetric=True))
        p.issue(first)
        for k in range(before):
            if second is not None and k == gap:
                p.issue(second)
            else:
                p.bubble()
        p.stall(stalls)
        p.drain()

    # a clip in every lane after or before a result without one
    for before in (7, 8, 9):
        for gap in (0, 1):
            case(plain, clipped, gap, before)
        case(clipped, plain, 0, before, stalls=1)

    # a clip in one lane alone
    for lane in range(LANES):
        p.load(3, vec(0, [(-32768, 0) if k == lane else (16384, 0) for k in range(LANES)]))
        case(cmul(va=3, vb=2, vd=6))

    # a clip from the accumulators
    p.issue(cmac(va=0, vb=2, restart=True, vd=7))
    case(accrd(vd=7), plain)
    p.issue(cfg(threshold=32))
    p.observe([4, 5, 6, 7])


def flag_resets(p):
    p.load(0, vec(0, (-32768, 0)))
    p.load(1, vec(0, (1, 0)))
    p.load(2, vec(127, (30000, -30000)))
    p.load(3, vec(-128, (3, -3)))
    for age in range(1, 12):
        p.issue(cfg(threshold=32, symmetric=True))
        p.issue(cmul(va=0, vb=1, vd=4))
        p.issue(cmul(va=2, vb=2, vd=5))
        p.issue(cmul(va=3, vb=3, vd=6))
        p.issue(undefined(9))
        p.bubble(age - 1)
        p.reset(1 + age % 3, stalls=(1,) if age % 2 else ())
        p.issue(cmul(va=0, vb=1, vd=7))
        p.drain()
    p.observe([4, 5, 6, 7])


# workload

@run('workload', requires=['accept_CMAC', 'rescale', 'store', 'operand_align_shift', 'acc_align_shift',
                           'restart_from_operand'])
def workload():
    # DR-02: FIR stream with a CMAC accepted in every cycle for 1,600 cycles, read-out every 8 then 16 taps
    p = Program(1)
    p.power_up(8)
    samples = (0, 1, 2)
    outputs = (3, 4)
    coefficients = tuple(range(5, 12))
    p.fill(samples + outputs)
    for k in coefficients:
        p.load(k, noise(p.rng, p.rng.randint(-16, -12), 16))

    start = len(p.lines)
    count = 0
    for taps, cycles in ((8, 800), (16, 800)):
        for n in range(cycles):
            tap = n % taps
            exponent = round(4 * math.sin(count / 97.0))
            block = count // taps
            store = outputs[(block + 1) % 2] if n % 2 else samples[(count + 1) % 3]
            op = cmac(va=samples[(count - 1) % 3], vb=coefficients[tap % 7],
                      conj=tap >= 7, neg=tap % 5 == 3, restart=tap == 0, vd=outputs[block % 2],
                      ld=samples[count % 3], st=store)
            p.issue(op, noise(p.rng, exponent, 16))
            count += 1
    assert all(line.op_valid and not line.stall and not line.flush for line in p.lines[start:])
    p.issue(accrd(vd=outputs[0], restart=True))

    # keep the port busy with stores until the last result has landed
    for n in range(11):
        p.store(coefficients[n % 7])
    for r in samples + outputs:
        p.store(r)
    p.drain()
    return p


# reset

@run('reset', requires=['reset_in_traffic', 'reset_mantissa_completes', 'reset_stalled_mantissa_completes',
                        'reset_drops_store', 'reset_with_st_valid', 'reset_stalled_later',
                        'symmetric_clip', 'rescale', 'pack_overflow', 'pack_underflow'])
def reset():
    # power-up, a reset alone, resets in traffic, DR-08, DR-16, DR-20 and stalled reset cycles
    p = Program(2)

    # long power-up reset, then every register loaded at once
    p.power_up(20)
    p.fill()
    p.observe(range(4))

    # a reset alone, then an operation with a load at once (DR-08)
    p.reset(3)
    p.issue(cmul(va=1, vb=2, vd=4, ld=1), noise(p.rng, 1))
    p.observe([1, 4])

    # resets of 1, 9 and 2 cycles in mid-traffic, each followed by a load at once (DR-08)
    for length in (1, 9, 2):
        p.issue(cmac(va=0, vb=1, restart=True, vd=5))
        p.issue(cmac(va=2, vb=3, ld=6), noise(p.rng, 2))
        p.issue(cmul(va=2, vb=3, vd=7, st=0))
        p.issue(accrd(vd=8, ld=11, st=1), noise(p.rng, -1))
        p.issue(cmul(va=1, vb=4, vd=9))
        p.issue(cmul(va=2, vb=4, vd=10))
        p.issue(accrd(vd=11, restart=True))
        p.issue(cmac(va=3, vb=4, ld=0), noise(p.rng, 0))
        p.issue(nop(st=1))
        p.issue(nop(st=2))
        p.issue(nop(ld=2), noise(p.rng, 3))
        p.issue(nop(ld=3, st=3), noise(p.rng, 4))
        p.reset(length)
        p.issue(accld(restart=True, ld=1), noise(p.rng, 0))
        p.issue(accrd(vd=4))
        p.observe(range(12))

    # reset entry one, two, three and four cycles after a store (DR-16)
    for gap in (1, 2, 3, 4):
        p.issue(nop(st=gap))
        p.bubble(gap - 1)
        p.reset(2)
        p.issue(nop(st=5, ld=0), noise(p.rng, gap))
        p.drain()

    # DR-20: CMUL into v3 at 9, rst_n low in 10 only, load into v3 at 11, v3 stored later
    base = len(p.lines)
    p.issue(cmul(va=4, vb=5, vd=3))
    p.reset(1)
    p.issue(nop(ld=3), noise(p.rng, -3))
    assert len(p.lines) == base + 3
    p.bubble(12)
    p.store(3)
    p.drain()

    # a mantissa write at the end of the first reset cycle completes
    p.load(6, noise(p.rng, 4))
    p.bubble(1)
    p.reset(2)
    p.issue(nop(st=6, ld=0), noise(p.rng, 1))
    p.drain()

    # the same with the first reset cycle stalled, where it completes at the end of the second
    p.load(7, noise(p.rng, 5))
    p.bubble(1)
    p.reset(3, stalls=(0,))
    p.issue(nop(st=7, ld=0), noise(p.rng, 2))
    p.drain()

    # v2 holds A at exponent 3, a load of B at t, a NOP at t+1, both reset cycles stalled
    p.load(2, noise(p.rng, 3))
    p.drain()
    p.load(2, noise(p.rng, -6))
    p.issue(nop())
    p.reset(2, stalls=(0, 1))
    p.issue(nop(st=2))
    p.drain()

    # a CMUL result with its exponent written at the end of x-1 and both reset cycles stalled
    p.issue(cmul(va=1, vb=2, vd=8))
    p.bubble(7)
    p.reset(2, stalls=(0, 1))
    p.issue(nop(st=8, ld=0), noise(p.rng, 3))
    p.drain()

    # a load and a CMUL result held together, a one-cycle reset stalled and an operation at once
    p.issue(cmul(va=2, vb=3, vd=10))
    p.bubble(5)
    p.load(11, noise(p.rng, -2))
    p.bubble(1)
    p.stall(2)
    p.reset(1, stalls=(0,))
    p.issue(cmul(va=10, vb=11, vd=9, st=11))
    p.issue(nop(st=10))
    p.observe([9, 10, 11])

    # On every register, a write held by a stalled reset cycle completes and
    # one whose exponent the reset cancels leaves no mantissas behind.
    for register in range(ENTRIES):
        p.load(register, noise(p.rng, register % 7 - 3))
        p.issue(nop(ld=register), noise(p.rng, 4))
        p.reset(1, stalls=(0,))
        p.issue(nop(ld=register), noise(p.rng, -4))
        p.reset(1)
        p.store(register)
        p.bubble(1)
    for register in range(ENTRIES):
        p.issue(cmul(va=(register + 1) % ENTRIES, vb=(register + 3) % ENTRIES, vd=register))
        p.bubble(7)
        p.reset(1, stalls=(0,))
        p.issue(cmul(va=(register + 5) % ENTRIES, vb=(register + 2) % ENTRIES, vd=register))
        p.bubble(6)
        p.reset(1)
        p.store(register)
        p.bubble(1)
    p.drain()

    # stalls before the reset, then a first reset cycle unstalled or stalled
    for stalls in ((), (0,)):
        p.issue(nop(ld=9), noise(p.rng, -5))
        p.bubble(1)
        p.stall(3)
        p.reset(1, stalls=stalls)
        p.issue(nop(st=9, ld=0), noise(p.rng, 2))
        p.drain()

    # stall low in the first reset cycle and high in later ones
    p.issue(cmac(va=0, vb=1, restart=True, vd=5, ld=2), noise(p.rng, 0))
    p.issue(nop(st=2))
    p.bubble(5)
    p.reset(4, stalls=(1, 2, 3))
    p.issue(cmac(va=2, vb=2, ld=0), noise(p.rng, 1))
    p.issue(accrd(vd=6, restart=True), stall=2)
    p.observe([0, 2, 5, 6, 7, 8, 9])

    # a CFG in the first cycle after reset sets the threshold and the saturation mode
    p.load(11, vec(0, (-32768, -32768)))
    p.issue(cfg(threshold=32, symmetric=False))
    p.reset(2)
    p.issue(cfg(threshold=16, symmetric=True, ld=10), vec(0, (-32768, 0)))
    p.issue(cmul(va=11, vb=11, vd=9, conj=True, neg=True))
    p.issue(cmac(va=10, vb=10, restart=True, vd=8))
    p.bubble(4)
    p.issue(accrd(vd=7, restart=True))
    p.observe([7, 8, 9])
    p.issue(cfg(threshold=32))

    # the cycle after a one-cycle reset stalled
    p.issue(cmac(va=0, vb=1, restart=True, vd=10))
    p.bubble(4)
    p.reset(1)
    p.issue(nop(ld=10, st=10), noise(p.rng, 6), stall=2)
    p.observe([10])

    # resets with clip, overflow, underflow and error flags in flight
    flag_resets(p)
    return p


# stall

@run('stall', requires=all_stages('stall_CMAC') + all_stages('stall_CMUL') + all_stages('stall_ACCRD')
     + all_stages('stall_ACCLD') + all_stages('stall_CFG') + all_stages('stall_ACCCLR')
     + all_stages('stall_load') + all_stages('stall_store')
     + ['stall_holds_st_valid', 'rescale_in_bubble', 'symmetric_clip'])
def stall():
    # a stall in every stage of every kind, long stalls, held store outputs and DR-03
    p = Program(3)
    p.power_up()
    p.fill()

    # a stall in every stage of every kind of operation
    kinds = [
        (cmul(va=1, vb=2, vd=3, ld=4, st=5), True),
        (cmac(va=2, vb=3, restart=True, vd=6), False),
        (cmac(va=3, vb=4, ld=7, st=7), True),
        (accld(restart=False, st=8), True),
        (accrd(vd=9), False),
        (accrd(vd=10, restart=True, st=9), False),
        (accclr(ld=11), True),
        (cfg(threshold=20, symmetric=True), False),
        (cfg(threshold=32), False),
    ]
    for index, (op, loads) in enumerate(kinds):
        p.issue(op, noise(p.rng, index % 4) if loads else None)
        for age in range(1, 10):
            p.stall(1 + (age + index) % 3)
            p.bubble(1)
        p.store(7)
        p.bubble(2)
    p.observe([3, 4, 6, 9, 10, 11])

    # long stalls with a full pipeline and st_valid high
    p.issue(cmac(va=0, vb=1, restart=True, vd=8))
    p.issue(nop(st=1))
    for r in range(2, 7):
        p.issue(cmac(va=r, vb=r + 1, st=r))
    p.stall(40)
    p.bubble(1)
    p.stall(25)
    p.issue(accrd(vd=9, st=3), stall=7)
    p.observe([8, 9])

    # DR-03: CMAC, three bubbles with a rescale landing in them, then ACCRD
    p.load(0, vec(0, (-32768, -32768)))
    p.issue(cfg(threshold=16))
    p.bubble(5)
    p.issue(cmac(va=0, vb=0, restart=True, vd=10, conj=True))
    p.bubble(3)
    p.issue(accrd(vd=10))
    p.observe([10])

    # single operations separated by bubbles, each store seen once
    for r in range(6):
        p.issue(nop(st=r))
        p.bubble(r % 3)
    p.issue(cmac(va=1, vb=2, restart=True, vd=11))
    p.bubble(1)
    p.issue(cmac(va=2, vb=2))
    p.bubble(2)
    p.issue(accrd(vd=11, st=11))
    p.bubble(3)
    p.issue(cmul(va=1, vb=1, vd=10, st=0))
    p.observe([10, 11])

    # ignored inputs in stalled cycles
    for k in range(12):
        p.cycle(op=Op(p.rng.randrange(16), va=k, ld=k, st=11), data=noise(p.rng, 0),
                ld_valid=k % 2, stall=True, flush=k % 3 == 0)
    p.bubble(2)
    p.observe(range(12))

    # symmetric clip flag with a stall right after N3
    saturation_stalls(p)
    return p


# flush

@run('flush', requires=['flush', 'flush_in_stall', 'flush_dropped_in_stall', 'acc_shift_clamp'])
def flush():
    # DR-05, DR-06, DR-07, DR-18 and DR-21: a flush cancels the presented operation alone
    p = Program(4)
    p.power_up()
    p.fill()

    # DR-06: a flush in each cycle from t to t+8 after operations with each part
    p.issue(cmac(va=1, vb=2, restart=True, vd=11))
    firsts = [
        (nop(ld=3), 2, [3]),
        (cmul(va=4, vb=5, vd=6), None, [6]),
        (accrd(vd=7, restart=True), None, [7]),
        (cfg(threshold=18, symmetric=True), None, []),
        (cfg(threshold=32, symmetric=False), None, []),
        (nop(st=8), None, []),
    ]
    for first, exponent, checked in firsts:
        for distance in range(9):
            data = noise(p.rng, exponent) if exponent is not None else None
            p.issue(first, data, flush=distance == 0)
            for k in range(distance - 1):
                p.issue(cmac(va=k % 4, vb=(k + 1) % 4, neg=k == 2))
            if distance:
                p.issue(cmul(va=1, vb=2, vd=3, ld=6, st=7), noise(p.rng, -1), flush=True)
            p.drain()
            for r in checked + [3, 6]:
                p.store(r)
            p.issue(cmul(va=0, vb=1, vd=7, ld=8), noise(p.rng, 0))
            p.issue(cmac(va=1, vb=2, restart=True, vd=11))
        p.observe([3, 6, 7, 11])

    # DR-05: flush at t+2 and t+3 after a store
    for distance in (2, 3):
        p.issue(nop(st=9))
        p.bubble(distance - 1)
        p.issue(nop(st=10, ld=9), noise(p.rng, 0), flush=True)
        p.drain()

    # DR-07: flush at t+3 and t+4 after a CMAC whose product exponent exceeds the accumulator's
    p.load(4, vec(-20, (1000, -1000)))
    p.load(5, vec(10, (12345, 333)))
    for distance in (3, 4):
        p.issue(cmac(va=4, vb=4, restart=True, vd=10))
        p.issue(cmac(va=5, vb=5))
        p.bubble(distance - 1)
        p.issue(accclr(), flush=True)
        p.bubble(3)
        p.issue(accrd(vd=10))
        p.observe([10])

    # CMAC v1*v2 with a load into v1 accepted at 10 and a flush at 12
    base = len(p.lines)
    p.issue(cmac(va=1, vb=2, restart=True, vd=9, ld=1), noise(p.rng, 3))
    p.bubble(1)
    p.issue(accclr(st=1), flush=True)
    p.bubble(3)
    p.issue(accrd(vd=9, restart=True))
    assert len(p.lines) == base + 7
    p.observe([1, 9])

    # DR-21: flush held high through a stall with the operation it cancels
    p.issue(cmul(va=2, vb=3, vd=4, ld=5, st=5), noise(p.rng, 1), stall=3, flush=True)
    p.issue(cmac(va=2, vb=3, restart=True, vd=0), stall=2, flush=True)
    p.issue(accclr(), stall=5, flush=True)
    p.issue(accrd(vd=1))
    p.issue(nop(ld=2, st=2), noise(p.rng, 5), stall=1, flush=True)
    p.issue(nop(st=2), stall=4)
    p.observe([0, 1, 2, 4, 5])

    # a flush raised in a stall and dropped before it ends, the operation is accepted after it
    loaded = noise(p.rng, -3)
    p.cycle(nop(ld=3), loaded, stall=True, flush=True)
    p.issue(nop(ld=3), loaded)
    p.issue(cmul(va=3, vb=3, vd=4, st=3))
    op = cmac(va=3, vb=2, restart=True, vd=5, ld=6, st=6)
    loaded = noise(p.rng, 2)
    p.cycle(op, loaded, stall=True)
    p.cycle(op, loaded, stall=True, flush=True)
    p.cycle(op, loaded, stall=True)
    p.issue(op, loaded)
    p.issue(accrd(vd=0, restart=True), stall=2, flush=True)
    p.issue(accrd(vd=1, restart=True))
    p.observe([0, 1, 3, 4, 5, 6])

    # DR-18: a flush cancels every part of an operation, other parts of the stream go on
    p.issue(cmac(va=1, vb=2, restart=True, vd=3))
    p.issue(cmac(va=3, vb=4, restart=True, vd=5, ld=6, st=7, conj=True), noise(p.rng, 2), flush=True)
    p.issue(cmac(va=4, vb=4, ld=6), noise(p.rng, -2))
    p.issue(accrd(vd=8, restart=True, ld=9, st=6), noise(p.rng, 1), flush=True)
    p.issue(accrd(vd=8, st=6))
    p.observe([3, 5, 6, 7, 8, 9])
    return p


# config

@run('config', requires=['cfg_threshold', 'cfg_clears_flags', 'symmetric_clip', 'rescale', 'tie_acc_down'])
def config():
    # threshold and symmetric mode changed with operations in flight, flag clears and DR-10
    p = Program(5)
    p.power_up()
    p.fill(exponents=(0, 2))
    p.load(0, vec(0, (-32768, -32768)))

    # threshold changes with CMACs in flight
    p.issue(cmac(va=0, vb=0, restart=True, vd=1))
    for threshold in (16, 40, 20, 0, 24, 63, 32, 17, 31):
        p.issue(cmac(va=0, vb=0, conj=True))
        p.issue(cfg(threshold=threshold))
        for k in range(6):
            p.issue(cmac(va=k + 1, vb=0, neg=k % 2 == 1))
        p.issue(accrd(vd=2, st=2))
    p.observe([1, 2])

    # symmetric mode with results in flight on either side of the CFG
    p.issue(cmac(va=0, vb=0, restart=True, vd=3, conj=True, neg=True))
    for symmetric in (True, False, True):
        p.issue(accrd(vd=3))
        p.issue(cmul(va=0, vb=0, vd=4, conj=True, neg=True))
        p.issue(cfg(threshold=32, symmetric=symmetric))
        p.issue(accrd(vd=5))
        p.issue(cmul(va=0, vb=0, vd=6, conj=True, neg=True))
        p.observe([3, 4, 5, 6])

    # CFG clear against flags of operations in flight
    p.issue(cfg(threshold=32, symmetric=True))
    for gap in range(5):
        p.issue(cmul(va=0, vb=0, vd=7, conj=True, neg=True))
        p.bubble(gap)
        p.issue(cfg(threshold=32, symmetric=True))
        p.drain()

    # DR-10: an ACCRD that saturates, a CFG one cycle later, then an undefined opcode
    p.issue(cmac(va=0, vb=0, restart=True, vd=7, conj=True, neg=True))
    p.bubble(3)
    p.issue(accrd(vd=8))
    p.issue(cfg(threshold=32, symmetric=True))
    p.issue(undefined(9))
    p.drain()
    p.issue(accrd(vd=8))
    p.issue(cfg(threshold=32))
    p.bubble(2)
    p.issue(undefined(12))
    p.observe([7, 8])

    # rescale by 1 to 16 at threshold 16, ties and single sticky bits
    comp_rounding(p)
    return p


# extremes

@run('extremes', requires=['pack_carry', 'pack_overflow', 'pack_underflow', 'symmetric_clip',
                           'symmetric_clip_after_rounding', 'pack_overflow_symmetric',
                           'tie_acc_up', 'tie_acc_down', 'tie_operand_up', 'tie_operand_down',
                           'tie_pack_up', 'tie_pack_down', 'acc_shift_clamp', 'operand_shift_clamp',
                           'pack_underflow_to_zero', 'pack_underflow_clamp', 'pack_left_shift'])
def extremes():
    # full-scale products, ties in every shifter, exponent overflow and underflow, DR-04 and DR-11
    p = Program(6)
    p.power_up()
    p.fill()

    # full-scale products and the conjugate of -32768
    p.load(0, vec(0, (-32768, -32768)))
    p.load(1, vec(0, (-32768, 0)))
    p.load(2, vec(0, (0, -32768)))
    for va, vb in ((0, 0), (1, 1), (0, 2), (2, 2), (1, 2)):
        for conj in (False, True):
            for neg in (False, True):
                p.issue(cmul(va=va, vb=vb, vd=3, conj=conj, neg=neg))
                p.issue(cmac(va=va, vb=vb, restart=True, vd=4, conj=conj, neg=neg))
                p.issue(cmac(va=va, vb=vb, conj=conj, neg=neg))
                p.issue(cmac(va=va, vb=vb, conj=conj, neg=neg))
                p.issue(accrd(vd=5, restart=True))
                p.bubble(6)
                p.store(3)
                p.store(4)
                p.store(5)
    p.drain()

    # DR-04: a largest lane of 0x7FFF_C000 packs to 0x4000 without the saturation flag
    p.load(6, vec(0, [(-32768, 0)] + [(1, 1)] * 15))
    p.load(7, vec(0, [(-32767, 1)] + [(2, 0)] * 15))
    p.load(8, vec(0, [(-32768, -16384)] + [(3, -2)] * 15))
    p.issue(cfg(threshold=32, symmetric=True))
    p.issue(cmac(va=6, vb=6, restart=True, vd=9))
    p.issue(cmac(va=7, vb=8))
    p.bubble(4)
    p.issue(accrd(vd=9, restart=True))
    p.issue(cmul(va=7, vb=8, vd=10))
    p.observe([9, 10])

    # DR-11: ACCCLR, then CMAC at the extreme product exponents
    p.load(10, vec(127, (30000, -20000)))
    p.load(11, vec(-128, (-30000, 123)))
    for first, second in ((10, 11), (11, 10)):
        p.issue(accclr())
        p.issue(cmac(va=first, vb=first))
        p.issue(cmac(va=second, vb=second))
        p.bubble(5)
        p.issue(accrd(vd=9, restart=True))
        p.observe([9])
    p.issue(cfg(threshold=32))
    p.issue(accclr())
    p.issue(cmac(va=11, vb=11))
    p.issue(accrd(vd=9, restart=True))
    p.issue(cmul(va=10, vb=10, vd=7))
    p.issue(cmul(va=11, vb=11, vd=8))
    p.observe([7, 8, 9])

    # exponent overflow, underflow and underflow with rounding
    p.load(0, vec(-100, [(k * 997 - 8000, 3 - k * 555) for k in range(16)]))
    p.load(1, vec(-40, [(k * 7 + 1, 9 - k) for k in range(16)]))
    p.load(2, vec(100, [(k * 1999 - 16000, 7) for k in range(16)]))
    p.load(3, vec(-120, [(-1, 0)] + [(0, 0)] * 15))
    p.load(4, vec(-10, [(1, 0)] * 16))
    for va, vb in ((0, 1), (1, 1), (2, 2), (0, 0), (2, 1), (3, 4), (4, 3), (0, 3)):
        p.issue(cmul(va=va, vb=vb, vd=5))
        p.bubble(7)
        p.store(5)
    p.drain()

    # rounding ties in the packer
    p.load(6, vec(0, [(256, 1)] * 8 + [(3, 0)] * 8))
    p.load(7, vec(0, [(256, -2)] * 4 + [(256, -6)] * 4 + [(21846, 0)] * 8))
    p.issue(cmul(va=6, vb=7, vd=8))
    p.observe([8])

    # rounding ties in the accumulator rescale and the operand alignment
    p.load(0, vec(0, [(3, 0)] * 8 + [(1, 0)] * 8))
    p.load(1, vec(1, (1, 0)))
    p.load(2, vec(-1, [(6, 0)] * 8 + [(10, 0)] * 8))
    p.issue(cmac(va=0, vb=1, restart=True, vd=9))
    p.issue(cmac(va=1, vb=1))
    p.issue(cmac(va=2, vb=1))
    p.issue(cmac(va=0, vb=2))
    p.issue(accrd(vd=9, restart=True))
    p.issue(cfg(threshold=16))
    p.bubble(5)
    p.issue(accld(restart=True), vec(0, [(-32767, 32767)] * 8 + [(32765, -32763)] * 8))
    p.issue(accld(), vec(0, [(-32767, 32767)] * 8 + [(32765, -32763)] * 8))
    p.bubble(4)
    p.issue(accrd(vd=9, restart=True))
    p.issue(cfg(threshold=32))
    p.observe([9])

    # saturation after rounding in symmetric mode, and a saturated overflow
    p.load(0, vec(0, [(-32768, 1)] * 2 + [(-32767, 0)] * 14))
    p.load(1, vec(0, [(32767, 16384)] * 16))
    p.load(2, vec(0, (-32768, -32768)))
    p.issue(cfg(threshold=32, symmetric=True))
    p.issue(cmul(va=0, vb=1, vd=3))
    p.issue(cmul(va=2, vb=2, vd=4, conj=True, neg=True))
    p.issue(cmul(va=10, vb=10, vd=5, neg=True))
    p.issue(cfg(threshold=32, symmetric=False))
    p.issue(cmul(va=0, vb=1, vd=6))
    p.observe([3, 4, 5, 6])

    # packer ties and single sticky bits at shifts 1 to 29, with and without underflow
    pack_rounding(p)

    # carry of each lane and part alone, at bits 16 to 33
    carry_sweep(p)

    # ACCLD with conj and neg set in its operation word
    ignored_product_controls(p)
    return p


# errors

@run('errors', requires=['error_ld_valid_unused', 'error_ld_missing', 'error_ld_missing_accld',
                         'error_index_vl', 'error_index_vs', 'error_index_cmul_vd', 'error_index_cmul_va',
                         'error_index_cmul_vb', 'error_index_cmac_va', 'error_index_cmac_vb',
                         'error_index_cmac_vd', 'error_index_accrd_vd', 'cfg_clears_flags', 'cfg_own_error']
     + [f'error_opcode_{code}' for code in range(7, 16)])
def errors():
    # every error input and its outcome, and out-of-range indices in unused fields
    p = Program(7)
    p.power_up()
    p.fill()
    p.issue(cmac(va=1, vb=2, restart=True, vd=3))

    def clear():
        p.drain()
        p.issue(cfg(threshold=32))
        p.drain()

    # ld_valid without a load use, and a load use without ld_valid
    p.issue(nop(st=1), noise(p.rng, 0), ld_valid=True)
    clear()
    p.issue(cmul(va=1, vb=2, vd=4), noise(p.rng, 0), ld_valid=True)
    clear()
    p.issue(nop(ld=5, st=5), noise(p.rng, 0), ld_valid=False)
    clear()
    p.issue(accld(ld=6, st=7), noise(p.rng, 0), ld_valid=False)
    clear()
    p.issue(accld(restart=True), noise(p.rng, 0), ld_valid=False)
    clear()
    p.observe([4, 5, 6])

    # each undefined opcode, with its other parts
    for code in range(7, 16):
        p.issue(undefined(code, vd=8, va=1, vb=2, restart=True, ld=code - 7, st=code - 6),
                noise(p.rng, code - 10))
        clear()
    p.observe(range(9))

    # an index at or above VRF_ENTRIES in each field that a part uses
    for bad in OUT_OF_RANGE:
        for op in (nop(ld=bad, st=2), nop(st=bad, ld=3), cmul(va=bad, vb=1, vd=9), cmul(va=1, vb=bad, vd=9),
                   cmul(va=1, vb=2, vd=bad, st=9), cmac(va=bad, vb=1), cmac(va=1, vb=bad),
                   cmac(va=1, vb=2, restart=True, vd=bad), accrd(vd=bad), accrd(vd=bad, restart=True)):
            p.issue(op, noise(p.rng, 1) if op.uses_load else None)
            clear()
        p.observe([2, 3, 9])

    # Every index from VRF_ENTRIES to 31 in every field that a part uses. A CFG
    # follows each operation, so each error shows in status for one cycle.
    for bad in range(ENTRIES, 32):
        for op in (nop(ld=bad), nop(st=bad), cmul(va=bad, vb=1, vd=9), cmul(va=1, vb=bad, vd=9),
                   cmul(va=1, vb=2, vd=bad), cmac(va=bad, vb=1), cmac(va=1, vb=bad),
                   cmac(va=1, vb=2, restart=True, vd=bad), accrd(vd=bad), accrd(vd=bad, restart=True)):
            p.issue(op, noise(p.rng, bad - 20) if op.uses_load else None)
            p.issue(cfg(threshold=32))
    p.drain()
    p.observe([1, 2, 9])

    # out-of-range indices in fields that no part uses
    for bad in OUT_OF_RANGE:
        p.issue(nop(vd=bad, extra=bad << 9 | bad << 14 | bad << 33 | bad << 41))
        p.issue(cmac(va=1, vb=2, vd=bad))
        p.issue(accld(vd=bad, extra=bad << 9), noise(p.rng, 0))
        p.issue(accclr(vd=bad, extra=bad << 14))
        p.issue(cfg(vd=bad, extra=bad << 9))
        p.issue(accrd(vd=10, extra=bad << 9 | bad << 14))
        p.issue(cmul(va=1, vb=2, vd=11, extra=bad << 33 | bad << 41))
        p.drain()
    p.observe([10, 11])

    # errors in flight across a CFG, and CFGs with errors of their own
    for gap in range(4):
        p.issue(undefined(7))
        p.bubble(gap)
        p.issue(cfg(threshold=32))
        p.issue(nop(ld=OUT_OF_RANGE[0]), noise(p.rng, 0))
        p.drain()
        p.issue(cfg(threshold=32))
        p.drain()
    for own, ld_valid in ((cfg(threshold=32, ld=3), False), (cfg(threshold=32, st=ENTRIES), False),
                          (cfg(threshold=32, ld=31), True)):
        p.issue(undefined(8))
        p.issue(own, noise(p.rng, 0) if ld_valid else None, ld_valid=ld_valid)
        p.drain()
        p.issue(cfg(threshold=32))
        p.drain()
    return p


# restart

@run('restart', requires=['restart_cancels_rescale', 'zero_operand_restart', 'zero_operand_accumulate',
                          'accumulate_into_empty', 'restart_from_operand', 'restart_to_empty', 'pack_empty',
                          'zero_product_from_nonzero_sources', 'zero_operand_into_empty',
                          'zero_operand_above_exponent', 'underflowed_result_as_factor', 'pack_underflow_to_zero',
                          'tie_acc_down', 'tie_operand_down', 'operand_shift_clamp'])
def restart():
    # DR-01, DR-09 and DR-19: restarts against the exponent loop, zero operands
    p = Program(8)
    p.power_up()
    p.fill()

    # DR-01: ACCCLR then CMAC after a large exponent gap
    p.load(0, vec(-100, [(1000 + k, -3 * k) for k in range(16)]))
    p.load(1, vec(-20, (5, 7)))
    p.load(2, vec(60, [(k * 1000, -777) for k in range(16)]))
    p.issue(cmac(va=2, vb=2, restart=True, vd=3))
    p.bubble(2)
    p.issue(accclr())
    p.issue(cmac(va=0, vb=1))
    p.issue(cmac(va=0, vb=0))
    p.bubble(4)
    p.issue(accrd(vd=4))
    p.observe([3, 4])

    # DR-01: "ACCRD with restart, CMAC" against "ACCCLR, CMAC" on the same data
    for first in (accrd(vd=5, restart=True), accclr()):
        p.issue(cmac(va=2, vb=2, restart=True, vd=6))
        p.issue(cmac(va=2, vb=1))
        p.issue(first)
        p.issue(cmac(va=0, vb=1))
        p.issue(cmac(va=1, vb=1))
        p.bubble(4)
        p.issue(accrd(vd=7, restart=True))
        p.observe([5, 6, 7])

    # DR-09: ACCLD and ACCRD with restart right after a triggered rescale
    p.load(8, vec(0, (-32768, -32768)))
    p.issue(cfg(threshold=20))
    p.bubble(5)
    for restarter in (accld(restart=True), accrd(vd=9, restart=True),
                      cmac(va=1, vb=1, restart=True, vd=9), accclr()):
        for gap in (0, 1, 2):
            p.issue(cmac(va=8, vb=8, restart=True, vd=10, conj=True))
            p.issue(cmac(va=8, vb=8, conj=True))
            p.bubble(gap)
            p.issue(restarter, vec(0, [(1, 0)] + [(0, 0)] * 15) if restarter.uses_load else None)
            p.issue(accld(), vec(-3, (5, -5)))
            p.bubble(4)
            p.issue(accrd(vd=11, restart=True))
            p.observe([9, 10, 11])
    p.issue(cfg(threshold=32))

    # DR-19: all-zero vectors with large exponents as an accumulated operand and after a restart
    p.load(9, zero(120))
    p.load(10, zero(-128))
    p.load(4, vec(0, [(0, 0)] * 15 + [(0, 1)]))
    p.load(5, vec(90, [(1, 0)] + [(0, 0)] * 15))
    for va in (9, 10):
        p.issue(cmac(va=1, vb=1, restart=True, vd=11))
        p.issue(cmac(va=va, vb=2))
        p.issue(cmac(va=2, vb=va))
        p.issue(cmac(va=1, vb=0))
        p.issue(accrd(vd=11))
        p.issue(cmac(va=va, vb=va, restart=True, vd=11))
        p.issue(cmac(va=0, vb=1))
        p.bubble(3)
        p.issue(accrd(vd=11))
        p.issue(accld(restart=True), zero(127))
        p.issue(accld(), vec(-5, (3, 4)))
        p.bubble(3)
        p.issue(accrd(vd=11, restart=True))
        p.issue(accld(), zero(100))
        p.issue(cmac(va=va, vb=2))
        p.issue(cmac(va=4, vb=5, restart=True))
        p.issue(cmac(va=1, vb=1))
        p.bubble(3)
        p.issue(accrd(vd=11, restart=True))
        p.observe([11])

    # products zero in every lane from sources that are not
    p.reset(2)
    p.load(0, vec(100, [(1000, 0)]))
    p.load(1, vec(100, [(0, 0), (1000, 0)]))
    p.load(2, vec(0, FULL))
    p.load(3, vec(0, FULL))
    p.drain()

    # into empty accumulators after ACCCLR, status stays 0x80
    p.issue(accclr())
    p.issue(cmac(va=0, vb=1))
    p.bubble(9)

    # above the accumulator exponent, no alignment shift
    p.issue(cmac(va=2, vb=3, restart=True, vd=4))
    p.issue(cmac(va=0, vb=1))
    p.issue(accrd(vd=5))
    p.observe([4, 5])

    # a restart from one leaves the accumulators empty for eight full-scale products
    p.load(6, vec(60, [(k + 1, -3 * k) if k % 2 == 0 else (0, 0) for k in range(LANES)]))
    p.load(7, vec(60, [(0, 0) if k % 2 == 0 else (300 - k, 7 * k) for k in range(LANES)]))
    p.drain()
    p.issue(cmac(va=6, vb=7, restart=True, vd=8))
    for _ in range(8):
        p.issue(cmac(va=2, vb=3))
    p.issue(accrd(vd=9, restart=True))
    p.observe([8, 9])

    # the same with conj and neg, and ACCLD of all-zero vectors at large exponents
    p.issue(cmac(va=7, vb=6, restart=True, vd=8, conj=True, neg=True))
    p.issue(cmac(va=2, vb=3, neg=True))
    p.issue(accld(), zero(127))
    p.issue(cmac(va=1, vb=0, conj=True))
    p.issue(accld(restart=True, ld=10), zero(90))
    p.issue(accld(), vec(-4, (7, -9)))
    p.issue(accld(), zero(120))
    p.bubble(3)
    p.issue(accrd(vd=9, restart=True, st=10))
    p.observe([8, 9])

    # a result that underflows to zero mantissas, as a factor and as a restart operand
    p.load(10, vec(-128, (1, 0)))
    p.load(4, vec(127, (12345, -321)))
    p.load(5, vec(-30, (2000, 3000)))
    p.issue(cmul(va=10, vb=10, vd=11))
    p.drain()
    p.issue(cmac(va=5, vb=5, restart=True, vd=6))
    p.issue(cmac(va=11, vb=4))
    p.issue(cmac(va=4, vb=11, conj=True))
    p.bubble(3)
    p.issue(accrd(vd=7))
    p.issue(cmac(va=4, vb=11, restart=True, vd=8))
    p.bubble(3)
    p.issue(cmac(va=5, vb=4))
    p.bubble(3)
    p.issue(accrd(vd=9, restart=True))
    p.observe([6, 7, 8, 9, 11])

    # accumulator alignment by 1 to 33 and operand alignment by 1 to 40, ties and single sticky bits
    rescale_rounding(p)
    operand_rounding(p)
    return p


# hazards

@run('hazards', requires=['load_wins_exponent', 'load_wins_mantissas'])
def hazards():
    # register-file write order and visibility at t+1 and t+7
    p = Program(9)
    p.power_up()
    p.fill()

    # a load and a packed result written to one register in one cycle
    p.issue(cmul(va=1, vb=2, vd=3))
    p.bubble(5)
    p.load(3, noise(p.rng, 7))
    p.observe([3])
    p.issue(cmac(va=1, vb=2, restart=True, vd=4))
    p.issue(accrd(vd=4))
    p.bubble(4)
    p.load(4, noise(p.rng, -7))
    p.observe([4])

    # a load and a result to one register one cycle apart, either way round
    for gap in (4, 5, 7):
        p.issue(cmul(va=1, vb=2, vd=5))
        p.bubble(gap - 1)
        p.issue(nop(ld=5, st=5), noise(p.rng, gap))
        for k in range(4):
            p.issue(cmul(va=5, vb=1, vd=6 + k % 2, st=5))
        p.observe([5, 6, 7])

    # visibility at t+1 for a load and t+7 for a result, one cycle earlier sees the old value
    for gap in (0, 1):
        p.load(5, noise(p.rng, 4))
        p.bubble(gap)
        p.issue(cmul(va=5, vb=6, vd=7, st=5))
        p.observe([7])
    for gap in (5, 6):
        p.issue(cmul(va=0, vb=1, vd=8))
        p.bubble(gap)
        p.issue(cmul(va=8, vb=2, vd=9, st=8))
        p.observe([9])
    p.issue(cmac(va=0, vb=1, restart=True, vd=10))
    p.issue(cmac(va=2, vb=3, restart=True, vd=10))
    p.bubble(4)
    p.issue(cmac(va=10, vb=1, restart=True, vd=11, st=10))
    p.issue(cmac(va=10, vb=1, restart=True, vd=11, st=10))
    p.bubble(6)
    p.issue(accrd(vd=1, restart=True))
    p.observe([1, 10, 11])

    # a store of a register loaded by the same operation
    p.issue(nop(ld=2, st=2), noise(p.rng, 1))
    p.issue(nop(st=2))
    p.drain()
    p.issue(cmul(va=2, vb=2, vd=3, ld=2, st=2), noise(p.rng, -2))
    p.observe([2, 3])

    # a load part with ACCLD in one operation
    p.issue(accld(restart=True, ld=11, st=11), vec(3, [(k, -k) for k in range(16)]))
    p.issue(accld(ld=11), noise(p.rng, 3))
    p.issue(cmac(va=11, vb=11))
    p.bubble(5)
    p.issue(accrd(vd=0, restart=True))
    p.observe([0, 11])

    # a load after a packed result on every register, stored before any later result
    # The result packs to (16384, 0) and zeros, and the load differs from it in
    # every lane, so a result written again after the load shows at the store.
    wide = vec(0, [(-32768, 0)] + [(5 * k, -3 * k) for k in range(1, LANES)])
    for register in range(ENTRIES):
        p.load(register, wide)
        p.issue(cmul(va=register, vb=register, vd=register))
        p.bubble(7)
        p.load(register, vec(register - 12, [(100 + register, -60)] + [(k - 8, 3 - k) for k in range(1, LANES)]))
        p.bubble(1)
        p.store(register)
    p.drain()
    return p


# random

@run('random', requires=['flush', 'flush_in_stall', 'error', 'cfg_clears_flags', 'load_wins_exponent',
                         'symmetric_clip', 'pack_carry', 'rescale', 'restart_cancels_rescale',
                         'zero_operand_accumulate', 'pack_overflow', 'pack_underflow', 'reset_in_traffic',
                         'conj', 'neg']
     + [f'accept_{name}' for name in ('NOP', 'CMUL', 'CMAC', 'ACCLD', 'ACCRD', 'ACCCLR', 'CFG', 'UNDEFINED')]
     + [f'error_opcode_{code}' for code in range(7, 16)])
def random_mix():
    # constrained-random operations with stalls, flushes held through stalls, CFGs, errors and rare resets
    p = Program(10)
    rng = p.rng
    p.power_up()
    p.fill(bits=12)
    extremes = [(-32767, 1), (-32768, -16384), (-32768, -32768), (32767, -32768)]
    undefined_codes = itertools.cycle(range(7, 16))

    def register():
        if rng.random() < 0.02:
            return rng.choice(OUT_OF_RANGE)
        return rng.randrange(ENTRIES)

    def operand():
        choice = rng.random()
        if choice < 0.05:
            return zero(rng.randint(-128, 127))
        if choice < 0.2:
            return vec(rng.randint(-4, 4), [rng.choice(extremes) for _ in range(LANES)])
        if choice < 0.35:
            return noise(rng, rng.choice((-128, -128, -120, -100, -90, -70, 100, 127)), rng.choice((4, 16)))
        return noise(rng, rng.randint(-6, 6), rng.choice((4, 12, 16)))

    def random_op():
        roll = rng.random()
        parts = {}
        if rng.random() < 0.3:
            parts['ld'] = register()
        if rng.random() < 0.3:
            parts['st'] = register()
        flags = dict(conj=rng.random() < 0.3, neg=rng.random() < 0.3)
        if roll < 0.35:
            op = cmac(va=register(), vb=register(), restart=rng.random() < 0.15, vd=register(), **flags, **parts)
        elif roll < 0.5:
            op = cmul(va=register(), vb=register(), vd=register(), **flags, **parts)
        elif roll < 0.6:
            op = accld(restart=rng.random() < 0.3, **parts)
        elif roll < 0.7:
            op = accrd(vd=register(), restart=rng.random() < 0.5, **parts)
        elif roll < 0.74:
            op = accclr(**parts)
        elif roll < 0.8:
            op = cfg(threshold=rng.randrange(64), symmetric=rng.random() < 0.5, **parts)
        elif roll < 0.83:
            op = undefined(next(undefined_codes), **parts)
        else:
            op = nop(**parts)

        # random values in the fields that this operation ignores
        if rng.random() < 0.25:
            opcode = op.word & 15
            ignored = RESERVED_BITS
            if opcode not in (1, 2, 4):
                ignored |= 31 << 4
            if opcode not in (1, 2):
                ignored |= 0x3FF << 9 | 0b11 << 19
            if opcode not in (2, 3, 4):
                ignored |= 1 << 21
            if opcode != 6:
                ignored |= 0x7F << 24
            if 'ld' not in parts:
                ignored |= 31 << 33
            if 'st' not in parts:
                ignored |= 31 << 41
            op.word |= rng.getrandbits(64) & ignored
        return op

    while len(p.lines) < 2850:
        if rng.random() < 0.002:
            p.reset(rng.choice((1, 2, 4)), stalls=(0,) if rng.random() < 0.3 else ())
            continue
        stall = 0
        if rng.random() < 0.12:
            stall = rng.choice((1, 1, 2, 3, 5, 9))
        if rng.random() < 0.15:
            p.stall(stall)
            p.bubble(1)
            continue
        op = random_op()
        ld_valid = op.uses_load
        if rng.random() < 0.03:
            ld_valid = not ld_valid
        flush = rng.random() < 0.06
        p.issue(op, operand() if ld_valid else None, stall=stall, flush=flush, ld_valid=ld_valid)
    p.observe(range(ENTRIES))
    return p
