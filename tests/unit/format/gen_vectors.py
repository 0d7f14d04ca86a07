#!/usr/bin/env python3
import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY / "model"))
sys.dont_write_bytecode = True

import mgu_model as model  # noqa: E402

ONE = model.pack(0, 127, 0)


def float_bits(sign, exponent, fraction):
    return model.pack(sign, exponent, fraction & 0x7FFF)


def neighbours(f):
    """The float itself and the floats one unit in the last place either side."""
    sign, exponent, fraction = model.unpack(f)
    if exponent == 0:
        return [f]
    magnitude = (exponent << 15) | fraction
    result = []
    for step in (-1, 0, 1):
        m = magnitude + step
        if 1 << 15 <= m < 255 << 15:
            result.append((sign << 23) | m)
    return result


def near(q):
    """Floats around an exact value: its rounding and the neighbours of that."""
    if q == 0:
        return [0]
    return neighbours(model.round_float(q))


# DECODE

def decode_cases(rng):
    texels = []
    for exponent in range(32):
        for mantissa in range(512):
            texels.append((0, (exponent << 27) | (rng.getrandbits(9) << 18) | (rng.getrandbits(9) << 9) | mantissa))
    for code in range(2048):
        texels.append((1, ((code & 1023) << 22) | (((code * 7 + 3) & 2047) << 11) | code))
    for code in range(1024):
        texels.append((1, (code << 22) | (rng.getrandbits(11) << 11) | rng.getrandbits(11)))
    for fmt in (2, 3):
        for code in range(256):
            texels.append((fmt, sum(((code + 37 * i) & 0xFF) << (8 * i) for i in range(4))))
    for fmt in range(4):
        for _ in range(2000):
            texels.append((fmt, rng.getrandbits(32)))
        for texel in (0, 0xFFFFFFFF, 0x80808080, 0x7F7F7F7F, 0x81818181, 0x01010101, 0xFEFEFEFE):
            texels.append((fmt, texel))
    rng.shuffle(texels)
    lines = []
    for fmt, texel in texels:
        channels = model.decode(fmt, texel)
        expected = 0
        for i, c in enumerate(channels):
            expected |= c << (24 * i)
        lines.append("%02x%08x%024x" % (fmt, texel, expected))
    return lines


# ENCODE

def random_float(rng, low, high, negative=0.0):
    sign = 1 if rng.random() < negative else 0
    return float_bits(sign, rng.randint(low, high), rng.getrandbits(15))


def rgb9e5_cases(rng):
    vectors = []
    for _ in range(3000):
        vectors.append([random_float(rng, 100, 145, 0.1) for _ in range(3)] + [rng.getrandbits(24)])
    # Rounding boundaries of the mantissa and of the shared exponent
    for _ in range(3000):
        shared = rng.randint(0, 31)
        mantissa = rng.randint(0, 511)
        boundary = model.scale2(Fraction(2 * mantissa + 1, 2), shared - 24)
        channels = [rng.choice(near(boundary)) for _ in range(3)]
        vectors.append(channels + [0])
    for shared in range(32):
        for top in (Fraction(511), Fraction(1023, 2), Fraction(512), Fraction(256), Fraction(511, 2)):
            for f in near(model.scale2(top, shared - 24)):
                vectors.append([f, random_float(rng, 90, 120), 0, 0])
                vectors.append([0, 0, f, 0])
    # Clamp and values out of range
    for q in (Fraction(65408), Fraction(65472), Fraction(65535), Fraction(65536), Fraction(1 << 20)):
        for f in near(q):
            vectors.append([f, f, f, 0])
            vectors.append([f, ONE, 0, 0])
    for exponent in (1, 2, 50, 100, 103, 104, 110, 111, 112, 141, 142, 143, 200, 254):
        for fraction in (0, 0x7FFF, 0x4000, 0x7F80, 0x7FC0, 0x7F81):
            f = float_bits(0, exponent, fraction)
            vectors.append([f, f | (1 << 23), 0, 0])
            vectors.append([0, f, float_bits(0, exponent, rng.getrandbits(15)), 0])
    vectors.append([0x800000, 0x000001, 0x807FFF, 0])
    return vectors


def small_float_boundaries(mantissa_bits):
    """Midpoints between consecutive codes, including the denormal grid and the top."""
    values = []
    for code in range(30 << mantissa_bits | ((1 << mantissa_bits) - 1)):
        exponent = code >> mantissa_bits
        mantissa = code & ((1 << mantissa_bits) - 1)
        if exponent == 0:
            low = Fraction(mantissa, 1 << (14 + mantissa_bits))
        else:
            low = model.scale2(Fraction((1 << mantissa_bits) + mantissa, 1 << mantissa_bits), exponent - 15)
        values.append(low)
    middles = [(values[i] + values[i + 1]) / 2 for i in range(len(values) - 1)]
    return values, middles


def r11g11b10f_cases(rng):
    vectors = []
    for _ in range(3000):
        vectors.append([random_float(rng, 95, 150, 0.1) for _ in range(3)] + [rng.getrandbits(24)])
    codes6, middles6 = small_float_boundaries(6)
    codes5, middles5 = small_float_boundaries(5)
    points6 = [f for q in codes6 + middles6 for f in near(q)]
    points5 = [f for q in codes5 + middles5 for f in near(q)]
    rng.shuffle(points6)
    rng.shuffle(points5)
    for i in range(max(len(points6), len(points5))):
        vectors.append([points6[i % len(points6)], points6[(i * 7) % len(points6)], points5[i % len(points5)], 0])
    # Largest finite values, beyond them, tiny values and negative values
    for q in (Fraction(65024), Fraction(64512), Fraction(65280), Fraction(64768), Fraction(65535),
              Fraction(65536), Fraction(1 << 17), Fraction(1, 1 << 21), Fraction(1, 1 << 20),
              Fraction(3, 1 << 22), Fraction(1, 1 << 22), Fraction(1, 1 << 14), Fraction(1, 1 << 15)):
        for f in near(q):
            vectors.append([f, f, f, 0])
    for exponent in (1, 50, 105, 106, 107, 112, 113, 142, 143, 254):
        for fraction in (0, 0x7FFF, 0x4000, 0x0100, 0x0200):
            f = float_bits(0, exponent, fraction)
            vectors.append([f, f | (1 << 23), f, 0])
    vectors.append([0x800000, 0x000001, 0x807FFF, 0])
    return vectors


def srgb_cases(rng):
    vectors = []
    for _ in range(3000):
        vectors.append([random_float(rng, 100, 130, 0.1) for _ in range(4)])
    thresholds = [f for t in model.SRGB_THRESHOLDS for f in neighbours(t)]
    alpha = [f for n in range(256) for f in near(Fraction(2 * n + 1, 510))]
    alpha += [f for n in range(256) for f in near(Fraction(n, 255))]
    rng.shuffle(thresholds)
    for i in range(len(thresholds)):
        vectors.append([thresholds[i], thresholds[(i * 5) % len(thresholds)],
                        thresholds[(i * 11) % len(thresholds)], alpha[i % len(alpha)]])
    for exponent in (1, 50, 113, 114, 126, 127, 128, 200, 254):
        for fraction in (0, 0x7FFF, 0x4000):
            f = float_bits(0, exponent, fraction)
            vectors.append([f, f | (1 << 23), f, f])
            vectors.append([f | (1 << 23), f, 0, f | (1 << 23)])
    vectors.append([0x800000, 0x000001, 0x807FFF, 0x800000])
    return vectors


def snorm_cases(rng):
    vectors = []
    for _ in range(3000):
        vectors.append([random_float(rng, 100, 128, 0.5) for _ in range(4)])
    points = []
    for n in range(-128, 128):
        points += near(Fraction(2 * n + 1, 254))
        points += near(Fraction(n, 127))
    for q in (Fraction(1), Fraction(3, 2), Fraction(2), Fraction(1 << 20), Fraction(255, 254)):
        points += near(q) + near(-q)
    rng.shuffle(points)
    for i in range(len(points)):
        vectors.append([points[i], points[(i * 3) % len(points)], points[(i * 7) % len(points)],
                        points[(i * 13) % len(points)]])
    vectors.append([0x800000, 0x000001, 0x807FFF, float_bits(1, 254, 0)])
    return vectors


def encode_cases(rng):
    cases = []
    for fmt, generate in enumerate((rgb9e5_cases, r11g11b10f_cases, srgb_cases, snorm_cases)):
        cases += [(fmt, channels) for channels in generate(rng)]
    rng.shuffle(cases)
    lines = []
    for fmt, channels in cases:
        packed = 0
        for i, c in enumerate(channels):
            packed |= c << (24 * i)
        lines.append("%02x%024x%08x" % (fmt, packed, model.encode(fmt, channels)))
    return lines


# RENORMALIZATION

def snorm_vector(rng):
    kind = rng.random()
    if kind < 0.4:
        return [random_float(rng, 110, 127, 0.5) for _ in range(3)]
    if kind < 0.6:
        texel = rng.getrandbits(32)
        return list(model.decode(model.FORMAT_SNORM, texel)[:3])
    if kind < 0.7:
        # Tiny vectors, down to squares that flush to zero
        exponent = rng.randint(1, 70)
        return [random_float(rng, exponent, exponent + 4, 0.5) for _ in range(3)]
    if kind < 0.8:
        # One dominant component
        big = random_float(rng, 120, 127, 0.5)
        return rng.sample([big, random_float(rng, 90, 105, 0.5), 0], 3)
    if kind < 0.9:
        # Filter overshoot beyond unit length
        return [random_float(rng, 125, 128, 0.5) for _ in range(3)]
    return [0, 0, 0]


def renorm_cases(rng):
    cases = []
    indices = set()
    snorm = 1
    for block in range(200):
        if block % 10 == 9:
            snorm ^= 1
        for _ in range(100):
            alpha = rng.getrandbits(24) if rng.random() < 0.5 else random_float(rng, 110, 130, 0.5)
            if snorm:
                vector = snorm_vector(rng)
                x, y, z, a = model.renorm(*vector, alpha)
                s = model.fadd(model.fadd(model.fmul(vector[0], vector[0]), model.fmul(vector[1], vector[1])),
                               model.fmul(vector[2], vector[2]))
                if s:
                    sign, exponent, fraction = model.unpack(s)
                    indices.add((((exponent - 127) % 2) << 6) | (fraction >> 9))
            else:
                vector = [random_float(rng, 1, 148, 0.5) for _ in range(3)]
                x, y, z, a = vector + [alpha]
            cases.append((snorm, vector + [alpha], [x, y, z, a]))
    # Every seed interval, from s = x^2 with x at the interval's middle
    for index in range(128):
        parity = index >> 6
        middle = Fraction(64 + (index & 63), 64) * (1 << parity) + Fraction(1 << parity, 128)
        for shift in (-20, 0, 1):
            target = float(middle) * 2.0 ** (2 * shift)
            x = model.round_float(Fraction(target ** 0.5))
            vector = [x, 0, 0]
            alpha = rng.getrandbits(24)
            cases.append((1, vector + [alpha], list(model.renorm(*vector, alpha))))
            sign, exponent, fraction = model.unpack(model.fmul(x, x))
            indices.add((((exponent - 127) % 2) << 6) | (fraction >> 9))
    if len(indices) != 128:
        raise RuntimeError("renorm vectors reach %d of 128 seed intervals" % len(indices))
    lines = []
    for snorm, inputs, outputs in cases:
        packed_in = 0
        packed_out = 0
        for i in range(4):
            packed_in |= inputs[i] << (24 * i)
            packed_out |= outputs[i] << (24 * i)
        lines.append("%02x%024x%024x" % (snorm, packed_in, packed_out))
    return lines


# MAIN

def write(path, lines):
    # A line of ones after the last vector lets the bench detect a file that was cut short.
    terminator = "f" * len(lines[0])
    path.write_text("%08x\n" % len(lines) + "\n".join(lines) + "\n" + terminator + "\n")
    print("%s: %d vectors" % (path, len(lines)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output-dir", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    arguments.output_dir.mkdir(parents=True, exist_ok=True)
    write(arguments.output_dir / "decode.hex", decode_cases(random.Random(arguments.seed)))
    write(arguments.output_dir / "encode.hex", encode_cases(random.Random(arguments.seed + 1)))
    write(arguments.output_dir / "renorm.hex", renorm_cases(random.Random(arguments.seed + 2)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
