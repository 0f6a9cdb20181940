"""Projection unit model"""


V_FRACTION = 14
P_FRACTION = 14
WEIGHT_SHIFT = P_FRACTION + 2
CUTOFF_MAX = 0x7FFF


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits=16):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def cutoff(exp, threshold):
    # Scale the threshold to the mantissa
    exp = wrap(exp, 8)
    threshold &= 0xFFFFFFFF
    if exp >= 0:
        value = threshold >> exp if exp < 32 else 0
    else:
        value = threshold << -exp
    return min(value, CUTOFF_MAX)


def select(diag_re, exp, threshold, nulls):
    """Indices of the eigenvalues to null, strongest first."""
    limit = cutoff(exp, threshold)
    candidates = [k for k, value in enumerate(diag_re) if wrap(value, 16) > limit]
    candidates.sort(key=lambda k: (-wrap(diag_re[k], 16), k))
    return candidates[:nulls & 3]


def projector(v, selected):
    """P = I - U U^H with 14 fraction bits, as p[row][col] = (re, im)."""
    p = []
    for i in range(16):
        row = []
        for j in range(16):
            sum_re = 0
            sum_im = 0
            for k in selected:
                a, b = v[i][k]
                c, d = v[j][k]
                sum_re += a * c + b * d
                sum_im += b * c - a * d
            diagonal = (1 << (2 * V_FRACTION)) if i == j else 0
            re = saturate(round_shift(diagonal - sum_re, 2 * V_FRACTION - P_FRACTION))
            im = saturate(round_shift(-sum_im, 2 * V_FRACTION - P_FRACTION))
            row.append((re, im))
        p.append(row)
    return p


def project_weights(p, w, written_flags):
    """(P w) / 4 for four beams, as out[beam][elem] = (I, Q)."""
    out = []
    for beam in range(4):
        result = []
        for i in range(16):
            if not written_flags[beam]:
                result.append((0, 0))
                continue
            acc_re = 0
            acc_im = 0
            for j in range(16):
                pr, pi = p[i][j]
                wr, wi = w[beam][j]
                acc_re += pr * wr - pi * wi
                acc_im += pr * wi + pi * wr
            result.append((saturate(round_shift(acc_re, WEIGHT_SHIFT)),
                           saturate(round_shift(acc_im, WEIGHT_SHIFT))))
        out.append(result)
    return out


def pack(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def unpack(word):
    return wrap(word >> 16, 16), wrap(word, 16)


def p_words(p, chan):
    """Words of u_ram_p0 and u_ram_p1 for one channel, as {address: word}."""
    words = ({}, {})
    for j in range(16):
        for pair in range(8):
            row = 2 * pair
            address = (chan << 6) | (j << 2) | (row >> 2)
            word = (pack(*p[row + 1][j]) << 32) | pack(*p[row][j])
            words[(row >> 1) & 1][address] = word
    return words


def random_unitary(rng, size=16):
    """Random unitary matrix by Gram-Schmidt, as complex columns."""
    columns = []
    while len(columns) < size:
        vector = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(size)]
        for basis in columns:
            dot = sum(b.conjugate() * x for b, x in zip(basis, vector))
            vector = [x - dot * b for x, b in zip(vector, basis)]
        norm = sum(abs(x) ** 2 for x in vector) ** 0.5
        if norm > 1e-6:
            columns.append([x / norm for x in vector])
    return columns


def quantize_v(columns):
    scale = 1 << V_FRACTION
    return [[(saturate(round(columns[k][i].real * scale)),
              saturate(round(columns[k][i].imag * scale)))
             for k in range(16)] for i in range(16)]


def check_headroom():
    """Largest I or Q of P w / 4 for the worst row of P, in units of full scale."""
    # Build the row of P with the largest sum of |P_0j| (P_00 = 0.625, the rest at 45 degrees)
    lead = 0.375 ** 0.5
    rest = (0.625 / 15) ** 0.5
    phase = complex(-1, 1) / 2 ** 0.5
    u = [complex(lead, 0)] + [rest * phase] * 15
    v = [[(0, 0)] * 16 for _ in range(16)]
    for row in range(16):
        v[row][0] = (saturate(round(u[row].real * 16384)), saturate(round(u[row].imag * 16384)))
    p = projector(v, [0])
    w = [[(32767 if p[0][j][0] >= 0 else -32768, -32768 if p[0][j][1] >= 0 else 32767)
          for j in range(16)] for _ in range(4)]
    out = project_weights(p, w, [True] * 4)
    return max(abs(out[0][0][0]), abs(out[0][0][1])) / 32768


def self_test():
    print("projection model: selection")
    assert select([100, 300, 300, 50] + [0] * 12, 0, 99, 3) == [1, 2, 0]
    assert select([100, 300, 300, 50] + [0] * 12, 0, 100, 3) == [1, 2]
    assert select([100, 300, 300, 50] + [0] * 12, 2, 400, 3) == [1, 2]
    assert select([100, 300, 300, 50] + [0] * 12, -1, 49, 2) == [1, 2]
    assert select([-5] * 16, 40, 0, 3) == []
    assert select([1] * 16, 0x80, 1, 3) == []
    assert select([3] * 16, 40, 0xFFFFFFFF, 3) == [0, 1, 2]
    print("projection model: projector of an exact basis vector")
    v = [[(0, 0)] * 16 for _ in range(16)]
    for i in range(16):
        v[i][i] = (16384, 0)
    p = projector(v, [5])
    assert p[5][5] == (0, 0) and p[4][4] == (16384, 0) and p[4][5] == (0, 0)
    print("projection model: identity projection of full-scale weights")
    p = projector(v, [])
    w = [[(32767, -32768)] * 16 for _ in range(4)]
    out = project_weights(p, w, [True, False, True, True])
    assert out[0][0] == (8192, -8192) and out[1][3] == (0, 0)
    print("projection model: headroom at full-scale weights")
    worst = check_headroom()
    print(f"projection model: worst output component {worst:.3f} of full scale")
    assert 0.80 < worst < 1.0
    print("projection model: PASS")


if __name__ == "__main__":
    self_test()
