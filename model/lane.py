# ---------------------------------------------------------------------
# lane.py
# Bit-exact arithmetic of the equalizer lane
# ---------------------------------------------------------------------

ANTENNAS = 4
USERS = 2


# ---------------------------------------------------------------------
# Integer primitives
# ---------------------------------------------------------------------

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(value, low), high)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def msb(value):
    return value.bit_length() - 1


# ---------------------------------------------------------------------
# Reciprocal seed table
# ---------------------------------------------------------------------

def _seed(index):
    denominator = (1 << 14) + (index << 8) + (1 << 7)
    return ((1 << 29) + denominator) // (2 * denominator)


SEED = [_seed(index) for index in range(64)]


# ---------------------------------------------------------------------
# DMRS terms, hold and fold
# ---------------------------------------------------------------------

def ls_terms(y, r):
    """z[a][u] = y[a] * conj(r[u]) in Q15."""
    terms = []
    for a in range(ANTENNAS):
        y_i, y_q = y[a]
        row = []
        for u in range(USERS):
            r_i, r_q = r[u]
            z_i = sat(rnd(y_i * r_i + y_q * r_q, 15), 16)
            z_q = sat(rnd(y_q * r_i - y_i * r_q, 15), 16)
            row.append((z_i, z_q))
        terms.append(row)
    return terms


def hold(z):
    """Symbol-3 terms reduced to 12-bit I/Q for the history bank."""
    return [[tuple(sat(rnd(part, 4), 12) for part in z[a][u])
             for u in range(USERS)] for a in range(ANTENNAS)]


def pair_fold(held, z10, h, k, restart):
    """Pair mean of symbols 3 and 10, folded into the history h."""
    result = []
    for a in range(ANTENNAS):
        row = []
        for u in range(USERS):
            parts = []
            for c in range(2):
                mean = ((held[a][u][c] << 4) + z10[a][u][c]) >> 1
                if restart:
                    parts.append(mean)
                else:
                    old = h[a][u][c]
                    parts.append(sat(old + ((mean - old) >> k), 16))
            row.append(tuple(parts))
        result.append(row)
    return result


# ---------------------------------------------------------------------
# Data subcarrier
# ---------------------------------------------------------------------

def gram(h, y, noise):
    """Regularized Gram matrix and matched filter, all parts Q13."""
    def part(total):
        return sat(rnd(total, 17), 16)

    s00 = sum(h[a][0][0] ** 2 + h[a][0][1] ** 2 for a in range(ANTENNAS))
    s11 = sum(h[a][1][0] ** 2 + h[a][1][1] ** 2 for a in range(ANTENNAS))
    g00 = sat(part(s00) + noise, 16)
    g11 = sat(part(s11) + noise, 16)
    g01_i = part(sum(h[a][0][0] * h[a][1][0] + h[a][0][1] * h[a][1][1] for a in range(ANTENNAS)))
    g01_q = part(sum(h[a][0][0] * h[a][1][1] - h[a][0][1] * h[a][1][0] for a in range(ANTENNAS)))
    v = []
    for u in range(USERS):
        v_i = part(sum(h[a][u][0] * y[a][0] + h[a][u][1] * y[a][1] for a in range(ANTENNAS)))
        v_q = part(sum(h[a][u][0] * y[a][1] - h[a][u][1] * y[a][0] for a in range(ANTENNAS)))
        v.append((v_i, v_q))
    return g00, g11, (g01_i, g01_q), v


def determinant(g00, g11, g01):
    det = g00 * g11 - (g01[0] * g01[0] + g01[1] * g01[1])
    return max(det, 1)


def reciprocal(det):
    """Returns (r, e) with 1/det close to r * 2^(e - 44)."""
    e = 30 - msb(det)
    m = (det << e) >> 16
    r = SEED[(m >> 8) & 63]
    for _ in range(2):
        d16 = rnd((1 << 29) - m * r, 14)
        r = rnd(r * d16, 14)
    return r, e


def numerators(g00, g11, g01, v):
    g_i, g_q = g01
    (v0_i, v0_q), (v1_i, v1_q) = v
    n0_i = g11 * v0_i - g_i * v1_i + g_q * v1_q
    n0_q = g11 * v0_q - g_i * v1_q - g_q * v1_i
    n1_i = g00 * v1_i - g_i * v0_i - g_q * v0_q
    n1_q = g00 * v1_q - g_i * v0_q + g_q * v0_i
    return [(n0_i, n0_q), (n1_i, n1_q)]


def scale(n, r, e):
    """x = n / det in Q13 for one part of a numerator."""
    q = sat(rnd(n << e, 18), 16)
    return sat(rnd(q * r, 13), 16)


def equalize(h, y, noise):
    """Both users' results in Q13 as ((I0, Q0), (I1, Q1))."""
    g00, g11, g01, v = gram(h, y, noise)
    det = determinant(g00, g11, g01)
    r, e = reciprocal(det)
    n = numerators(g00, g11, g01, v)
    return tuple(tuple(scale(part, r, e) for part in n[u]) for u in range(USERS))


# ---------------------------------------------------------------------
# Word formats of the history bank and the ports
# ---------------------------------------------------------------------

def pack_complex(value, width=16):
    mask = (1 << width) - 1
    return (value[0] & mask) | ((value[1] & mask) << width)


def unpack_complex(word, low, width=16):
    mask = (1 << width) - 1
    return (signed((word >> low) & mask, width), signed((word >> (low + width)) & mask, width))


def history_words(h):
    """Words 0 to 3: antenna a, user 0 low and user 1 high."""
    return [pack_complex(h[a][0]) | (pack_complex(h[a][1]) << 32) for a in range(ANTENNAS)]


def history_unpack(words):
    return [[unpack_complex(words[a], 32 * u) for u in range(USERS)] for a in range(ANTENNAS)]


def held_words(held):
    """Words 4 to 6: term 2a+u in bits 24t+23 : 24t of one 192-bit field."""
    field = 0
    for a in range(ANTENNAS):
        for u in range(USERS):
            field |= pack_complex(held[a][u], 12) << (24 * (2 * a + u))
    return [(field >> (64 * w)) & ((1 << 64) - 1) for w in range(3)]


def held_unpack(words):
    field = words[0] | (words[1] << 64) | (words[2] << 128)
    return [[unpack_complex(field, 24 * (2 * a + u), 12) for u in range(USERS)]
            for a in range(ANTENNAS)]


def result_word(x):
    """res_data: user 0 in bits 31:0, user 1 in bits 63:32."""
    return pack_complex(x[0]) | (pack_complex(x[1]) << 32)


# ---------------------------------------------------------------------
# Self-test against floating-point MMSE
# ---------------------------------------------------------------------

def _self_test(trials=20000, seed=1):
    import numpy as np

    generator = np.random.default_rng(seed)

    def quantize(value, fraction):
        return (sat(int(round(value.real * 2 ** fraction)), 16),
                sat(int(round(value.imag * 2 ** fraction)), 16))

    def to_complex(pair, fraction):
        return complex(pair[0], pair[1]) / 2 ** fraction

    qpsk = np.array([1 + 1j, 1 - 1j, -1 + 1j, -1 - 1j]) * 0.5

    for low, high in ((0.125, 0.5), (0.125, 1.0)):
        equalize_errors = []
        estimate_errors = []
        for _ in range(trials):
            gain = generator.uniform(low, high, (ANTENNAS, USERS))
            phase = np.exp(2j * np.pi * generator.uniform(0, 1, (ANTENNAS, USERS)))
            channel = gain * phase
            symbols = qpsk[generator.integers(0, 4, USERS)]
            sigma = 0.02
            noise_level = int(round(2 * sigma ** 2 * 2 ** 13))
            amplitude = 0.5 / max(1.0, high)
            received = channel @ symbols * amplitude
            received += sigma * (generator.standard_normal(ANTENNAS) + 1j * generator.standard_normal(ANTENNAS))

            # data path from the quantized channel
            h = [[quantize(channel[a, u], 15) for u in range(USERS)] for a in range(ANTENNAS)]
            y = [quantize(received[a], 15) for a in range(ANTENNAS)]
            x = equalize(h, y, noise_level)
            hf = np.array([[to_complex(h[a][u], 15) for u in range(USERS)] for a in range(ANTENNAS)])
            yf = np.array([to_complex(y[a], 15) for a in range(ANTENNAS)])
            gf = hf.conj().T @ hf + noise_level / 2 ** 13 * np.eye(USERS)
            xf = np.linalg.solve(gf, hf.conj().T @ yf)
            for u in range(USERS):
                equalize_errors.append(abs(to_complex(x[u], 13) - xf[u]) / abs(xf[u]))

            # DMRS pair with an orthogonal cover on user 1
            ref3 = np.exp(2j * np.pi * generator.uniform(0, 1, USERS)) * 0.999
            ref10 = ref3 * np.array([1, -1])
            y3 = channel @ ref3 * amplitude
            y10 = channel @ ref10 * amplitude
            r3 = [quantize(ref3[u], 15) for u in range(USERS)]
            r10 = [quantize(ref10[u], 15) for u in range(USERS)]
            held = hold(ls_terms([quantize(y3[a], 15) for a in range(ANTENNAS)], r3))
            z10 = ls_terms([quantize(y10[a], 15) for a in range(ANTENNAS)], r10)
            estimate = pair_fold(held, z10, None, 0, True)
            for a in range(ANTENNAS):
                for u in range(USERS):
                    expected = channel[a, u] * amplitude * 0.999 ** 2
                    estimate_errors.append(abs(to_complex(estimate[a][u], 15) - expected))

        equalize_errors = np.array(equalize_errors)
        estimate_errors = np.array(estimate_errors)
        print(f"gains {low} to {high}: equalizer relative error rms {np.sqrt(np.mean(equalize_errors ** 2)):.2e}"
              f" p99 {np.percentile(equalize_errors, 99):.2e} max {equalize_errors.max():.2e}")
        print(f"gains {low} to {high}: estimate absolute error rms {np.sqrt(np.mean(estimate_errors ** 2)):.2e}"
              f" max {estimate_errors.max():.2e}")


if __name__ == "__main__":
    _self_test()
