#!/usr/bin/env python3
"""Writes the testbench's vector files from the reference model."""

import argparse
import filecmp
import os
import random
import sys
import tempfile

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
    UPDATE_CODES,
    CbfpArray,
    pack_vector,
)

CASES_FOLDER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
ROTATIONS = (ROTATE_PLUS_ONE, ROTATE_PLUS_J, ROTATE_MINUS_ONE, ROTATE_MINUS_J)
REUSE_DISTANCE = 6

FULL = (-0x8000, -0x8000)
FULL_MIX = [FULL, (-0x8000, 0), (0, -0x8000), (-0x8000, 0x7FFF),
            (0x7FFF, -0x8000), (0x7FFF, 0x7FFF), (-1, -0x8000), (-0x8000, 1)] * 2
FULL_MIX_TURNED = FULL_MIX[3:] + FULL_MIX[:3]


class Case:
    def __init__(self, name, accumulators):
        self.name = name
        self.model = CbfpArray(accumulators)
        self.operations = []
        self.results = []
        self.sweep = {}

    def issue(self, code, acc, a_exp=0, b_exp=0, a_data=0, b_data=0):
        result = self.model.apply(code, acc, a_exp, b_exp, a_data, b_data)
        self.operations.append((code, acc, a_exp, b_exp, a_data, b_data))
        if result is not None:
            self.results.append(result)

    def write(self, folder):
        with open(os.path.join(folder, self.name + ".ops.hex"), "w") as stream:
            for code, acc, a_exp, b_exp, a_data, b_data in self.operations:
                word = code << 12 | acc << 8 | a_exp << 4 | b_exp
                word = (word << 512 | a_data) << 512 | b_data
                stream.write("%0260x\n" % word)
        with open(os.path.join(folder, self.name + ".res.hex"), "w") as stream:
            for result_exp, data, saturated in self.results:
                stream.write("%0132x\n" % ((saturated << 8 | result_exp) << 512 | data))
        with open(os.path.join(folder, self.name + ".len.hex"), "w") as stream:
            stream.write("%08x\n%08x\n" % (len(self.operations), len(self.results)))

    def summary(self):
        events = self.model.events
        components = 2 * LANES * len(self.results)
        return ("%-9s %5d ops %4d drains  saturated %4d of %5d  E max %2d  "
                "E=31 clamp %-3s  40-bit saturation %-3s  ties %d up %d down" % (
                    self.name, len(self.operations), len(self.results),
                    events["result saturation"], components, self.model.largest_exponent,
                    "yes" if events["high clamp"] else "no",
                    "yes" if events["sum saturation"] else "no",
                    events["tie up"], events["tie down"])) + self.sweep_summary()

    def sweep_summary(self):
        if not self.sweep:
            return ""
        lines = ["", "  sweep       t   E<=8 drains  saturated   E>8 drains  saturated"]
        for shift in sorted({shift for shift, high in self.sweep}):
            row = "  %10d" % shift
            for high in (False, True):
                counts = self.sweep.get((shift, high), ("-", "-"))
                row += "   %11s %10s" % counts
            lines.append(row)
        drains = sum(drains for drains, saturated in self.sweep.values())
        saturated = sum(saturated for drains, saturated in self.sweep.values())
        lines.append("  sweep  %d drains, %d of %d components saturated" % (drains, saturated, 2 * LANES * drains))
        return "\n".join(lines)


# random operands

def random_component(rng):
    choice = rng.randrange(10)
    if choice == 0:
        return -0x8000
    if choice == 1:
        return 0x7FFF
    if choice == 2:
        return 0
    if choice == 3:
        return rng.choice((1, -1))
    if choice == 4:
        return rng.randrange(-16, 17)
    return rng.randrange(-0x8000, 0x8000)


def random_vector(rng):
    style = rng.randrange(6)
    if style == 0:
        return rng.getrandbits(32 * LANES)
    if style == 1:
        lane = (random_component(rng), random_component(rng))
        return pack_vector([lane] * LANES)
    if style == 2:
        return pack_vector([(rng.randrange(-64, 65), rng.randrange(-64, 65)) for _ in range(LANES)])
    return pack_vector([(random_component(rng), random_component(rng)) for _ in range(LANES)])


def random_exponent(rng):
    choice = rng.randrange(4)
    if choice == 0:
        return 0
    if choice == 1:
        return 15
    return rng.randrange(16)


def random_operation(rng):
    roll = rng.random()
    if roll < 0.15:
        code = DRAIN
    elif roll < 0.18:
        code = NO_OPERATION
    else:
        code = rng.choice(UPDATE_CODES)
    return code, random_exponent(rng), random_exponent(rng), random_vector(rng), random_vector(rng)


# sustained traffic

def workload(case, rng):
    operations = 1200
    for index in range(operations - REUSE_DISTANCE):
        acc = index % REUSE_DISTANCE
        a_data = rng.getrandbits(32 * LANES)
        b_data = rng.getrandbits(32 * LANES)
        if rng.random() < 0.1:
            case.issue(DRAIN, acc, rng.randrange(16), rng.randrange(16), a_data, b_data)
            continue

        # Moderate exponents, so that about one drain in ten saturates.
        code = rng.choice(UPDATE_CODES)
        if code in ROTATIONS:
            a_exp = rng.randrange(14)
        else:
            a_exp = rng.randrange(9)
        b_exp = rng.randrange(9)
        case.issue(code, acc, a_exp, b_exp, a_data, b_data)

    for acc in range(REUSE_DISTANCE):
        case.issue(DRAIN, acc, 0, 0, rng.getrandbits(32 * LANES), rng.getrandbits(32 * LANES))


def random_case(case, rng, operations, accumulators):
    for _ in range(operations - accumulators):
        code, a_exp, b_exp, a_data, b_data = random_operation(rng)
        case.issue(code, rng.randrange(accumulators), a_exp, b_exp, a_data, b_data)

    for acc in range(accumulators):
        case.issue(DRAIN, acc, random_exponent(rng), random_exponent(rng), random_vector(rng), random_vector(rng))


def reset_case(case, rng):
    for _ in range(150 - REUSE_DISTANCE):
        code, a_exp, b_exp, a_data, b_data = random_operation(rng)
        case.issue(code, rng.randrange(REUSE_DISTANCE), a_exp, b_exp, a_data, b_data)

    for acc in range(REUSE_DISTANCE):
        case.issue(DRAIN, acc)


# directed programs, one accumulator each

def update(code, a_lanes, b_lanes=(), a_exp=0, b_exp=0):
    return code, a_exp, b_exp, pack_vector(list(a_lanes)), pack_vector(list(b_lanes))


def drain():
    return DRAIN, 0, 0, 0, 0


def rotation_programs():
    programs = []
    for code in ROTATIONS:
        for a_exp in (0, 15):
            programs.append([update(code, FULL_MIX, a_exp=a_exp), drain()])

    # all four rotations of one operand cancel exactly
    programs.append([update(code, FULL_MIX, a_exp=7) for code in ROTATIONS] + [drain()])

    # two rotations summed
    programs.append([update(ROTATE_PLUS_ONE, FULL_MIX), update(ROTATE_MINUS_J, FULL_MIX), drain()])
    return programs


def product_programs():
    programs = []
    for code in (MULTIPLY_ADD, CONJUGATE_MULTIPLY_ADD):
        for a_exp, b_exp in ((0, 0), (15, 15), (8, 7)):
            programs.append([update(code, FULL_MIX, FULL_MIX_TURNED, a_exp, b_exp), drain()])
        programs.append([update(code, [FULL] * LANES, [FULL] * LANES), drain()])

    # conj(-j) must come out as +j, never -j
    programs.append([update(CONJUGATE_MULTIPLY_ADD, [(0x4000, 0)] * LANES, [(0, -0x8000)] * LANES), drain()])
    return programs


def exponent_move_programs():
    small = [(0x0100, -0x0100)] * LANES
    tiny = [(1, 0)] * LANES
    half = [(0x4000, 0)] * LANES
    return [
        # drain, then small operands into the same accumulator
        [update(MULTIPLY_ADD, FULL_MIX, FULL_MIX, 15, 15), drain(), update(MULTIPLY_ADD, small, small), drain()],
        [update(ROTATE_PLUS_J, FULL_MIX, a_exp=15), drain(), update(ROTATE_MINUS_ONE, small), drain()],

        # E moves by more than 8 just before a drain at the reuse distance
        [update(MULTIPLY_ADD, tiny, tiny), update(MULTIPLY_ADD, half, half, 5, 5), drain()],
        [update(MULTIPLY_ADD, tiny, tiny), update(CONJUGATE_MULTIPLY_ADD, [FULL] * LANES, [FULL] * LANES, 15, 15),
         drain()],
        [update(MULTIPLY_ADD, half, half, 15, 15),
         update(MULTIPLY_ADD, [(0x4000, 1)] * LANES, [(-0x4000, 1)] * LANES, 15, 15), drain()],
    ]


def full_scale_programs():
    programs = []

    # exact and saturated 0x7FFF in the same drain
    a = [(0x7FFF, 0), (0x7FFF, 0), (0, -0x8000)] * 5
    programs.append([update(MULTIPLY_ADD, a, [(0x7FFF, 0)] * LANES),
                     update(MULTIPLY_ADD, a, [(2, 0), (1, 0), (1, 0)] * 5), drain()])
    programs.append([update(ROTATE_PLUS_ONE, [(0x7FFF, -0x8000)] * LANES), drain()])

    # both signs past E = 8, next to lanes that fit
    a = [(0x4000, 0), (-0x4000, 0), (1, 0), (0, -1), (0x4000, -0x4000), (3, 5), (0x4000, 0x4000), (0, 0)] * 2
    b = [(0x4000, 0), (0x4000, 0), (1, 0), (1, 0), (0x4000, 0), (1, 0), (0x2000, 0), (0, 0)] * 2
    programs.append([update(MULTIPLY_ADD, a, b, 15, 15), drain()])

    # E = 9, half the lanes saturate
    programs.append([update(ROTATE_PLUS_ONE, [(0x7FFF, -0x8000)] * LANES, a_exp=15),
                     update(ROTATE_PLUS_ONE, [(0x7FFF, 0x7FFF)] * 8, a_exp=15), drain()])
    return programs


def tie_program(shift):
    """Half-way values in both directions at drain shift t = shift (1 to 17)."""
    # A largest lane of 2^(t+14) gives a sign count of 24 - t.
    multiples = [1, 3, 5, -1, -3, -5, 7, -7]
    low = min(shift - 1, 14)
    a = [(1 << low, 1 << low)] * len(multiples)
    b = [(multiple << (shift - 1 - low), 0) for multiple in multiples]
    if shift <= 14:
        a.append((1 << 14, 0))
        b.append((1 << shift, 0))
    elif shift == 15:
        a.append((-0x8000, 0))
        b.append((-0x4000, 0))
    elif shift == 16:
        a.append((-0x8000, 0))
        b.append((-0x8000, 0))
    else:
        a.append(FULL)
        b.append(FULL)
    if shift <= 15:
        a_exp, b_exp = 8, 7
    else:
        a_exp, b_exp = 5, 5
    return [update(CONJUGATE_MULTIPLY_ADD, a, b, a_exp, b_exp), drain()]


def largest_shift_tie_program():
    # 64 full-scale terms at e_p = 7 leave one redundant sign bit, so t = 23.
    offsets = [(0, 0), (1 << 11, 1 << 11), (3072, 4096), (-(1 << 11), 1 << 11),
               (-3072, 4096), (0, 0), (1 << 11, 4096)]
    program = [update(CONJUGATE_MULTIPLY_ADD, [(a, 0) for a, b in offsets], [(b, 0) for a, b in offsets], 4, 3)]
    b = [FULL] * 5 + [(0x7FFF, 0x7FFF)] * 2
    program += [update(CONJUGATE_MULTIPLY_ADD, [FULL] * 7, b, 4, 3)] * 64
    return program + [drain()]


def tiny_programs():
    ones = [(1, -1), (-1, 1), (1, 0), (0, -1)] * 4
    unit = [(1, 0)] * LANES
    return [
        [update(CONJUGATE_MULTIPLY_ADD, ones, unit), drain()],
        [update(ROTATE_PLUS_ONE, ones), drain()],
        [update(MULTIPLY_ADD, ones, unit, 15, 14), drain()],
        [update(MULTIPLY_ADD, ones, unit, 15, 15), drain()],
        [update(MULTIPLY_ADD, [(0, 0)] * LANES, unit, 15, 15), drain()],

        # small negative products shifted right by 8
        [update(ROTATE_MINUS_J, [(3, -2)] * LANES, a_exp=9), update(MULTIPLY_ADD, ones, unit, 0, 1), drain()],
    ]


def march(code, a, b, count):
    return [update(code, a, b, 15, 15)] * count + [drain()]


def saturation_programs(count):
    """Full-scale updates at e_p = 30 that pass the E = 31 clamp and saturate 40 bits."""
    mixed_a = [FULL, FULL, (0, 0), (3, 5), FULL, FULL, (-0x8000, 0), (7, -7)] * 2
    mixed_b = [FULL, (0x7FFF, 0x7FFF), (0, 0), (7, 0), (0x7FFF, 0x7FFF), FULL, (-0x8000, 0), (9, 0)] * 2
    return [
        march(CONJUGATE_MULTIPLY_ADD, [FULL] * LANES, [FULL] * LANES, count),
        march(CONJUGATE_MULTIPLY_ADD, [FULL] * LANES, [(0x7FFF, 0x7FFF)] * LANES, count),
        march(MULTIPLY_ADD, mixed_a, mixed_b, count),
        march(CONJUGATE_MULTIPLY_ADD, mixed_a, mixed_b, count),
    ]


def clamp_programs():
    """Enough full-scale updates to pass the E = 31 clamp, short of saturation."""
    partial_a = [FULL] * 6 + [(0x10, 0x20), (0, 0)] * 5
    partial_b = [FULL, (0x7FFF, 0x7FFF)] * 3 + [(0x100, 0), (0, 0)] * 5
    return [
        march(MULTIPLY_ADD, [FULL] * LANES, [FULL] * LANES, 140),
        march(MULTIPLY_ADD, [FULL] * LANES, [(0x7FFF, 0x7FFF)] * LANES, 140),
        march(CONJUGATE_MULTIPLY_ADD, partial_a, partial_b, 140),
        march(MULTIPLY_ADD, partial_a, partial_b, 140),
        march(CONJUGATE_MULTIPLY_ADD, FULL_MIX, FULL_MIX_TURNED, 140),
        march(MULTIPLY_ADD, FULL_MIX, FULL_MIX, 140),
    ]


# drain boundary sweep

EXACT, TIE, STICKY, ABOVE = (0, 0), (1, 0), (0, 1), (1, 1)
ROUNDINGS = (EXACT, TIE, STICKY, ABOVE)
CLIMB_UPDATES = 64


def sticky_bits(shift):
    """Single sticky bits that a 16-bit fine part can carry next to the guard bit."""
    return list(range(max(shift - 15, 0), shift - 1))


def near(shift, quotient, roundings, sticky=None):
    unit = 1 << shift
    if sticky is None:
        sticky = shift - 2
    values = []
    for guard, below in roundings:
        if guard and shift < 1 or below and shift < 2:
            continue
        value = quotient * unit + guard * (unit >> 1)
        values.append(value + (1 << sticky) if below else value)
    return values


def overflow_bits(shift):
    """Only one bit apart from the sign: the 17th quotient bit or 1 to 6 places above it, both signs."""
    step = 1 << max(shift, 0)
    values = []
    for place in range(7):
        bit = shift + 16 + place
        if bit > 37:
            break
        if place == 0 and bit < 37:
            values += [3 << (bit - 1), -(1 << (bit + 1))]
        else:
            values += [1 << bit, -(1 << bit) - step]
    return values


def filled(values, extra):
    values = (values + extra)[:2 * LANES]
    while len(values) < 2 * LANES:
        values += values[:2 * LANES - len(values)]
    return values


def high_values(shift):
    if shift <= 0:
        values = [quotient >> -shift for quotient in (32767, 32768, -32768, -32769, 32766, -32770)]
        return filled(values + overflow_bits(shift), [])
    values = near(shift, 32767, ROUNDINGS) + near(shift, -32769, ROUNDINGS)
    values += near(shift, 32768, (EXACT, TIE)) + near(shift, -32768, (EXACT, TIE))
    values += near(shift, 32766, (TIE, ABOVE)) + near(shift, -32770, (TIE, ABOVE))
    values += overflow_bits(shift)
    return filled(values, [near(shift, 32764, (ABOVE,), bit)[0] for bit in sticky_bits(shift)])


def low_values(shift):
    if shift <= 0:
        top = (1 << (shift + 15)) - 1
        values = [top, -top - 1, top - 1, -top, 1, -1, 0, top >> 1, -(top >> 1) - 1]
        return filled([value for value in values if -top - 1 <= value <= top], [])

    # t = 23 needs one redundant sign bit, which only one update past 2^37 gives
    top = 32767 if shift < 23 else 16385
    values = near(shift, top, ROUNDINGS) + near(shift, -top - 1, ROUNDINGS)
    values += near(shift, top - 1, (EXACT, TIE, ABOVE)) + near(shift, -top, (EXACT, TIE, ABOVE))
    for quotient in (0, 1, -1):
        values += near(shift, quotient, (TIE,))
    if 2 <= shift <= 15:
        unit = 1 << shift
        values += [(top + 1) * unit - 1, -(top + 1) * unit + (unit >> 1) - 1]
    return filled(values, [near(shift, top - 3, (ABOVE,), bit)[0] for bit in sticky_bits(shift)])


def scales(part):
    return {scale for scale in range(15) if part % (1 << scale) == 0 and -0x8000 <= part >> scale <= 0x7FFF}


def exponents(product_exp):
    return min(product_exp, 15), product_exp - min(product_exp, 15)


def coarse_updates(lanes, product_exp, right=0):
    """Each pair as high * 2^m + low, in two multiply-adds, with the frame right above product_exp."""
    high = []
    low = []
    for pair in lanes:
        scale = min(scale for scale in range(15) if all(-0x8000 <= part >> scale <= 0x7FFF for part in pair))
        upper = tuple(part >> scale for part in pair)
        high.append((upper, (1 << (scale + right), 0)))
        low.append((tuple(part - (value << scale) for part, value in zip(pair, upper)), (1 << right, 0)))
    a_exp, b_exp = exponents(product_exp)
    updates = [update(MULTIPLY_ADD, [a for a, b in high], [b for a, b in high], a_exp, b_exp)]
    if any(a != (0, 0) for a, b in low):
        updates.append(update(MULTIPLY_ADD, [a for a, b in low], [b for a, b in low], a_exp, b_exp))
    return updates


def boundary_program(frame, shift, values):
    """Coarse parts at frame + shift, then fine parts at frame, which moves the coarse parts up by shift."""
    bound = 1 << (37 - shift)
    coarse = [min(max(value >> shift, -bound), bound - 1) for value in values]
    fine = [value - (part << shift) for value, part in zip(values, coarse)]

    # one scale per lane
    pending = sorted(range(len(values)), key=lambda index: (max(scales(fine[index])), min(scales(fine[index]))))
    lanes = []
    while pending:
        first = pending.pop(0)
        partner = next(index for index in pending if min(scales(fine[index])) <= max(scales(fine[first])))
        pending.remove(partner)
        lanes.append((first, partner))

    program = coarse_updates([tuple(coarse[index] for index in lane) for lane in lanes], frame + shift)
    if shift > 0:
        a = []
        b = []
        for lane in lanes:
            scale = min(scales(fine[lane[0]]) & scales(fine[lane[1]]))
            a.append(tuple(fine[index] >> scale for index in lane))
            b.append((1 << scale, 0))
        program.append(update(CONJUGATE_MULTIPLY_ADD, a, b, *exponents(frame)))
    return program + [drain()], [values[index] for lane in lanes for index in lane]


def climb_program(values):
    """Lane 0 takes E to 31, so that the next update lands at frame 31 and t = -1."""
    program = [update(CONJUGATE_MULTIPLY_ADD, [FULL], [FULL], 15, 15)] * CLIMB_UPDATES
    lanes = [(0, values[0])] + [tuple(values[2 * lane - 1:2 * lane + 1]) for lane in range(1, LANES)]
    program += coarse_updates(lanes, 30, right=1) + [drain()]
    return program, [1 << 36] + values[:2 * LANES - 1]


def sweep_program(shift, high):
    if high and shift < 0:
        return climb_program(high_values(shift))
    if high:
        return boundary_program(30 - shift, shift, high_values(shift))
    if shift > 0:
        exponent = 8 - shift % 3
    else:
        exponent = max(8 + shift - -shift % 3, -7)
    return boundary_program(exponent + 22 - shift, max(shift, 0), low_values(shift))


def sweep_programs():
    """Drains at every t, with E at most 8 and above 8, next to the saturation boundaries."""
    programs = []
    table = {}
    for high, shifts in ((False, range(-15, 24)), (True, range(-1, 23))):
        for shift in shifts:
            program, stored = sweep_program(shift, high)
            model = CbfpArray()
            for code, a_exp, b_exp, a_data, b_data in program[:-1]:
                model.apply(code, 0, a_exp, b_exp, a_data, b_data)
            exponent = model.E[0]
            reached = min(exponent + 7, 15) + 15 - model.F[0]
            if (reached, exponent > 8) != (shift, high):
                raise AssertionError("sweep drain at t %d and E %d, planned t %d" % (reached, exponent, shift))
            if [part for lane in model.mantissas[0] for part in lane] != stored:
                raise AssertionError("sweep drain at t %d holds other components than planned" % shift)
            saturated = model.apply(DRAIN, 0, 0, 0, 0, 0)[2]
            drains, total = table.get((shift, high), (0, 0))
            table[shift, high] = drains + 1, total + saturated
            programs.append(program)
    return programs, table


def round_robin(case, programs):
    """Issues the programs side by side, accumulator k in every sixth slot."""
    # A finished program is padded with no-ops to keep the others at distance 6.
    length = max(len(program) for program in programs)
    for index in range(length):
        for acc, program in enumerate(programs):
            if index < len(program):
                case.issue(program[index][0], acc, *program[index][1:])
            else:
                case.issue(NO_OPERATION, acc)


def extremes(case):
    for acc in range(REUSE_DISTANCE):
        case.issue(DRAIN, acc)

    directed = rotation_programs() + product_programs() + exponent_move_programs()
    directed += full_scale_programs() + tiny_programs()
    directed += [tie_program(shift) for shift in (1, 2, 7, 14, 15, 16, 17)]
    directed += [largest_shift_tie_program()]

    # Accumulators 0 to 3 carry the 40-bit saturation runs, which need at
    # least 512 updates each. The directed programs and shorter clamp runs
    # share accumulators 4 and 5 in the same time.
    programs = [[] for _ in range(REUSE_DISTANCE)]
    for program in sorted(directed, key=len, reverse=True):
        lightest = min((4, 5), key=lambda acc: len(programs[acc]))
        programs[lightest] += program
    for acc, program in enumerate(saturation_programs(530)):
        programs[acc] += program
    clamps = clamp_programs()
    while clamps:
        lightest = min((4, 5), key=lambda acc: len(programs[acc]))
        if len(programs[lightest]) + len(clamps[0]) > len(programs[0]):
            break
        programs[lightest] += clamps.pop(0)

    # drain sweep, in the gaps first
    sweep, case.sweep = sweep_programs()
    for program in sorted(sweep, key=len, reverse=True):
        lightest = min(range(REUSE_DISTANCE), key=lambda acc: len(programs[acc]))
        programs[lightest] += program
    round_robin(case, programs)

    for acc in range(REUSE_DISTANCE):
        case.issue(DRAIN, acc)


# operand hold and the rotation path

HOLD_COMPONENTS = (-0x8000, 0x7FFF, -1, 0, 1)
HOLD_PAIRS = [(real, imag) for real in HOLD_COMPONENTS for imag in HOLD_COMPONENTS]
SMALL_PAIRS = [(real, imag) for real in (-1, 0, 1) for imag in (-1, 0, 1)]
LARGE_PAIRS = [(real, imag) for real in (-0x8000, 0x7FFF, 0) for imag in (-0x8000, 0x7FFF, 0)]
HOLD_STALL_OPERATIONS = 9
HOLD_RESET_OPERATIONS = 11
HOLD_ACCUMULATORS = 12


def lanes_of(pairs):
    return pack_vector((list(pairs) * LANES)[:LANES])


class Schedule:
    """Blocks of operations on named slots, each slot on the least recently used free accumulator.

    A block's operations issue back to back and keep the reuse distance
    themselves. Every slot still holding a sum is drained at the end of its
    block, with no-operations ahead of a drain where the distance needs them.
    """

    def __init__(self, case, rng):
        self.case = case
        self.rng = rng
        self.order = list(range(case.model.accumulators))
        self.recent = []

    def noise(self):
        return self.rng.getrandbits(32 * LANES)

    def issue(self, code, acc, a_exp=None, b_exp=None, a_data=None, b_data=None):
        if acc is not None and acc in self.recent:
            raise AssertionError("accumulator %d reused within %d issues" % (acc, REUSE_DISTANCE - 1))
        if acc is not None:
            self.order.remove(acc)
            self.order.append(acc)
        if a_exp is None:
            a_exp, b_exp, a_data, b_data = self.rng.randrange(16), self.rng.randrange(16), self.noise(), self.noise()
        field = self.rng.randrange(self.case.model.accumulators) if acc is None else acc
        self.case.issue(code, field, a_exp, b_exp, a_data, b_data)
        self.recent = (self.recent + [acc])[-(REUSE_DISTANCE - 1):]

    def block(self, operations):
        """operations are (code, slot, a_exp, b_exp, a_data, b_data), (DRAIN, slot) or (NO_OPERATION,)."""
        slots = {}
        holding = []
        for operation in operations:
            code = operation[0]
            if code == NO_OPERATION:
                self.issue(NO_OPERATION, None)
                continue
            slot = operation[1]
            if slot not in slots:
                free = [acc for acc in self.order if acc not in self.recent and acc not in slots.values()]
                if not free:
                    raise AssertionError("no free accumulator for slot %s" % slot)
                slots[slot] = free[0]
            if code == DRAIN:
                self.issue(DRAIN, slots.pop(slot))
                if slot in holding:
                    holding.remove(slot)
                continue
            a_exp, b_exp, a_data, b_data = operation[2:]
            if code in ROTATIONS:
                b_data = self.noise()
            self.issue(code, slots[slot], a_exp, b_exp, a_data, b_data)
            if slot not in holding:
                holding.append(slot)
        for slot in holding:
            while slots[slot] in self.recent:
                self.issue(NO_OPERATION, None)
            self.issue(DRAIN, slots[slot])


def hold_rotation_blocks(rng):
    """Every rotation of every pair of full-scale, unit and zero components, behind a multiply-add."""
    blocks = []
    tables = [HOLD_PAIRS[:16], HOLD_PAIRS[16:] + HOLD_PAIRS[:7], SMALL_PAIRS, LARGE_PAIRS]
    for a_exp in (0, 11):
        for code in ROTATIONS:
            block = [(MULTIPLY_ADD, "product", rng.randrange(16), rng.randrange(16), rng.getrandbits(32 * LANES),
                      rng.getrandbits(32 * LANES))]
            block += [(code, index, a_exp, 0, lanes_of(table), 0) for index, table in enumerate(tables)]
            blocks.append(block)
    return blocks


def hold_sequence_blocks(rng):
    """Multiply-adds around rotate-adds with one operand kept and the other changed."""
    blocks = []
    turn = 0
    for first in (MULTIPLY_ADD, CONJUGATE_MULTIPLY_ADD):
        for second in (MULTIPLY_ADD, CONJUGATE_MULTIPLY_ADD):
            a1, a2, a3, b1, b3 = (random_vector(rng) for _ in range(5))
            rotations = [ROTATIONS[(turn + step) % 4] for step in range(4)]
            turn += 1
            e = [rng.randrange(9) for _ in range(8)]
            blocks += [
                # same B, A changed
                [(first, 0, e[0], e[1], a1, b1), (rotations[0], 1, e[2], 0, a2, 0), (second, 2, e[3], e[1], a3, b1)],
                # same A, B changed
                [(first, 0, e[0], e[1], a1, b1), (rotations[1], 1, e[2], 0, a2, 0), (second, 2, e[0], e[4], a1, b3)],
                # two rotate-adds between
                [(first, 0, e[0], e[1], a1, b1), (rotations[2], 1, e[2], 0, a2, 0), (rotations[3], 2, e[5], 0, a3, 0),
                 (second, 3, e[6], e[1], a2, b1)],
                # the rotate-add's A taken by the next multiply-add
                [(first, 0, e[0], e[1], a1, b1), (rotations[0], 1, e[2], 0, a2, 0), (second, 2, e[2], e[7], a2, b3)],
                # rotate-adds around a multiply-add
                [(rotations[1], 0, e[5], 0, a3, 0), (first, 1, e[0], e[1], a1, b1), (rotations[2], 2, e[6], 0, a2, 0),
                 (second, 3, e[0], e[4], a1, b3)],
            ]
    return blocks


def hold_run_blocks(rng):
    """Long runs of rotate-adds between multiply-adds, six accumulators deep."""
    blocks = []
    for first, second in ((MULTIPLY_ADD, CONJUGATE_MULTIPLY_ADD), (CONJUGATE_MULTIPLY_ADD, MULTIPLY_ADD)):
        a1, a2, b1, b2 = (random_vector(rng) for _ in range(4))
        block = [(first, "m0", rng.randrange(9), rng.randrange(9), a1, b1)]
        rotated = 0
        for run, closing in ((24, (first, "m1", rng.randrange(9), rng.randrange(9), a2, b1)),
                             (11, (second, "m2", rng.randrange(9), rng.randrange(9), a1, b2))):
            for _ in range(run):
                block.append((rng.choice(ROTATIONS), rotated % 6, rng.randrange(16), 0, random_vector(rng), 0))
                rotated += 1
            block.append(closing)
        blocks.append(block)
    return blocks


def hold_drain_blocks(rng):
    """Drains between multiply-adds and rotate-adds, of sums and of empty accumulators."""
    a1, a2, a3, a4, b1, b2 = (random_vector(rng) for _ in range(6))
    fillers = [(MULTIPLY_ADD if index % 2 else ROTATE_PLUS_J, "f%d" % index, 3, 4, random_vector(rng), b2)
               for index in range(5)]
    return [
        [(ROTATE_MINUS_ONE, "q", 5, 0, a4, 0)] + fillers + [
            (MULTIPLY_ADD, 0, 2, 3, a1, b1), (DRAIN, "q"), (ROTATE_PLUS_ONE, 1, 6, 0, a2, 0),
            (MULTIPLY_ADD, 2, 4, 3, a3, b1), (DRAIN, "f0"), (DRAIN, "f1"), (ROTATE_MINUS_J, 3, 0, 0, a1, 0),
            (CONJUGATE_MULTIPLY_ADD, 4, 4, 5, a3, b2), (DRAIN, "f2"), (MULTIPLY_ADD, 5, 1, 1, a2, b2)],
        [(MULTIPLY_ADD, 0, 7, 1, a2, b2), (DRAIN, "empty0"), (ROTATE_PLUS_J, 1, 9, 0, a3, 0),
         (MULTIPLY_ADD, 2, 7, 1, a1, b2), (DRAIN, "empty1"), (DRAIN, "empty2"), (ROTATE_MINUS_ONE, 3, 2, 0, a4, 0),
         (CONJUGATE_MULTIPLY_ADD, 4, 2, 2, a1, b1)],
        [(ROTATE_PLUS_ONE, 0, 15, 0, lanes_of(LARGE_PAIRS), 0), (DRAIN, "empty0"),
         (MULTIPLY_ADD, 1, 0, 0, lanes_of(LARGE_PAIRS), lanes_of(HOLD_PAIRS)), (DRAIN, "empty1"),
         (ROTATE_MINUS_J, 2, 0, 0, lanes_of(SMALL_PAIRS), 0)],
    ]


def hold_bubble_blocks(rng):
    """No-operations between multiply-adds and rotate-adds."""
    a1, a2, a3, b1, b2 = (random_vector(rng) for _ in range(5))
    nop = (NO_OPERATION,)
    return [
        [(MULTIPLY_ADD, 0, 3, 3, a1, b1), nop, (ROTATE_PLUS_J, 1, 6, 0, a2, 0), nop, nop,
         (MULTIPLY_ADD, 2, 3, 3, a3, b1), nop, (ROTATE_MINUS_ONE, 3, 0, 0, a1, 0),
         (ROTATE_MINUS_J, 4, 12, 0, a3, 0), nop, (CONJUGATE_MULTIPLY_ADD, 5, 3, 2, a3, b2)],
        [(ROTATE_PLUS_ONE, 0, 4, 0, a3, 0), nop, (CONJUGATE_MULTIPLY_ADD, 1, 5, 5, a2, b2), nop, nop, nop,
         (ROTATE_PLUS_J, 2, 1, 0, a1, 0), (MULTIPLY_ADD, 3, 5, 5, a1, b2)],
    ]


def hold_rotate(case, rng):
    schedule = Schedule(case, rng)
    blocks = hold_rotation_blocks(rng) + hold_sequence_blocks(rng) + hold_run_blocks(rng)
    blocks += hold_drain_blocks(rng) + hold_bubble_blocks(rng)
    for block in blocks:
        schedule.block(block)


HOLD_PATTERNS = (
    (MULTIPLY_ADD, "rotate", MULTIPLY_ADD),
    ("rotate", MULTIPLY_ADD, "rotate"),
    ("rotate", "rotate", CONJUGATE_MULTIPLY_ADD),
    (CONJUGATE_MULTIPLY_ADD, "rotate", "rotate"),
    (MULTIPLY_ADD, CONJUGATE_MULTIPLY_ADD, "rotate"),
)


def hold_segments(case, schedule, block, operations):
    """Issues one segment, which the bench finds by its fixed length."""
    first = len(case.operations)
    schedule.block(block)
    if len(case.operations) - first != operations:
        raise AssertionError("%s segment of %d operations, not %d" % (case.name, len(case.operations) - first, operations))


def hold_stall(case, rng):
    """Segments of three updates, three no-operations and three drains, with the patterns in turn."""
    schedule = Schedule(case, rng)
    for segment in range(6 * len(HOLD_PATTERNS)):
        pattern = HOLD_PATTERNS[segment % len(HOLD_PATTERNS)]
        a = [random_vector(rng) for _ in pattern]
        b = [random_vector(rng) for _ in pattern]

        # the third update keeps the first one's A or B, in turn
        if segment // len(HOLD_PATTERNS) % 2:
            b[2] = b[0]
        else:
            a[2] = a[0]
        block = []
        for slot, code in enumerate(pattern):
            if code == "rotate":
                code = ROTATIONS[(segment + slot) % 4]
            block.append((code, slot, rng.randrange(9), rng.randrange(9), a[slot], b[slot]))
        hold_segments(case, schedule, block, HOLD_STALL_OPERATIONS)


def hold_reset(case, rng):
    """Segments that open with a multiply-add, as the first operation after a compute reset."""
    schedule = Schedule(case, rng)
    codes = (MULTIPLY_ADD, "rotate", MULTIPLY_ADD, ROTATE_MINUS_ONE, CONJUGATE_MULTIPLY_ADD)
    for segment in range(8):
        a = [random_vector(rng) for _ in codes]
        b = [random_vector(rng) for _ in codes]

        # the second multiply-add takes the rotate-add's A, the conjugate one the first one's B
        a[2], b[4] = a[1], b[0]
        block = [(ROTATIONS[segment % 4] if code == "rotate" else code, slot, rng.randrange(9), rng.randrange(9),
                  a[slot], b[slot]) for slot, code in enumerate(codes)]
        hold_segments(case, schedule, block, HOLD_RESET_OPERATIONS)


# cases

def build_cases(accumulators):
    cases = [Case(name, accumulators) for name in ("workload", "random1", "random2", "extremes", "reset")]
    workload(cases[0], random.Random(1001))
    random_case(cases[1], random.Random(2001), 500, accumulators)
    random_case(cases[2], random.Random(2002), 500, accumulators)
    extremes(cases[3])
    reset_case(cases[4], random.Random(4001))

    # The hold cases issue up to 12 updates and drains back to back on distinct accumulators.
    if accumulators >= HOLD_ACCUMULATORS:
        for name, generate, seed in (("hold_rotate", hold_rotate, 5001), ("hold_stall", hold_stall, 5002),
                                     ("hold_reset", hold_reset, 5003)):
            cases.append(Case(name, accumulators))
            generate(cases[-1], random.Random(seed))
    return cases


def check(accumulators):
    with tempfile.TemporaryDirectory() as folder:
        for case in build_cases(accumulators):
            case.write(folder)
        generated = sorted(name for name in os.listdir(folder))
        present = sorted(name for name in os.listdir(CASES_FOLDER) if name.endswith(".hex"))

        differences = []
        for name in sorted(set(generated) | set(present)):
            if name not in present:
                differences.append("missing " + name)
            elif name not in generated:
                differences.append("not generated " + name)
            elif not filecmp.cmp(os.path.join(folder, name), os.path.join(CASES_FOLDER, name), shallow=False):
                differences.append("differs " + name)

    for line in differences:
        print(line)
    if differences:
        print("tests/cases is not what make_cases.py gives for %d accumulators" % accumulators)
        return 1
    print("tests/cases matches make_cases.py for %d accumulators (%d files)" % (accumulators, len(generated)))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--accumulators", type=int, default=8, help="ACCUMULATORS of the design, 6 to 16")
    parser.add_argument("--check", action="store_true", help="compare tests/cases with a fresh copy")
    arguments = parser.parse_args()
    if not 6 <= arguments.accumulators <= 16:
        parser.error("--accumulators must be 6 to 16")

    if arguments.check:
        return check(arguments.accumulators)

    os.makedirs(CASES_FOLDER, exist_ok=True)
    for case in build_cases(arguments.accumulators):
        case.write(CASES_FOLDER)
        print(case.summary())
    return 0


if __name__ == "__main__":
    sys.exit(main())
