import bisect
import math
import sys
from fractions import Fraction

# INTERNAL FLOAT

FRACTION_BITS = 15
EXPONENT_BIAS = 127
KERNEL_BOX = 0
KERNEL_KAISER = 1
FORMAT_RGB9E5 = 0
FORMAT_R11G11B10F = 1
FORMAT_SRGB = 2
FORMAT_SNORM = 3
BOX_WEIGHT = 1024


def pack(sign, exponent, fraction):
    return (sign << 23) | (exponent << 15) | fraction


def unpack(f):
    return (f >> 23) & 1, (f >> 15) & 0xFF, f & 0x7FFF


def value(f):
    sign, exponent, fraction = unpack(f)
    if exponent == 0:
        return Fraction(0)
    significand = (1 << FRACTION_BITS) | fraction
    shift = exponent - EXPONENT_BIAS - FRACTION_BITS
    if shift >= 0:
        magnitude = Fraction(significand << shift)
    else:
        magnitude = Fraction(significand, 1 << -shift)
    return -magnitude if sign else magnitude


def floor_log2(q):
    """Exponent e with 2^e <= q < 2^(e+1), for a positive Fraction."""
    e = q.numerator.bit_length() - q.denominator.bit_length()
    if e >= 0:
        if q.numerator < (q.denominator << e):
            e -= 1
    else:
        if (q.numerator << -e) < q.denominator:
            e -= 1
    return e


def round_half_even(q):
    """Nearest integer to a Fraction, ties to even."""
    floor = q.numerator // q.denominator
    remainder = q - floor
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and floor & 1):
        return floor + 1
    return floor


def scale2(q, e):
    return q * (Fraction(1 << e) if e >= 0 else Fraction(1, 1 << -e))


def round_float(q):
    """Round an exact value to the internal float: nearest even, then flush below 2^-126."""
    q = Fraction(q)
    if q == 0:
        return 0
    sign = 1 if q < 0 else 0
    magnitude = -q if sign else q
    e = floor_log2(magnitude)
    significand = round_half_even(scale2(magnitude, FRACTION_BITS - e))
    if significand == 1 << (FRACTION_BITS + 1):
        significand >>= 1
        e += 1
    exponent = e + EXPONENT_BIAS
    if exponent < 1:
        return 0
    if exponent > 255:
        raise OverflowError("internal float overflow: %s" % q)
    return pack(sign, exponent, significand & 0x7FFF)


def round_real(compare, estimate):
    """Round a positive real x to the internal float without flush.

    compare(t) gives the sign of t - x for a positive Fraction t, exactly.
    estimate is a float close to x, used only as a starting point.
    """
    e = math.frexp(estimate)[1] - 1
    while compare(scale2(Fraction(1), e)) > 0:
        e -= 1
    while compare(scale2(Fraction(1), e + 1)) <= 0:
        e += 1
    step = scale2(Fraction(1), e - FRACTION_BITS)
    significand = int(estimate / float(step))
    while compare(significand * step) > 0:
        significand -= 1
    while compare((significand + 1) * step) <= 0:
        significand += 1
    middle = compare((significand + Fraction(1, 2)) * step)
    if middle < 0 or (middle == 0 and significand & 1):
        significand += 1
    if significand == 1 << (FRACTION_BITS + 1):
        significand >>= 1
        e += 1
    return pack(0, e + EXPONENT_BIAS, significand & 0x7FFF)


# ARITHMETIC

def weight_value(w):
    w &= 0xFFF
    return Fraction(w - 4096 if w & 0x800 else w, 2048)


def fmul(a, b):
    return round_float(value(a) * value(b))


def fmul_weight(a, w):
    return round_float(value(a) * weight_value(w))


def fadd(a, b):
    return round_float(value(a) + value(b))


def fsub(a, b):
    return round_float(value(a) - value(b))


# TABLES

def srgb_curve_compare(u):
    """Comparator for the sRGB curve at u, for round_real."""
    if u <= Fraction(4045, 100000):
        x = u / Fraction(1292, 100)
        return lambda t: (t > x) - (t < x)
    base = (u + Fraction(55, 1000)) / Fraction(1055, 1000)
    power = base ** 12

    # x = base^(12/5), so t > x exactly when t^5 > base^12.
    def compare(t):
        t5 = t ** 5
        return (t5 > power) - (t5 < power)
    return compare


def srgb_curve_float(u):
    u = float(u)
    if u <= 0.04045:
        return u / 12.92
    return ((u + 0.055) / 1.055) ** 2.4


def srgb_curve_round(u):
    u = Fraction(u)
    if u == 0:
        return 0
    return round_real(srgb_curve_compare(u), srgb_curve_float(u))


def rsqrt_seed(index):
    parity = index >> 6
    bin_start = Fraction(64 + (index & 63), 64) * (1 << parity)
    middle = bin_start + Fraction(1 << parity, 128)

    # r0^2 * middle = 1 at the exact seed.
    def compare(t):
        p = t * t * middle
        return (p > 1) - (p < 1)
    return round_real(compare, float(middle) ** -0.5)


def build_tables():
    decode = [srgb_curve_round(Fraction(c, 255)) for c in range(256)]
    thresholds = [srgb_curve_round(Fraction(2 * k - 1, 510)) for k in range(1, 256)]
    seeds = [rsqrt_seed(index) for index in range(128)]
    a_values = [round_float(Fraction(3, 2) * value(r0)) for r0 in seeds]
    b_values = [round_float(value(r0) ** 3 / 2) for r0 in seeds]
    return decode, thresholds, seeds, a_values, b_values


SRGB_DECODE, SRGB_THRESHOLDS, RSQRT_SEED, RSQRT_A, RSQRT_B = build_tables()
SRGB_THRESHOLD_VALUES = [value(t) for t in SRGB_THRESHOLDS]


# DECODE

def decode_small_float(code, mantissa_bits):
    exponent = code >> mantissa_bits
    mantissa = code & ((1 << mantissa_bits) - 1)
    if exponent == 31:
        if mantissa:
            return 0
        return round_float(Fraction(2 ** 16 - 2 ** (15 - mantissa_bits)))
    if exponent == 0:
        return round_float(Fraction(mantissa, 1 << (14 + mantissa_bits)))
    return round_float(scale2(Fraction((1 << mantissa_bits) + mantissa, 1 << mantissa_bits), exponent - 15))


def signed_byte(b):
    return b - 256 if b & 0x80 else b


def decode(fmt, texel):
    texel &= 0xFFFFFFFF
    byte = [(texel >> (8 * i)) & 0xFF for i in range(4)]
    if fmt == FORMAT_RGB9E5:
        exponent = texel >> 27
        return tuple(round_float(scale2(Fraction((texel >> (9 * i)) & 0x1FF), exponent - 24))
                     for i in range(3)) + (0,)
    if fmt == FORMAT_R11G11B10F:
        return (decode_small_float(texel & 0x7FF, 6),
                decode_small_float((texel >> 11) & 0x7FF, 6),
                decode_small_float(texel >> 22, 5),
                0)
    if fmt == FORMAT_SRGB:
        return (SRGB_DECODE[byte[0]], SRGB_DECODE[byte[1]], SRGB_DECODE[byte[2]],
                round_float(Fraction(byte[3], 255)))
    if fmt == FORMAT_SNORM:
        return tuple(round_float(Fraction(max(signed_byte(b), -127), 127)) for b in byte)
    raise ValueError("format %r" % fmt)


# ENCODE

def encode_rgb9e5(channels):
    limit = Fraction(511 * 128)
    clamped = [min(max(value(c), Fraction(0)), limit) for c in channels[:3]]
    largest = max(clamped)
    if largest == 0:
        exponent = 0
    else:
        exponent = max(-16, floor_log2(largest)) + 16
        if round_half_even(scale2(largest, 24 - exponent)) == 512:
            exponent += 1
    mantissas = [round_half_even(scale2(c, 24 - exponent)) for c in clamped]
    assert all(m < 512 for m in mantissas)
    return (exponent << 27) | (mantissas[2] << 18) | (mantissas[1] << 9) | mantissas[0]


def encode_small_float(f, mantissa_bits):
    v = value(f)
    largest = Fraction(2 ** 16 - 2 ** (15 - mantissa_bits))
    largest_code = (30 << mantissa_bits) | ((1 << mantissa_bits) - 1)
    if v <= 0:
        return 0
    if v > largest:
        return largest_code
    if v < Fraction(1, 1 << 14):
        e = -14
    else:
        e = floor_log2(v)
    units = round_half_even(scale2(v, mantissa_bits - e))
    if units == 0:
        return 0
    if e == -14 and units < (1 << mantissa_bits):
        return units
    if units == 2 << mantissa_bits:
        units >>= 1
        e += 1
    if scale2(Fraction(units), e - mantissa_bits) > largest:
        return largest_code
    return ((e + 15) << mantissa_bits) | (units - (1 << mantissa_bits))


def encode_srgb_channel(f):
    v = value(f)
    if v <= 0:
        return 0
    return bisect.bisect_right(SRGB_THRESHOLD_VALUES, v)


def encode_unit_byte(f):
    v = min(max(value(f), Fraction(0)), Fraction(1))
    return round_half_even(255 * v)


def encode_snorm_channel(f):
    n = round_half_even(127 * value(f))
    return min(max(n, -127), 127) & 0xFF


def encode(fmt, channels):
    if fmt == FORMAT_RGB9E5:
        return encode_rgb9e5(channels)
    if fmt == FORMAT_R11G11B10F:
        return (encode_small_float(channels[0], 6)
                | (encode_small_float(channels[1], 6) << 11)
                | (encode_small_float(channels[2], 5) << 22))
    if fmt == FORMAT_SRGB:
        codes = [encode_srgb_channel(c) for c in channels[:3]] + [encode_unit_byte(channels[3])]
    elif fmt == FORMAT_SNORM:
        codes = [encode_snorm_channel(c) for c in channels]
    else:
        raise ValueError("format %r" % fmt)
    return codes[0] | (codes[1] << 8) | (codes[2] << 16) | (codes[3] << 24)


# RENORMALIZATION

def rsqrt(s):
    sign, exponent, fraction = unpack(s)
    if exponent == 0:
        return 0
    if sign:
        raise ValueError("rsqrt of a negative value")
    parity = (exponent - EXPONENT_BIAS) % 2
    k = (exponent - EXPONENT_BIAS - parity) // 2
    index = (parity << 6) | (fraction >> 9)
    u = pack(0, EXPONENT_BIAS + parity, fraction)
    q = fmul(RSQRT_B[index], u)
    r1 = fsub(RSQRT_A[index], q)
    sign1, exponent1, fraction1 = unpack(r1)
    if r1 == 0 or sign1 or not 1 <= exponent1 - k <= 255:
        raise ValueError("rsqrt step out of range for %06x" % s)
    return pack(0, exponent1 - k, fraction1)


def renorm(x, y, z, a):
    s = fadd(fadd(fmul(x, x), fmul(y, y)), fmul(z, z))
    r = rsqrt(s)
    return fmul(x, r), fmul(y, r), fmul(z, r), a


# FILTER

def mirror(index, size):
    if index < 0:
        return -index
    if index >= size:
        return 2 * size - 2 - index
    return index


def filter_channel_box(taps):
    """taps[j][i]: row j (0, 1), column i (even, odd)."""
    rows = [fadd(fmul_weight(row[0], BOX_WEIGHT), fmul_weight(row[1], BOX_WEIGHT)) for row in taps]
    return fadd(fmul_weight(rows[0], BOX_WEIGHT), fmul_weight(rows[1], BOX_WEIGHT))


def filter_channel_kaiser(weights, taps):
    """taps[j][i]: row r_j, column c_i."""
    w0, w1, w2, w3 = weights
    rows = []
    for row in taps:
        first = fadd(fmul_weight(row[0], w0), fmul_weight(row[1], w1))
        second = fadd(fmul_weight(row[2], w2), fmul_weight(row[3], w3))
        rows.append(fadd(first, second))
    first = fadd(fmul_weight(rows[0], w0), fmul_weight(rows[1], w1))
    second = fadd(fmul_weight(rows[2], w2), fmul_weight(rows[3], w3))
    return fadd(first, second)


def filter_level(kernel, weights, texels, W):
    """Filter a W x W level of decoded 4-tuples into the next level."""
    size = W // 2
    result = []
    for y in range(size):
        row_out = []
        for x in range(size):
            if kernel == KERNEL_BOX:
                rows = [texels[2 * y + j] for j in range(2)]
                window = [[row[2 * x], row[2 * x + 1]] for row in rows]
            else:
                rows = [texels[mirror(2 * y - 1 + j, W)] for j in range(4)]
                columns = [mirror(2 * x - 1 + i, W) for i in range(4)]
                window = [[row[c] for c in columns] for row in rows]
            channels = []
            for channel in range(4):
                taps = [[t[channel] for t in row] for row in window]
                if kernel == KERNEL_BOX:
                    channels.append(filter_channel_box(taps))
                else:
                    channels.append(filter_channel_kaiser(weights, taps))
            row_out.append(tuple(channels))
        result.append(row_out)
    return result


# LEVEL CHAIN

def settings(ctrl, weights01, weights23):
    fmt = (ctrl >> 1) & 3
    kernel = (ctrl >> 3) & 1
    weights = (weights01 & 0xFFF, (weights01 >> 16) & 0xFFF,
               weights23 & 0xFFF, (weights23 >> 16) & 0xFFF)
    return fmt, kernel, weights


def mipmap_levels(ctrl, weights01, weights23, beats):
    """Encoded texels of levels 1 to 5, each a list of rows."""
    fmt, kernel, weights = settings(ctrl, weights01, weights23)
    if len(beats) != 512:
        raise ValueError("a region is 512 beats")
    texels = []
    for beat in beats:
        texels.append(beat & 0xFFFFFFFF)
        texels.append((beat >> 32) & 0xFFFFFFFF)
    codes = [texels[32 * y:32 * y + 32] for y in range(32)]
    levels = []
    W = 32
    while W > 1:
        decoded = [[decode(fmt, t) for t in row] for row in codes]
        filtered = filter_level(kernel, weights, decoded, W)
        if fmt == FORMAT_SNORM:
            filtered = [[renorm(*t) for t in row] for row in filtered]
        codes = [[encode(fmt, t) for t in row] for row in filtered]
        levels.append(codes)
        W //= 2
    return levels


def result_beats(levels):
    beats = []
    for codes in levels:
        flat = [t for row in codes for t in row]
        if len(flat) == 1:
            beats.append(flat[0])
        else:
            beats.extend(flat[2 * k] | (flat[2 * k + 1] << 32) for k in range(len(flat) // 2))
    return beats


def mipmap(ctrl, weights01, weights23, beats):
    return result_beats(mipmap_levels(ctrl, weights01, weights23, beats))


# SELF-CHECK

def selftest():
    import random
    failures = []

    def check(name, got, expected):
        if got != expected:
            failures.append("%s: got %r, expected %r" % (name, got, expected))

    one = pack(0, 127, 0)
    half = pack(0, 126, 0)
    check("value 1", value(one), 1)
    check("round 1", round_float(Fraction(1)), one)
    check("tie to even down", round_float(1 + Fraction(1, 1 << 16)), one)
    check("tie to even up", round_float(1 + Fraction(3, 1 << 16)), one + 2)
    check("carry", round_float(2 - Fraction(1, 1 << 17)), pack(0, 128, 0))
    check("flush", round_float(Fraction(1, 1 << 127)), 0)
    check("flush after round", round_float(Fraction(1, 1 << 126) - Fraction(1, 1 << 145)), pack(0, 1, 0))
    check("smallest", round_float(Fraction(1, 1 << 126)), pack(0, 1, 0))
    check("cancel", fsub(one, one), 0)
    check("weight -1", fmul_weight(one, 0x800), pack(1, 127, 0))
    check("weight 0", fmul_weight(one, 0), 0)
    check("box weight", fmul_weight(one, BOX_WEIGHT), half)
    check("negative zero", fmul_weight(0, 0x800), 0)
    check("mirror", [mirror(i, 2) for i in range(-1, 3)], [1, 0, 1, 0])
    check("srgb 0", SRGB_DECODE[0], 0)
    check("srgb 255", SRGB_DECODE[255], one)
    check("snorm -128", decode(FORMAT_SNORM, 0x80)[0], pack(1, 127, 0))
    check("r11 inf", value(decode(FORMAT_R11G11B10F, 0x7C0)[0]), 65024)
    check("b10 inf", value(decode(FORMAT_R11G11B10F, 0x3E0 << 22)[2]), 64512)
    check("r11 nan", decode(FORMAT_R11G11B10F, 0x7C1)[0], 0)
    check("r11 denormal", value(decode(FORMAT_R11G11B10F, 1)[0]), Fraction(1, 1 << 20))
    check("rgb9e5 largest", value(decode(FORMAT_RGB9E5, 0xFFFFFFFF)[0]), 65408)
    check("rsqrt 4", abs(value(rsqrt(round_float(4))) * 2 - 1) < Fraction(1, 1 << 14), True)
    check("rsqrt 0", rsqrt(0), 0)
    check("renorm zero", renorm(0, 0, 0, one), (0, 0, 0, one))

    rng = random.Random(1)
    for fmt in range(4):
        for _ in range(300):
            texel = rng.getrandbits(32)
            if fmt == FORMAT_R11G11B10F:
                texel &= ~((0x10 << 6) | (0x10 << 17) | (0x10 << 27))
            elif fmt == FORMAT_SNORM:
                texel = sum((rng.randrange(-127, 128) & 0xFF) << (8 * i) for i in range(4))
            elif fmt == FORMAT_RGB9E5:
                texel = encode(fmt, decode(fmt, texel))
            check("round trip %d %08x" % (fmt, texel), encode(fmt, decode(fmt, texel)), texel)

    beats = [rng.getrandbits(64) for _ in range(512)]
    for ctrl in (0b0001, 0b1011, 0b0101, 0b1111):
        result = mipmap(ctrl, 0x04660F9A, 0x0F9A0466, beats)
        check("beat count %x" % ctrl, len(result), 171)

    for line in failures:
        print(line)
    print("selftest %s (%d failures)" % ("FAIL" if failures else "PASS", len(failures)))
    return not failures


if __name__ == "__main__":
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(0 if selftest() else 1)
    print("usage: mgu_model.py --selftest")
    sys.exit(2)
