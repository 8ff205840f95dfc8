# =============================================================================
# vcvt_model.py
# Bit-exact reference model of the conversion unit
# =============================================================================

from dataclasses import dataclass
from fractions import Fraction
from functools import lru_cache

# -----------------------------------------------------------------------------
# Formats
# -----------------------------------------------------------------------------

FP64, FP32, FP16, BF16, E4M3, E5M2, INT8, INT16, INT32 = range(9)

FORMATS = {
    FP64:  ("FP64",  64),
    FP32:  ("FP32",  32),
    FP16:  ("FP16",  16),
    BF16:  ("BF16",  16),
    E4M3:  ("E4M3",   8),
    E5M2:  ("E5M2",   8),
    INT8:  ("INT8",   8),
    INT16: ("INT16", 16),
    INT32: ("INT32", 32),
}

# code -> (exponent bits, fraction bits, bias)
FLOAT_FIELDS = {
    FP64: (11, 52, 1023),
    FP32: (8,  23, 127),
    FP16: (5,  10, 15),
    BF16: (8,  7,  127),
    E4M3: (4,  3,  7),
    E5M2: (5,  2,  15),
}

CANONICAL_NAN = {
    FP64: 0x7FF8000000000000,
    FP32: 0x7FC00000,
    FP16: 0x7E00,
    BF16: 0x7FC0,
    E4M3: 0x7F,
    E5M2: 0x7E,
}

RESERVED_WIDTH = 64


def is_reserved_format(code):
    return code not in FORMATS


def is_float(code):
    return code in FLOAT_FIELDS


def is_integer(code):
    return code in (INT8, INT16, INT32)


def format_width(code):
    return RESERVED_WIDTH if is_reserved_format(code) else FORMATS[code][1]


def mask(width):
    return (1 << width) - 1


# -----------------------------------------------------------------------------
# Float format parameters
# -----------------------------------------------------------------------------

def precision(code):
    return FLOAT_FIELDS[code][1] + 1


def min_normal_exponent(code):
    return 1 - FLOAT_FIELDS[code][2]


@lru_cache(maxsize=None)
def max_finite(code):
    exp_bits, frac_bits, bias = FLOAT_FIELDS[code]
    if code == E4M3:
        # S.1111.111 is the NaN, so the largest mantissa is 1.110
        return Fraction((1 << frac_bits) + 6) * pow2(mask(exp_bits) - bias - frac_bits)
    top_field = mask(exp_bits) - 1
    return Fraction(mask(frac_bits + 1)) * pow2(top_field - bias - frac_bits)


def infinity_bits(code, sign):
    exp_bits, frac_bits, _ = FLOAT_FIELDS[code]
    return (sign << (exp_bits + frac_bits)) | (mask(exp_bits) << frac_bits)


@lru_cache(maxsize=None)
def max_finite_bits(code, sign):
    return encode_float(code, sign, max_finite(code))


# -----------------------------------------------------------------------------
# Exact value helpers
# -----------------------------------------------------------------------------

def pow2(exponent):
    if exponent >= 0:
        return Fraction(1 << exponent)
    return Fraction(1, 1 << -exponent)


def floor_log2(value):
    numerator, denominator = value.numerator, value.denominator
    e = numerator.bit_length() - denominator.bit_length()
    if e >= 0:
        below = numerator < (denominator << e)
    else:
        below = (numerator << -e) < denominator
    return e - 1 if below else e


def floor_fraction(value):
    return value.numerator // value.denominator


# -----------------------------------------------------------------------------
# Decode an element to (kind, sign, magnitude)
# -----------------------------------------------------------------------------

def decode_element(code, bits):
    width = format_width(code)
    bits &= mask(width)

    if is_integer(code):
        value = bits - (1 << width) if bits >> (width - 1) else bits
        if value == 0:
            return ("zero", 0, Fraction(0))
        return ("finite", int(value < 0), Fraction(abs(value)))

    exp_bits, frac_bits, bias = FLOAT_FIELDS[code]
    sign = bits >> (width - 1)
    exponent = (bits >> frac_bits) & mask(exp_bits)
    fraction = bits & mask(frac_bits)

    # specials
    if code == E4M3:
        if exponent == mask(exp_bits) and fraction == mask(frac_bits):
            return ("nan", sign, None)
    elif exponent == mask(exp_bits):
        return ("inf", sign, None) if fraction == 0 else ("nan", sign, None)

    if exponent == 0:
        if fraction == 0:
            return ("zero", sign, Fraction(0))
        return ("finite", sign, fraction * pow2(1 - bias - frac_bits))
    return ("finite", sign, ((1 << frac_bits) | fraction) * pow2(exponent - bias - frac_bits))


def element_value(code, bits):
    """Signed exact value, or "nan", "inf", "-inf"."""
    kind, sign, magnitude = decode_element(code, bits)
    if kind == "nan":
        return "nan"
    if kind == "inf":
        return "-inf" if sign else "inf"
    return -magnitude if sign else magnitude


# -----------------------------------------------------------------------------
# Encode an exact, representable magnitude
# -----------------------------------------------------------------------------

def encode_float(code, sign, magnitude):
    exp_bits, frac_bits, bias = FLOAT_FIELDS[code]
    width = exp_bits + frac_bits + 1
    if magnitude > max_finite(code):
        raise ValueError("magnitude out of range")

    emin = min_normal_exponent(code)
    if magnitude >= pow2(emin):
        exponent = floor_log2(magnitude)
        field = exponent + bias
        fraction = magnitude / pow2(exponent - frac_bits) - (1 << frac_bits)
    else:
        field = 0
        fraction = magnitude / pow2(emin - frac_bits)

    if fraction.denominator != 1:
        raise ValueError("magnitude not on the format grid")
    return (sign << (width - 1)) | (field << frac_bits) | int(fraction)


def encode_exact(code, value):
    """Bits of an exact value in a defined format, or None when not representable."""
    sign = int(value < 0)
    magnitude = abs(Fraction(value))
    if is_integer(code):
        width = format_width(code)
        if magnitude.denominator != 1:
            return None
        signed = -int(magnitude) if sign else int(magnitude)
        if not -(1 << (width - 1)) <= signed < (1 << (width - 1)):
            return None
        return signed & mask(width)
    if magnitude > max_finite(code):
        return None
    try:
        return encode_float(code, sign, magnitude)
    except ValueError:
        return None


# -----------------------------------------------------------------------------
# Rounding to a grid
# -----------------------------------------------------------------------------

def round_to_grid(magnitude, ulp, stochastic, rand16):
    quotient = magnitude / ulp
    truncated = floor_fraction(quotient)
    remainder = quotient - truncated

    if stochastic:
        # only the 16 bits below the LSB take part, and lower bits are dropped
        below = floor_fraction(remainder * 65536)
        up = below + (rand16 & 0xFFFF) >= 65536
    elif remainder > Fraction(1, 2):
        up = True
    elif remainder == Fraction(1, 2):
        up = truncated & 1 == 1
    else:
        up = False
    return (truncated + up) * ulp


# -----------------------------------------------------------------------------
# Element conversion
# -----------------------------------------------------------------------------

def integer_limits(code):
    width = format_width(code)
    return -(1 << (width - 1)), (1 << (width - 1)) - 1


def convert_element(src_fmt, dst_fmt, src_bits, scale, stochastic, saturate, rand16=0):
    if is_reserved_format(src_fmt) or is_reserved_format(dst_fmt):
        raise ValueError("reserved format code")
    if not -128 <= scale <= 127:
        raise ValueError("scale out of range")
    kind, sign, magnitude = decode_element(src_fmt, src_bits)
    if kind == "finite":
        magnitude *= pow2(scale)
    return convert_value(dst_fmt, kind, sign, magnitude, stochastic, saturate, rand16)


def round_value(dst_fmt, value, saturate=True):
    """Nearest-even bits of an exact value in a defined format."""
    value = Fraction(value)
    kind = "zero" if value == 0 else "finite"
    return convert_value(dst_fmt, kind, int(value < 0), abs(value), False, saturate, 0)


def convert_value(dst_fmt, kind, sign, magnitude, stochastic, saturate, rand16):
    """Destination bits for a decoded, already scaled source (kind as decode_element)."""
    width = format_width(dst_fmt)

    # integer destination
    if is_integer(dst_fmt):
        low, high = integer_limits(dst_fmt)
        most_negative = 1 << (width - 1)
        if kind == "nan":
            return 0 if saturate else most_negative
        if kind == "inf":
            if not saturate:
                return most_negative
            return (low if sign else high) & mask(width)
        if kind == "zero":
            return 0
        rounded = round_to_grid(magnitude, Fraction(1), stochastic, rand16)
        value = -int(rounded) if sign else int(rounded)
        if value < low or value > high:
            if not saturate:
                return most_negative
            value = low if value < low else high
        return value & mask(width)

    # float destination
    overflow_bits = (max_finite_bits(dst_fmt, sign) if saturate
                     else CANONICAL_NAN[E4M3] if dst_fmt == E4M3
                     else infinity_bits(dst_fmt, sign))
    if kind == "nan":
        return CANONICAL_NAN[dst_fmt]
    if kind == "inf":
        return overflow_bits
    if kind == "zero":
        return encode_float(dst_fmt, sign, Fraction(0))

    rounded = round_to_grid(magnitude, value_ulp(dst_fmt, magnitude), stochastic, rand16)
    if rounded > max_finite(dst_fmt):
        return overflow_bits
    return encode_float(dst_fmt, sign, rounded)


def value_ulp(dst_fmt, magnitude):
    """Spacing of the destination grid at a nonzero magnitude."""
    if is_integer(dst_fmt):
        return Fraction(1)
    exponent = max(floor_log2(magnitude), min_normal_exponent(dst_fmt))
    return pow2(exponent - precision(dst_fmt) + 1)


# -----------------------------------------------------------------------------
# LFSR
# -----------------------------------------------------------------------------

LFSR_RESET = 0x9E3779B97F4A7C15
MASK64 = mask(64)


def lfsr_step(state):
    feedback = ((state >> 63) ^ (state >> 62) ^ (state >> 60) ^ (state >> 59)) & 1
    return ((state << 1) & MASK64) | feedback


def lfsr_advance(state, steps=64):
    for _ in range(steps):
        state = lfsr_step(state)
    return state


def lfsr_seed_value(seed):
    seed &= MASK64
    return LFSR_RESET if seed == 0 else seed


def random_bits(state, i, n):
    start = 64 * i // n
    rand16 = 0
    for k in range(16):
        rand16 |= ((state >> ((start + k) % 64)) & 1) << k
    return rand16


# -----------------------------------------------------------------------------
# Op decode
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Op:
    word: int
    src_fmt: int
    dst_fmt: int
    rounding: int
    saturation: int
    scale: int
    tag: int
    reserved: bool
    stochastic: bool
    saturate: bool
    src_width: int
    dst_width: int
    wide: int
    ratio: int
    direction: str
    lane_elements: int
    src_vectors: int
    dst_vectors: int

    def slot_elements(self, slots):
        check_slots(slots)
        return min(self.lane_elements, slots)

    def sub_beats(self, slots):
        return self.lane_elements // self.slot_elements(slots)

    def beats(self, slots):
        return self.ratio * self.sub_beats(slots)


def check_slots(slots):
    # SLOTS 3 leaves a remainder of elements per beat, which the beat rule does not define
    if slots not in (2, 4):
        raise ValueError("SLOTS must be 2 or 4")


def encode_op(src_fmt, dst_fmt, rounding=0, saturation=0, scale=0, tag=0):
    return ((src_fmt & 0xF)
            | (dst_fmt & 0xF) << 4
            | (rounding & 3) << 8
            | (saturation & 3) << 10
            | (scale & 0xFF) << 12
            | (tag & 0xFFF) << 20)


def decode_op(word, defaults=(0, 0)):
    default_rounding, default_saturation = defaults
    if default_rounding not in (0, 1) or default_saturation not in (0, 1):
        raise ValueError("defaults take only the codes 0 and 1")

    src_fmt = word & 0xF
    dst_fmt = (word >> 4) & 0xF
    rounding = (word >> 8) & 3
    saturation = (word >> 10) & 3
    scale = (word >> 12) & 0xFF
    scale = scale - 256 if scale & 0x80 else scale
    tag = (word >> 20) & 0xFFF

    reserved = (is_reserved_format(src_fmt) or is_reserved_format(dst_fmt)
                or rounding == 3 or saturation == 3)
    stochastic = (default_rounding if rounding == 2 else rounding) == 1
    saturate = (default_saturation if saturation == 2 else saturation) == 1

    # group shape
    src_width = format_width(src_fmt)
    dst_width = format_width(dst_fmt)
    wide = max(src_width, dst_width)
    ratio = wide // min(src_width, dst_width)
    if src_width > dst_width:
        direction, src_vectors, dst_vectors = "narrowing", ratio, 1
    elif src_width < dst_width:
        direction, src_vectors, dst_vectors = "widening", 1, ratio
    else:
        direction, src_vectors, dst_vectors = "equal", 1, 1

    return Op(word, src_fmt, dst_fmt, rounding, saturation, scale, tag, reserved,
              stochastic, saturate, src_width, dst_width, wide, ratio, direction,
              64 // wide, src_vectors, dst_vectors)


# -----------------------------------------------------------------------------
# Whole-unit model
# -----------------------------------------------------------------------------

LANES = 8
VECTOR_BITS = 512


class VcvtModel:
    """Takes loads, ops, seed and default updates in program order."""

    def __init__(self, slots=4):
        check_slots(slots)
        self.slots = slots
        self.defaults = (0, 0)
        self.reset()

    def reset(self):
        # a core reset keeps the APB-side defaults, which are sent again
        self.lfsr = [LFSR_RESET] * LANES
        self.error = False
        self.sources = []
        self.beat_count = 0

    def set_defaults(self, rounding, saturation):
        if rounding not in (0, 1) or saturation not in (0, 1):
            raise ValueError("defaults take only the codes 0 and 1")
        self.defaults = (rounding, saturation)

    def apply_seeds(self, seeds):
        if len(seeds) != LANES:
            raise ValueError("one seed per lane")
        self.lfsr = [lfsr_seed_value(seed) for seed in seeds]

    def clear_error(self):
        self.error = False

    def load(self, vector):
        self.sources.append(vector & mask(VECTOR_BITS))

    def issue(self, word):
        """Run one op and return its destination vectors as (tag, index, data)."""
        op = decode_op(word, self.defaults)
        if len(self.sources) < op.src_vectors:
            raise ValueError("op needs more source vectors than are loaded")
        sources = self.sources[:op.src_vectors]
        del self.sources[:op.src_vectors]
        if op.reserved:
            self.error = True

        destinations = [0] * op.dst_vectors
        m = op.slot_elements(self.slots)
        for v in range(op.ratio):
            for b in range(op.sub_beats(self.slots)):
                self.beat_count += 1
                for j in range(LANES):
                    if b == 0:
                        self.lfsr[j] = lfsr_advance(self.lfsr[j])
                    lane_in = self._lane_input(op, sources, v, j)
                    tile_out = self._tile_beat(op, lane_in, b, m, self.lfsr[j])
                    self._pack(op, destinations, tile_out, v, b, j, m)

        return [(op.tag, index, data) for index, data in enumerate(destinations)]

    # lane input of wider-side vector v
    @staticmethod
    def _lane_input(op, sources, v, j):
        if op.direction == "narrowing":
            return (sources[v] >> (64 * j)) & MASK64
        if op.direction == "widening":
            part = 64 // op.ratio
            return (sources[0] >> (v * VECTOR_BITS // op.ratio + j * part)) & mask(part)
        return (sources[0] >> (64 * j)) & MASK64

    # elements b*m .. b*m+m-1 of one lane
    @staticmethod
    def _tile_beat(op, lane_in, b, m, state):
        if op.reserved:
            return 0
        tile_out = 0
        n = op.lane_elements
        for e in range(m):
            i = b * m + e
            src_bits = (lane_in >> (i * op.src_width)) & mask(op.src_width)
            rand16 = random_bits(state, i, n)
            result = convert_element(op.src_fmt, op.dst_fmt, src_bits, op.scale,
                                     op.stochastic, op.saturate, rand16)
            tile_out |= result << (i * op.dst_width)
        return tile_out

    # pack crossbar
    @staticmethod
    def _pack(op, destinations, tile_out, v, b, j, m):
        chunk_bits = m * op.dst_width
        chunk = (tile_out >> (b * chunk_bits)) & mask(chunk_bits)
        if op.direction == "narrowing":
            offset = v * VECTOR_BITS // op.ratio + 64 * j // op.ratio + b * chunk_bits
            destinations[0] |= chunk << offset
        else:
            destinations[v] |= chunk << (64 * j + b * chunk_bits)


def run_program(events, slots=4):
    """Events: ("load", vector), ("op", word), ("seeds", [8 seeds]),
    ("defaults", rounding, saturation), ("clear_error",), ("reset",).
    Returns the destination vectors in write order and the final model."""
    model = VcvtModel(slots)
    outputs = []
    for event in events:
        kind = event[0]
        if kind == "load":
            model.load(event[1])
        elif kind == "op":
            outputs.extend(model.issue(event[1]))
        elif kind == "seeds":
            model.apply_seeds(event[1])
        elif kind == "defaults":
            model.set_defaults(event[1], event[2])
        elif kind == "clear_error":
            model.clear_error()
        elif kind == "reset":
            model.reset()
        else:
            raise ValueError(f"unknown event {kind}")
    return outputs, model
