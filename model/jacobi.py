"""Jacobi engine model, bit-exact to rtl/jacobi.sv."""

import math
import random
import sys

N = 16
PAIRS = 8
ROUNDS = 15
SWEEPS = 5
STEPS = SWEEPS * ROUNDS

ANGLE_BITS = 20
VECTOR_WIDTH = 22
ROTATE_WIDTH = 20
GUARD = 4
ITERATIONS = 16
HEADROOM_BIT = 13
ONE = 1 << 14

# Shift-add form of 1/K: 1/2 + 1/8 - 1/64 - 1/512 - 1/8192 - 1/16384
GAIN_TERMS = ((1, 1), (1, 3), (-1, 6), (-1, 9), (-1, 13), (-1, 14))


def cordic_gain():
    gain = 1.0
    for i in range(ITERATIONS):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return gain


ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << ANGLE_BITS)) for i in range(ITERATIONS)]
START_X = round((1 << 17) / cordic_gain())


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) % (1 << bits)) - half


def check_width(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{what} = {value} does not fit {bits} bits")
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def neg16(value):
    return sat16(-value)


def past_half(value):
    return value >= (1 << 14) or value < -(1 << 14)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def pairs_of_round(rnd):
    """Circle-method tournament: pair 0 is (r, 15), pair k is (r+k, r-k) mod 15."""
    pairs = []
    for k in range(PAIRS):
        if k == 0:
            first, second = rnd, 15
        else:
            first, second = (rnd + k) % 15, (rnd - k) % 15
        pairs.append((min(first, second), max(first, second)))
    return pairs


def blocks():
    return [(i, j) for i in range(PAIRS) for j in range(i, PAIRS)]


# Angle unit

def vectoring(x, y, z, negate=False):
    for i in range(ITERATIONS):
        step = -ATAN[i] if negate else ATAN[i]
        if y < 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        check_width(x, VECTOR_WIDTH, "vector x")
        check_width(y, VECTOR_WIDTH, "vector y")
        z = wrap(z, ANGLE_BITS)
    return x, y, z


def rotation(angle):
    outside = ((angle >> (ANGLE_BITS - 1)) & 1) != ((angle >> (ANGLE_BITS - 2)) & 1)
    z = wrap(angle + (1 << (ANGLE_BITS - 1)), ANGLE_BITS) if outside else angle
    x = -START_X if outside else START_X
    y = 0
    for i in range(ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        check_width(x, ROTATE_WIDTH, "rotate x")
        check_width(y, ROTATE_WIDTH, "rotate y")
        z = wrap(z, ANGLE_BITS)
    return x, y


def angle(a, d, b):
    """Return (c, sigma_re, sigma_im) in 14 fraction bits for the block [a b; b* d]."""
    b_re, b_im = b
    if b_re == 0 and b_im == 0:
        return ONE, 0, 0

    # pass 1: |b| and phi
    x, y, z = b_re << GUARD, b_im << GUARD, 0
    if b_re < 0:
        x, y, z = -x, -y, -(1 << (ANGLE_BITS - 1))
    magnitude, _, phi = vectoring(x, y, z)

    # gain compensation
    y2 = 0
    for sign, shift in GAIN_TERMS:
        y2 += sign * (magnitude >> shift)
    difference = a - d
    x2 = abs(difference) << (GUARD - 1)

    # pass 2: 2 theta
    _, _, two_theta = vectoring(x2, y2, 0, negate=difference < 0)
    theta = two_theta >> 1

    # pass 3: cos theta, sin(theta +- phi), cos(theta +- phi)
    x_theta, _ = rotation(theta)
    x_plus, y_plus = rotation(wrap(theta + phi, ANGLE_BITS))
    x_minus, y_minus = rotation(wrap(theta - phi, ANGLE_BITS))
    c = round_shift(x_theta, 3)
    sigma_re = round_shift(y_plus + y_minus, 4)
    sigma_im = round_shift(x_minus - x_plus, 4)
    return c, sigma_re, sigma_im


# Rotator

def pair_op(x, y, c, tau, shift):
    """x' = c x + tau y, y' = c y - conj(tau) x, rounded and saturated."""
    t_re, t_im = tau
    x_re = sat16(round_shift(c * x[0] + t_re * y[0] - t_im * y[1], shift))
    x_im = sat16(round_shift(c * x[1] + t_re * y[1] + t_im * y[0], shift))
    y_re = sat16(round_shift(c * y[0] - t_re * x[0] - t_im * x[1], shift))
    y_im = sat16(round_shift(c * y[1] - t_re * x[1] + t_im * x[0], shift))
    return (x_re, x_im), (y_re, y_im)


def conj(value):
    return value[0], neg16(value[1])


# Loader

def block_shift(mag_or):
    top = mag_or.bit_length() - 1
    return max(0, top - HEADROOM_BIT)


def mantissa(word, shift):
    return sat16((((word << 1) >> shift) + 1) >> 1)


def load(sums, mag_or):
    shift = block_shift(mag_or)
    a = [[(0, 0)] * N for _ in range(N)]
    for i in range(N):
        for j in range(i, N):
            entry = sums[i][j]
            re, im = (entry, 0) if isinstance(entry, int) else entry
            if i == j:
                a[i][i] = (mantissa(re, shift), 0)
            else:
                value = (mantissa(re, shift), mantissa(im, shift))
                a[i][j] = value
                a[j][i] = conj(value)
    v = [[(ONE if i == j else 0, 0) for j in range(N)] for i in range(N)]
    return a, v, shift


def any_past_half(matrix):
    return any(past_half(part) for row in matrix for entry in row for part in entry)


def step(a, v, rnd, halve):
    pairs = pairs_of_round(rnd)
    rotations = [angle(a[p][p][0], a[q][q][0], a[p][q]) for p, q in pairs]
    new_a = [[None] * N for _ in range(N)]
    left_shift = 15 if halve else 14

    for i, j in blocks():
        pi, qi = pairs[i]
        pj, qj = pairs[j]
        ci, si_re, si_im = rotations[i]
        cj, sj_re, sj_im = rotations[j]

        # left rotation by J_i^H on columns p_j and q_j
        b1_pp, b1_qp = pair_op(a[pi][pj], a[qi][pj], ci, (si_re, si_im), left_shift)
        b1_pq, b1_qq = pair_op(a[pi][qj], a[qi][qj], ci, (si_re, si_im), left_shift)

        # right rotation by J_j on rows p_i and q_i
        b_pp, b_pq = pair_op(b1_pp, b1_pq, cj, (sj_re, -sj_im), 14)
        b_qp, b_qq = pair_op(b1_qp, b1_qq, cj, (sj_re, -sj_im), 14)

        if i == j:
            new_a[pi][pi] = (b_pp[0], 0)
            new_a[qi][qi] = (b_qq[0], 0)
            new_a[pi][qi] = b_pq
            new_a[qi][pi] = conj(b_pq)
        else:
            for row, col, value in ((pi, pj, b_pp), (pi, qj, b_pq), (qi, pj, b_qp), (qi, qj, b_qq)):
                new_a[row][col] = value
                new_a[col][row] = conj(value)

    new_v = [row[:] for row in v]
    for r in range(N):
        for i, (p, q) in enumerate(pairs):
            c, s_re, s_im = rotations[i]
            new_v[r][p], new_v[r][q] = pair_op(v[r][p], v[r][q], c, (s_re, -s_im), 14)
    return new_a, new_v, rotations


# The angle unit takes a pair every 35 cycles, and the first step waits for all 8 after the load
ANGLE_PAIR_CYCLES = 35
FIRST_ANGLES = PAIRS * ANGLE_PAIR_CYCLES + 43
TURNAROUND = 7
DRAIN = 16


def cycle_estimate(rot_mults, load_cycles=165):
    """Planning figure for one update; the unit testbench measures the real count."""
    cadence = {4: 3.0, 6: 2.0, 8: 1.5}[rot_mults]
    a_ops = len(blocks()) * 4
    v_ops = N * PAIRS
    a_cycles = max(a_ops * cadence, 28 * 8 + 8 * 4 + 4)
    v_cycles = v_ops * max(cadence, 2.0)
    per_step = TURNAROUND + a_cycles + v_cycles + DRAIN
    return int(load_cycles + FIRST_ANGLES + STEPS * per_step)


def jacobi_update(sums, mag_or, rot_mults=6):
    a, v, shift = load(sums, mag_or)
    exponent = shift
    halve = any_past_half(a)
    for number in range(STEPS):
        if halve:
            exponent += 1
        a, v, _ = step(a, v, number % ROUNDS, halve)
        halve = any_past_half(a)
    return dict(a=a, v=v, exp=exponent, cycles=cycle_estimate(rot_mults))


# Checks against floating point

def magnitude_or(sums):
    value = 0
    for i in range(N):
        for j in range(i, N):
            entry = sums[i][j]
            re, im = (entry, 0) if isinstance(entry, int) else entry
            value |= abs(re) | abs(im)
    return value


def covariance(snapshots):
    sums = [[None] * N for _ in range(N)]
    for i in range(N):
        for j in range(i, N):
            total = 0
            for x in snapshots:
                total += x[i] * x[j].conjugate()
            re, im = int(total.real), int(total.imag)
            sums[i][j] = re if i == j else (re, im)
    return sums


def random_samples(rng, count, interferer=0, noise=1.0):
    samples = []
    direction = [complex(math.cos(0.7 * e), math.sin(0.7 * e)) for e in range(N)]
    for _ in range(count):
        tone = complex(rng.gauss(0, 1), rng.gauss(0, 1)) * interferer
        vector = []
        for e in range(N):
            value = tone * direction[e] + complex(rng.gauss(0, noise), rng.gauss(0, noise))
            re = max(-128, min(127, int(round(value.real))))
            im = max(-128, min(127, int(round(value.imag))))
            vector.append(complex(re, im))
        samples.append(vector)
    return samples


def float_check(sums, result, tolerance):
    import numpy

    full = numpy.zeros((N, N), dtype=complex)
    for i in range(N):
        for j in range(i, N):
            entry = sums[i][j]
            re, im = (entry, 0) if isinstance(entry, int) else entry
            full[i, j] = complex(re, im)
            full[j, i] = complex(re, -im)
    reference = numpy.sort(numpy.linalg.eigvalsh(full))
    scale = 2.0 ** result["exp"]
    found = numpy.sort([result["a"][k][k][0] * scale for k in range(N)])
    largest = max(abs(reference).max(), 1.0)
    allowed = tolerance["eigen"] * largest + tolerance["lsb"] * scale
    eigen_error = abs(found - reference).max() / allowed

    v = numpy.array([[complex(*entry) for entry in row] for row in result["v"]]) / ONE
    unitary_error = abs(v.conj().T @ v - numpy.eye(N)).max()

    a = numpy.array([[complex(*entry) for entry in row] for row in result["a"]])
    off = abs(a - numpy.diag(numpy.diag(a))).max() * scale / largest
    passed = eigen_error <= 1.0 and unitary_error <= tolerance["unitary"]
    return passed, eigen_error, unitary_error, off


# Eigenvalues must agree within 2e-3 of the largest plus 24 mantissa steps
TOLERANCE = dict(eigen=2e-3, lsb=24, unitary=1e-2)


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    rng = random.Random(seed)
    cases = [
        ("noise 2048", covariance(random_samples(rng, 2048, noise=20.0))),
        ("interferer 2048", covariance(random_samples(rng, 2048, interferer=40.0, noise=3.0))),
        ("small 4", covariance(random_samples(rng, 4, noise=1.0))),
    ]
    failures = 0
    for name, sums in cases:
        result = jacobi_update(sums, magnitude_or(sums))
        passed, eigen_error, unitary_error, off = float_check(sums, result, TOLERANCE)
        status = "PASS" if passed else "FAIL"
        print(f"{status} {name}: exp {result['exp']} eigenvalue error {eigen_error:.2f} of allowed, "
              f"V unitary error {unitary_error:.2e} off-diagonal {off:.2e}")
        failures += not passed
    for rot_mults in (4, 6, 8):
        print(f"estimate at ROT_MULTS={rot_mults}: {cycle_estimate(rot_mults)} cycles")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
