#!/usr/bin/env python3
"""Numerical and rule checks of the reference model against numpy."""

import argparse
import random
import sys

import numpy as np

import qrd_model as model

# Tolerances for random channels, from the formats: 16-bit outputs of R
# leave 2^-12 of its largest entry, and the inverse sigma R^-H (at most 1)
# is good to a few 2^-14 because the last residual rows keep few bits. The
# Cholesky path works on the Gram integers (15 bits after the block shift),
# so its error is a few input LSB, and its forward error grows with cond(G).
TOLERANCE = {
    "QR R": 2.0 ** -10,
    "QR raw R": 2.0 ** -11,
    "QR inverse, absolute": 2.0 ** -11,
    "Cholesky R": 2.0 ** -9,
    "Cholesky inverse": 2.0 ** -8,
    "Cholesky R^H R - G": 2.0 ** -10,
}
TOLERANCE_TABLE = 2.0 ** -14.5
WELL_CONDITIONED = 30.0
TRIALS = 400
LEADING_TRIALS = 480
LEADING_CONDITION = 10.0

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


# References

def complex_matrix(matrix, exponent):
    return np.array([[complex(re, im) for re, im in row] for row in matrix]) * 2.0 ** exponent


def qr_reference(h, sigma):
    _, r = np.linalg.qr(np.vstack([h, sigma * np.eye(4)]))
    phase = np.diag(r) / np.where(np.abs(np.diag(r)) > 0, np.abs(np.diag(r)), 1)
    r = r / phase[:, None]
    return r, sigma * np.linalg.inv(r).conj().T


def cholesky_reference(g):
    lower = np.linalg.cholesky(g)
    return lower.conj().T, np.linalg.inv(lower)


def raw_values(factor):
    """Unrounded tile results in true units."""
    scale_r = 2.0 ** (factor.exponent_r - factor.shift_r)
    scale_u = 2.0 ** (factor.exponent_u - factor.shift_u)
    r = np.zeros((4, 4), complex)
    u = np.zeros((4, 4), complex)
    for index, word in enumerate(factor.raw):
        i, j = divmod(index, 4)
        low = model.to_signed(word, 20)
        high = model.to_signed(word >> 20, 20)
        if i < j:
            r[i, j] = complex(low, high) * scale_r
        elif i > j:
            u[i, j] = complex(low, high) * scale_u
        else:
            r[i, i] = low * scale_r
            u[i, i] = high * scale_u
    return r, u


def normwise(value, reference):
    return float(np.abs(np.asarray(value) - reference).max() / np.abs(reference).max())


def entry(rng, deviation):
    return (max(-32768, min(32767, round(rng.gauss(0, deviation)))),
            max(-32768, min(32767, round(rng.gauss(0, deviation)))))


# Table

def check_table():
    literal = model.table()
    report("table file", literal == model.exact_table(),
           f"{len(literal)} entries against round(2^17 / sqrt(j / 64)), j = 64..256")
    worst = 0.0
    in_range = True
    for value in range(1 << 20, 1 << 22, 7):
        gain, n, _ = model.rsqrt(value)
        in_range = in_range and (1 << 16) <= gain <= (1 << 17)
        worst = max(worst, abs(gain / (2.0 ** (17 + n) / value ** 0.5) - 1))
    report("rsqrt accuracy", in_range and worst <= TOLERANCE_TABLE,
           f"worst relative error {worst:.2e} (2^{np.log2(worst):.1f}), gm in [2^16, 2^17]")


# Random channels

def check_random_qr(rng):
    worst = dict.fromkeys(("QR R", "QR raw R", "QR inverse, absolute"), 0.0)
    for _ in range(TRIALS):
        deviation = 2.0 ** rng.uniform(6, 14)
        matrix = [[entry(rng, deviation) for _ in range(4)] for _ in range(8)]
        exponent = rng.randint(-12, 12)
        h = complex_matrix(matrix, exponent)
        column = np.linalg.norm(h, axis=0).max()
        sigma_value = column * 2.0 ** rng.uniform(-4, 0)
        sigma_exp = int(np.floor(np.log2(sigma_value))) - 15
        sigma_mant = min(65535, int(round(sigma_value / 2.0 ** sigma_exp)))
        factor = model.Factor(model.QR, matrix, exponent, sigma_mant, sigma_exp)
        r_ref, u_ref = qr_reference(h, sigma_mant * 2.0 ** sigma_exp)
        r_out, u_out = factor.values()
        r_raw, _ = raw_values(factor)
        figures = {"QR R": normwise(r_out, r_ref), "QR raw R": normwise(r_raw, r_ref),
                   "QR inverse, absolute": float(np.abs(np.array(u_out) - u_ref).max())}
        for key, value in figures.items():
            worst[key] = max(worst[key], value)
    summarize("random QR", f"{TRIALS} channels, sigma 1/16 to 1 of the largest column norm",
              worst)


def leading_matrix(rng, column, count):
    """Full-scale channel whose column starts with entries of at most 2 LSB.

    Diagonal k first sees row k, so rows 0 to k + count - 1 of column k are
    made small, and the channel is drawn again until cond(H) < 10."""
    while True:
        matrix = [[entry(rng, 12000) for _ in range(4)] for _ in range(8)]
        for row in range(column + count):
            matrix[row][column] = (rng.randint(-2, 2), rng.randint(-2, 2))
        if np.linalg.cond(complex_matrix(matrix, 0)) < LEADING_CONDITION:
            return matrix


def check_small_leading(rng):
    worst = dict.fromkeys(("QR R", "QR inverse, absolute"), 0.0)
    over = 0
    for trial in range(LEADING_TRIALS):
        column = 0 if trial < LEADING_TRIALS // 2 else trial % 3
        matrix = leading_matrix(rng, column, rng.randint(1, 3))
        h = complex_matrix(matrix, 0)
        sigma_value = np.linalg.norm(h, axis=0).max() * 2.0 ** rng.uniform(-6, -2)
        sigma_exp = int(np.floor(np.log2(sigma_value))) - 15
        sigma_mant = min(65535, int(round(sigma_value / 2.0 ** sigma_exp)))
        factor = model.Factor(model.QR, matrix, 0, sigma_mant, sigma_exp)
        r_ref, u_ref = qr_reference(h, sigma_mant * 2.0 ** sigma_exp)
        r_out, u_out = factor.values()
        figures = {"QR R": normwise(r_out, r_ref),
                   "QR inverse, absolute": float(np.abs(np.array(u_out) - u_ref).max())}
        over += figures["QR R"] > 0.01
        for key, value in figures.items():
            worst[key] = max(worst[key], value)

    # Diagonal 0 holds an energy of 2 when row 2 brings 20000 into column 2
    matrix = [[(0, 0)] * 4 for _ in range(8)]
    for row in range(3):
        matrix[row] = [(1, 0), (0, 0), (20000, 0), (0, 0)]
    matrix[3][0] = (30000, 0)
    matrix[4][1] = (30000, 0)
    matrix[5][3] = (30000, 0)
    factor = model.Factor(model.QR, matrix, 0, 0, 0)
    r_ref, _ = qr_reference(complex_matrix(matrix, 0), 0.0)
    example = normwise(factor.values()[0], r_ref)
    r_22 = factor.output[10][0]
    passed = (all(value <= TOLERANCE[key] for key, value in worst.items())
              and example <= TOLERANCE["QR R"])
    figures = ", ".join(f"{key} {value:.2e} (limit {TOLERANCE[key]:.1e})"
                        for key, value in worst.items())
    report("small leading entries", passed,
           f"{LEADING_TRIALS} channels, cond(H) < {LEADING_CONDITION:g}, 1 to 3 entries within "
           f"2 LSB of zero ahead of full-scale ones in column 0 (half) or 1 or 2: worst {figures}, "
           f"R off by more than 1% of its largest entry in {over} of them; "
           f"rows 0 to 2 = [1, 0, 20000, 0] give r_22 = {r_22} * 2^{factor.exponent_r} "
           f"against {r_ref[2, 2].real:.0f}, error {example:.1e}")


def check_random_cholesky(rng):
    worst = dict.fromkeys(("Cholesky R", "Cholesky inverse", "Cholesky R^H R - G"), 0.0)
    trials = 0
    while trials < TRIALS:
        deviation = 2.0 ** rng.uniform(-4, 12)
        h = np.array([[complex(rng.gauss(0, deviation), rng.gauss(0, deviation))
                       for _ in range(4)] for _ in range(8)])
        g = h.conj().T @ h
        if np.linalg.cond(g) > WELL_CONDITIONED:
            continue
        exponent = int(np.ceil(np.log2(np.abs(np.concatenate([g.real, g.imag])).max() / 32767)))
        exponent += trials % 2 + rng.choice((0, 1))
        scaled = g / 2.0 ** exponent
        matrix = [[(round(scaled[i, j].real), round(scaled[i, j].imag) if i != j else 0)
                   for j in range(4)] for i in range(4)]
        for i in range(4):
            for j in range(i):
                matrix[i][j] = (matrix[j][i][0], -matrix[j][i][1])
        factor = model.Factor(model.CHOLESKY, matrix, exponent)
        g = complex_matrix(matrix, exponent)
        r_ref, u_ref = cholesky_reference(g)
        r_out, u_out = (np.array(values) for values in factor.values())
        figures = {"Cholesky R": normwise(r_out, r_ref), "Cholesky inverse": normwise(u_out, u_ref),
                   "Cholesky R^H R - G": normwise(r_out.conj().T @ r_out, g)}
        for key, value in figures.items():
            worst[key] = max(worst[key], value)
        trials += 1
    summarize("random Cholesky", f"{TRIALS} Gram matrices of 8x4 channels, cond(G) <= "
              f"{WELL_CONDITIONED:g}, odd and even exponents", worst)


def summarize(name, description, worst):
    passed = all(value <= TOLERANCE[key] for key, value in worst.items())
    figures = ", ".join(f"{key} {value:.2e} (limit {TOLERANCE[key]:.1e})"
                        for key, value in worst.items())
    report(name, passed, f"{description}: worst {figures}")


# Rules

def permutation(value, positions):
    matrix = [[(0, 0)] * 4 for _ in range(8)]
    for row, column in positions:
        matrix[row][column] = (value, 0)
    return matrix


def check_zero_energy():
    matrix = permutation(16384, ((1, 0), (0, 1), (3, 2), (2, 3)))
    factor = model.Factor(model.QR, matrix, 0, 1024, 0)
    identities = all(rotations[0] == model.IDENTITY
                     for row, rotations in zip(factor.rows, factor.rotations)
                     if row.data[0] == (0, 0))
    diagonal = [factor.output[5 * k][0] * 2 ** factor.exponent_r for k in range(4)]
    r_ref, u_ref = qr_reference(complex_matrix(matrix, 0), 1024.0)
    r_out, u_out = factor.values()
    zero = model.Factor(model.QR, [[(0, 0)] * 4 for _ in range(8)], 0, 1024, 0)
    zero_r, zero_u = zero.values()
    passed = (identities and diagonal == [16416] * 4
              and normwise(r_out, r_ref) <= TOLERANCE["QR R"]
              and np.abs(np.array(u_out) - u_ref).max() <= TOLERANCE["QR inverse, absolute"]
              and np.array_equal(zero_r, 1024 * np.eye(4)) and np.array_equal(zero_u, np.eye(4)))
    report("zero energy gives the identity rotation", passed,
           f"permutation with h00 = 0 and sigma 1024 gives r_kk = {diagonal}, "
           f"an all-zero matrix gives R = sigma I and the inverse I exactly")


def hermitian(diagonal, upper):
    matrix = [[(0, 0)] * 4 for _ in range(4)]
    for i, value in enumerate(diagonal):
        matrix[i][i] = (value, 0)
    for (i, j), (re, im) in upper.items():
        matrix[i][j] = (re, im)
        matrix[j][i] = (re, -im)
    return matrix


def check_negative_pivot():
    passed = True
    details = []
    for g11 in (29990, 30000):
        matrix = hermitian((30000, g11, 20000, 15000), {(0, 1): (30000, 0), (2, 3): (5000, 3000)})
        factor = model.Factor(model.CHOLESKY, matrix, 0)
        pivot_rotation = factor.rotations[1][1]
        zero_row = factor.output[4:8] == [(0, 0)] * 4
        keep = [0, 2, 3]
        g = complex_matrix(matrix, 0)[np.ix_(keep, keep)]
        r_ref, u_ref = cholesky_reference(g)
        r_out, u_out = (np.array(values)[np.ix_(keep, keep)] for values in factor.values())
        error = max(normwise(r_out, r_ref), normwise(u_out, u_ref))
        passed = (passed and zero_row and pivot_rotation == (0, 0, 0, 0, 0)
                  and error <= TOLERANCE["Cholesky inverse"])
        details.append(f"G11 = {g11}: zero row {zero_row}, other rows error {error:.1e}")
    report("Cholesky pivot <= 0 gives a zero row", passed, ", ".join(details))


def check_exponent_ends(rng):
    passed = True
    seen = set()
    worst = 0.0
    full = [[entry(rng, 30000) for _ in range(4)] for _ in range(8)]
    small = [[(max(-255, min(255, re)), max(-255, min(255, im))) for re, im in row]
             for row in ([[entry(rng, 100) for _ in range(4)] for _ in range(8)])]
    gram = hermitian((32767, 20000, 25000, 30000), {(0, 1): (9000, -4000), (1, 3): (-7000, 2000)})
    for exponent in range(-32, 32):
        for mode, matrix, sigma in ((model.QR, full, (300, 0)), (model.QR, small, (1, -32)),
                                    (model.CHOLESKY, gram, (0, 0))):
            factor = model.Factor(mode, matrix, exponent, *sigma)
            word = factor.exponent_word()
            decoded = (model.to_signed(word, 6), model.to_signed(word >> 6, 6))
            passed = passed and decoded == (factor.exponent_r, factor.exponent_u)
            if mode == model.QR:
                r_ref, u_ref = qr_reference(complex_matrix(matrix, exponent),
                                            sigma[0] * 2.0 ** sigma[1])
            else:
                r_ref, u_ref = cholesky_reference(complex_matrix(matrix, exponent))
            r_out, u_out = factor.values()
            if mode == model.QR:
                limits = (TOLERANCE["QR R"] * np.abs(r_ref).max(),
                          TOLERANCE["QR inverse, absolute"])
            else:
                limits = (TOLERANCE["Cholesky R"] * np.abs(r_ref).max(),
                          TOLERANCE["Cholesky inverse"] * np.abs(u_ref).max())
            for value, reference, x, limit in ((r_out, r_ref, factor.exponent_r, limits[0]),
                                               (u_out, u_ref, factor.exponent_u, limits[1])):
                seen.add(x)
                lsb = 2.0 ** x
                for out, ref in zip(np.ravel(value), np.ravel(reference)):
                    for part, true in ((out.real, ref.real), (out.imag, ref.imag)):
                        if true >= 32767 * lsb:
                            error = 0.0 if part == 32767 * lsb else np.inf
                        elif true <= -32768 * lsb:
                            error = 0.0 if part == -32768 * lsb else np.inf
                        else:
                            error = abs(part - true) / (limit + lsb)
                        worst = max(worst, error)
    passed = passed and worst <= 1 and -32 in seen and 31 in seen
    report("exponents never wrap", passed,
           f"e = -32..31 in QR and Cholesky: output exponents {min(seen)}..{max(seen)}, "
           f"each entry saturated or within tolerance plus one LSB, worst {worst:.2f} of that")


def check_weak_matrix(rng):
    matrix = [[(max(-16, min(16, re)), max(-16, min(16, im))) for re, im in row]
              for row in ([[entry(rng, 6) for _ in range(4)] for _ in range(8)])]
    matrix[3][1] = (16, -16)
    factor = model.Factor(model.QR, matrix, 0, 2048, 0)
    r_ref, u_ref = qr_reference(complex_matrix(matrix, 0), 2048.0)
    r_out, u_out = factor.values()
    error = max(normwise(r_out, r_ref), normwise(u_out, u_ref))
    passed = factor.shift == 4 and factor.sigma == 32768 and error <= TOLERANCE["QR R"]
    report("weak matrix keeps its sigma", passed,
           f"largest entry 16, sigma 2048: shift {factor.shift}, internal sigma {factor.sigma}, "
           f"error {error:.1e}")


def check_ties():
    matrix = permutation(0, ())
    matrix[0] = [(16384, 0), (-12, 0), (12, 0), (-4, 0)]
    factor = model.Factor(model.QR, matrix, 0, 0, 0)
    raw = [model.to_signed(factor.raw[j], 20) for j in range(4)]
    out = [factor.output[j][0] for j in range(4)]
    passed = raw == [32768, -24, 24, -8] and out == [2048, -2, 2, -1]
    report("ties round away from zero", passed, f"row 0 raw {raw} to outputs {out}")


def check_scaling(rng):
    matrix = [[entry(rng, 9000) for _ in range(4)] for _ in range(8)]
    gram = hermitian((30000, 21000, 26000, 17000), {(0, 1): (7000, 3000), (2, 3): (-5000, 800)})
    passed = True
    for mode, data in ((model.QR, matrix), (model.CHOLESKY, gram)):
        base = model.Factor(mode, data, -3, 1500, -5)
        scaled = model.Factor(mode, data, 1, 1500, -1)
        step = 4 if mode == model.QR else 2
        passed = passed and base.output == scaled.output and \
            scaled.exponent_r == base.exponent_r + step and \
            scaled.exponent_u == base.exponent_u - (0 if mode == model.QR else 2)
    report("matrix and sigma scaled together", passed,
           "2^4 H with 2^4 sigma and 2^4 G give the same mantissas and shifted exponents")


def check_context_reuse(rng):
    batch = model.Batch(model.QR, 6, 0, 700, 2)
    matrices = [([[entry(rng, 2.0 ** rng.uniform(2, 14)) for _ in range(4)] for _ in range(8)],
                 rng.randint(-8, 8)) for _ in range(6)]
    _, shared = model.run_batch(batch, matrices)
    alone = []
    for index, (matrix, exponent) in enumerate(matrices):
        factor = model.Factor(model.QR, matrix, exponent, 700, 2)
        alone.extend((factor.exponent_word(), 2 * index + beat, data)
                     for beat, data in enumerate(factor.beats()))
    report("first row clears the context", shared == alone,
           "six matrices through one context equal six fresh arrays")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--break", dest="fault", choices=model.BREAKS,
                        help="run the checks on a deliberately broken model")
    arguments = parser.parse_args()
    if arguments.fault:
        model.broken.add(arguments.fault)
        print(f"model broken on purpose: {arguments.fault}")
    rng = random.Random(11)
    check_table()
    check_random_qr(rng)
    check_random_cholesky(rng)
    check_small_leading(random.Random(13))
    check_zero_energy()
    check_negative_pivot()
    check_exponent_ends(rng)
    check_weak_matrix(rng)
    check_ties()
    check_scaling(rng)
    check_context_reuse(rng)
    failed = results.count(False)
    if failed:
        print(f"model check FAILED in {failed} checks")
    print(f"{results.count(True)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
