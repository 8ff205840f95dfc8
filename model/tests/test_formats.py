# =============================================================================
# test_formats.py
# Format encodings and element conversion checks
# =============================================================================
#
# Encodings are typed in from:
#   IEEE Std 754-2019, IEEE Standard for Floating-Point Arithmetic, clause 3.4
#     (binary interchange format encodings: binary64, binary32, binary16).
#   OCP 8-bit Floating Point Specification (OFP8), Revision 1.0, section 5
#     (E4M3 and E5M2 encodings: E4M3 has no infinity and S.1111.111 as its NaN).
#   bfloat16 is the upper 16 bits of an IEEE 754 binary32 encoding (w = 8, t = 7),
#     so the clause 3.4 rules for binary32 apply with a 7-bit trailing significand.

import struct
import random
from fractions import Fraction

import pytest

from vcvt_model import (
    FP64, FP32, FP16, BF16, E4M3, E5M2, INT8, INT16, INT32,
    CANONICAL_NAN, FORMATS, convert_element, element_value,
    encode_exact, max_finite,
)

TWO = Fraction(2)

# -----------------------------------------------------------------------------
# Encoding table
# -----------------------------------------------------------------------------

# code: (max finite bits, value), (min normal bits, value), (min subnormal bits, value)
LIMITS = {
    FP64: ((0x7FEFFFFFFFFFFFFF, (2 - TWO ** -52) * TWO ** 1023),
           (0x0010000000000000, TWO ** -1022),
           (0x0000000000000001, TWO ** -1074)),
    FP32: ((0x7F7FFFFF, (2 - TWO ** -23) * TWO ** 127),
           (0x00800000, TWO ** -126),
           (0x00000001, TWO ** -149)),
    FP16: ((0x7BFF, Fraction(65504)),
           (0x0400, TWO ** -14),
           (0x0001, TWO ** -24)),
    BF16: ((0x7F7F, (2 - TWO ** -7) * TWO ** 127),
           (0x0080, TWO ** -126),
           (0x0001, TWO ** -133)),
    E4M3: ((0x7E, Fraction(448)),
           (0x08, TWO ** -6),
           (0x01, TWO ** -9)),
    E5M2: ((0x7B, Fraction(57344)),
           (0x04, TWO ** -14),
           (0x01, TWO ** -16)),
}

# code: (+inf, -inf, NaN encodings)
SPECIALS = {
    FP64: (0x7FF0000000000000, 0xFFF0000000000000,
           (0x7FF8000000000000, 0x7FF0000000000001, 0xFFF8000000000000)),
    FP32: (0x7F800000, 0xFF800000, (0x7FC00000, 0x7F800001, 0xFFC00000)),
    FP16: (0x7C00, 0xFC00, (0x7E00, 0x7C01, 0xFE00)),
    BF16: (0x7F80, 0xFF80, (0x7FC0, 0x7F81, 0xFFC0)),
    E4M3: (None, None, (0x7F, 0xFF)),
    E5M2: (0x7C, 0xFC, (0x7D, 0x7E, 0x7F, 0xFF)),
}


@pytest.mark.parametrize("code", sorted(LIMITS))
def test_limits_decode(code):
    for bits, value in LIMITS[code]:
        assert element_value(code, bits) == value
        sign_bit = 1 << (FORMATS[code][1] - 1)
        assert element_value(code, bits | sign_bit) == -value
    assert max_finite(code) == LIMITS[code][0][1]


@pytest.mark.parametrize("code", sorted(SPECIALS))
def test_special_decode(code):
    positive, negative, nans = SPECIALS[code]
    if positive is not None:
        assert element_value(code, positive) == "inf"
        assert element_value(code, negative) == "-inf"
    for bits in nans:
        assert element_value(code, bits) == "nan"
    assert element_value(code, CANONICAL_NAN[code]) == "nan"


def test_e4m3_has_no_infinity():
    # S.1111.000 is 256 in E4M3, while E5M2 S.11111.00 is infinity
    assert element_value(E4M3, 0x78) == 256
    assert element_value(E4M3, 0xF8) == -256
    assert element_value(E5M2, 0x7C) == "inf"


def test_integer_decode():
    assert element_value(INT8, 0x7F) == 127
    assert element_value(INT8, 0x80) == -128
    assert element_value(INT16, 0x8000) == -32768
    assert element_value(INT32, 0xFFFFFFFF) == -1
    assert element_value(INT32, 0x7FFFFFFF) == 2 ** 31 - 1


@pytest.mark.parametrize("code", sorted(LIMITS))
def test_limits_encode(code):
    for bits, value in LIMITS[code]:
        assert encode_exact(code, value) == bits
    assert encode_exact(code, LIMITS[code][0][1] * 2) is None
    assert encode_exact(code, LIMITS[code][2][1] / 2) is None


# -----------------------------------------------------------------------------
# Largest finite and overflow after rounding (DR-9)
# -----------------------------------------------------------------------------

FP32_470 = 0x43EB0000


def test_e4m3_470_saturation_on():
    assert element_value(FP32, FP32_470) == 470
    assert convert_element(FP32, E4M3, FP32_470, 0, False, True) == 0x7E
    assert convert_element(FP32, E4M3, FP32_470 | 1 << 31, 0, False, True) == 0xFE


def test_e4m3_470_saturation_off():
    assert convert_element(FP32, E4M3, FP32_470, 0, False, False) == 0x7F
    assert convert_element(FP32, E4M3, FP32_470 | 1 << 31, 0, False, False) == 0x7F


def test_e4m3_464_tie_stays_finite():
    # 464 lies halfway between 448 (mantissa 110) and 480, so it rounds to even 448
    fp32_464 = 0x43E80000
    assert element_value(FP32, fp32_464) == 464
    assert convert_element(FP32, E4M3, fp32_464, 0, False, False) == 0x7E


def test_fp16_largest_finite_boundary():
    # 65520 is halfway between 65504 (odd mantissa) and 65536, so it overflows
    assert convert_element(FP32, FP16, 0x477FF000, 0, False, False) == 0x7C00
    assert convert_element(FP32, FP16, 0x477FF000, 0, False, True) == 0x7BFF
    assert convert_element(FP32, FP16, 0x477FEFFF, 0, False, False) == 0x7BFF


def test_e5m2_overflow_to_infinity():
    assert convert_element(FP32, E5M2, 0x47700000, 0, False, False) == 0x7C
    assert convert_element(FP32, E5M2, 0xC7700000, 0, False, False) == 0xFC
    assert convert_element(FP32, E5M2, 0xC7700000, 0, False, True) == 0xFB


def test_stochastic_overflow_decided_after_rounding():
    # 470 sits 22/32 of the way from 448 to 480: F = 0xB000
    assert convert_element(FP32, E4M3, FP32_470, 0, True, True, 0x4FFF) == 0x7E
    assert convert_element(FP32, E4M3, FP32_470, 0, True, True, 0x5000) == 0x7E
    assert convert_element(FP32, E4M3, FP32_470, 0, True, False, 0x4FFF) == 0x7E
    assert convert_element(FP32, E4M3, FP32_470, 0, True, False, 0x5000) == 0x7F


# -----------------------------------------------------------------------------
# Specials per destination kind
# -----------------------------------------------------------------------------

def test_nan_to_float_is_canonical():
    for code in (FP64, FP32, FP16, BF16, E4M3, E5M2):
        assert convert_element(FP32, code, 0xFFC00001, 0, False, False) == CANONICAL_NAN[code]
        assert convert_element(E4M3, code, 0xFF, 0, False, True) == CANONICAL_NAN[code]


def test_infinity_to_float():
    assert convert_element(FP32, FP64, 0xFF800000, 0, False, False) == 0xFFF0000000000000
    assert convert_element(FP32, FP64, 0xFF800000, 0, False, True) == 0xFFEFFFFFFFFFFFFF
    assert convert_element(FP16, E4M3, 0xFC00, 0, False, False) == 0x7F
    assert convert_element(FP16, E4M3, 0xFC00, 0, False, True) == 0xFE
    assert convert_element(E5M2, BF16, 0x7C, 0, False, False) == 0x7F80


def test_specials_to_integer():
    assert convert_element(FP32, INT8, 0x7FC00000, 0, False, False) == 0x80
    assert convert_element(FP32, INT8, 0x7FC00000, 0, False, True) == 0x00
    assert convert_element(FP32, INT16, 0x7F800000, 0, False, False) == 0x8000
    assert convert_element(FP32, INT16, 0x7F800000, 0, False, True) == 0x7FFF
    assert convert_element(FP32, INT16, 0xFF800000, 0, False, True) == 0x8000
    assert convert_element(FP64, INT32, 0x41E0000000000000, 0, False, False) == 0x80000000
    assert convert_element(FP64, INT32, 0x41E0000000000000, 0, False, True) == 0x7FFFFFFF


def test_integer_range_edges():
    # INT8 -128.4 rounds to -128 and is in range, -128.5 ties to even -128, -129 overflows,
    # 127.25 rounds to 127, 127.5 ties to even 128 and overflows
    assert convert_element(FP32, INT8, 0xC3006666, 0, False, False) == 0x80
    assert convert_element(FP32, INT8, 0xC3008000, 0, False, False) == 0x80
    assert convert_element(FP32, INT8, 0xC3010000, 0, False, True) == 0x80
    assert convert_element(FP32, INT8, 0x42FE0000, 0, False, False) == 0x7F
    assert convert_element(FP32, INT8, 0x42FE8000, 0, False, False) == 0x7F
    assert convert_element(FP32, INT8, 0x42FF0000, 0, False, False) == 0x80
    assert convert_element(FP32, INT8, 0x42FF0000, 0, False, True) == 0x7F
    assert convert_element(INT16, INT8, 0xFF7F, 0, False, True) == 0x80


def test_signed_zeros():
    assert convert_element(FP32, FP16, 0x80000000, 0, False, False) == 0x8000
    assert convert_element(FP32, INT8, 0x80000000, 0, False, False) == 0x00
    assert convert_element(FP32, INT8, 0xBE000000, 0, False, False) == 0x00
    assert convert_element(FP32, FP16, 0xB3000000, 0, False, False) == 0x8000


# -----------------------------------------------------------------------------
# Scale and widening (DR-14)
# -----------------------------------------------------------------------------

def test_fp16_65504_to_fp32_scale_127():
    assert convert_element(FP16, FP32, 0x7BFF, 127, False, False) == 0x7F800000
    assert convert_element(FP16, FP32, 0x7BFF, 127, False, True) == 0x7F7FFFFF
    assert convert_element(FP16, FP32, 0x7BFF, 0, False, False) == 0x477FE000


def test_int16_3_to_int32_scale_minus_1():
    assert convert_element(INT16, INT32, 3, -1, False, False) == 2
    assert convert_element(INT16, INT32, 0xFFFD, -1, False, False) == 0xFFFFFFFE
    assert convert_element(INT16, INT32, 3, -1, True, False, 0x7FFF) == 1
    assert convert_element(INT16, INT32, 3, -1, True, False, 0x8000) == 2


def test_widening_at_scale_0_is_exact():
    assert convert_element(E4M3, FP16, 0x01, 0, False, False) == 0x1800
    assert convert_element(E5M2, FP16, 0x7B, 0, False, False) == 0x7B00
    assert convert_element(BF16, FP32, 0x7F7F, 0, False, False) == 0x7F7F0000
    assert convert_element(INT32, FP64, 0x80000001, 0, False, False) == 0xC1DFFFFFFFC00000


def test_scale_minus_128_underflows():
    assert convert_element(FP32, FP64, 0x00000001, -128, False, False) == 0x2EA0000000000000
    assert element_value(FP64, convert_element(FP32, FP64, 0x3F800000, -128, False, False)) == TWO ** -128
    assert convert_element(FP32, FP16, 0x7F7FFFFF, -128, False, False) == 0x3C00
    assert convert_element(E4M3, E5M2, 0x7E, -128, False, False) == 0x00


# -----------------------------------------------------------------------------
# Rounding
# -----------------------------------------------------------------------------

def test_nearest_even_ties_float():
    # FP16 LSB at 1.0 is 2^-10, so 1 + 2^-11 ties to 1.0 and 1 + 3*2^-11 ties to 1 + 2^-9
    assert convert_element(FP32, FP16, 0x3F801000, 0, False, False) == 0x3C00
    assert convert_element(FP32, FP16, 0x3F803000, 0, False, False) == 0x3C02
    assert convert_element(FP32, FP16, 0x3F801001, 0, False, False) == 0x3C01
    assert convert_element(FP32, BF16, 0x3F808000, 0, False, False) == 0x3F80
    assert convert_element(FP32, BF16, 0x3F818000, 0, False, False) == 0x3F82


def test_nearest_even_ties_integer():
    assert convert_element(FP32, INT8, 0x40200000, 0, False, False) == 2
    assert convert_element(FP32, INT8, 0x40600000, 0, False, False) == 4
    assert convert_element(FP32, INT8, 0xC0200000, 0, False, False) == 0xFE
    assert convert_element(FP32, INT8, 0x3F000000, 0, False, False) == 0
    assert convert_element(FP32, INT8, 0x3FC00000, 0, False, False) == 2


def test_subnormal_results():
    # FP16 min subnormal 2^-24: half of it ties to zero, three quarters rounds up
    assert convert_element(FP32, FP16, 0x33000000, 0, False, False) == 0x0000
    assert convert_element(FP32, FP16, 0x33400000, 0, False, False) == 0x0001
    # 1023.5 * 2^-24 ties up to the min normal 0x0400
    assert convert_element(FP32, FP16, 0x387FE000, 0, False, False) == 0x0400
    # E4M3 subnormal step 2^-9
    assert convert_element(FP32, E4M3, 0x3B400000, 0, False, False) == 0x02
    assert convert_element(FP32, E4M3, 0x3AC00000, 0, False, False) == 0x01


def test_stochastic_chosen_random_bits():
    # 1 + 2^-11 in FP16 has F = 0x8000
    assert convert_element(FP32, FP16, 0x3F801000, 0, True, False, 0x7FFF) == 0x3C00
    assert convert_element(FP32, FP16, 0x3F801000, 0, True, False, 0x8000) == 0x3C01
    assert convert_element(FP32, FP16, 0xBF801000, 0, True, False, 0x8000) == 0xBC01
    # exact values never move
    assert convert_element(FP32, FP16, 0x3F800000, 0, True, False, 0xFFFF) == 0x3C00
    # smallest fraction that counts: FP64 1 + 2^-26 gives F = 1, which needs R = 0xFFFF
    assert convert_element(FP64, FP16, 0x3FF0000004000000, 0, True, False, 0xFFFE) == 0x3C00
    assert convert_element(FP64, FP16, 0x3FF0000004000000, 0, True, False, 0xFFFF) == 0x3C01


def test_stochastic_drops_bits_below_sixteen():
    # FP64 1 + 2^-11 + 2^-40: the 2^-40 bit lies below the 16 bits that count
    value = 0x3FF0000000000000 | 1 << 41 | 1 << 12
    assert convert_element(FP64, FP16, value, 0, True, False, 0x7FFF) == 0x3C00
    assert convert_element(FP64, FP16, value, 0, False, False) == 0x3C01


def test_stochastic_integer():
    # 2.25 has F = 0x4000
    assert convert_element(FP32, INT8, 0x40100000, 0, True, False, 0xBFFF) == 2
    assert convert_element(FP32, INT8, 0x40100000, 0, True, False, 0xC000) == 3
    assert convert_element(FP32, INT8, 0xC0100000, 0, True, False, 0xC000) == 0xFD


# -----------------------------------------------------------------------------
# Nearest even against the host's own conversions
# -----------------------------------------------------------------------------

def host_bits(value, fmt):
    try:
        packed = struct.pack("<" + fmt, value)
    except OverflowError:
        return None
    return int.from_bytes(packed, "little")


@pytest.mark.parametrize("dst, fmt, infinity", [(FP32, "f", 0x7F800000), (FP16, "e", 0x7C00)])
def test_nearest_even_matches_host(dst, fmt, infinity):
    generator = random.Random(7)
    for _ in range(3000):
        low, high = (1023 - 160, 1023 + 130) if dst == FP32 else (1023 - 28, 1023 + 17)
        exponent = generator.randrange(low, high)
        bits = generator.getrandbits(1) << 63 | exponent << 52 | generator.getrandbits(52)
        value = struct.unpack("<d", bits.to_bytes(8, "little"))[0]
        expected = host_bits(value, fmt)
        result = convert_element(FP64, dst, bits, 0, False, False)
        if expected is None:
            sign = bits >> 63 << (FORMATS[dst][1] - 1)
            assert result == sign | infinity
        else:
            assert result == expected
