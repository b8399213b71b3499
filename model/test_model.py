#!/usr/bin/env python3
"""Hand-worked cases for the reference model."""

import sys
import traceback

from cbfp_model import (
    CONJUGATE_MULTIPLY_ADD,
    DRAIN,
    LANES,
    MULTIPLY_ADD,
    NO_OPERATION,
    ROTATE_MINUS_J,
    ROTATE_MINUS_ONE,
    ROTATE_PLUS_J,
    ROTATE_PLUS_ONE,
    CbfpArray,
    pack_vector,
    sign_count,
    unpack_vector,
)


def every_lane(real, imag):
    return pack_vector([(real, imag)] * LANES)


def expect(actual, expected):
    if actual != expected:
        raise AssertionError("got %r, expected %r" % (actual, expected))


def drained(model, acc):
    result_exp, data, saturated = model.apply(DRAIN, acc, 0, 0, 0, 0)
    return result_exp, unpack_vector(data), saturated


def update(model, code, acc, a_exp, b_exp, a_lanes, b_lanes=()):
    model.apply(code, acc, a_exp, b_exp, pack_vector(list(a_lanes)), pack_vector(list(b_lanes)))


def zeros(count):
    return [(0, 0)] * count


def test_worked_example():
    model = CbfpArray()
    update(model, MULTIPLY_ADD, 0, 0, 0, [(0x4000, 0)], [(0x4000, 0)])
    expect(model.mantissas[0][0], (1 << 28, 0))
    expect((model.F[0], model.E[0], model.s[0]), (0, -7, 7))
    expect(drained(model, 0), (0, [(0x2000, 0)] + zeros(15), 0))


def test_sign_count():
    cases = [(0, 39), (-1, 39), (1, 38), (-2, 38), (1 << 28, 10), (-(1 << 30), 9),
             ((1 << 39) - 1, 0), (-(1 << 39), 0)]
    for value, count in cases:
        expect(sign_count(value), count)


def test_full_scale_negative_rotations():
    full = [(-0x8000, -0x8000)] * LANES
    expected = {
        ROTATE_PLUS_ONE: (0, (-0x8000, -0x8000)),
        ROTATE_PLUS_J: (1, (0x4000, -0x4000)),
        ROTATE_MINUS_ONE: (1, (0x4000, 0x4000)),
        ROTATE_MINUS_J: (1, (-0x4000, 0x4000)),
    }
    model = CbfpArray()
    for acc, (code, (result_exp, lane)) in enumerate(expected.items()):
        update(model, code, acc, 0, 0, full)
        expect(drained(model, acc), (result_exp, [lane] * LANES, 0))

    # 2^15 at e_r = 15 is just out of range
    update(model, ROTATE_MINUS_ONE, 5, 15, 0, full)
    expect(drained(model, 5), (15, [(0x7FFF, 0x7FFF)] * LANES, 32))


def test_conjugate_with_full_scale_negative():
    model = CbfpArray()
    full = [(-0x8000, -0x8000)] * LANES
    update(model, CONJUGATE_MULTIPLY_ADD, 0, 0, 0, full, full)
    expect(model.mantissas[0][0], (1 << 31, 0))
    expect(drained(model, 0), (2, [(0x4000, 0)] * LANES, 0))

    # conj(-j) must be +j
    update(model, CONJUGATE_MULTIPLY_ADD, 1, 0, 0, [(0x4000, 0)], [(0, -0x8000)])
    expect(drained(model, 1), (0, [(0, 0x4000)] + zeros(15), 0))

    update(model, MULTIPLY_ADD, 2, 0, 0, full, full)
    expect(drained(model, 2), (2, [(0, 0x4000)] * LANES, 0))


def test_ties_at_shift_15():
    model = CbfpArray()
    a = (0x4000, -0x4000)
    update(model, MULTIPLY_ADD, 0, 0, 0, [a, a, a, (0x4001, -0x4001)],
           [(1, 0), (3, 0), (5, 0), (1, 0)])
    lanes = [(0, 0), (2, -2), (2, -2), (1, -1)] + zeros(12)
    expect(drained(model, 0), (0, lanes, 0))
    expect((model.events["tie up"], model.events["tie down"]), (3, 3))


def test_ties_at_shift_23():
    model = CbfpArray()
    offsets = [(0, 0), (1 << 11, 1 << 11), (3072, 4096), (-(1 << 11), 1 << 11),
               (-3072, 4096), (0, 0), (1 << 11, 4096)]
    update(model, CONJUGATE_MULTIPLY_ADD, 0, 4, 3, [(a, 0) for a, b in offsets],
           [(b, 0) for a, b in offsets])
    a = [(-0x8000, -0x8000)] * 7
    b = [(-0x8000, -0x8000)] * 5 + [(0x7FFF, 0x7FFF)] * 2
    for _ in range(64):
        update(model, CONJUGATE_MULTIPLY_ADD, 0, 4, 3, a, b)
    expect((model.F[0], model.E[0], model.s[0]), (7, 8, -1))
    lanes = [16384, 16384, 16386, 16384, 16382, -16384, -16382]
    expect(drained(model, 0), (15, [(real, 0) for real in lanes] + zeros(9), 0))
    expect((model.events["tie up"], model.events["tie down"]), (3, 3))


def test_drain_saturation_both_signs():
    model = CbfpArray()
    update(model, MULTIPLY_ADD, 0, 15, 15,
           [(0x4000, 0), (-0x4000, 0), (1, 0), (0, -1)], [(0x4000, 0)] * 2 + [(1, 0)] * 2)
    expect((model.F[0], model.E[0], model.s[0]), (30, 22, 8))
    lanes = [(0x7FFF, 0), (-0x8000, 0), (1, 0), (0, -1)] + zeros(12)
    expect(drained(model, 0), (15, lanes, 2))


def test_exact_and_rounded_full_scale():
    model = CbfpArray()
    update(model, MULTIPLY_ADD, 0, 0, 0,
           [(0x7FFF, 0), (0x7FFF, 0), (0, -0x8000)], [(0x7FFF, 0), (0x7FFF, 0), (0x7FFF, 0)])
    update(model, MULTIPLY_ADD, 0, 0, 0,
           [(0x7FFF, 0), (0x7FFF, 0), (0, -0x8000)], [(2, 0), (1, 0), (1, 0)])
    expect([model.mantissas[0][lane] for lane in range(3)],
           [((1 << 30) - 1, 0), ((1 << 30) - (1 << 15), 0), (0, -(1 << 30))])
    lanes = [(0x7FFF, 0), (0x7FFF, 0), (0, -0x8000)] + zeros(13)
    expect(drained(model, 0), (0, lanes, 1))


def test_drain_of_empty():
    model = CbfpArray()
    expect(model.apply(DRAIN, 3, 15, 15, every_lane(1, 1), every_lane(1, 1)), (0, 0, 0))
    update(model, ROTATE_PLUS_ONE, 3, 9, 0, [(0x1234, 0x5678)])
    drained(model, 3)
    expect(drained(model, 3), (0, zeros(16), 0))
    expect(model.empty[3], True)


def test_exponent_clamp_low():
    model = CbfpArray()
    update(model, MULTIPLY_ADD, 0, 0, 0, [(1, 0)], [(1, 0)])
    expect((model.E[0], model.s[0], model.events["low clamp"]), (-7, 7, 1))
    expect(drained(model, 0), (0, zeros(16), 0))

    # a shift of t = -14 is exact
    update(model, MULTIPLY_ADD, 1, 15, 14, [(1, -1)], [(1, 0)])
    expect((model.F[1], model.E[1], model.s[1]), (29, -7, 36))
    expect(drained(model, 1), (0, [(0x4000, -0x4000)] + zeros(15), 0))


def test_exponent_clamp_high_and_sum_saturation():
    model = CbfpArray()
    full = [(-0x8000, -0x8000)] * LANES
    expected = {1: (30, 25, 1 << 31), 64: (30, 31, 1 << 37), 65: (31, 31, 65 << 30),
                127: (31, 31, 127 << 30), 128: (31, 31, 1 << 37),
                511: (31, 31, (1 << 39) - (1 << 30)), 512: (31, 31, (1 << 39) - 1),
                520: (31, 31, (1 << 39) - 1)}
    clamps = {127: 0, 128: 1}
    for count in range(1, 521):
        update(model, CONJUGATE_MULTIPLY_ADD, 0, 15, 15, full, full)
        if count in expected:
            expect((model.F[0], model.E[0], model.mantissas[0][5][0]), expected[count])
        if count in clamps:
            expect(model.events["high clamp"], clamps[count])
    expect(model.events["sum saturation"], 16 * 9)
    expect(drained(model, 0), (15, [(0x7FFF, 0)] * LANES, 16))


def test_negative_sum_saturation():
    model = CbfpArray()
    for _ in range(600):
        update(model, MULTIPLY_ADD, 0, 15, 15, [(-0x8000, -0x8000)] * LANES,
               [(0x7FFF, -0x8000)] * LANES)
    expect(model.mantissas[0][9][0], -(1 << 39))
    expect(drained(model, 0), (15, [(-0x8000, 0x7FFF)] * LANES, 32))


def test_drain_then_small_operands():
    model = CbfpArray()
    update(model, MULTIPLY_ADD, 0, 15, 15, [(0x4000, 0)], [(0x4000, 0)])
    expect(model.E[0], 22)
    drained(model, 0)
    update(model, MULTIPLY_ADD, 0, 0, 0, [(0x0100, 0)], [(0x0100, 0)])
    expect(drained(model, 0), (0, [(2, 0)] + zeros(15), 0))


def test_large_exponent_moves():
    model = CbfpArray()
    update(model, MULTIPLY_ADD, 0, 0, 0, [(1, 0)], [(1, 0)])
    update(model, MULTIPLY_ADD, 0, 5, 5, [(0x4000, 0)], [(0x4000, 0)])
    expect((model.F[0], model.E[0]), (10, 2))
    expect(drained(model, 0), (9, [(0x4000, 0)] + zeros(15), 0))

    # down from 22 to the clamp, draining at t = -15
    update(model, MULTIPLY_ADD, 1, 15, 15, [(0x4000, 0)], [(0x4000, 0)])
    update(model, MULTIPLY_ADD, 1, 15, 15, [(0x4000, 1)], [(-0x4000, 1)])
    expect((model.mantissas[1][0], model.E[1], model.s[1]), ((-1, 0), -7, 37))
    expect(drained(model, 1), (0, [(-0x8000, 0)] + zeros(15), 0))


def test_stored_left_shift():
    model = CbfpArray()
    update(model, MULTIPLY_ADD, 0, 15, 15, [(0x4000, 0)], [(0x4000, 0)])
    update(model, MULTIPLY_ADD, 0, 15, 10, [(0x4000, 0)], [(0x4000, 0)])
    expect((model.mantissas[0][0], model.F[0], model.E[0], model.s[0]),
           (((1 << 33) + (1 << 28), 0), 25, 22, 3))


def test_no_operation():
    model = CbfpArray()
    update(model, ROTATE_PLUS_J, 2, 3, 0, [(5, 7)])
    before = (list(model.mantissas[2]), model.E[2], model.s[2], model.F[2], model.empty[2])
    expect(model.apply(NO_OPERATION, 2, 15, 15, every_lane(-1, -1), every_lane(-1, -1)), None)
    expect((list(model.mantissas[2]), model.E[2], model.s[2], model.F[2], model.empty[2]), before)


def test_input_ranges():
    model = CbfpArray(6)
    bad = [(8, 0, 0, 0), (0, 6, 0, 0), (0, 0, 16, 0), (0, 0, 0, -1)]
    for code, acc, a_exp, b_exp in bad:
        try:
            model.apply(code, acc, a_exp, b_exp, 0, 0)
        except ValueError:
            continue
        raise AssertionError("accepted %r" % ((code, acc, a_exp, b_exp),))


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    passed = 0
    failed = 0
    for test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            frames = traceback.extract_tb(error.__traceback__)
            line = [frame.lineno for frame in frames if frame.name == test.__name__][-1]
            print("FAIL %s, line %d: %s: %s" % (test.__name__, line, type(error).__name__, error))
        else:
            passed += 1
            print("pass %s" % test.__name__)
    if not tests:
        failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
