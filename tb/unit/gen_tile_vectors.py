#!/usr/bin/env python3
# =============================================================================
# gen_tile_vectors.py
# Cycle vectors for the lane tile testbench
# =============================================================================

import argparse
import pathlib
import random
import sys
from fractions import Fraction

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

import vcvt_model as model  # noqa: E402

GENERATOR = "tb/unit/gen_tile_vectors.py"
DEFINED = list(model.FORMATS)
STAGES = 8
EXPONENT_STAGE = 4


# -----------------------------------------------------------------------------
# Element values
# -----------------------------------------------------------------------------

def special_elements(fmt, rng):
    width = model.format_width(fmt)
    sign = 1 << (width - 1)
    if model.is_integer(fmt):
        return [0, 1, model.mask(width), sign, sign - 1, sign + 1, 2, model.mask(width) - 1]
    exp_bits, frac_bits, _ = model.FLOAT_FIELDS[fmt]
    values = [0, sign, 1, sign | 1, model.mask(frac_bits), 1 << frac_bits,
              model.max_finite_bits(fmt, 0), model.max_finite_bits(fmt, 1),
              model.encode_exact(fmt, 1), model.encode_exact(fmt, -1)]
    top = model.mask(exp_bits) << frac_bits
    if fmt == model.E4M3:
        values += [0x7F, 0xFF, 0x78, 0xF8]
    else:
        values += [top, sign | top, top | rng.randint(1, model.mask(frac_bits)),
                   sign | top | (1 << (frac_bits - 1))]
    return values


def random_float_bits(fmt, rng):
    width = model.format_width(fmt)
    exp_bits, frac_bits, _ = model.FLOAT_FIELDS[fmt]
    choice = rng.random()
    if choice < 0.5:
        return rng.getrandbits(width)
    sign = rng.getrandbits(1)
    if choice < 0.7:
        field = 0
    elif choice < 0.85:
        field = rng.choice([1, 2, model.mask(exp_bits) - 1, model.mask(exp_bits) - 2])
    else:
        field = rng.randint(0, model.mask(exp_bits))
    fraction = rng.getrandbits(frac_bits)
    return (sign << (width - 1)) | (field << frac_bits) | fraction


def random_integer_bits(fmt, rng):
    width = model.format_width(fmt)
    choice = rng.random()
    if choice < 0.5:
        return rng.getrandbits(width)
    magnitude = rng.getrandbits(rng.randint(1, width - 1))
    return (-magnitude if rng.getrandbits(1) else magnitude) & model.mask(width)


def boundary_target(dst, rng):
    """An exact value at or near a rounding boundary of the destination grid."""
    if model.is_integer(dst):
        low, high = model.integer_limits(dst)
        base = rng.choice([low, high, low - 1, high + 1, 0, -1, 1,
                           rng.randint(low, high), rng.randint(-4, 4)])
        value = Fraction(base)
    else:
        width = model.format_width(dst)
        while True:
            bits = rng.getrandbits(width)
            if rng.random() < 0.3:
                bits = model.max_finite_bits(dst, rng.getrandbits(1))
            kind, sign, magnitude = model.decode_element(dst, bits)
            if kind in ("finite", "zero"):
                break
        value = -magnitude if sign else magnitude
    if value == 0:
        ulp = model.value_ulp(dst, Fraction(1, 1 << 1100)) if model.is_float(dst) else Fraction(1)
    else:
        ulp = model.value_ulp(dst, abs(value))
    offset = rng.choice([Fraction(0), ulp / 2, ulp / 2, -ulp / 2,
                         ulp / 2 + ulp / (1 << rng.randint(2, 24)),
                         ulp / 2 - ulp / (1 << rng.randint(2, 24)),
                         ulp * rng.randint(1, 65535) / 65536,
                         ulp / (1 << rng.randint(17, 40)),
                         ulp / 2 + ulp / (1 << rng.randint(17, 45)),
                         ulp / 2 - ulp / (1 << rng.randint(17, 45)),
                         ulp + ulp / (1 << rng.randint(17, 45))])
    return value + offset


def element_bits(src, dst, scale, rng):
    choice = rng.random()
    if choice < 0.15:
        return rng.choice(special_elements(src, rng))
    if choice < 0.55:
        target = boundary_target(dst, rng)
        bits = model.encode_exact(src, target / model.pow2(scale))
        if bits is not None:
            return bits
    if model.is_integer(src):
        return random_integer_bits(src, rng)
    return random_float_bits(src, rng)


def random_scale(rng):
    choice = rng.random()
    if choice < 0.5:
        return 0
    if choice < 0.7:
        return rng.randint(-8, 8)
    if choice < 0.8:
        return rng.choice([127, -128, 126, -127])
    return rng.randint(-128, 127)


# -----------------------------------------------------------------------------
# Beats
# -----------------------------------------------------------------------------

def make_beat(**fields):
    beat = dict(seed=0, first=0, last=0, vec=0, sub=0, src=0, dst=0, zero=0,
                stochastic=0, saturate=0, scale=0, data=0)
    beat.update(fields)
    return beat


def op_beats(src, dst, stochastic, saturate, scale, zero, slots, rng):
    """Beats of one group, with lane inputs from the element generator."""
    ws = model.format_width(src)
    wd = model.format_width(dst)
    wide = max(ws, wd)
    ratio = wide // min(ws, wd)
    n = 64 // wide
    m = min(n, slots)
    spb = n // m
    narrowing = ws > wd
    beats = []
    for v in range(ratio):
        data = 0
        for i in range(n):
            data |= element_bits(src, dst, scale, rng) << (i * ws)
        # Bits above the elements are zero from the top. Noise there checks that
        # the tile ignores them.
        if n * ws < 64 and rng.random() < 0.25:
            data |= rng.getrandbits(64) & ~model.mask(n * ws)
        for b in range(spb):
            last = (v == ratio - 1 and b == spb - 1) if narrowing else (b == spb - 1)
            beats.append(make_beat(first=int(b == 0), last=int(last), vec=v, sub=b,
                                   src=src, dst=dst, zero=zero, stochastic=stochastic,
                                   saturate=saturate, scale=scale, data=data))
    return beats


def seed_beat(rng):
    seed = 0 if rng.random() < 0.25 else rng.getrandbits(64)
    # Format fields of a seed beat are ignored by the tile, so they carry noise.
    return make_beat(seed=1, data=seed, src=rng.choice(DEFINED), dst=rng.choice(DEFINED),
                     sub=rng.getrandbits(2), scale=rng.getrandbits(8),
                     stochastic=rng.getrandbits(1))


def expected_data(beat, state, slots):
    """Tile output of one conversion beat given the LFSR state A it uses."""
    if beat["zero"]:
        return 0
    src, dst = beat["src"], beat["dst"]
    ws = model.format_width(src)
    wd = model.format_width(dst)
    n = 64 // max(ws, wd)
    m = min(n, slots)
    result = 0
    for e in range(m):
        i = beat["sub"] * m + e
        bits = (beat["data"] >> (i * ws)) & model.mask(ws)
        rand16 = model.random_bits(state, i, n)
        value = model.convert_element(src, dst, bits, beat["scale"], bool(beat["stochastic"]),
                                      bool(beat["saturate"]), rand16)
        result |= value << (i * wd)
    return result


def reset_under_freeze():
    """Marker: freeze the pipeline, then reset it while freeze stays high."""
    return {"reset_under_freeze": True}


def stream(slots, rng, passes):
    """Program of beats: every pair, both roundings, saturation, seeds, reserved ops."""
    configs = [(s, d, r, t) for s in DEFINED for d in DEFINED for r in (0, 1) for t in (0, 1)]

    # A core reset during freeze must clear the valid flags and load the LFSR
    # reset value. Seeded stochastic beats are in flight when it comes, and the
    # stochastic beats after it must use the reset value again.
    beats = [make_beat(seed=1, data=0x0123456789ABCDEF)]
    beats += op_beats(model.FP32, model.E4M3, 1, 0, 0, 0, slots, rng)
    beats.append(reset_under_freeze())
    beats += op_beats(model.FP32, model.E4M3, 1, 0, 0, 0, slots, rng)
    beats += op_beats(model.FP16, model.E5M2, 1, 1, 0, 0, slots, rng)
    for number in range(passes):
        order = configs[:]
        rng.shuffle(order)
        for src, dst, stochastic, saturate in order:
            if rng.random() < 0.04:
                beats.append(seed_beat(rng))
            zero = int(rng.random() < 0.03)
            scale = 0 if number == 0 else random_scale(rng)
            beats += op_beats(src, dst, stochastic, saturate, scale, zero, slots, rng)
    return beats


# -----------------------------------------------------------------------------
# Cycle model
# -----------------------------------------------------------------------------

def schedule(beats, slots, rng):
    """Drive the beats cycle by cycle and track the tile's eight stages."""
    stages = [None] * STAGES
    state = model.LFSR_RESET
    cycles = []
    position = 0
    freeze_left = 0
    reset_left = 4
    idle_left = 0
    pending_reset = 0

    while position < len(beats) or any(stages):
        if position < len(beats) and "reset_under_freeze" in beats[position]:
            # wait until the first beats reach the LFSR stage
            if stages[EXPONENT_STAGE + 1] is not None:
                freeze_left = 6
                reset_left = 0
                position += 1
                pending_reset = 2
            else:
                idle_left = 1
        if pending_reset and freeze_left == 4:
            reset_left = 2
            pending_reset = 0

        # reset, freeze and bubbles
        if reset_left == 0 and rng.random() < 0.002:
            reset_left = rng.randint(1, 4)
            if rng.random() < 0.5:
                freeze_left = max(freeze_left, reset_left + rng.randint(0, 3))
        if freeze_left == 0 and rng.random() < 0.04:
            freeze_left = rng.randint(1, 6)
        if idle_left == 0 and rng.random() < 0.01:
            idle_left = rng.choice([1, 2, 3, 8, 20, 50])
        rst_n = int(reset_left == 0)
        freeze = int(freeze_left > 0)
        offered = None
        if position < len(beats) and "reset_under_freeze" in beats[position]:
            idle_left = max(idle_left, 1)
        if idle_left == 0 and position < len(beats) and rng.random() > 0.1:
            offered = beats[position]

        # edge
        if not rst_n:
            stages = [None] * STAGES
            state = model.LFSR_RESET
        elif not freeze:
            moving = stages[EXPONENT_STAGE]
            aligned = None
            if moving is not None:
                if moving["beat"]["seed"]:
                    state = model.lfsr_seed_value(moving["beat"]["data"])
                else:
                    if moving["beat"]["first"]:
                        state = model.lfsr_advance(state)
                    aligned = dict(moving, state=state,
                                   expected=expected_data(moving["beat"], state, slots))
            entering = None
            if offered is not None:
                entering = {"beat": offered, "number": position}
                position += 1
            stages = [entering] + stages[:EXPONENT_STAGE] + [aligned] + stages[EXPONENT_STAGE + 1:STAGES - 1]

        cycles.append((rst_n, freeze, offered, stages[STAGES - 1]))
        reset_left = max(0, reset_left - 1)
        freeze_left = max(0, freeze_left - 1)
        idle_left = max(0, idle_left - 1)
    return cycles


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

def write_vectors(path, cycles, slots, seed):
    lines = [f"# generated by {GENERATOR} --slots {slots} --seed {seed}; do not edit",
             "# rst_n valid seed first last vec sub src dst zero stochastic saturate scale data freeze"
             " | valid last vec sub dst data src scale stochastic saturate lane state number"]
    for rst_n, freeze, offered, out in cycles:
        beat = offered if offered is not None else make_beat()
        fields = [rst_n, int(offered is not None), beat["seed"], beat["first"], beat["last"],
                  beat["vec"], beat["sub"], beat["src"], beat["dst"], beat["zero"],
                  beat["stochastic"], beat["saturate"], beat["scale"] & 0xFF,
                  f"{beat['data']:016x}", freeze]
        if out is None:
            fields += [0, 0, 0, 0, 0, "0" * 16, 0, 0, 0, 0, "0" * 16, "0" * 16, 0]
        else:
            source = out["beat"]
            fields += [1, source["last"], source["vec"], source["sub"], source["dst"],
                       f"{out['expected']:016x}", source["src"], source["scale"] & 0xFF,
                       source["stochastic"], source["saturate"], f"{source['data']:016x}",
                       f"{out['state']:016x}", out["number"]]
        lines.append(" ".join(f"{field:x}" if isinstance(field, int) else field for field in fields))
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slots", type=int, default=4, choices=(2, 4))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--passes", type=int, default=4)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    beats = stream(arguments.slots, rng, arguments.passes)
    cycles = schedule(beats, arguments.slots, rng)
    write_vectors(arguments.output, cycles, arguments.slots, arguments.seed)
    beats = [beat for beat in beats if "seed" in beat]
    conversions = sum(1 for beat in beats if not beat["seed"])
    print(f"{arguments.output}: {len(cycles)} cycles, {conversions} conversion beats, "
          f"{len(beats) - conversions} seed beats")


if __name__ == "__main__":
    main()
