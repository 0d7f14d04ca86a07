#!/usr/bin/env python3
"""Write the lane unit vectors from the reference model."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import mgu_model as model  # noqa: E402

LANE_RECORD_LINES = 10


def random_float(rng, low=1, high=254, sign=None):
    if sign is None:
        sign = rng.getrandbits(1)
    return model.pack(sign, rng.randint(low, high), rng.getrandbits(15))


def special_fraction(rng):
    return rng.choice([0, 0x7FFF, 0x4000, 0x0001, 0x7FFE, rng.getrandbits(15)])


# MULTIPLIER OPERANDS

def weight_cases(rng):
    cases = []
    extremes = [0, 1, 2, 0x7FF, 0x800, 0x801, 0xFFF, 0x400, 0xC00, 0x3FF, 0x401]
    for w in extremes:
        for exponent in (1, 2, 11, 12, 13, 127, 140, 254, 255):
            for fraction in (0, 0x7FFF, 0x4000, 1, rng.getrandbits(15)):
                cases.append((model.pack(rng.getrandbits(1), exponent, fraction), w))
    for w in range(4096):
        cases.append((random_float(rng), w))
        cases.append((random_float(rng, 1, 16), w))
    for _ in range(20000):
        cases.append((random_float(rng, 1, 255), rng.getrandbits(12)))
    # ties: a significand times a power-of-two weight plus one odd bit
    for _ in range(2000):
        shift = rng.randint(0, 11)
        w = (1 << shift) | 1 if shift else 3
        cases.append((random_float(rng), w if rng.getrandbits(1) else (-w) & 0xFFF))
    # zero and non-canonical zero operands
    for w in (0, 1, 0x800, 0x7FF):
        cases.append((0, w))
        cases.append((model.pack(1, 0, 0x1234), w))
    return [(a, w, model.fmul_weight(a, w)) for a, w in cases]


def float_product_cases(rng):
    cases = []
    for _ in range(30000):
        ea = rng.randint(1, 255)
        low = max(1, 1 - ea + 100)
        high = min(255, 254 - ea + 127)
        eb = rng.randint(low, high) if low <= high else 127
        a = model.pack(rng.getrandbits(1), ea, rng.getrandbits(15))
        b = model.pack(rng.getrandbits(1), eb, rng.getrandbits(15))
        cases.append((a, b))
    # flush edge and rounding carry
    for _ in range(5000):
        ea = rng.randint(1, 130)
        eb = 127 - ea + rng.randint(-2, 3)
        eb = min(max(eb, 1), 255)
        cases.append((model.pack(rng.getrandbits(1), ea, special_fraction(rng)),
                      model.pack(rng.getrandbits(1), eb, special_fraction(rng))))
    for ea in (0, 1, 127):
        for eb in (0, 1, 127):
            cases.append((model.pack(0, ea, 0x7FFF), model.pack(1, eb, 0x7FFF)))
    result = []
    for a, b in cases:
        try:
            result.append((a, b, model.fmul(a, b)))
        except OverflowError:
            continue
    return result


# ADDER OPERANDS

def adder_cases(rng):
    cases = []
    for distance in range(0, 48):
        for _ in range(300):
            ea = rng.randint(1 + distance, 255) if distance < 255 else 255
            a = model.pack(rng.getrandbits(1), ea, special_fraction(rng))
            b = model.pack(rng.getrandbits(1), ea - distance, special_fraction(rng))
            if rng.getrandbits(1):
                a, b = b, a
            cases.append((a, b, rng.getrandbits(1)))
    for _ in range(20000):
        cases.append((random_float(rng), random_float(rng), rng.getrandbits(1)))
    # cancellation: equal exponents or one apart, close significands
    for _ in range(10000):
        ea = rng.randint(1, 255)
        eb = min(255, max(1, ea + rng.choice([-1, 0, 0, 1])))
        fa = rng.getrandbits(15)
        fb = (fa + rng.randint(-40, 40)) & 0x7FFF if rng.getrandbits(1) else rng.getrandbits(15)
        sa = rng.getrandbits(1)
        cases.append((model.pack(sa, ea, fa), model.pack(sa, eb, fb), 1))
        cases.append((model.pack(sa, ea, fa), model.pack(1 - sa, eb, fb), 0))
    # exact ties at every distance of 16 and 17
    for _ in range(3000):
        ea = rng.randint(20, 255)
        distance = rng.choice([16, 17, 15, 18])
        a = model.pack(rng.getrandbits(1), ea, rng.getrandbits(15))
        b = model.pack(rng.getrandbits(1), ea - distance, rng.choice([0, 0x4000, 0x7FFF]))
        cases.append((a, b, rng.getrandbits(1)))
    # near the flush boundary
    for _ in range(5000):
        ea = rng.randint(1, 20)
        eb = rng.randint(1, 20)
        cases.append((model.pack(rng.getrandbits(1), ea, rng.getrandbits(15)),
                      model.pack(rng.getrandbits(1), eb, rng.getrandbits(15)), rng.getrandbits(1)))
    # zero operands, including exponent 0 with a fraction
    for x in (0, model.pack(1, 0, 0x5555), model.pack(0, 1, 0), model.pack(1, 200, 0x7FFF)):
        for y in (0, model.pack(1, 0, 0x0001), model.pack(0, 1, 0), model.pack(0, 127, 0)):
            for subtract in (0, 1):
                cases.append((x, y, subtract))
    cases += lowest_exponent_cases()
    result = []
    for a, b, subtract in cases:
        try:
            expected = model.fsub(a, b) if subtract else model.fadd(a, b)
        except OverflowError:
            continue
        result.append((a, b, subtract, expected))
    return result


# Exponent 1 against a zero of the other sign is a far-path difference whose
# registered exponent is 0, the only case that must not flush. Every pairing
# of exponents 0, 1 and 2 is taken in both orders, with both signs and both
# operations, so no case rests on the random draws above.
def lowest_exponent_cases():
    fractions = (0, 0x0001, 0x2AAA, 0x4000, 0x5555, 0x7FFE, 0x7FFF)
    cases = []
    for exponent_a in (0, 1, 2):
        for exponent_b in (0, 1, 2):
            for fraction_a in fractions:
                for fraction_b in fractions:
                    for sign_a in (0, 1):
                        for sign_b in (0, 1):
                            for subtract in (0, 1):
                                cases.append((model.pack(sign_a, exponent_a, fraction_a),
                                              model.pack(sign_b, exponent_b, fraction_b), subtract))
    return cases


# WHOLE LANE OUTPUTS

def lane_tap(rng, style):
    if style == "zero":
        return 0
    if style == "tiny":
        return random_float(rng, 1, 14)
    if style == "large":
        return random_float(rng, 127, 143)
    return random_float(rng, 100, 143)


def lane_records(rng):
    records = []
    weight_sets = [
        [0x04A, 0x7B6, 0x7B6, 0x04A],
        [0xF9A, 0x466, 0x466, 0xF9A],
        [0x800, 0x7FF, 0x800, 0x7FF],
        [0x7FF, 0x7FF, 0x7FF, 0x7FF],
        [0x800, 0x800, 0x800, 0x800],
        [0x001, 0xFFF, 0x400, 0xC00],
    ]
    for region in range(60):
        kernel = region % 2
        if region < len(weight_sets) * 2:
            weights = weight_sets[region // 2]
        else:
            weights = [rng.getrandbits(12) for _ in range(4)]
        style = rng.choice(["normal", "normal", "tiny", "large", "mixed", "cancel"])
        for _ in range(rng.randint(5, 40)):
            size = 4 if kernel else 2
            if style == "cancel":
                base = [random_float(rng, 110, 140) for _ in range(size)]
                taps = [list(base) for _ in range(size)]
                for row in taps:
                    if rng.getrandbits(1):
                        row[rng.randrange(size)] ^= 1
            else:
                taps = []
                for _ in range(size):
                    row_style = rng.choice(["normal", "tiny", "large", "zero"]) if style == "mixed" else style
                    taps.append([lane_tap(rng, row_style) for _ in range(size)])
            if kernel:
                expected = model.filter_channel_kaiser(weights, taps)
                pairs = []
                for row_index, row in enumerate(taps):
                    pairs.append((row_index, 0, row[0], row[1]))
                    pairs.append((row_index, 1, row[2], row[3]))
            else:
                expected = model.filter_channel_box(taps)
                pairs = [(row_index, 0, row[1], row[0]) for row_index, row in enumerate(taps)]
            settings = (kernel << 48) | (weights[0] << 36) | (weights[1] << 24) | (weights[2] << 12) | weights[3]
            lines = [settings, expected]
            for row_index, half, tap_odd, tap_even in pairs:
                lines.append((row_index << 49) | (half << 48) | (tap_odd << 24) | tap_even)
            lines += [0] * (LANE_RECORD_LINES - len(lines))
            records.append(lines)
    return records


def write(path, header, rows, digits):
    with open(path, "w") as handle:
        handle.write("// %s, written by gen_vectors.py from the reference model\n" % header)
        handle.write("%0*x\n" % (digits, len(rows)))
        for row in rows:
            handle.write("%0*x\n" % (digits, row))


def main():
    if len(sys.argv) != 2:
        print("usage: gen_vectors.py OUTPUT_DIRECTORY")
        return 2
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    rng = random.Random(7)

    counts = []
    rows = [(a << 48) | (w << 24) | p for a, w, p in weight_cases(rng)]
    write(os.path.join(out, "fmul_weight.hex"), "a, weight, product", rows, 20)
    counts.append(len(rows))
    rows = [(a << 48) | (b << 24) | p for a, b, p in float_product_cases(rng)]
    write(os.path.join(out, "fmul_float.hex"), "a, b, product", rows, 20)
    counts.append(len(rows))
    rows = [(s << 72) | (a << 48) | (b << 24) | r for a, b, s, r in adder_cases(rng)]
    write(os.path.join(out, "fadd.hex"), "subtract, a, b, sum", rows, 20)
    counts.append(len(rows))
    records = lane_records(rng)
    rows = [line for record in records for line in record]
    with open(os.path.join(out, "lane.hex"), "w") as handle:
        handle.write("// settings, result, taps (row, half, odd, even), written by gen_vectors.py\n")
        handle.write("%016x\n" % len(records))
        for line in rows:
            handle.write("%016x\n" % line)
    counts.append(len(records))
    print("vectors: %d weight products, %d float products, %d sums, %d lane outputs" % tuple(counts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
