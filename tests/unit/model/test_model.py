import bisect
import random
import re
import shutil
import subprocess
import sys
import tempfile
from fractions import Fraction
from pathlib import Path

sys.dont_write_bytecode = True
REPOSITORY = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY / "model"))

import mpmath  # noqa: E402

import gen_tables  # noqa: E402
import mgu_model as model  # noqa: E402

mpmath.mp.prec = 300
RSQRT_BOUND = 2.0 ** -13.9
failures = []
counts = {}


def check(group, condition, message):
    counts[group] = counts.get(group, 0) + 1
    if not condition:
        failures.append("%s: %s" % (group, message))


# REFERENCE ARITHMETIC

def reference_value(f):
    exponent = (f >> 15) & 0xFF
    if exponent == 0:
        return 0, 1
    numerator = 0x8000 | (f & 0x7FFF)
    if f >> 23:
        numerator = -numerator
    shift = exponent - 142
    if shift >= 0:
        return numerator << shift, 1
    return numerator, 1 << -shift


def reference_round(numerator, denominator):
    """Round p/q to the internal float with integers only."""
    if numerator == 0:
        return 0
    sign = 1 if (numerator < 0) != (denominator < 0) else 0
    p = abs(numerator)
    q = abs(denominator)
    e = p.bit_length() - q.bit_length() + 1
    while True:
        shift = 15 - e
        scaled_p = p << shift if shift >= 0 else p
        scaled_q = q if shift >= 0 else q << -shift
        significand, remainder = divmod(scaled_p, scaled_q)
        if significand >= 1 << 16:
            e += 1
        elif significand < 1 << 15:
            e -= 1
        else:
            break
    twice = 2 * remainder
    if twice > scaled_q or (twice == scaled_q and significand & 1):
        significand += 1
    if significand == 1 << 16:
        significand = 1 << 15
        e += 1
    if e + 127 < 1:
        return 0
    assert e + 127 <= 255
    return (sign << 23) | ((e + 127) << 15) | (significand & 0x7FFF)


def reference_weight(w):
    w &= 0xFFF
    return w - 4096 if w & 0x800 else w


def random_float(rng, low, high):
    if rng.random() < 0.03:
        return 0
    fraction = rng.choice([0, 0x7FFF, 1, 0x4000, rng.getrandbits(15), rng.getrandbits(15)])
    return (rng.getrandbits(1) << 23) | (rng.randint(low, high) << 15) | fraction


def test_arithmetic():
    rng = random.Random(11)
    for n in range(40000):
        a = random_float(rng, 1, 254)
        low = max(1, ((a >> 15) & 0xFF) - 20)
        high = min(254, ((a >> 15) & 0xFF) + 20)
        b = random_float(rng, low, high)
        if rng.random() < 0.1:
            b = a ^ (1 << 23)
        pa, qa = reference_value(a)
        pb, qb = reference_value(b)
        check("fadd", model.fadd(a, b) == reference_round(pa * qb + pb * qa, qa * qb),
              "%06x + %06x" % (a, b))
        check("fsub", model.fsub(a, b) == reference_round(pa * qb - pb * qa, qa * qb),
              "%06x - %06x" % (a, b))

    for n in range(40000):
        a = random_float(rng, 1, 254)
        exponent_a = (a >> 15) & 0xFF
        if n % 4 == 0:
            exponent_b = min(254, max(1, 127 - exponent_a + rng.randint(-2, 3)))
        else:
            exponent_b = rng.randint(max(1, 130 - exponent_a), min(254, 380 - exponent_a))
        b = random_float(rng, exponent_b, exponent_b)
        pa, qa = reference_value(a)
        pb, qb = reference_value(b)
        check("fmul", model.fmul(a, b) == reference_round(pa * pb, qa * qb), "%06x * %06x" % (a, b))

    corner_weights = [0, 1, 0xFFF, 0x800, 0x7FF, 0x400, 0xC00, 0x001, 0x555, 0xAAA]
    for n in range(40000):
        a = random_float(rng, 1, 180)
        w = corner_weights[n % len(corner_weights)] if n % 3 == 0 else rng.getrandbits(12)
        pa, qa = reference_value(a)
        check("fmul_weight", model.fmul_weight(a, w) == reference_round(pa * reference_weight(w), qa * 2048),
              "%06x * w%03x" % (a, w))

    # flush and tie corners
    smallest = 1 << 15
    check("flush", model.fmul_weight(smallest, 0x400) == 0, "2^-126 * 0.5 is not +0")
    check("flush", model.fmul_weight(smallest, 0x7FF) == 0, "2^-126 * 2047/2048 is not +0")
    check("flush", model.fmul(smallest | 1, (126 << 15) | 0x7FFE) == smallest, "rounding up to 2^-126 kept")
    check("flush", model.fmul(smallest, (126 << 15) | 0x7FFF) == 0, "just below 2^-126")
    check("flush", model.fmul_weight(smallest, 0xC00) == 0, "negative flush is not +0")
    check("zero", model.fmul_weight(0x3F8000, 0) == 0, "weight 0")
    check("zero", model.fsub(0xBF8000, 0xBF8000) == 0, "cancellation")
    check("zero", model.fmul(0, 0xBF8000) == 0, "zero product sign")
    one = 127 << 15
    check("tie", model.fadd(one | 1, (111 << 15)) == one | 2, "tie to even up")
    check("tie", model.fadd(one, (111 << 15)) == one, "tie to even down")
    check("tie", model.fadd(one | 0x7FFF, (111 << 15)) == 128 << 15, "carry into exponent")
    for f in (0, 1 << 15, 0x3F8000, 0xBF8000, 0x7FFFFF, 0xFFFFFF):
        check("round_float", model.round_float(model.value(f)) == f, "round trip %06x" % f)


# DECODE

def mp_round(x):
    """Round a positive mpf to the internal float and make sure it is no near tie."""
    e = int(mpmath.floor(mpmath.log(x, 2)))
    scaled = x * mpmath.mpf(2) ** (15 - e)
    if scaled >= 2 ** 16:
        e += 1
        scaled /= 2
    if scaled < 2 ** 15:
        e -= 1
        scaled *= 2
    floor = int(mpmath.floor(scaled))
    remainder = scaled - floor
    if abs(remainder - mpmath.mpf(0.5)) < mpmath.mpf(2) ** -200:
        raise ArithmeticError("near tie at %s" % x)
    significand = floor + 1 if remainder > 0.5 else floor
    if significand == 1 << 16:
        significand = 1 << 15
        e += 1
    return ((e + 127) << 15) | (significand & 0x7FFF)


def mp_srgb(u):
    u = mpmath.mpf(u.numerator) / u.denominator
    if u <= mpmath.mpf(4045) / 100000:
        return u / (mpmath.mpf(1292) / 100)
    return ((u + mpmath.mpf(55) / 1000) / (mpmath.mpf(1055) / 1000)) ** (mpmath.mpf(12) / 5)


def test_decode():
    check("srgb table", len(model.SRGB_DECODE) == 256, "size")
    check("srgb table", model.SRGB_DECODE[0] == 0, "entry 0")
    for c in range(1, 256):
        expected = mp_round(mp_srgb(Fraction(c, 255)))
        check("srgb table", model.SRGB_DECODE[c] == expected, "entry %d" % c)
    check("srgb thresholds", len(model.SRGB_THRESHOLDS) == 255, "size")
    for k in range(1, 256):
        expected = mp_round(mp_srgb(Fraction(2 * k - 1, 510)))
        check("srgb thresholds", model.SRGB_THRESHOLDS[k - 1] == expected, "threshold %d" % k)
    for index in range(128):
        parity = index >> 6
        middle = (1 + mpmath.mpf(2 * (index & 63) + 1) / 128) * 2 ** parity
        seed = mp_round(1 / mpmath.sqrt(middle))
        p, q = reference_value(seed)
        check("rsqrt table", model.RSQRT_A[index] == reference_round(3 * p, 2 * q), "A %d" % index)
        check("rsqrt table", model.RSQRT_B[index] == reference_round(p ** 3, 2 * q ** 3), "B %d" % index)

    rng = random.Random(12)
    for c in range(256):
        texel = c << 24 | rng.getrandbits(24)
        check("srgb alpha", model.decode(2, texel)[3] == reference_round(c, 255), "alpha %d" % c)
        signed = c - 256 if c & 0x80 else c
        texel = (c << 8) | rng.getrandbits(8)
        check("snorm", model.decode(3, texel)[1] == reference_round(max(signed, -127), 127), "byte %d" % c)
    for n in range(3000):
        texel = rng.getrandbits(32)
        exponent = texel >> 27
        got = model.decode(0, texel)
        expected = [reference_round((texel >> (9 * i) & 0x1FF) << exponent, 1 << 24) for i in range(3)]
        check("rgb9e5 decode", list(got) == expected + [0], "%08x" % texel)

    def small_float(code, bits):
        exponent = code >> bits
        mantissa = code & ((1 << bits) - 1)
        if exponent == 31:
            return (65024 if bits == 6 else 64512) if mantissa == 0 else 0
        if exponent == 0:
            return Fraction(mantissa, 2 ** (14 + bits))
        return Fraction((1 << bits) + mantissa, 1 << bits) * Fraction(2) ** (exponent - 15)

    for code in range(2048):
        got = model.decode(1, code | (code << 11))
        for channel in (0, 1):
            check("r11g11b10f decode", model.value(got[channel]) == small_float(code, 6), "RG code %03x" % code)
    for code in range(1024):
        got = model.decode(1, code << 22)
        check("r11g11b10f decode", model.value(got[2]) == small_float(code, 5), "B code %03x" % code)


# ENCODE

def brute_rgb9e5(values):
    clamped = [min(max(v, Fraction(0)), Fraction(65408)) for v in values]
    largest = max(clamped)
    for exponent in range(32):
        if model.round_half_even(largest * Fraction(2) ** (24 - exponent)) <= 511:
            break
    mantissas = [model.round_half_even(c * Fraction(2) ** (24 - exponent)) for c in clamped]
    return (exponent << 27) | (mantissas[2] << 18) | (mantissas[1] << 9) | mantissas[0]


def small_float_grid(bits):
    codes = list(range(((30 << bits) | ((1 << bits) - 1)) + 1))
    values = []
    for code in codes:
        exponent = code >> bits
        mantissa = code & ((1 << bits) - 1)
        if exponent == 0:
            values.append(Fraction(mantissa, 2 ** (14 + bits)))
        else:
            values.append(Fraction((1 << bits) + mantissa, 1 << bits) * Fraction(2) ** (exponent - 15))
    return values


def brute_small_float(v, grid):
    if v <= 0:
        return 0
    position = bisect.bisect_left(grid, v)
    if position == len(grid):
        return len(grid) - 1
    if grid[position] == v or position == 0:
        return position
    below = v - grid[position - 1]
    above = grid[position] - v
    if below < above or (below == above and (position - 1) % 2 == 0):
        return position - 1
    return position


def random_channel(rng, low, high):
    f = (rng.randint(low, high) << 15) | rng.getrandbits(15)
    if rng.random() < 0.15:
        f |= 1 << 23
    if rng.random() < 0.05:
        f = 0
    return f


def test_encode():
    rng = random.Random(13)
    for n in range(6000):
        low = rng.choice([1, 90, 100, 110, 120])
        channels = [random_channel(rng, low, 150) for _ in range(3)]
        if n % 5 == 0:
            channels[1] = channels[0]
        values = [model.value(c) for c in channels]
        check("rgb9e5 encode", model.encode(0, channels + [0]) == brute_rgb9e5(values),
              "%06x %06x %06x" % tuple(channels))

    grid6 = small_float_grid(6)
    grid5 = small_float_grid(5)
    for n in range(6000):
        channels = [random_channel(rng, 95, 150) for _ in range(3)]
        texel = model.encode(1, channels + [0])
        expected = (brute_small_float(model.value(channels[0]), grid6)
                    | brute_small_float(model.value(channels[1]), grid6) << 11
                    | brute_small_float(model.value(channels[2]), grid5) << 22)
        check("r11g11b10f encode", texel == expected, "%06x %06x %06x" % tuple(channels))

    thresholds = [model.value(t) for t in model.SRGB_THRESHOLDS]
    for n in range(3000):
        channels = [random_channel(rng, 110, 128) for _ in range(4)]
        texel = model.encode(2, channels)
        for i in range(3):
            v = model.value(channels[i])
            expected = sum(1 for t in thresholds if v >= t) if v > 0 else 0
            check("srgb encode", (texel >> (8 * i)) & 0xFF == expected, "%06x" % channels[i])
        a = min(max(model.value(channels[3]), Fraction(0)), Fraction(1))
        check("srgb encode", texel >> 24 == model.round_half_even(255 * a), "alpha %06x" % channels[3])
        texel = model.encode(3, channels)
        for i in range(4):
            n127 = model.round_half_even(127 * model.value(channels[i]))
            check("snorm encode", (texel >> (8 * i)) & 0xFF == min(max(n127, -127), 127) & 0xFF,
                  "%06x" % channels[i])
    for k, t in enumerate(model.SRGB_THRESHOLDS, start=1):
        below = model.encode(2, [t - 1, 0, 0, 0]) & 0xFF
        check("srgb encode", model.encode(2, [t, 0, 0, 0]) & 0xFF == k and below == k - 1, "threshold %d" % k)
    check("alpha tie", model.encode(2, [0, 0, 0, 126 << 15]) >> 24 == 128, "0.5 gives 128")
    check("snorm tie", model.encode(3, [126 << 15, (1 << 23) | (126 << 15), 0, 0]) & 0xFFFF == 0xC040,
          "plus and minus 0.5 give 64 and -64")

    # sRGB bins of the generated table against counting, every float in range
    lowest, highest, bins = gen_tables.encode_bins()
    check("srgb bins", not gen_tables.check_encode_bins(lowest, highest, bins), "bin check")
    for f in range((lowest - 2) << 15, (highest + 2) << 15):
        v = model.value(f)
        expected = bisect.bisect_right(thresholds, v)
        exponent = f >> 15
        if exponent > highest:
            got = 255
        else:
            base, lows = bins.get(f >> 9, (0, []))
            got = base + sum(1 for low in lows if (f & 0x1FF) >= low)
        if got != expected:
            check("srgb bins", False, "magnitude %06x" % f)
            break
    else:
        check("srgb bins", True, "")

    # decode of an encode stays close
    for n in range(3000):
        channels = [random_channel(rng, 100, 141) & 0x7FFFFF for _ in range(3)] + [0]
        values = [model.value(c) for c in channels]
        back = [model.value(c) for c in model.decode(0, model.encode(0, channels))]
        largest = max(values)
        if largest > 0:
            step = Fraction(2) ** (max(-16, model.floor_log2(largest)) - 8)
            check("rgb9e5 round trip", all(abs(b - v) <= step for b, v in zip(back, values)),
                  "%06x %06x %06x" % tuple(channels[:3]))
        back = [model.value(c) for c in model.decode(1, model.encode(1, channels))]
        for b, v in zip(back, values):
            close = abs(b - v) <= max(v / 64, Fraction(1, 2 ** 20)) or (v > 65024 and b >= 64512)
            check("r11g11b10f round trip", close, "%s to %s" % (v, b))
        channels = [random_channel(rng, 100, 126) for _ in range(4)]
        values = [max(-1, min(1, model.value(c))) for c in channels]
        back = [model.value(c) for c in model.decode(3, model.encode(3, channels))]
        check("snorm round trip", all(abs(b - v) <= Fraction(1, 254) for b, v in zip(back, values)),
              "%s" % channels)
        texel = rng.getrandbits(32)
        check("srgb round trip", model.encode(2, model.decode(2, texel)) == texel, "%08x" % texel)


# RSQRT AND RENORMALIZATION

def test_rsqrt():
    worst = 0
    for index in range(128):
        parity = index >> 6
        for low in range(512):
            fraction = ((index & 63) << 9) | low
            s = ((127 + parity) << 15) | fraction
            r = model.value(model.rsqrt(s))
            exact = 1 / mpmath.sqrt(mpmath.mpf(model.value(s).numerator) / model.value(s).denominator)
            error = abs(mpmath.mpf(r.numerator) / r.denominator / exact - 1)
            worst = max(worst, error)
    check("rsqrt bound", worst <= RSQRT_BOUND, "worst relative error %.3e" % worst)
    counts["rsqrt worst"] = float(worst)

    rng = random.Random(14)
    for n in range(2000):
        s = (rng.randint(1, 200) << 15) | rng.getrandbits(15)
        parity = ((s >> 15) - 127) % 2
        k = ((s >> 15) - 127 - parity) // 2
        u = ((127 + parity) << 15) | (s & 0x7FFF)
        expected = model.value(model.rsqrt(u)) * Fraction(2) ** -k
        check("rsqrt scaling", model.value(model.rsqrt(s)) == expected, "%06x" % s)

    check("renorm", model.renorm(0, 0, 0, 0x3F8000) == (0, 0, 0, 0x3F8000), "zero vector")
    tiny = 1 << 15
    check("renorm", model.renorm(tiny, 0, 0, 0)[0] == 0, "vector whose square flushes")
    for n in range(2000):
        vector = [random_channel(rng, 100, 131) for _ in range(3)]
        x, y, z, a = model.renorm(*vector, 0x123456)
        length = sum(model.value(c) ** 2 for c in (x, y, z))
        squares = [model.value(c) ** 2 for c in vector]
        if min([model.floor_log2(q) for q in squares if q] or [-200]) < -120:
            continue
        check("renorm", abs(length - 1) < Fraction(1, 2 ** 12) and a == 0x123456, "%s" % vector)


# FILTER

def reference_output(kernel, weights, texels, x, y, channel):
    W = len(texels)
    one_half = 0x400

    def column(i):
        return (-i if i < 0 else 2 * W - 2 - i if i >= W else i)

    def mul(f, w):
        p, q = reference_value(f)
        return reference_round(p * reference_weight(w), q * 2048)

    def add(a, b):
        pa, qa = reference_value(a)
        pb, qb = reference_value(b)
        return reference_round(pa * qb + pb * qa, qa * qb)

    if kernel == 0:
        rows = []
        for j in range(2):
            row = texels[2 * y + j]
            rows.append(add(mul(row[2 * x][channel], one_half), mul(row[2 * x + 1][channel], one_half)))
        return add(mul(rows[0], one_half), mul(rows[1], one_half))
    w0, w1, w2, w3 = weights
    columns = [column(2 * x - 1 + i) for i in range(4)]
    check("mirror pairs", columns[0] % 2 == 1 and columns[1] % 2 == 0 and columns[2] % 2 == 1
          and columns[3] % 2 == 0, "columns %s" % columns)
    rows = []
    for j in range(4):
        row = texels[column(2 * y - 1 + j)]
        taps = [row[c][channel] for c in columns]
        rows.append(add(add(mul(taps[0], w0), mul(taps[1], w1)), add(mul(taps[2], w2), mul(taps[3], w3))))
    return add(add(mul(rows[0], w0), mul(rows[1], w1)), add(mul(rows[2], w2), mul(rows[3], w3)))


def test_filter():
    rng = random.Random(15)
    check("mirror", [model.mirror(i, 2) for i in range(-1, 3)] == [1, 0, 1, 0], "W = 2")
    check("mirror", [model.mirror(i, 8) for i in (-1, 8)] == [1, 6], "W = 8")
    for W in (2, 4, 8):
        for kernel in (0, 1):
            weights = tuple(rng.getrandbits(12) for _ in range(4))
            texels = [[tuple(random_channel(rng, 110, 140) for _ in range(4)) for _ in range(W)]
                      for _ in range(W)]
            result = model.filter_level(kernel, weights, texels, W)
            ok = len(result) == W // 2
            for y in range(W // 2):
                for x in range(W // 2):
                    for channel in range(4):
                        expected = reference_output(kernel, weights, texels, x, y, channel)
                        ok = ok and result[y][x][channel] == expected
            check("filter", ok, "W %d kernel %d" % (W, kernel))

    # asymmetric weights show the order of w0..w3 over odd and even columns
    texels = [[(((127 + x + 2 * y) << 15), 0, 0, 0) for x in range(2)] for y in range(2)]
    result = model.filter_level(1, (0x7FF, 0, 0, 0), texels, 2)
    check("weight order", result[0][0][0] == reference_output(1, (0x7FF, 0, 0, 0), texels, 0, 0, 0)
          and result[0][0][0] != 0, "w0 on the odd column")

    beats = [rng.getrandbits(64) for _ in range(512)]
    results = model.mipmap(0x5, 0, 0, beats)
    levels = model.mipmap_levels(0x5, 0, 0, beats)
    check("beats", len(results) == 171 and results[170] == levels[4][0][0] and results[170] >> 32 == 0,
          "level 5 beat")
    check("beats", results[0] == levels[0][0][0] | (levels[0][0][1] << 32), "texel order in a beat")
    check("beats", results[8] == levels[0][1][0] | (levels[0][1][1] << 32), "raster order")


# GENERATED FILES

def test_generated_tables():
    text = {}
    for name in ("mgu_srgb_decode_table.v", "mgu_srgb_encode_table.v", "mgu_rsqrt_table.v"):
        path = REPOSITORY / "rtl" / name
        check("generated files", path.exists(), "%s missing" % name)
        if path.exists():
            text[name] = path.read_text()
    with tempfile.TemporaryDirectory() as scratch:
        result = subprocess.run([sys.executable, str(REPOSITORY / "model" / "gen_tables.py"),
                                 "--output-dir", scratch], capture_output=True, text=True, timeout=300)
        check("generated files", result.returncode == 0, "gen_tables.py failed: %s" % result.stderr)
        for name, content in text.items():
            fresh = (Path(scratch) / name).read_text()
            check("generated files", fresh == content, "%s differs from gen_tables.py output" % name)
    if len(text) < 3:
        return
    decode_entries = re.findall(r"8'h([0-9a-f]{2}): value = 24'h([0-9a-f]{6});", text["mgu_srgb_decode_table.v"])
    check("generated files", [int(v, 16) for c, v in decode_entries] == model.SRGB_DECODE, "decode entries")
    rsqrt_entries = re.findall(r"a_value = 24'h([0-9a-f]{6});\s+b_value = 24'h([0-9a-f]{6});",
                               text["mgu_rsqrt_table.v"])
    check("generated files", [int(a, 16) for a, b in rsqrt_entries][1:129] == model.RSQRT_A
          and [int(b, 16) for a, b in rsqrt_entries][1:129] == model.RSQRT_B, "rsqrt entries")


def test_simulated_tables():
    iverilog = shutil.which("iverilog")
    vvp = shutil.which("vvp")
    check("simulation", iverilog is not None and vvp is not None, "iverilog or vvp not found")
    if iverilog is None or vvp is None:
        return
    lowest = min(t >> 15 for t in model.SRGB_THRESHOLDS) - 1
    highest = max(t >> 15 for t in model.SRGB_THRESHOLDS) + 2
    bench = """
module table_bench;
reg [7:0] code;
reg [22:0] magnitude;
reg [6:0] index;
wire [23:0] value;
wire [7:0] encoded;
wire [23:0] a_value;
wire [23:0] b_value;
integer n;
mgu_srgb_decode_table u_decode (.code(code), .value(value));
mgu_srgb_encode_table u_encode (.magnitude(magnitude), .code(encoded));
mgu_rsqrt_table u_rsqrt (.index(index), .a_value(a_value), .b_value(b_value));
initial begin
    for (n = 0; n < 256; n = n + 1) begin
        code = n;
        #1 $display("D %h", value);
    end
    for (n = 0; n < 128; n = n + 1) begin
        index = n;
        #1 $display("R %h %h", a_value, b_value);
    end
    for (n = FIRST; n < LAST; n = n + 1) begin
        magnitude = n;
        #1 $display("E %h", encoded);
    end
    $display("END");
    $finish;
end
endmodule
""".replace("FIRST", str(lowest << 15)).replace("LAST", str(highest << 15))
    with tempfile.TemporaryDirectory() as scratch:
        bench_path = Path(scratch) / "table_bench.v"
        bench_path.write_text(bench)
        binary = Path(scratch) / "table_bench.vvp"
        sources = [str(REPOSITORY / "rtl" / name) for name in
                   ("mgu_srgb_decode_table.v", "mgu_srgb_encode_table.v", "mgu_rsqrt_table.v")]
        result = subprocess.run([iverilog, "-g2012", "-o", str(binary), str(bench_path)] + sources,
                                capture_output=True, text=True, timeout=300)
        check("simulation", result.returncode == 0, "iverilog: %s" % result.stderr.strip())
        if result.returncode != 0:
            return
        result = subprocess.run([vvp, "-n", str(binary)], capture_output=True, text=True, timeout=600)
        lines = result.stdout.split("\n")
    check("simulation", result.returncode == 0 and "END" in lines, "vvp did not finish")
    decoded = [int(line[2:], 16) for line in lines if line.startswith("D ")]
    rsqrt_lines = [line.split() for line in lines if line.startswith("R ")]
    encoded = [int(line[2:], 16) for line in lines if line.startswith("E ")]
    check("simulation", decoded == model.SRGB_DECODE, "sRGB decode table")
    check("simulation", [int(a, 16) for r, a, b in rsqrt_lines] == model.RSQRT_A
          and [int(b, 16) for r, a, b in rsqrt_lines] == model.RSQRT_B, "rsqrt table")
    check("simulation", len(encoded) == (highest - lowest) << 15, "encode table output count")
    thresholds = [model.value(t) for t in model.SRGB_THRESHOLDS]
    mismatches = 0
    for n, got in enumerate(encoded):
        magnitude = (lowest << 15) + n
        if got != bisect.bisect_right(thresholds, model.value(magnitude)):
            mismatches += 1
    check("simulation", mismatches == 0, "%d encode table mismatches" % mismatches)


def main():
    tests = [test_arithmetic, test_decode, test_encode, test_rsqrt, test_filter,
             test_generated_tables, test_simulated_tables]
    for test in tests:
        try:
            test()
        except Exception as error:
            failures.append("%s raised %s: %s" % (test.__name__, type(error).__name__, error))
    for group, count in sorted(counts.items()):
        print("%-24s %s" % (group, count))
    for line in failures[:40]:
        print("FAIL " + line)
    if failures:
        print("test_model: %d failures" % len(failures))
        return 1
    print("test_model: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
