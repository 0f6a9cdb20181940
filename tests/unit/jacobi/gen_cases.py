"""Write Jacobi unit testbench cases from the model."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import jacobi  # noqa: E402
import stream  # noqa: E402

N = jacobi.N


def full_matrix(sums):
    entries = {}
    for i in range(N):
        for j in range(i, N):
            entry = sums[i][j]
            entries[(i, j)] = (entry, 0) if isinstance(entry, int) else entry
    return entries


def random_hermitian(rng, bits):
    limit = (1 << bits) - 1
    sums = [[None] * N for _ in range(N)]
    for i in range(N):
        for j in range(i, N):
            if i == j:
                sums[i][i] = rng.randint(0, limit)
            else:
                sums[i][j] = (rng.randint(-limit, limit), rng.randint(-limit, limit))
    return sums


def full_scale(snapshots):
    # Every element held at -128-128j: each product is exactly 2^15
    value = snapshots * (1 << 15)
    return [[value if i == j else (value, 0) for j in range(N)] for i in range(N)]


def diagonal(rng):
    return [[rng.randint(0, 1 << 28) if i == j else (0, 0) for j in range(N)] for i in range(N)]


def zero():
    return [[0 if i == j else (0, 0) for j in range(N)] for i in range(N)]


def build_cases(seed):
    rng = random.Random(seed)
    return [
        ("noise", True, jacobi.covariance(jacobi.random_samples(rng, 2048, noise=20.0))),
        ("interferer", True, jacobi.covariance(jacobi.random_samples(rng, 2048, interferer=40.0, noise=3.0))),
        ("random31", False, random_hermitian(rng, 30)),
        ("full_scale", True, full_scale(65532)),
        ("diagonal", True, diagonal(rng)),
        ("tiny", True, jacobi.covariance(jacobi.random_samples(rng, 3, noise=1.0))),
        ("random12", False, random_hermitian(rng, 12)),
        ("zero", True, zero()),
    ]


def slot_words(entries, table, slot):
    words = []
    for lane in range(stream.LANES):
        re_entry, im_entry = table[lane][slot]
        if re_entry[0] == re_entry[1]:
            words.append(entries[re_entry][0])
            words.append(entries[im_entry][0])
        else:
            words.append(entries[re_entry][0])
            words.append(entries[im_entry][1])
    line = 0
    for index, word in enumerate(words):
        line |= (word & 0xFFFFFFFF) << (32 * index)
    return f"{line:064x}"


def pack(entry):
    re, im = entry
    return f"{((re & 0xFFFF) << 16) | (im & 0xFFFF):08x}"


def write_case(directory, sums, result, mag_or):
    os.makedirs(directory, exist_ok=True)
    entries = full_matrix(sums)
    table = stream.slot_map()
    with open(os.path.join(directory, "ld.hex"), "w") as handle:
        for slot in range(stream.SLOTS):
            handle.write(slot_words(entries, table, slot) + "\n")
    with open(os.path.join(directory, "expect_a.hex"), "w") as handle:
        for row in range(N):
            for col in range(N):
                handle.write(pack(result["a"][row][col]) + "\n")
    with open(os.path.join(directory, "expect_v.hex"), "w") as handle:
        for row in range(N):
            for col in range(N):
                handle.write(pack(result["v"][row][col]) + "\n")
    with open(os.path.join(directory, "meta.hex"), "w") as handle:
        handle.write(f"{mag_or:08x}\n{result['exp']:08x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    failures = 0
    cases = build_cases(args.seed)
    for number, (name, positive, sums) in enumerate(cases):
        mag_or = jacobi.magnitude_or(sums)
        result = jacobi.jacobi_update(sums, mag_or)
        write_case(os.path.join(args.out, f"case{number}"), sums, result, mag_or)
        line = f"case {number} {name}: mag_or {mag_or:08x} exp {result['exp']}"
        if positive:
            passed, eigen_error, unitary_error, _ = jacobi.float_check(sums, result, jacobi.TOLERANCE)
            line += f", eigenvalue error {eigen_error:.2f} of allowed, V unitary error {unitary_error:.1e}"
            if not passed:
                line += " FLOAT CHECK FAILED"
                failures += 1
        print(line, flush=True)

    with open(os.path.join(args.out, "names.txt"), "w") as handle:
        for name, _, _ in cases:
            handle.write(name + "\n")
    print(f"wrote {len(cases)} cases to {args.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
