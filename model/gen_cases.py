#!/usr/bin/env python3
# =============================================================================
# gen_cases.py
# Writes the testbench case files from fixed seeds
# =============================================================================
#
# Case file format (tests/cases/NAME.txt). Each file is one program in program
# order from the state after a core reset, with the APB DEFAULTS register at 0.
# One record per line, fields in hex without prefix, most significant digit
# first. Lines starting with # are comments.
#
#   ld DATA                  source vector, 128 digits, in arrival order
#   op WORD                  op word, 8 digits, in issue order
#   exp TAG INDEX DATA       expected write: wp_tag, wp_index, wp_data, in port order
#   seed S0 .. S7            SEED_LO/HI of lanes 0..7, COMMAND apply, wait for busy low
#   defaults ROUND SAT       DEFAULTS write, wait for busy low
#   reseed S0 .. S7          seed update fired while the ops run (reseed.txt)
#   variant K                the exp records that follow hold when the reseed lands
#                            between op K-1 and op K (reseed.txt)
#   error E                  last record: STATUS.error after every write
#
# ld, op and exp records are three independent streams. Tags are unique per op.
# Nothing depends on SLOTS, and every file is checked against SLOTS 2 and SLOTS 4.

import argparse
import pathlib
import random
import sys
from fractions import Fraction

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from vcvt_model import (  # noqa: E402
    FP64, FP32, FP16, BF16, E4M3, E5M2, INT8, INT16, INT32,
    FORMATS, FLOAT_FIELDS, CANONICAL_NAN, VcvtModel,
    decode_op, encode_exact, encode_op, format_width, infinity_bits, integer_limits,
    is_float, is_integer, lfsr_advance, mask, max_finite, min_normal_exponent, pow2, precision,
    round_value, value_ulp, floor_log2,
)

GENERATOR = "model/gen_cases.py"
DEFINED = list(FORMATS)
CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


# -----------------------------------------------------------------------------
# Random helpers
# -----------------------------------------------------------------------------

def below(rng, n):
    bits = max(n - 1, 1).bit_length()
    while True:
        value = rng.getrandbits(bits)
        if value < n:
            return value


def pick(rng, items):
    return items[below(rng, len(items))]


def shuffled(rng, items):
    items = list(items)
    for k in range(len(items) - 1, 0, -1):
        other = below(rng, k + 1)
        items[k], items[other] = items[other], items[k]
    return items


def random_seeds(rng):
    return [rng.getrandbits(64) | 1 for _ in range(8)]


# -----------------------------------------------------------------------------
# Element values
# -----------------------------------------------------------------------------

def special_elements(code):
    """Zeros, infinities, NaNs and range limits of a source format."""
    width = format_width(code)
    sign = 1 << (width - 1)
    if is_integer(code):
        return [0, 1, mask(width), sign, sign - 1, sign + 1, 2, mask(width) - 1]
    _, frac_bits, _ = FLOAT_FIELDS[code]
    largest = encode_exact(code, max_finite(code))
    smallest_normal = 1 << frac_bits
    elements = [0, sign, largest, sign | largest, smallest_normal, sign | smallest_normal,
                1, sign | 1, mask(frac_bits), CANONICAL_NAN[code], sign | mask(width)]
    if code != E4M3:
        elements += [infinity_bits(code, 0), infinity_bits(code, 1), infinity_bits(code, 0) | 1]
    return elements


def fraction_offset(rng):
    """Place of a value between two grid points: exact, tie, near tie or random."""
    kind = below(rng, 6)
    if kind == 0:
        return Fraction(0)
    if kind == 1:
        return Fraction(1, 2)
    if kind == 2:
        return Fraction(1, 2) + pick(rng, [1, -1]) * Fraction(1, 1 << 20)
    if kind == 3:
        return Fraction(rng.getrandbits(16), 1 << 16)
    return Fraction(rng.getrandbits(30), 1 << 30)


def near_grid_value(rng, dst):
    """A signed value in, below or just above the range of the destination grid."""
    if is_integer(dst):
        width = format_width(dst)
        length = below(rng, width + 2)
        whole = 0 if length == 0 else (1 << (length - 1)) + rng.getrandbits(max(length - 1, 0))
        magnitude = whole + fraction_offset(rng)
    else:
        emin = min_normal_exponent(dst)
        emax = floor_log2(max_finite(dst))
        exponent = emin - precision(dst) - 1 + below(rng, emax - emin + precision(dst) + 3)
        inside = pow2(exponent) * (1 + Fraction(rng.getrandbits(40), 1 << 40))
        ulp = value_ulp(dst, inside)
        magnitude = (inside // ulp + fraction_offset(rng)) * ulp
    return -magnitude if rng.getrandbits(1) else magnitude


def source_element(rng, src, dst, scale, raw_share=2):
    """Source bits: mostly values aimed at the destination grid after scaling."""
    kind = below(rng, 10)
    width = format_width(src)
    if kind < raw_share:
        return rng.getrandbits(width)
    if kind == raw_share:
        return pick(rng, special_elements(src))
    target = near_grid_value(rng, dst) / pow2(scale)
    return round_value(src, target, saturate=True)


def pack_elements(elements, width):
    vector = 0
    for k, bits in enumerate(elements):
        vector |= (bits & mask(width)) << (k * width)
    return vector


def source_vectors(rng, src, dst, scale, count, chooser=None):
    per_vector = 512 // format_width(src)
    chooser = chooser or (lambda: source_element(rng, src, dst, scale))
    return [pack_elements([chooser() for _ in range(per_vector)], format_width(src))
            for _ in range(count)]


def random_scale(rng):
    kind = below(rng, 5)
    if kind < 2:
        return 0
    if kind < 4:
        return pick(rng, [1, -1]) * (1 + below(rng, 10))
    return below(rng, 256) - 128


# -----------------------------------------------------------------------------
# Case file writer
# -----------------------------------------------------------------------------

class CaseFile:
    """Runs every program through the SLOTS 4 and SLOTS 2 models and records it."""

    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.models = [VcvtModel(4), VcvtModel(2)]
        self.lines = []
        self.next_tag = 0
        self.ops = 0
        self.loads = 0
        self.writes = 0
        self.wide_vectors = 0
        self.beats = {4: 0, 2: 0}

    def seed(self, seeds):
        for model in self.models:
            model.apply_seeds(seeds)
        self.lines.append("seed " + " ".join(f"{seed:016x}" for seed in seeds))

    def defaults(self, rounding, saturation):
        for model in self.models:
            model.set_defaults(rounding, saturation)
        self.lines.append(f"defaults {rounding:x} {saturation:x}")

    def op(self, src, dst, rounding, saturation, scale, sources, record=True):
        if self.next_tag >= 4096:
            raise ValueError("more ops than tags")
        word = encode_op(src, dst, rounding, saturation, scale, self.next_tag)
        self.next_tag += 1
        op = decode_op(word, self.models[0].defaults)
        if len(sources) != op.src_vectors:
            raise ValueError("wrong source vector count")

        # both sizings must give the same bits
        results = []
        for model in self.models:
            for vector in sources:
                model.load(vector)
            results.append(model.issue(word))
        if results[0] != results[1]:
            raise AssertionError("SLOTS 2 and SLOTS 4 differ")

        self.ops += 1
        self.loads += len(sources)
        self.writes += len(results[0])
        self.wide_vectors += op.ratio
        self.beats[4] += op.beats(4)
        self.beats[2] += op.beats(2)
        self.lines += [f"ld {vector:0128x}" for vector in sources]
        self.lines.append(f"op {word:08x}")
        if record:
            self.lines += [expect_line(result) for result in results[0]]
        return results[0]

    def random_op(self, rng, src, dst, rounding, saturation, scale, record=True):
        count = decode_op(encode_op(src, dst)).src_vectors
        sources = source_vectors(rng, src, dst, scale, count)
        return self.op(src, dst, rounding, saturation, scale, sources, record)

    def text(self):
        error = int(self.models[0].error)
        header = [
            f"# generated by {GENERATOR} from fixed seeds, do not edit",
            f"# case {self.name}: {self.title}",
            f"# ops {self.ops}, source vectors {self.loads}, destination vectors {self.writes}",
            f"# wider-side vectors {self.wide_vectors}, beats {self.beats[4]} at SLOTS 4, "
            f"{self.beats[2]} at SLOTS 2",
        ]
        return "\n".join(header + self.lines + [f"error {error:x}"]) + "\n"


def expect_line(result):
    tag, index, data = result
    return f"exp {tag:03x} {index:x} {data:0128x}"


def group_sources(src, dst):
    return decode_op(encode_op(src, dst)).src_vectors


# -----------------------------------------------------------------------------
# directed: boundaries, specials and scale limits (DR-9, DR-14)
# -----------------------------------------------------------------------------

def float_boundaries(dst):
    largest = max_finite(dst)
    top = value_ulp(dst, largest)
    tiny = top / (1 << 28)
    smallest_normal = pow2(min_normal_exponent(dst))
    step = pow2(min_normal_exponent(dst) - precision(dst) + 1)
    magnitudes = [largest, largest - top, largest + top / 2, largest + top / 2 - tiny,
                  largest + top / 2 + tiny, largest + top, largest + top / 4,
                  largest + 3 * top / 4, 2 * largest,
                  smallest_normal, smallest_normal - step, smallest_normal - step / 2,
                  step, step / 2, 3 * step / 4, step / 4, 3 * step / 2, 5 * step / 2,
                  smallest_normal - step - step / 2, Fraction(1)]
    magnitudes += [largest + top * k / 16 for k in range(1, 16)]
    if dst == E4M3:
        magnitudes += [Fraction(464), Fraction(470), Fraction(479)]
    return magnitudes


def integer_boundaries(dst):
    low, high = integer_limits(dst)
    half = Fraction(1, 2)
    values = [high, high + half, high + half / 2, high + 3 * half / 2, high + 1,
              low, low - half, low - half / 2, low - 3 * half / 2, low - 1,
              half, 3 * half, 5 * half, -half, -3 * half, -5 * half,
              Fraction(1 << 40), -Fraction(1 << 40)]
    values += [high + Fraction(k, 16) for k in range(1, 16)]
    values += [low - Fraction(k, 16) for k in range(1, 16)]
    return values


FP64_SPECIALS = [0x0000000000000000, 0x8000000000000000, 0x7FF0000000000000,
                 0xFFF0000000000000, 0x7FF8000000000000, 0x7FF0000000000001,
                 0xFFF8000000000000]


def boundary_elements(dst, scale):
    """FP64 source elements that land on the boundaries of dst after scaling."""
    if is_integer(dst):
        values = integer_boundaries(dst)
    else:
        magnitudes = float_boundaries(dst)
        values = magnitudes + [-magnitude for magnitude in magnitudes]
    elements = []
    for value in values:
        bits = encode_exact(FP64, value / pow2(scale))
        if bits is not None:
            elements.append(bits)
    return elements + FP64_SPECIALS


def write_directed(rng):
    case = CaseFile("directed", "boundaries and specials of every format, scale +127 and -128, "
                    "deep subnormals in 16-bit partitions")

    # largest finite, overflow after rounding, subnormals (DR-9)
    for dst in DEFINED:
        # FP64 to FP64 rounds only when scaled: up past the top, down into subnormals
        scales = [1, -1] if dst == FP64 else [0]
        for scale in scales:
            elements = boundary_elements(dst, scale)
            if dst == FP64 and scale == -1:
                elements = list(range(1, 40)) + FP64_SPECIALS
            per_op = 8 * group_sources(FP64, dst)
            for rounding in (0, 1):
                for saturation in (0, 1):
                    chunks = [elements[k:k + per_op] for k in range(0, len(elements), per_op)]
                    for chunk in chunks:
                        chunk = chunk + [pick(rng, elements) for _ in range(per_op - len(chunk))]
                        sources = [pack_elements(chunk[k:k + 8], 64) for k in range(0, per_op, 8)]
                        case.op(FP64, dst, rounding, saturation, scale, sources)

    # specials of every source format at scale 0, +127 and -128 (DR-14)
    modes = [(0, 0), (1, 1), (0, 1), (1, 0)]
    for src in DEFINED:
        specials = special_elements(src)
        for dst in DEFINED:
            for position, scale in enumerate((0, 127, -128)):
                rounding, saturation = modes[(src + dst + position) % 4]
                queue = list(specials)

                def chooser():
                    if queue:
                        return queue.pop()
                    return source_element(rng, src, dst, scale, raw_share=3)

                sources = source_vectors(rng, src, dst, scale, group_sources(src, dst), chooser)
                case.op(src, dst, rounding, saturation, scale, sources)

    # deep subnormal shifts beside subnormal neighbours in 16-bit partitions
    ones_seeds = [seed_for_state(MASK64)] * 8
    for src, dst, scale in PARTITION_OPS:
        for rounding, saturation in ((0, 0), (1, 1), (0, 1), (1, 0)):
            if rounding:
                case.seed(ones_seeds)
            count = group_sources(src, dst)
            sources = source_vectors(rng, src, dst, scale, count,
                                     partition_chooser(rng, src, dst, scale))
            case.op(src, dst, rounding, saturation, scale, sources)
    return case


# A 16-bit wider side shifts each slot in its own 32-bit extended partition.
# Even elements shift to the limit, so their kept and guard bits must be zero.
# Odd elements are subnormal with bits across the low half of their
# partition, which a lost boundary would move into the even slot. A stochastic
# op starts from an advanced state of all ones, so R is 0xFFFF and any stray
# guard bit rounds up.
PARTITION_OPS = [
    (FP16, E4M3, -14), (FP16, E5M2, -20), (BF16, E4M3, 0), (BF16, INT8, 0),
    (FP16, INT8, -10), (INT16, E4M3, -30), (FP16, BF16, -128), (BF16, FP16, 0),
    (E5M2, E4M3, -12), (E4M3, E5M2, -24), (E4M3, INT8, -10),
    (E4M3, FP16, -32), (E5M2, FP16, -26), (INT8, FP16, -30),
]
MASK64 = (1 << 64) - 1


def lfsr_back_step(state):
    """The state that one LFSR step takes to this one."""
    feedback = (state ^ (state >> 63) ^ (state >> 61) ^ (state >> 60)) & 1
    return (state >> 1) | (feedback << 63)


def seed_for_state(advanced):
    """A seed whose first advance gives this state."""
    seed = advanced
    for _ in range(64):
        seed = lfsr_back_step(seed)
    if seed == 0 or lfsr_advance(seed) != advanced:
        raise AssertionError("no seed for the LFSR state")
    return seed


def exponent_range(src, scale):
    """Exponents of nonzero source values after scaling."""
    if is_float(src):
        low = min_normal_exponent(src) - precision(src) + 1
        high = floor_log2(max_finite(src))
    else:
        low, high = 0, format_width(src) - 2
    return low + scale, high + scale


def partition_chooser(rng, src, dst, scale):
    emin = min_normal_exponent(dst) if is_float(dst) else 0
    low, high = exponent_range(src, scale)
    count = [0]

    def chooser():
        even = count[0] % 2 == 0
        count[0] += 1
        if even:
            exponent = emin - 17 - below(rng, 24)
        elif below(rng, 8) == 0:
            exponent = emin + below(rng, 3)
        else:
            exponent = emin - 1 - below(rng, 12)
        exponent = min(max(exponent, low), high)
        value = pow2(exponent) * (1 + Fraction(rng.getrandbits(24), 1 << 24))
        if rng.getrandbits(1):
            value = -value
        return round_value(src, value / pow2(scale), saturate=True)
    return chooser


# -----------------------------------------------------------------------------
# random: every pair and mode
# -----------------------------------------------------------------------------

def write_random(rng):
    case = CaseFile("random", "all 81 pairs in every rounding and saturation mode")
    plan = [(src, dst, rounding, saturation)
            for src in DEFINED for dst in DEFINED
            for rounding in (0, 1) for saturation in (0, 1)]
    for src, dst, rounding, saturation in shuffled(rng, plan):
        case.random_op(rng, src, dst, rounding, saturation, random_scale(rng))

    # rounding 2 and saturation 2 take the defaults
    case.defaults(1, 0)
    for _ in range(40):
        src, dst = pick(rng, DEFINED), pick(rng, DEFINED)
        rounding, saturation = pick(rng, [(2, 2), (2, 0), (2, 1), (0, 2), (1, 2)])
        case.random_op(rng, src, dst, rounding, saturation, random_scale(rng))
    return case


# -----------------------------------------------------------------------------
# stochastic: every element count per lane (DR-1) and zero seeds (DR-8)
# -----------------------------------------------------------------------------

STOCHASTIC_OPS = [
    # one element per lane
    (FP64, FP32, 0), (FP64, E4M3, 0), (FP64, INT16, 0), (FP64, BF16, 0),
    # two
    (FP32, FP16, 0), (FP32, E5M2, 0), (INT32, BF16, 0), (FP32, INT8, 0), (FP16, FP32, -128),
    # four
    (FP16, E4M3, 0), (BF16, INT8, 0), (FP16, BF16, 0), (E4M3, FP16, -20), (INT8, FP16, -28),
    # eight
    (E4M3, E5M2, 0), (E5M2, E4M3, 0), (INT8, E4M3, 0), (E4M3, INT8, 0), (INT8, INT8, -3),
]


def write_stochastic(rng):
    case = CaseFile("stochastic", "stochastic rounding of 1, 2, 4 and 8 elements per lane")
    partly_zero = [seed if lane in (0, 3, 4, 7) else 0 for lane, seed in enumerate(random_seeds(rng))]
    seed_sets = [random_seeds(rng), [0] * 8, partly_zero]
    for seeds in seed_sets:
        case.seed(seeds)
        for saturation in (0, 1):
            for src, dst, scale in STOCHASTIC_OPS:
                case.random_op(rng, src, dst, 1, saturation, scale)
    return case


# -----------------------------------------------------------------------------
# reseed: one seed update in flight, every switch point (DR-8)
# -----------------------------------------------------------------------------

RESEED_OPS = [(FP32, FP16, 0), (E4M3, E5M2, 0), (FP64, E4M3, 0), (FP16, FP32, -128),
              (FP16, E4M3, 0), (FP64, FP32, 0), (INT8, E4M3, 0), (FP32, INT8, 2),
              (BF16, E5M2, 0), (E5M2, FP16, -14), (FP64, INT16, -4), (INT16, E4M3, -9)]


def write_reseed(rng):
    case = CaseFile("reseed", "one seed update in flight, expected data for every switch point")
    first = random_seeds(rng)
    second = random_seeds(rng)
    second[2] = 0
    second[5] = 0
    case.seed(first)

    program = []
    for position, (src, dst, scale) in enumerate(RESEED_OPS):
        sources = source_vectors(rng, src, dst, scale, group_sources(src, dst))
        word = encode_op(src, dst, 1, position & 1, scale, case.next_tag)
        program.append((word, sources))
        case.op(src, dst, 1, position & 1, scale, sources, record=False)

    # replay with the seed beat before op k
    variants = []
    for switch in range(len(program) + 1):
        model = VcvtModel(4)
        model.apply_seeds(first)
        results = []
        for position, (word, sources) in enumerate(program):
            if position == switch:
                model.apply_seeds(second)
            for vector in sources:
                model.load(vector)
            results += model.issue(word)
        variants.append(results)
    if len({tuple(variant) for variant in variants}) != len(variants):
        raise AssertionError("two switch points give the same stream")

    case.lines.append("reseed " + " ".join(f"{seed:016x}" for seed in second))
    for switch, results in enumerate(variants):
        case.lines.append(f"variant {switch:x}")
        case.lines += [expect_line(result) for result in results]
    return case


# -----------------------------------------------------------------------------
# reserved: reserved codes between normal ops (DR-10)
# -----------------------------------------------------------------------------

RESERVED_OPS = [
    # reserved source format
    (9, FP32, 0, 0), (10, FP16, 1, 0), (11, E4M3, 0, 1), (12, FP64, 1, 1),
    (13, INT32, 0, 0), (14, INT8, 1, 0), (15, BF16, 0, 0),
    # reserved destination format
    (FP32, 9, 0, 0), (FP16, 10, 1, 0), (E5M2, 11, 0, 1), (FP64, 15, 0, 0), (INT16, 13, 1, 1),
    # both reserved
    (9, 15, 0, 0),
    # rounding 3
    (FP32, FP16, 3, 0), (FP64, E4M3, 3, 1), (E4M3, E5M2, 3, 0), (FP16, FP32, 3, 0),
    (INT8, FP64, 3, 1), (BF16, E5M2, 3, 0),
    # saturation 3
    (FP64, INT16, 0, 3), (INT8, INT32, 1, 3), (FP16, BF16, 0, 3), (E4M3, INT8, 1, 3),
    # both
    (FP32, INT32, 3, 3),
    # codes 12 and 14 differ from defined codes only in bit 2
    (FP32, 12, 0, 0), (E4M3, 12, 1, 0), (14, E5M2, 0, 1), (BF16, 14, 0, 0),
]

NORMAL_BETWEEN = [(FP32, FP16, 0), (E4M3, E5M2, 0), (FP64, E4M3, 0), (FP16, FP32, -128),
                  (BF16, INT8, 0), (INT8, E4M3, 0)]


# Seed updates follow these reserved ops, while STATUS.error is set, and
# must leave it set. The bench clears the error after every odd reserved op.
SEED_AFTER_RESERVED = (1, len(RESERVED_OPS) - 1)


def write_reserved(rng):
    case = CaseFile("reserved", "reserved codes of every ratio between stochastic ops")
    seed_rng = random.Random(5050)
    case.seed(random_seeds(rng))
    for position, (src, dst, rounding, saturation) in enumerate(RESERVED_OPS):
        normal_src, normal_dst, scale = NORMAL_BETWEEN[position % len(NORMAL_BETWEEN)]
        case.random_op(rng, normal_src, normal_dst, 1, position & 1, scale)
        count = group_sources(src, dst)
        sources = [rng.getrandbits(512) for _ in range(count)]
        results = case.op(src, dst, rounding, saturation, 0, sources)
        if any(data for _, _, data in results):
            raise AssertionError("reserved op wrote nonzero data")
        if position in SEED_AFTER_RESERVED:
            case.seed(random_seeds(seed_rng))
    case.random_op(rng, FP32, E4M3, 1, 0, 0)
    return case


# -----------------------------------------------------------------------------
# groups: back-to-back groups of every ratio (DR-2)
# -----------------------------------------------------------------------------

GROUP_KINDS = [
    ("1:1",  [(FP32, INT32), (FP64, FP64), (FP16, BF16), (INT32, FP32), (BF16, INT16)]),
    ("2:1",  [(FP32, FP16), (FP64, FP32), (FP16, E4M3), (INT16, INT8)]),
    ("4:1",  [(FP32, E4M3), (FP64, BF16), (INT32, INT8), (FP64, INT16)]),
    ("8:1",  [(FP64, E5M2), (FP64, INT8), (FP64, E4M3)]),
    ("1:2",  [(FP16, FP32), (E4M3, BF16), (FP32, FP64), (INT8, INT16)]),
    ("1:4",  [(E5M2, FP32), (INT8, INT32), (FP16, FP64)]),
    ("1:8",  [(E4M3, FP64), (INT8, FP64), (E5M2, FP64)]),
    ("8-bit", [(E4M3, E5M2), (INT8, E4M3), (E5M2, INT8), (E5M2, E4M3)]),
]
GROUP_RUN = 24


def write_groups(rng):
    case = CaseFile("groups", "back-to-back groups, one run of 24 ops per ratio")

    # one contiguous run per kind, so a periodic freeze sweeps every cycle position
    for kind, pairs in GROUP_KINDS:
        case.lines.append(f"# {kind}")
        for position in range(GROUP_RUN):
            src, dst = pairs[position % len(pairs)]
            scale = pick(rng, [0, 0, 0, -1, 2])
            case.random_op(rng, src, dst, below(rng, 2), below(rng, 2), scale)
    return case


# -----------------------------------------------------------------------------
# defaults: rounding 2 and saturation 2 under each default pair
# -----------------------------------------------------------------------------

DEFAULT_OPS = [(FP32, E4M3, 0), (FP32, FP16, 0), (FP16, INT8, 0), (E5M2, E4M3, 0), (FP16, FP32, 113)]


def write_defaults(rng):
    case = CaseFile("defaults", "rounding 2 and saturation 2 under every default pair")
    data = [source_vectors(rng, src, dst, scale, group_sources(src, dst))
            for src, dst, scale in DEFAULT_OPS]
    blocks = []
    for rounding, saturation in ((1, 1), (0, 1), (1, 0), (0, 0)):
        case.defaults(rounding, saturation)
        block = []
        for (src, dst, scale), sources in zip(DEFAULT_OPS, data):
            block += [result[1:] for result in case.op(src, dst, 2, 2, scale, sources)]
        blocks.append(block)
    for first in range(4):
        for second in range(first + 1, 4):
            if blocks[first] == blocks[second]:
                raise AssertionError("two default pairs give the same results")
    return case


# -----------------------------------------------------------------------------
# workload: sustained full-rate ops for throughput and power
# -----------------------------------------------------------------------------

WORKLOAD_PAIRS = [
    (FP32, FP16, 6), (FP16, FP32, 6), (FP32, BF16, 2), (BF16, FP32, 2),
    (FP32, E4M3, 1), (FP32, INT8, 1), (FP64, FP32, 1), (FP64, FP16, 1), (FP64, E5M2, 1),
    (INT8, FP32, 1), (E4M3, FP32, 1), (FP32, FP64, 1), (INT16, FP64, 1), (E5M2, FP64, 1),
    (FP32, INT32, 1), (INT32, FP32, 1),
]


def workload_element(rng, src, dst):
    if below(rng, 16) == 0:
        return rng.getrandbits(format_width(src))
    value = near_grid_value(rng, FP16 if is_float(dst) and format_width(dst) > 16 else dst)
    return round_value(src, value, saturate=True)


def write_workload(rng):
    case = CaseFile("workload", "sustained full-rate ops, wider side 32 or 64 bits")
    weighted = [(src, dst) for src, dst, weight in WORKLOAD_PAIRS for _ in range(weight)]
    while case.wide_vectors < 3000:
        src, dst = pick(rng, weighted)
        count = group_sources(src, dst)
        sources = source_vectors(rng, src, dst, 0, count, lambda: workload_element(rng, src, dst))
        case.op(src, dst, int(below(rng, 4) == 0), below(rng, 2), 0, sources)
    return case


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

WRITERS = [
    ("directed", write_directed, 101),
    ("random", write_random, 202),
    ("stochastic", write_stochastic, 303),
    ("reseed", write_reseed, 404),
    ("reserved", write_reserved, 505),
    ("groups", write_groups, 606),
    ("defaults", write_defaults, 707),
    ("workload", write_workload, 808),
]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--out", type=pathlib.Path, default=CASES_DIR)
    parser.add_argument("--only", nargs="*", help="case names to write")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, writer, seed in WRITERS:
        if arguments.only and name not in arguments.only:
            continue
        case = writer(random.Random(seed))
        (arguments.out / f"{name}.txt").write_text(case.text())
        print(f"{name:<11} ops {case.ops:5}  ld {case.loads:5}  exp {case.writes:5}  "
              f"beats {case.beats[4]:5} (SLOTS 4) {case.beats[2]:5} (SLOTS 2)")


if __name__ == "__main__":
    main()
