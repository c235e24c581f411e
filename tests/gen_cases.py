#!/usr/bin/env python3
"""Writes the test cases in tests/cases from the reference model."""

import argparse
import filecmp
import math
import os
import random
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import qrd_model as model  # noqa: E402

QR = model.QR
CHOLESKY = model.CHOLESKY
FULL = 32767


# Entry helpers

def clip(value):
    return max(-32768, min(FULL, int(round(value))))


def gauss_entry(rng, deviation):
    return (clip(rng.gauss(0, deviation)), clip(rng.gauss(0, deviation)))


def channel(rng, deviation):
    return [[gauss_entry(rng, deviation) for _ in range(4)] for _ in range(8)]


def random_qr(rng):
    """8x4 channel with a random magnitude from a few LSB to full scale."""
    return channel(rng, 2.0 ** rng.uniform(1.0, 14.0))


def gram(rng, parity=None):
    """Quantized Gram matrix of a random 8x4 channel and its exponent."""
    deviation = 2.0 ** rng.uniform(-6.0, 14.0)
    h = [[complex(rng.gauss(0, deviation), rng.gauss(0, deviation)) for _ in range(4)]
         for _ in range(8)]
    g = [[sum(h[k][i].conjugate() * h[k][j] for k in range(8)) for j in range(4)]
         for i in range(4)]
    largest = max(max(abs(v.real), abs(v.imag)) for row in g for v in row)
    exponent = math.ceil(math.log2(largest / FULL)) + rng.choice((0, 0, 1, 2))
    if parity is not None and exponent % 2 != parity:
        exponent += 1
    exponent = max(-32, min(31, exponent))
    return quantize_gram(g, exponent), exponent


def quantize_gram(g, exponent):
    scale = 2.0 ** -exponent
    matrix = [[(0, 0)] * 4 for _ in range(4)]
    for i in range(4):
        matrix[i][i] = (clip(g[i][i].real * scale), 0)
        for j in range(i + 1, 4):
            re = clip(g[i][j].real * scale)
            im = max(-FULL, clip(g[i][j].imag * scale))
            matrix[i][j] = (re, im)
            matrix[j][i] = (re, -im)
    return matrix


def hermitian(diagonal, upper):
    """Gram matrix from its diagonal and a dict of upper entries."""
    matrix = [[(0, 0)] * 4 for _ in range(4)]
    for i, value in enumerate(diagonal):
        matrix[i][i] = (value, 0)
    for (i, j), (re, im) in upper.items():
        matrix[i][j] = (re, im)
        matrix[j][i] = (re, -im)
    return matrix


def zeros(rows):
    return [[(0, 0)] * 4 for _ in range(rows)]


def permutation(value, rows, columns):
    """QR matrix with entry value at (rows[k], columns[k])."""
    matrix = zeros(8)
    for row, column in zip(rows, columns):
        matrix[row][column] = (value, 0)
    return matrix


# Batches

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.batches = []

    def batch(self, mode, matrices, sigma=(0, 0), base=None):
        count = len(matrices) % 256
        if base is None:
            base = self.rng.randrange(1024)
        batch = model.Batch(mode, count, base, sigma[0], sigma[1])
        self.batches.append((batch, matrices))
        return batch

    def random_sigma(self, center):
        return self.rng.randrange(1, 65536), center + self.rng.randint(-18, -4)

    def random_qr_batch(self, count, center=None, spread=4):
        if center is None:
            center = self.rng.randint(-16, 16)
        matrices = []
        for _ in range(count):
            exponent = max(-20, min(20, center + self.rng.randint(-spread, spread)))
            matrices.append((random_qr(self.rng), exponent))
        return self.batch(QR, matrices, self.random_sigma(center))

    def random_cholesky_batch(self, count):
        matrices = [gram(self.rng, index % 2) for index in range(count)]
        return self.batch(CHOLESKY, matrices, self.random_sigma(0))


def qr_random():
    case = Case("qr_random", 101)
    for count in (1, 5, 6, 7, 8, 9, 10, 11, 12, 13):
        case.random_qr_batch(count)
    return case


def chol_random():
    case = Case("chol_random", 202)
    for count in (1, 5, 7, 9, 11, 13):
        case.random_cholesky_batch(count)
    return case


def mixed_modes():
    case = Case("mixed_modes", 303)
    for mode, count in ((QR, 8), (CHOLESKY, 8), (QR, 3), (CHOLESKY, 13), (QR, 9), (CHOLESKY, 1)):
        if mode == QR:
            case.random_qr_batch(count)
        else:
            case.random_cholesky_batch(count)
    return case


def largest():
    case = Case("largest", 404)
    case.random_qr_batch(256, spread=8)
    case.batches[-1][0].base = 1000
    case.random_cholesky_batch(256)
    return case


def special():
    case = Case("special", 505)
    rng = case.rng

    # Zero energy, permutations and full-scale entries
    pair = random_qr(rng)
    negative = [[(-32768, -32768)] * 4 for _ in range(8)]
    zero_column = random_qr(rng)
    for row in zero_column:
        row[2] = (0, 0)
    case.batch(QR, [
        (zeros(8), 0),
        (zero_column, 0),
        (permutation(16384, (1, 0, 3, 2), (0, 1, 2, 3)), 0),
        (permutation(-32768, (7, 2, 5, 0), (3, 1, 0, 2)), -3),
        (negative, 0),
        (pair, 0),
        (pair, 3),
        (channel(rng, 30000.0), 0),
    ], sigma=(1024, 0))

    # Weak matrix beside a large sigma in the same units
    weak = channel(rng, 6.0)
    weak[3][1] = (16, -16)
    weak = [[(max(-16, min(16, re)), max(-16, min(16, im))) for re, im in row] for row in weak]
    case.batch(QR, [(weak, 0), (permutation(1, (0, 1, 2, 3), (0, 1, 2, 3)), 0)],
               sigma=(2048, 0))

    # Sigma beyond the block shift range saturates
    case.batch(QR, [(random_qr(rng), 0), (negative, 0)], sigma=(65535, 31))

    # Exponents at both ends
    small = channel(rng, 100.0)
    small = [[(max(-255, min(255, re)), max(-255, min(255, im))) for re, im in row]
             for row in small]
    small[0][0] = (255, 0)
    full = channel(rng, 40000.0)
    case.batch(QR, [
        (small, -32),
        (zeros(8), -32),
        (full, 31),
        (permutation(1, (0, 1, 2, 3), (0, 1, 2, 3)), 31),
        (full, 0),
    ], sigma=(1, -32))

    # Cholesky pivots, odd exponents and saturation; the sigma field must be ignored
    negative_pivot = hermitian((30000, 29990, 20000, 15000),
                               {(0, 1): (30000, 0), (2, 3): (5000, 3000)})
    full_negative = hermitian((32767, 32767, 32767, 32767),
                              {(0, 1): (-32768, 0), (0, 2): (-32768, 0), (0, 3): (-3, -1),
                               (2, 3): (12000, -9000)})
    tiny_pivot = hermitian((32767, 1, 1, 1), {})
    identity = hermitian((1, 1, 1, 1), {})
    pair_gram, _ = gram(rng)
    odd = [gram(rng, 1)[0] for _ in range(2)]
    case.batch(CHOLESKY, [
        (negative_pivot, 0),
        (negative_pivot, 1),
        (zeros(4), 0),
        (full_negative, 0),
        (full_negative, 1),
        (tiny_pivot, 0),
        (identity, 31),
        (tiny_pivot, 31),
        (odd[0], 31),
        (odd[1], -31),
        (odd[0], 1),
        (odd[1], -7),
        (identity, -32),
        (pair_gram, 4),
        (pair_gram, 5),
    ], sigma=(4000, 3))
    return case


def sigma_update():
    case = Case("sigma_update", 606)
    first = case.random_qr_batch(9, center=0, spread=2)
    matrices = case.batches[-1][1]
    case.batch(QR, matrices, sigma=(first.sigma_mant // 7 + 1, first.sigma_exp + 3))
    return case


def workload():
    # 240 matrices a batch fill every group at an interleave depth of 6, 8 or 10;
    # at 7 or 9 the batch's last group is short
    case = Case("workload", 707)
    for _ in range(2):
        case.random_qr_batch(240, center=case.rng.randint(-4, 4), spread=3)
    return case


def single_saturation():
    # Only r_00 is beyond 16 bits at t = 0, so the output saturates in one word
    case = Case("single_saturation", 808)
    matrix = channel(case.rng, 300.0)
    matrix[0][0] = (24000, 0)
    matrix[1][0] = (0, 24000)
    case.batch(QR, [(matrix, 31)], sigma=(0, 0))
    return case


def small_leading():
    # Columns that start with entries of a few LSB and go on at full scale
    case = Case("small_leading", 909)
    rng = case.rng
    first = zeros(8)
    for row in range(3):
        first[row] = [(1, 0), (0, 0), (20000, 0), (0, 0)]
    first[3][0] = (30000, 0)
    first[4][1] = (30000, 0)
    first[5][3] = (30000, 0)
    case.batch(QR, [(first, 0)], base=0)

    # Diagonal k first sees row k, so rows 0 to k + count - 1 of column k are small
    matrices = []
    for index in range(13):
        matrix = channel(rng, 12000.0)
        column = index % 3
        for row in range(column + 1 + index // 3 % 3):
            matrix[row][column] = (rng.randint(-2, 2), rng.randint(-2, 2))
        matrices.append((matrix, rng.randint(-4, 4)))

    # A zero between the small and the large entries keeps the stored root
    gap = channel(rng, 12000.0)
    gap[0][0] = (2, -1)
    gap[1][0] = (0, 0)
    gap[2][0] = (-1, 0)
    matrices.append((gap, 0))

    # A faint column meets sigma on its unit row
    faint = channel(rng, 12000.0)
    for row in faint:
        row[1] = (rng.randint(-2, 2), rng.randint(-2, 2))
    matrices.append((faint, 0))
    case.batch(QR, matrices, sigma=(40000, -4))
    return case


CASES = (qr_random, chol_random, mixed_modes, largest, special, sigma_update, workload,
         single_saturation, small_leading)


# Case checks

def check_special(batches):
    """The special case must exercise the rules it is named for."""
    zero, _, permuted = batches[0][0:3]
    assert all(zero.output[5 * k] == (2048, 16384) for k in range(4)), "R = sigma I"
    assert all(permuted.output[5 * k][0] == 2052 for k in range(4)), "identity rotation"
    weak = batches[1][0]
    assert weak.shift == 4 and weak.sigma == 32768, "weak matrix keeps its sigma"
    huge = batches[2]
    assert all(f.shift == -16 and f.sigma == (1 << 19) - 1 for f in huge), "sigma saturates"
    assert huge[1].rows[0].data[0] == (-1, -1), "-32768 shifted by 16 rounds away from zero"
    ends = batches[3]
    assert ends[0].exponent_r == -32 and ends[2].exponent_r == 31 and ends[2].saturated
    cholesky = batches[4]
    for factor in cholesky[0:2] + cholesky[3:5]:
        assert factor.output[4:8] == [(0, 0)] * 4, "second pivot must give a zero row"
    assert any(f.saturated for f in cholesky), "saturating outputs"
    assert any(f.exponent_u == -32 and f.shift_u > 4 for f in cholesky), "inverse exponent clamps"
    assert sum(f.exponent % 2 for f in cholesky) >= 4, "odd exponents"


def saturated_words(factor):
    count = 0
    for index, word in enumerate(factor.raw):
        i, j = divmod(index, model.SIZE)
        low = model.to_signed(word, 20)
        high = model.to_signed(word >> 20, 20)
        if i < j:
            shifts = (factor.shift_r, factor.shift_r)
        elif i > j:
            shifts = (factor.shift_u, factor.shift_u)
        else:
            shifts = (factor.shift_r, factor.shift_u)
        if model.round_output(low, shifts[0])[1] or model.round_output(high, shifts[1])[1]:
            count += 1
    return count


def check_single_saturation(batches):
    """Exactly one output word saturates, so the event lasts one cycle."""
    assert [saturated_words(f) for batch in batches for f in batch] == [1], "one saturated word"


def check_small_leading(batches):
    """The rotation after two entries of 1 LSB keeps row 2's energy."""
    first = batches[0][0]
    assert first.exponent_r == 4, "R exponent"
    assert first.output[10][0] == 2165, "r_22 = sqrt(3 x 20000^2 - 4) / 16"


# Writing

def write_case(case, directory):
    batches = []
    beats = []
    expect = []
    factors = []
    per_batch = []
    for batch, matrices in case.batches:
        batches.append(batch.word())
        for matrix, exponent in matrices:
            for data in model.pack_matrix(matrix):
                beats.append(model.beat_word(exponent, data))
        batch_factors, outputs = model.run_batch(batch, matrices)
        factors.extend(batch_factors)
        per_batch.append(batch_factors)
        expect.extend(model.expect_word(*output) for output in outputs)
    if case.name == "special":
        check_special(per_batch)
    if case.name == "single_saturation":
        check_single_saturation(per_batch)
    if case.name == "small_leading":
        check_small_leading(per_batch)
    stem = os.path.join(directory, case.name)
    model.write_hex(stem + ".batches.hex", batches, 12)
    model.write_hex(stem + ".beats.hex", beats, 66)
    model.write_hex(stem + ".expect.hex", expect, 70)
    sizes = model.sizes_word(len(batches), len(beats), len(expect))
    model.write_hex(stem + ".sizes.hex", [sizes], 24)
    saturated = sum(factor.saturated for factor in factors)
    return len(batches), len(factors), len(beats), len(expect), saturated


def case_files(directory):
    return sorted(name for name in os.listdir(directory) if name.endswith(".hex"))


def generate(directory, quiet=False):
    os.makedirs(directory, exist_ok=True)
    for build in CASES:
        case = build()
        batches, matrices, beats, expect, saturated = write_case(case, directory)
        size = sum(os.path.getsize(os.path.join(directory, f"{case.name}.{kind}.hex"))
                   for kind in ("batches", "beats", "expect", "sizes"))
        if not quiet:
            print(f"{case.name:13s} {batches:3d} batches {matrices:4d} matrices {beats:5d} beats "
                  f"{expect:5d} output beats {saturated:3d} saturated {size / 1024:7.1f} KiB")


def check(directory):
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch, quiet=True)
        fresh = case_files(scratch)
        committed = case_files(directory) if os.path.isdir(directory) else []
        problems = [f"missing {name}" for name in fresh if name not in committed]
        problems += [f"not generated {name}" for name in committed
                     if name not in fresh and not name.endswith((".rows.hex", ".raw.hex"))]
        problems += [f"differs {name}" for name in fresh if name in committed
                     and not filecmp.cmp(os.path.join(scratch, name),
                                         os.path.join(directory, name), shallow=False)]
    for problem in problems:
        print(problem)
    print(f"{len(fresh)} case files checked, {len(problems)} problems")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with --out")
    arguments = parser.parse_args()
    if arguments.check:
        return check(arguments.out)
    generate(arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
