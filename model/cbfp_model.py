"""Reference model of the Orpine-CBFP lane array, exact to the bit."""

from collections import Counter

LANES = 16
HEADROOM = 2
EXPONENT_LOW = -7
EXPONENT_HIGH = 31
ACCUMULATOR_BITS = 40
RESULT_BITS = 16

MULTIPLY_ADD = 0b000
CONJUGATE_MULTIPLY_ADD = 0b001
DRAIN = 0b010
NO_OPERATION = 0b011
ROTATE_PLUS_ONE = 0b100
ROTATE_PLUS_J = 0b101
ROTATE_MINUS_ONE = 0b110
ROTATE_MINUS_J = 0b111

UPDATE_CODES = (
    MULTIPLY_ADD,
    CONJUGATE_MULTIPLY_ADD,
    ROTATE_PLUS_ONE,
    ROTATE_PLUS_J,
    ROTATE_MINUS_ONE,
    ROTATE_MINUS_J,
)


class InvariantError(AssertionError):
    pass


def invariant(condition, message):
    # Raised explicitly, so that python -O keeps the checks.
    if not condition:
        raise InvariantError(message)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unpack_vector(data):
    lanes = []
    for lane in range(LANES):
        slot = data >> (32 * lane)
        lanes.append((to_signed(slot, 16), to_signed(slot >> 16, 16)))
    return lanes


def pack_vector(lanes):
    """Lanes are (real, imag) pairs, either signed or as 16-bit patterns."""
    if len(lanes) > LANES:
        raise ValueError("more than %d lanes" % LANES)
    data = 0
    for lane, (real, imag) in enumerate(lanes):
        for value in (real, imag):
            if not -0x8000 <= value <= 0xFFFF:
                raise ValueError("component %d is not 16 bits" % value)
        slot = (real & 0xFFFF) | (imag & 0xFFFF) << 16
        data |= slot << (32 * lane)
    return data


def lane_product(code, a, b):
    a_real, a_imag = a
    b_real, b_imag = b

    if code == MULTIPLY_ADD:
        return a_real * b_real - a_imag * b_imag, a_real * b_imag + a_imag * b_real
    if code == CONJUGATE_MULTIPLY_ADD:
        return a_real * b_real + a_imag * b_imag, a_imag * b_real - a_real * b_imag

    # rotation at product width
    if code == ROTATE_PLUS_ONE:
        real, imag = a_real, a_imag
    elif code == ROTATE_PLUS_J:
        real, imag = -a_imag, a_real
    elif code == ROTATE_MINUS_ONE:
        real, imag = -a_real, -a_imag
    else:
        real, imag = a_imag, -a_real
    return real << 15, imag << 15


def sign_count(value):
    """Bits below bit 39 that equal bit 39, from bit 38 down."""
    invariant(fits(value, ACCUMULATOR_BITS), "sign count of %d" % value)
    if value < 0:
        value = ~value
    return ACCUMULATOR_BITS - 1 - value.bit_length()


def drain_component(value, shift):
    """Returns the component before saturation, and 'up' or 'down' for a tie."""
    if shift <= 0:
        return value << -shift, None

    quotient = value >> shift
    guard = (value >> (shift - 1)) & 1
    sticky = value & ((1 << (shift - 1)) - 1) != 0
    tie = None
    if guard and not sticky:
        tie = "up" if quotient & 1 else "down"
    if guard and (sticky or quotient & 1):
        quotient += 1
    return quotient, tie


class CbfpArray:
    def __init__(self, accumulators=8):
        if not 6 <= accumulators <= 16:
            raise ValueError("accumulators must be 6 to 16, not %d" % accumulators)
        self.accumulators = accumulators
        self.empty = [True] * accumulators
        self.E = [0] * accumulators
        self.s = [0] * accumulators
        self.F = [0] * accumulators
        self.mantissas = [[(0, 0)] * LANES for _ in range(accumulators)]
        self.largest_exponent = None
        self.events = Counter()

    def apply(self, code, acc, a_exp, b_exp, a_data, b_data):
        if not 0 <= code <= 7:
            raise ValueError("code %d" % code)
        if not 0 <= acc < self.accumulators:
            raise ValueError("accumulator %d" % acc)
        for exponent in (a_exp, b_exp):
            if not 0 <= exponent <= 15:
                raise ValueError("exponent %d" % exponent)
        for data in (a_data, b_data):
            if not 0 <= data < 1 << (32 * LANES):
                raise ValueError("operand is not %d bits" % (32 * LANES))

        if code == NO_OPERATION:
            return None
        if code == DRAIN:
            return self.drain(acc)
        self.update(code, acc, a_exp, b_exp, a_data, b_data)
        return None

    def update(self, code, acc, a_exp, b_exp, a_data, b_data):
        if code in (MULTIPLY_ADD, CONJUGATE_MULTIPLY_ADD):
            product_exp = a_exp + b_exp
        else:
            product_exp = a_exp
        a_lanes = unpack_vector(a_data)
        b_lanes = unpack_vector(b_data)
        empty = self.empty[acc]

        # alignment
        if empty:
            frame = product_exp
            stored_shift = 0
        else:
            frame = max(self.E[acc], product_exp)
            stored_shift = frame - self.F[acc]
            invariant(stored_shift >= -self.s[acc], "left shift beyond s")
        product_shift = frame - product_exp
        invariant(0 <= frame <= 31, "frame %d" % frame)

        # Below the upper clamp, every lane has two redundant sign bits at E,
        # so the unsaturated sum must stay below 2^38.
        bounded = empty or self.E[acc] < EXPONENT_HIGH

        # sums and sign counts
        count = ACCUMULATOR_BITS - 1
        for lane in range(LANES):
            products = lane_product(code, a_lanes[lane], b_lanes[lane])
            stored = (0, 0) if empty else self.mantissas[acc][lane]
            values = []
            for product, old in zip(products, stored):
                invariant(fits(product, 33), "product %d" % product)
                if stored_shift >= 0:
                    aligned = old >> stored_shift
                else:
                    aligned = old << -stored_shift
                invariant(fits(aligned, ACCUMULATOR_BITS), "stored shift lost bits")
                total = aligned + (product >> product_shift)
                invariant(not bounded or fits(total, 39), "sum %d without clamp" % total)
                value = saturate(total, ACCUMULATOR_BITS)
                if value != total:
                    self.events["sum saturation"] += 1
                count = min(count, sign_count(value))
                values.append(value)
            self.mantissas[acc][lane] = tuple(values)

        # block exponent
        exponent = frame - count + HEADROOM
        if exponent < EXPONENT_LOW:
            self.events["low clamp"] += 1
        if exponent > EXPONENT_HIGH:
            self.events["high clamp"] += 1
        exponent = min(max(exponent, EXPONENT_LOW), EXPONENT_HIGH)
        shift = frame - exponent
        invariant(-1 <= shift <= 37, "s %d" % shift)

        self.empty[acc] = False
        self.F[acc] = frame
        self.E[acc] = exponent
        self.s[acc] = shift
        if self.largest_exponent is None or exponent > self.largest_exponent:
            self.largest_exponent = exponent
        self.events["update"] += 1

    def drain(self, acc):
        self.events["drain"] += 1
        if self.empty[acc]:
            self.events["empty drain"] += 1
            return 0, 0, 0

        result_exp = min(self.E[acc] + 7, 15)
        shift = result_exp + 15 - self.F[acc]
        invariant(-15 <= shift <= 23, "t %d" % shift)

        lanes = []
        saturated = 0
        for components in self.mantissas[acc]:
            values = []
            for value in components:
                rounded, tie = drain_component(value, shift)
                if tie:
                    self.events["tie " + tie] += 1
                result = saturate(rounded, RESULT_BITS)
                if result != rounded:
                    saturated += 1
                values.append(result)
            lanes.append(tuple(values))

        self.events["result saturation"] += saturated
        self.empty[acc] = True
        return result_exp, pack_vector(lanes), saturated
