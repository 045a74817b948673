#!/usr/bin/env python3
"""Checks of the reference model's building blocks against hand-worked values."""

import sys
import unittest
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / 'model'))

from vpu_model import (ERROR_FLAG, OVERFLOW_FLAG, SAT_FLAG, UNDERFLOW_FLAG,  # noqa: E402
                       ExponentLoop, Inputs, ModelError, Vector, VpuModel, carries, pack, product, rne, width)

ZEROS = [0] * 32


def values(*first):
    return list(first) + [0] * (32 - len(first))


class Rounding(unittest.TestCase):

    def test_ties_go_to_even(self):
        self.assertEqual(rne(5, 1), 2)
        self.assertEqual(rne(7, 1), 4)
        self.assertEqual(rne(6, 2), 2)
        self.assertEqual(rne(10, 2), 2)
        self.assertEqual(rne(-5, 1), -2)
        self.assertEqual(rne(-3, 1), -2)
        self.assertEqual(rne(-7, 1), -4)

    def test_off_ties(self):
        self.assertEqual(rne(9, 2), 2)
        self.assertEqual(rne(11, 2), 3)
        self.assertEqual(rne(-9, 2), -2)
        self.assertEqual(rne(-11, 2), -3)

    def test_no_shift_and_full_shift(self):
        self.assertEqual(rne(-12345, 0), -12345)
        self.assertEqual(rne(2 ** 39 - 1, 40), 0)
        self.assertEqual(rne(-2 ** 39, 40), 0)


class Width(unittest.TestCase):

    def test_document_values(self):
        self.assertEqual(width(0), 1)
        self.assertEqual(width(-1), 1)
        self.assertEqual(width(0x7FFF), 16)

    def test_edges(self):
        self.assertEqual(width(1), 2)
        self.assertEqual(width(-2), 2)
        self.assertEqual(width(-32768), 16)
        self.assertEqual(width(32768), 17)
        self.assertEqual(width(0x7FFFC000), 32)


class Product(unittest.TestCase):

    def test_full_scale(self):
        self.assertEqual(product((-32768, 0), (-32768, 0)), (1 << 30, 0))
        self.assertEqual(product((-32768, -32768), (-32768, -32768)), (0, 1 << 31))

    def test_conjugate_of_minus_32768(self):
        self.assertEqual(product((-32768, -32768), (-32768, -32768), conj=True), (1 << 31, 0))
        self.assertEqual(product((0, 1), (0, -32768), conj=True), (-32768, 0))

    def test_negate(self):
        self.assertEqual(product((-32768, -32768), (-32768, -32768), conj=True, negate=True), (-(1 << 31), 0))
        self.assertEqual(product((3, 2), (5, -7), negate=True), (-29, 11))


class Packing(unittest.TestCase):

    def test_carry_example(self):
        self.assertTrue(carries(0x7FFFC000))
        result = pack(values(0x7FFFC000), 5, False)
        self.assertEqual(result.mantissas[0], 0x4000)
        self.assertEqual(result.exponent, 22)
        self.assertEqual(result.flags, 0)

    def test_no_carry_below(self):
        self.assertTrue(carries(0x7FFF8000))
        self.assertFalse(carries(0x7FFF7FFF))
        result = pack(values(0x7FFF7FFF), 0, False)
        self.assertEqual((result.mantissas[0], result.exponent), (0x7FFF, 16))

    def test_full_scale_product(self):
        result = pack(values(1 << 31, 0), 0, False)
        self.assertEqual((result.mantissas[0], result.exponent), (16384, 17))
        result = pack(values(-(1 << 31), 0), 0, True)
        self.assertEqual((result.mantissas[0], result.exponent, result.flags), (-32767, 16, SAT_FLAG))

    def test_all_zero(self):
        result = pack(ZEROS, 100, True)
        self.assertEqual((result.mantissas, result.exponent, result.flags), ([0] * len(ZEROS), -128, 0))

    def test_small_values_shift_left(self):
        result = pack(values(-1, 0, 0, 1), 3, False)
        self.assertEqual(result.mantissas[:4], [-16384, 0, 0, 16384])
        self.assertEqual(result.exponent, -11)

    def test_tie_in_packer(self):
        result = pack(values(0x10002, 0x10006), 0, False)
        self.assertEqual(result.mantissas[:2], [0x4000, 0x4002])
        self.assertEqual(result.exponent, 2)

    def test_overflow(self):
        result = pack(values(1 << 30, -5, 0), 120, True)
        self.assertEqual(result.mantissas[:3], [32767, -32767, 0])
        self.assertEqual((result.exponent, result.flags), (127, OVERFLOW_FLAG))

    def test_underflow(self):
        result = pack(values(0x80800, -0x80800), -140, False)
        self.assertEqual(result.mantissas[:2], [0x80, -0x80])
        self.assertEqual((result.exponent, result.flags), (-128, UNDERFLOW_FLAG))
        result = pack(values(1), -200, False)
        self.assertEqual((result.mantissas[0], result.exponent), (0, -128))


def operand(first, exponent):
    return (values(*first), exponent)


class Loop(unittest.TestCase):

    def setUp(self):
        self.loop = ExponentLoop(Counter())

    def test_restart_from_empty(self):
        packed = self.loop.step('CMAC', True, operand([7, -3], 4), 32)
        self.assertEqual(packed, (ZEROS, 0))
        self.assertEqual(pack(*packed, False).exponent, -128)
        self.assertEqual((self.loop.acc[:2], self.loop.exponent, self.loop.empty), ([7, -3], 4, False))

    def test_restart_from_zero_vector(self):
        self.loop.step('ACCLD', True, operand([100], 10), 32)
        packed = self.loop.step('CMAC', True, operand([], 120), 32)
        self.assertEqual((packed[0][0], packed[1]), (100, 10))
        self.assertTrue(self.loop.empty)
        self.assertEqual(self.loop.status_exponent(), 0x80)
        self.loop.step('CMAC', False, operand([5], -6), 32)
        self.assertEqual((self.loop.acc[0], self.loop.exponent), (5, -6))

    def test_zero_operand_keeps_accumulators(self):
        self.loop.step('CMAC', True, operand([9], 3), 32)
        self.loop.step('CMAC', False, operand([], 127), 32)
        self.assertEqual((self.loop.acc[0], self.loop.exponent), (9, 3))

    def test_alignment_ties(self):
        self.loop.step('CMAC', True, operand([3, 1], 1), 32)
        self.loop.step('CMAC', False, operand([1], 2), 32)
        self.assertEqual((self.loop.acc[:2], self.loop.exponent), ([3, 0], 2))
        self.loop.step('CMAC', False, operand([6, 10], 0), 32)
        self.assertEqual((self.loop.acc[:2], self.loop.exponent), ([5, 2], 2))

    def test_rescale_applied_once(self):
        self.loop.step('ACCLD', True, operand([0x8003], 0), 16)
        exponents = []
        for _ in range(5):
            self.loop.step(None, False, None, 16)
            exponents.append(self.loop.exponent)
        self.assertEqual(exponents, [0, 0, 1, 1, 1])
        self.assertEqual(self.loop.acc[0], 0x4002)

    def test_restart_cancels_rescale(self):
        self.loop.step('ACCLD', True, operand([0x8003], 0), 16)
        self.loop.step(None, False, None, 16)
        self.loop.step('ACCLD', True, operand([3], 0), 16)
        for _ in range(3):
            self.loop.step(None, False, None, 16)
        self.assertEqual((self.loop.acc[0], self.loop.exponent), (3, 0))

    def test_shift_limit(self):
        self.loop.step('CMAC', True, operand([1 << 30], -256), 32)
        self.loop.step('CMAC', False, operand([-(1 << 31)], 254), 32)
        self.assertEqual((self.loop.acc[0], self.loop.exponent), (-(1 << 31), 254))

    def test_overflow_is_an_error(self):
        self.loop.step('ACCLD', True, operand([(1 << 39) - 1], 0), 32)
        with self.assertRaises(ModelError):
            self.loop.step('ACCLD', False, operand([1], 0), 32)


def word(opcode, **fields):
    layout = {'vd': 4, 'va': 9, 'vb': 14, 'restart': 21, 'ld_en': 32, 'vl': 33, 'st_en': 40, 'vs': 41}
    return opcode | sum(value << layout[name] for name, value in fields.items())


class Timing(unittest.TestCase):

    def run_cycles(self, model, cycles):
        seen = []
        for inputs in cycles:
            seen.append(model.outputs())
            model.step(inputs)
        return seen

    def test_load_then_store(self):
        model = VpuModel(entries=16)
        data = Vector(-3, [(k, -k) for k in range(16)]).word()
        cycles = [Inputs(rst_n=0), Inputs(rst_n=0),
                  Inputs(op_valid=1, op_data=word(0, ld_en=1, vl=2), ld_valid=1, ld_data=data),
                  Inputs(op_valid=1, op_data=word(0, st_en=1, vs=2))] + [Inputs()] * 6
        seen = self.run_cycles(model, cycles)
        self.assertIsNone(seen[0].st_valid)
        self.assertEqual(seen[1].st_valid, 0)
        self.assertIsNone(seen[1].status)
        self.assertEqual(seen[2].status, 0x0080)
        self.assertEqual([s.st_valid for s in seen[5:9]], [0, 0, 1, 0])
        self.assertEqual(seen[7].st_data, data)

    def test_load_wins_over_result(self):
        model = VpuModel(entries=16)
        first = Vector(1, [(100, -7)] * 16).word()
        second = Vector(2, [(-3, 5)] * 16).word()
        third = Vector(-9, [(k, 2 * k) for k in range(16)]).word()
        cycles = [Inputs(rst_n=0), Inputs(rst_n=0),
                  Inputs(op_valid=1, op_data=word(0, ld_en=1, vl=1), ld_valid=1, ld_data=first),
                  Inputs(op_valid=1, op_data=word(0, ld_en=1, vl=2), ld_valid=1, ld_data=second),
                  Inputs(op_valid=1, op_data=word(1, vd=3, va=1, vb=2))] + [Inputs()] * 5 + [
                  Inputs(op_valid=1, op_data=word(0, ld_en=1, vl=3), ld_valid=1, ld_data=third),
                  Inputs(op_valid=1, op_data=word(0, st_en=1, vs=3))] + [Inputs()] * 5
        seen = self.run_cycles(model, cycles)
        self.assertEqual(seen[15].st_valid, 1)
        self.assertEqual(seen[15].st_data, third)

    def test_load_after_result(self):
        model = VpuModel(entries=16)
        first = Vector(0, [(-32768, 0)] * 16).word()
        loaded = Vector(5, [(100, -60)] * 16).word()
        cycles = [Inputs(rst_n=0), Inputs(rst_n=0),
                  Inputs(op_valid=1, op_data=word(0, ld_en=1, vl=4), ld_valid=1, ld_data=first),
                  Inputs(op_valid=1, op_data=word(1, vd=4, va=4, vb=4))] + [Inputs()] * 7 + [
                  Inputs(op_valid=1, op_data=word(0, ld_en=1, vl=4), ld_valid=1, ld_data=loaded),
                  Inputs(),
                  Inputs(op_valid=1, op_data=word(0, st_en=1, vs=4))] + [Inputs()] * 5
        seen = self.run_cycles(model, cycles)
        self.assertEqual(seen[17].st_valid, 1)
        self.assertEqual(seen[17].st_data, loaded)

    def test_stalled_reset_keeps_whole_write(self):
        model = VpuModel(entries=16)
        old = Vector(3, [(1, 2)] * 16)
        new = Vector(-4, [(7, -7)] * 16)
        cycles = [Inputs(rst_n=0),
                  Inputs(op_valid=1, op_data=word(0, ld_en=1, vl=1), ld_valid=1, ld_data=old.word())] + [
                  Inputs()] * 6 + [
                  Inputs(op_valid=1, op_data=word(0, ld_en=1, vl=1), ld_valid=1, ld_data=new.word()),
                  Inputs(),
                  Inputs(rst_n=0, stall=1),
                  Inputs(op_valid=1, op_data=word(0, st_en=1, vs=1))] + [Inputs()] * 5
        seen = self.run_cycles(model, cycles)
        self.assertEqual(seen[15].st_valid, 1)
        self.assertEqual(seen[15].st_data, new.word())

    def test_error_flag_at_t_plus_10(self):
        model = VpuModel(entries=16)
        cycles = [Inputs(rst_n=0), Inputs(op_valid=1, op_data=word(9))] + [Inputs()] * 11
        seen = self.run_cycles(model, cycles)
        self.assertEqual(seen[10].status, 0x0080)
        self.assertEqual(seen[11].status, 0x0080 | ERROR_FLAG)


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(stream=sys.stdout, verbosity=1).run(suite)
    failed = len(result.failures) + len(result.errors)
    print(f'{result.testsRun - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
