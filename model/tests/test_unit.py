# =============================================================================
# test_unit.py
# LFSR, op decode and whole-unit model checks
# =============================================================================

import random

import pytest

from vcvt_model import (
    FP64, FP32, FP16, BF16, E4M3, E5M2, INT8, INT16, INT32,
    LFSR_RESET, VcvtModel, convert_element, decode_op, encode_op,
    lfsr_advance, lfsr_step, mask, random_bits, run_program,
)

SEEDS = [0x0123456789ABCDEF, 0xFEDCBA9876543210, 0x1, 0x8000000000000000,
         0xDEADBEEFCAFEF00D, 0x5555555555555555, 0xAAAAAAAAAAAAAAAA, 0x0F0F0F0F0F0F0F0F]


def random_vector(generator):
    return generator.getrandbits(512)


# -----------------------------------------------------------------------------
# LFSR
# -----------------------------------------------------------------------------

def test_lfsr_step():
    # new bit 0 = S63 ^ S62 ^ S60 ^ S59
    assert lfsr_step(0x8000000000000000) == 0x0000000000000001
    assert lfsr_step(0x0000000000000001) == 0x0000000000000002
    assert lfsr_step(0x1800000000000000) == 0x3000000000000000
    assert lfsr_step(LFSR_RESET) == 0x3C6EF372FE94F82B


def test_lfsr_advance_64():
    # from S63 alone: bit 1 of the stream is 1, bits 2..60 are 0, bits 61, 62, 64 are 1
    assert lfsr_advance(0x8000000000000000) == 0x800000000000000D
    assert lfsr_advance(0x8000000000000000, 1) == 0x0000000000000001
    state = LFSR_RESET
    for _ in range(64):
        state = lfsr_step(state)
    assert lfsr_advance(LFSR_RESET) == state


def test_random_bits():
    state = 0x0123456789ABCDEF
    assert random_bits(state, 0, 1) == 0xCDEF
    assert random_bits(state, 1, 2) == 0x4567
    assert random_bits(state, 1, 4) == 0x89AB
    assert random_bits(state, 3, 4) == 0x0123
    assert random_bits(state, 1, 8) == 0xABCD
    # element 7 of 8 starts at bit 56 and wraps at bit 63
    assert random_bits(state, 7, 8) == 0xEF01


def test_zero_seed_loads_reset_value():
    model = VcvtModel()
    model.apply_seeds([0] * 8)
    assert model.lfsr == [LFSR_RESET] * 8
    model.apply_seeds(SEEDS)
    assert model.lfsr == SEEDS


# -----------------------------------------------------------------------------
# Op decode
# -----------------------------------------------------------------------------

def test_decode_fields():
    op = decode_op(0xABC85621, (0, 0))
    assert (op.src_fmt, op.dst_fmt, op.scale, op.tag) == (FP32, FP16, -123, 0xABC)
    assert (op.rounding, op.saturation) == (2, 1)
    assert not op.stochastic and op.saturate and not op.reserved
    assert decode_op(op.word, (1, 0)).stochastic
    assert encode_op(FP32, FP16, 2, 1, -123, 0xABC) == op.word


@pytest.mark.parametrize("src, dst, src_vectors, dst_vectors, beats4, beats2", [
    (FP64, INT8,  8, 1, 8, 8),
    (FP32, E4M3,  4, 1, 4, 4),
    (FP32, FP16,  2, 1, 2, 2),
    (FP16, FP32,  1, 2, 2, 2),
    (FP16, E5M2,  2, 1, 2, 4),
    (E4M3, E5M2,  1, 1, 2, 4),
    (BF16, FP16,  1, 1, 1, 2),
    (INT8, FP64,  1, 8, 8, 8),
    (E4M3, INT16, 1, 2, 2, 4),
])
def test_group_shape(src, dst, src_vectors, dst_vectors, beats4, beats2):
    op = decode_op(encode_op(src, dst))
    assert (op.src_vectors, op.dst_vectors) == (src_vectors, dst_vectors)
    assert (op.beats(4), op.beats(2)) == (beats4, beats2)


def test_reserved_codes_decode():
    assert decode_op(encode_op(9, FP32)).src_vectors == 2
    assert decode_op(encode_op(FP16, 15)).dst_vectors == 4
    assert decode_op(encode_op(FP16, FP32, 3, 0)).reserved
    assert decode_op(encode_op(FP16, FP32, 0, 3)).reserved
    assert not decode_op(encode_op(FP16, FP32, 2, 2)).reserved
    with pytest.raises(ValueError):
        decode_op(encode_op(FP16, FP32), (2, 0))


# -----------------------------------------------------------------------------
# Element placement against a direct element loop
# -----------------------------------------------------------------------------

def element_reference(op_word, sources, states):
    """Natural element order: element k of the group, lane and slot from its position."""
    op = decode_op(op_word)
    n = op.lane_elements
    wide_per_vector = 512 // op.wide
    src_elements = [(vector >> (k * op.src_width)) & mask(op.src_width)
                    for vector in sources for k in range(512 // op.src_width)]
    results = [0] * op.dst_vectors
    for k, bits in enumerate(src_elements):
        v, position = divmod(k, wide_per_vector)
        lane, i = divmod(position, n)
        state = lfsr_advance(states[lane], 64 * (v + 1))
        value = convert_element(op.src_fmt, op.dst_fmt, bits, op.scale,
                                op.stochastic, op.saturate, random_bits(state, i, n))
        dst_per_vector = 512 // op.dst_width
        index, place = divmod(k, dst_per_vector)
        results[index] |= value << (place * op.dst_width)
    return results


PAIRS = [(FP64, E4M3), (FP64, FP16), (FP32, BF16), (FP32, INT32), (FP16, E5M2),
         (INT16, INT8), (E4M3, E5M2), (INT8, E4M3), (E5M2, FP16), (E4M3, FP64),
         (INT8, INT32), (FP16, FP32), (BF16, FP16)]


@pytest.mark.parametrize("slots", [2, 4])
@pytest.mark.parametrize("src, dst", PAIRS)
def test_pack_order_matches_element_order(slots, src, dst):
    generator = random.Random(src * 16 + dst)
    word = encode_op(src, dst, 1, 1, -1 if src in (INT8, INT16) else 0, 0x123)
    op = decode_op(word)
    sources = [random_vector(generator) for _ in range(op.src_vectors)]
    events = [("seeds", SEEDS)] + [("load", vector) for vector in sources] + [("op", word)]
    outputs, _ = run_program(events, slots)
    assert [data for _, _, data in outputs] == element_reference(word, sources, SEEDS)
    assert [index for _, index, _ in outputs] == list(range(op.dst_vectors))
    assert all(tag == 0x123 for tag, _, _ in outputs)


# -----------------------------------------------------------------------------
# SLOTS 2 and 4 give identical bits (DR-1)
# -----------------------------------------------------------------------------

def stochastic_program(generator):
    events = [("seeds", SEEDS)]
    # one op per element count per lane: 1 (FP64), 2 (FP32), 4 (FP16), 8 (8-bit)
    pairs = [(FP64, FP32), (FP32, E5M2), (FP16, E4M3), (E5M2, E4M3), (INT8, E4M3),
             (BF16, INT8), (E4M3, INT16), (FP64, INT8)]
    for tag, (src, dst) in enumerate(pairs * 2):
        op = decode_op(encode_op(src, dst))
        events += [("load", random_vector(generator)) for _ in range(op.src_vectors)]
        events.append(("op", encode_op(src, dst, 1, tag & 1, -2, tag)))
    return events


def test_slots_2_and_4_identical():
    events = stochastic_program(random.Random(11))
    outputs4, model4 = run_program(events, 4)
    outputs2, model2 = run_program(events, 2)
    assert outputs2 == outputs4
    assert model2.lfsr == model4.lfsr
    assert model2.beat_count > model4.beat_count


def test_stochastic_uses_the_random_bits():
    events = stochastic_program(random.Random(11))
    reseeded = [("seeds", [seed ^ 0xFFFF for seed in SEEDS])] + events[1:]
    assert run_program(events)[0] != run_program(reseeded)[0]


def test_lfsr_advances_once_per_wider_vector():
    generator = random.Random(3)
    model = VcvtModel(2)
    model.apply_seeds(SEEDS)
    for src, dst, advances in ((E4M3, E5M2, 1), (FP64, INT8, 8), (INT8, FP64, 8), (FP16, FP32, 2)):
        before = list(model.lfsr)
        op = decode_op(encode_op(src, dst, 1))
        for _ in range(op.src_vectors):
            model.load(random_vector(generator))
        model.issue(op.word)
        assert model.lfsr == [lfsr_advance(state, 64 * advances) for state in before]


# -----------------------------------------------------------------------------
# Reserved ops (DR-10)
# -----------------------------------------------------------------------------

def test_reserved_op_accounting():
    generator = random.Random(5)
    vectors = [random_vector(generator) for _ in range(8)]
    model = VcvtModel()
    model.apply_seeds(SEEDS)
    for vector in vectors:
        model.load(vector)

    # reserved source counts as 64 bits: FP32 destination reads 2, writes 1
    outputs = model.issue(encode_op(9, FP32, 0, 0, 0, 0x011))
    assert outputs == [(0x011, 0, 0)]
    assert model.error
    assert model.lfsr == [lfsr_advance(seed, 128) for seed in SEEDS]

    # reserved destination from FP16: reads 1, writes 4
    outputs = model.issue(encode_op(FP16, 14, 0, 0, 0, 0x022))
    assert outputs == [(0x022, index, 0) for index in range(4)]
    assert len(model.sources) == 5

    # rounding 3 keeps the widths of its formats: FP32 to E4M3 reads 4
    model.clear_error()
    outputs = model.issue(encode_op(FP32, E4M3, 3, 0, 0, 0x033))
    assert outputs == [(0x033, 0, 0)]
    assert model.error and len(model.sources) == 1

    # the next op reads the vector that followed, with the LFSR advanced 10 times in all
    expected_state = [lfsr_advance(seed, 64 * 11) for seed in SEEDS]
    word = encode_op(INT16, INT16, 1, 0, -3, 0x044)
    result = model.issue(word)[0][2]
    lane = 3
    element = (vectors[7] >> (64 * lane + 16 * 2)) & 0xFFFF
    expected = convert_element(INT16, INT16, element, -3, True, False,
                               random_bits(expected_state[lane], 2, 4))
    assert (result >> (64 * lane + 32)) & 0xFFFF == expected
    assert model.lfsr == expected_state


def test_reserved_op_needs_its_vectors():
    model = VcvtModel()
    model.load(0)
    with pytest.raises(ValueError):
        model.issue(encode_op(12, E4M3))


# -----------------------------------------------------------------------------
# Defaults and seed updates in program order
# -----------------------------------------------------------------------------

def test_defaults_resolve_code_2():
    word = encode_op(FP32, E4M3, 2, 2)
    vectors = [0x43EB0000 << (32 * k) for k in range(4)]
    loads = [("load", vector) for vector in vectors]
    saturated, _ = run_program([("defaults", 0, 1)] + loads + [("op", word)])
    unsaturated, _ = run_program([("defaults", 0, 0)] + loads + [("op", word)])
    assert saturated[0][2] & 0xFF == 0x7E
    assert unsaturated[0][2] & 0xFF == 0x7F
    with pytest.raises(ValueError):
        VcvtModel().set_defaults(3, 0)


def test_seed_between_ops():
    generator = random.Random(9)
    vectors = [random_vector(generator) for _ in range(4)]
    word = encode_op(FP32, FP16, 1, 0)
    first = [("load", vectors[0]), ("load", vectors[1]), ("op", word)]
    second = [("load", vectors[2]), ("load", vectors[3]), ("op", word)]
    new_seeds = [0] * 4 + SEEDS[4:]

    switched, _ = run_program([("seeds", SEEDS)] + first + [("seeds", new_seeds)] + second)
    direct, _ = run_program([("seeds", new_seeds)] + second)
    assert switched[1] == direct[0]

    # after a core reset the reset value is used, as after a zero seed
    after_reset, _ = run_program([("seeds", SEEDS)] + first + [("reset",)] + second)
    zero_seed, _ = run_program([("seeds", [0] * 8)] + second)
    assert after_reset[1] == zero_seed[0]
