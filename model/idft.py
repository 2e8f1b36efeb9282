# ---------------------------------------------------------------------
# idft.py
# Bit-exact model of the inverse DFT
# ---------------------------------------------------------------------

import math

SQRT3_Q14 = 28378
UNIT_Q14 = 16384
QUARTER = 180


# ---------------------------------------------------------------------
# Integer helpers
# ---------------------------------------------------------------------

def shift_round(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def leading_zeros15(mask):
    for count in range(15):
        if mask & (1 << (14 - count)):
            return count
    return 15


def magnitude_bits(value):
    return (value ^ (value >> 15)) & 0x7FFF


# ---------------------------------------------------------------------
# Coefficient table
# ---------------------------------------------------------------------

# Angles are counted in steps of 1/720 of a turn, and one quarter-wave
# sine table serves the twiddles and the m-point coefficients.
def quarter_sine(step):
    return int(math.floor(UNIT_Q14 * math.sin(2.0 * math.pi * step / 720.0) + 0.5))


def coefficient(angle):
    angle %= 720
    quadrant = angle // QUARTER
    step = angle % QUARTER
    sine = quarter_sine(step)
    cosine = quarter_sine(QUARTER - step)
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return -sine, cosine
    if quadrant == 2:
        return -cosine, -sine
    return sine, -cosine


def table_steps():
    steps = set()
    for m in range(2, 7):
        for n2 in range(m):
            for k1 in range(12):
                steps.add((n2 * k1 * (60 // m)) % 720)
        for n in range(1, 3):
            for k in range(m):
                steps.add(((n * k) % m) * (720 // m))
    folded = set()
    for angle in steps:
        step = angle % QUARTER
        folded.add(step)
        folded.add(QUARTER - step)
    return sorted(folded)


# ---------------------------------------------------------------------
# First stage: 12-point prime-factor DFT and twiddle
# ---------------------------------------------------------------------

def three_point(v0, v1, v2):
    s = (v1[0] + v2[0], v1[1] + v2[1])
    d = (v1[0] - v2[0], v1[1] - v2[1])
    p = (shift_round(d[0] * SQRT3_Q14, 14), shift_round(d[1] * SQRT3_Q14, 14))
    c = (2 * v0[0] - s[0], 2 * v0[1] - s[1])
    u0 = (2 * v0[0] + 2 * s[0], 2 * v0[1] + 2 * s[1])
    u1 = (c[0] - p[1], c[1] + p[0])
    u2 = (c[0] + p[1], c[1] - p[0])
    return [(shift_round(u[0], 3), shift_round(u[1], 3)) for u in (u0, u1, u2)]


def four_point(t, kb):
    e0 = (t[0][0] + t[2][0], t[0][1] + t[2][1])
    e1 = (t[0][0] - t[2][0], t[0][1] - t[2][1])
    f0 = (t[1][0] + t[3][0], t[1][1] + t[3][1])
    f1 = (t[1][0] - t[3][0], t[1][1] - t[3][1])
    if kb == 0:
        z = (e0[0] + f0[0], e0[1] + f0[1])
    elif kb == 1:
        z = (e1[0] - f1[1], e1[1] + f1[0])
    elif kb == 2:
        z = (e0[0] - f0[0], e0[1] - f0[1])
    else:
        z = (e1[0] + f1[1], e1[1] - f1[0])
    return (shift_round(z[0], 3), shift_round(z[1], 3))


def rotate(r, angle):
    c, s = coefficient(angle)
    y_i = shift_round(r[0] * c - r[1] * s, 14)
    y_q = shift_round(r[0] * s + r[1] * c, 14)
    return (y_i, y_q)


def stage_a(x, m):
    y = list(x)
    step = 60 // m if m > 1 else 0
    for n2 in range(m):
        t = [[None] * 4 for _ in range(3)]
        for b in range(4):
            v = [x[m * ((4 * a + 3 * b) % 12) + n2] for a in range(3)]
            w = three_point(*v)
            for ka in range(3):
                t[ka][b] = w[ka]
        for ka in range(3):
            for kb in range(4):
                k1 = (4 * ka + 9 * kb) % 12
                r = four_point(t[ka], kb)
                y[m * k1 + n2] = rotate(r, n2 * k1 * step)
    return y


# ---------------------------------------------------------------------
# Second stage: m-point DFT and block exponent
# ---------------------------------------------------------------------

def stage_b_order(m):
    order = [0]
    for k in range(1, (m - 1) // 2 + 1):
        order += [k, m - k]
    if m % 2 == 0 and m > 1:
        order.append(m // 2)
    return order


def m_point(z, m, k):
    pairs = (m - 1) // 2
    base_i = z[0][0]
    base_q = z[0][1]
    if m % 2 == 0:
        sign = -1 if k % 2 else 1
        base_i += sign * z[m // 2][0]
        base_q += sign * z[m // 2][1]
    acc_i = base_i * UNIT_Q14
    acc_q = base_q * UNIT_Q14
    for n in range(1, pairs + 1):
        a = (z[n][0] + z[m - n][0], z[n][1] + z[m - n][1])
        b = (z[n][0] - z[m - n][0], z[n][1] - z[m - n][1])
        c, s = coefficient(((n * k) % m) * (720 // m))
        acc_i += a[0] * c - b[1] * s
        acc_q += a[1] * c + b[0] * s
    return (saturate(shift_round(acc_i, 16), 16), saturate(shift_round(acc_q, 16), 16))


def exponent(y):
    mask = 0
    for value in y:
        mask |= magnitude_bits(value[0]) | magnitude_bits(value[1])
    return leading_zeros15(mask)


def stage_b(y, m, shift):
    points = []
    for k1 in range(12):
        z = [((y[m * k1 + n][0] << shift) >> 1, (y[m * k1 + n][1] << shift) >> 1)
             for n in range(m)]
        for k2 in stage_b_order(m):
            points.append((k1 + 12 * k2, m_point(z, m, k2)))
    return points


# ---------------------------------------------------------------------
# One user's transform
# ---------------------------------------------------------------------

def idft_stream(x):
    """Points (index, (I, Q)) in output order, and the block exponent."""
    size = len(x)
    m = size // 12
    y = stage_a(x, m)
    shift = exponent(y)
    return stage_b(y, m, shift), shift


def idft(x):
    """N points in time order and the block exponent."""
    points, shift = idft_stream(x)
    out = [None] * len(x)
    for index, value in points:
        out[index] = value
    return out, shift


# ---------------------------------------------------------------------
# Self-test against floating point
# ---------------------------------------------------------------------

def self_test(trials=200, seed=1):
    import numpy
    rng = numpy.random.default_rng(seed)
    print("  N   max error   rms error   (output LSB)")
    for prbs in range(1, 7):
        size = 12 * prbs
        worst = 0.0
        total = 0.0
        count = 0
        for trial in range(trials):
            if trial == 0:
                amplitude = 32767
                raw = rng.choice([-32768, 32767], size=(size, 2))
            else:
                amplitude = int(rng.choice([1000, 8192, 16384, 32767]))
                raw = rng.integers(-amplitude, amplitude + 1, size=(size, 2))
            x = [(int(i), int(q)) for i, q in raw]
            out, shift = idft(x)
            exact = numpy.fft.ifft(raw[:, 0] + 1j * raw[:, 1]) * size
            exact *= 2.0 ** (shift - 8)
            got = numpy.array([complex(i, q) for i, q in out])
            error = numpy.concatenate([(got - exact).real, (got - exact).imag])
            clipped = numpy.abs(numpy.concatenate([exact.real, exact.imag])) > 32767
            error = error[~clipped]
            worst = max(worst, float(numpy.max(numpy.abs(error))))
            total += float(numpy.sum(error ** 2))
            count += error.size
        print("%3d   %9.2f   %9.2f" % (size, worst, math.sqrt(total / count)))


if __name__ == "__main__":
    self_test()
