#!/usr/bin/env python3
"""Bit-exact reference model of the QR and Cholesky factorization slot."""

import argparse
import os
import sys
from fractions import Fraction
from math import isqrt

QR = 0
CHOLESKY = 1

SIZE = 4
ROWS = 12
QR_BEATS = 4
GRAM_BEATS = 2
OUT_BEATS = 2
ADDRESS_SPACE = 1024

ONE = 1 << 16
UNIT_QR = 1 << 18
UNIT_CHOLESKY = 1 << 12
IDENTITY = (ONE, 0, 0, 0, 0)
TABLE_FIRST = 64
TABLE_LAST = 256

# Deliberate faults for the model check only
BREAKS = ("ties", "zero", "pivot", "wrap", "sigma", "shift", "root")
broken = set()


# Integer primitives

def rnd(value, shift):
    assert shift >= 0
    if shift == 0:
        return value
    if "ties" in broken:
        return (value + (1 << (shift - 1))) >> shift
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return magnitude if value >= 0 else -magnitude


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# Reciprocal square root

def exact_table():
    # round(2^17 / sqrt(j / 64)) half up, as floor((floor(2^21 / sqrt(j)) + 1) / 2)
    return [(isqrt((1 << 42) // j) + 1) // 2 for j in range(TABLE_FIRST, TABLE_LAST + 1)]


def table():
    from rsqrt_table import RSQRT_TABLE
    return RSQRT_TABLE


def rsqrt(value):
    """Return (gm, n, vm) with gm close to 2^(17+n) / sqrt(value)."""
    assert 1 <= value < (1 << 43)
    n = (value.bit_length() - 1) >> 1
    if 2 * n <= 20:
        mantissa = value << (20 - 2 * n)
    else:
        mantissa = value >> (2 * n - 20)
    index = mantissa >> 14
    fraction = (mantissa >> 4) & 1023
    base = table()
    slope = base[index - TABLE_FIRST] - base[index + 1 - TABLE_FIRST]
    gain = base[index - TABLE_FIRST] - ((slope * fraction + 512) >> 10)
    return gain, n, mantissa


# Rotating datapath

def rotate(rotation, stored, entry):
    c, s_re, s_im, k, hold = rotation
    r_re, r_im = stored
    x_re, x_im = entry
    stored_re = c * r_re + s_re * x_re + s_im * x_im
    stored_im = c * r_im + s_re * x_im - s_im * x_re
    entry_re = c * x_re - s_re * r_re + s_im * r_im
    entry_im = c * x_im - s_re * r_im - s_im * r_re
    shift = 16 - k
    if hold:
        new_stored = stored
    else:
        new_stored = (sat(rnd(stored_re, shift), 20), sat(rnd(stored_im, shift), 20))
    new_entry = (sat(rnd(entry_re, shift), 20), sat(rnd(entry_im, shift), 20))
    return new_stored, new_entry


# Array of 4x4 tiles, one context

class Row:
    def __init__(self, valid, first, last, units, mode, data):
        self.valid = valid
        self.first = first
        self.last = last
        self.units = units
        self.mode = mode
        self.data = data


class Array:
    def __init__(self):
        self.entry = [[(0, 0)] * SIZE for _ in range(SIZE)]
        self.energy = [0] * SIZE
        self.diagonal_r = [0] * SIZE
        self.root = [(0, 0)] * SIZE
        self.gain = [None] * SIZE
        self.result = None
        self.rotations = []

    def diagonal_qr(self, k, x, first):
        if first:
            self.energy[k] = 0
            self.diagonal_r[k] = 0
            self.root[k] = (0, 0)
        r_old = self.diagonal_r[k]
        root_old, shift_old = self.root[k]
        energy = self.energy[k] + x[0] * x[0] + x[1] * x[1]
        assert energy < (1 << 43)
        self.energy[k] = energy
        if x == (0, 0):
            if "zero" in broken:
                return (0, 0, 0, 0, 0)
            return IDENTITY
        gain, n, mantissa = rsqrt(energy)
        product = mantissa * gain
        assert (1 << 37) <= product < (1 << 38) and n >= shift_old
        self.diagonal_r[k] = sat(rnd(product, 37 - n), 20)
        self.root[k] = (rnd(product, 20), n)
        if "root" in broken:
            c = min(131071, rnd(r_old * gain, 1 + n))
        else:
            c = min(131071, rnd(root_old * gain, 18 + n - shift_old))
        s_re = sat(rnd(x[0] * gain, 1 + n), 18)
        s_im = sat(rnd(x[1] * gain, 1 + n), 18)
        return (c, s_re, s_im, 0, 0)

    def diagonal_cholesky(self, k, x, unit, first):
        if first:
            self.gain[k] = None
            self.diagonal_r[k] = 0
        if unit:
            pivot = x[0]
            if pivot <= 0:
                if "pivot" in broken:
                    pivot = max(-pivot, 1)
                else:
                    self.gain[k] = None
                    self.diagonal_r[k] = 0
                    return (0, 0, 0, 0, 0)
            gain, n, _ = rsqrt(pivot)
            self.gain[k] = (gain, n)
            self.diagonal_r[k] = sat(rnd(pivot * gain, 8 + n), 20)
            return (0, rnd(gain, 1), 0, 9 - n, 0)
        if self.gain[k] is None or x == (0, 0):
            return (ONE, 0, 0, 0, 1)
        gain, n = self.gain[k]
        s_re = sat(rnd(x[0] * gain, 10 + n), 18)
        s_im = sat(rnd(x[1] * gain, 10 + n), 18)
        return (ONE, s_re, s_im, 0, 1)

    def push(self, row):
        """Run one row through the four tile rows; keep the results after the last row."""
        if not row.valid:
            return
        data = list(row.data)
        unit_value = UNIT_CHOLESKY if row.mode == CHOLESKY else UNIT_QR
        rotations = []
        for i in range(SIZE):
            if row.mode == CHOLESKY:
                rotation = self.diagonal_cholesky(i, data[i], row.units[i], row.first)
            else:
                rotation = self.diagonal_qr(i, data[i], row.first)
            rotations.append(rotation)
            south = list(data)
            for j in range(SIZE):
                stored = (0, 0) if row.first else self.entry[i][j]
                if j == i:
                    entry = (unit_value, 0) if row.units[i] else (0, 0)
                else:
                    entry = data[j]
                self.entry[i][j], south[j] = rotate(rotation, stored, entry)
            data = south
        self.rotations.append(rotations)
        if row.last:
            self.result = self.raw_results()

    def raw_results(self):
        """Sixteen 40-bit tile results {Q[19:0], I[19:0]} in tile (i, j) order."""
        words = []
        for i in range(SIZE):
            for j in range(SIZE):
                if i == j:
                    low, high = self.diagonal_r[i], self.entry[i][i][0]
                else:
                    low, high = self.entry[i][j]
                words.append((to_unsigned(high, 20) << 20) | to_unsigned(low, 20))
        return words


# Normalizer

def block_shift(mode, largest, exponent, sigma_mant, sigma_exp):
    low = -16
    high = min(15, exponent + 36)
    limit = 1 << 15
    if mode == CHOLESKY or "shift" in broken:
        scale = Fraction(largest)
    else:
        scale = max(Fraction(largest), sigma_mant * Fraction(2) ** (sigma_exp - exponent))
    if scale == 0:
        shift = high
    else:
        shift = low
        for candidate in range(high, low - 1, -1):
            if scale * Fraction(2) ** candidate <= limit:
                shift = candidate
                break
    if mode == CHOLESKY and (exponent - shift) % 2:
        shift = shift - 1 if shift - 1 >= low else shift + 1
    return shift


def scale_entry(value, shift):
    if shift >= 0:
        return value << shift
    return sat(rnd(value, -shift), 20)


def internal_sigma(sigma_mant, sigma_exp, exponent, shift):
    if "sigma" in broken:
        exponent, shift = 0, 0
    k = sigma_exp - exponent + shift
    if k < 0:
        return sat(rnd(sigma_mant, -k), 20)
    return sat(sigma_mant << k, 20)


def output_exponents(mode, internal_exponent):
    if mode == CHOLESKY:
        assert internal_exponent % 2 == 0
        exponent_r = internal_exponent // 2 - 5
        exponent_u = -internal_exponent // 2 - 17
    else:
        exponent_r = internal_exponent + 4
        exponent_u = -14
    return clamp_exponent(exponent_r), clamp_exponent(exponent_u)


def clamp_exponent(exponent):
    """Return (X, t): the output exponent and the rounding shift from 20 to 16 bits."""
    if "wrap" in broken:
        return to_signed(exponent, 6), 4
    shift = 4
    if exponent > 31:
        shift = 4 - (exponent - 31)
        exponent = 31
    if exponent < -32:
        shift = 4 + (-32 - exponent)
        exponent = -32
    return exponent, shift


def round_output(value, shift):
    if shift >= 0:
        exact = rnd(value, shift)
    else:
        exact = value << -shift
    return sat(exact, 16), sat(exact, 16) != exact


# One matrix

class Factor:
    """Everything the block does with one matrix."""

    def __init__(self, mode, matrix, exponent, sigma_mant=0, sigma_exp=0, array=None):
        self.mode = CHOLESKY if mode == CHOLESKY else QR
        self.exponent = exponent
        self.matrix = matrix
        height = SIZE if self.mode == CHOLESKY else 8
        assert len(matrix) == height and all(len(row) == SIZE for row in matrix)
        largest = max(abs(part) for row in matrix for value in row for part in value)
        self.shift = block_shift(self.mode, largest, exponent, sigma_mant, sigma_exp)
        self.internal_exponent = exponent - self.shift
        self.sigma = 0
        if self.mode == QR:
            self.sigma = internal_sigma(sigma_mant, sigma_exp, exponent, self.shift)
        self.rows = self.internal_rows()
        self.array = array if array is not None else Array()
        self.array.rotations = []
        for row in self.rows:
            self.array.push(row)
        self.rotations = self.array.rotations
        self.raw = self.array.result
        (self.exponent_r, self.shift_r), (self.exponent_u, self.shift_u) = \
            output_exponents(self.mode, self.internal_exponent)
        self.output, self.saturated = self.round_results()

    def internal_rows(self):
        rows = []
        for k in range(ROWS):
            units = [False] * SIZE
            data = [(0, 0)] * SIZE
            valid = True
            if self.mode == CHOLESKY:
                if k < SIZE:
                    data = [(scale_entry(re, self.shift), scale_entry(im, self.shift))
                            for re, im in self.matrix[k]]
                    units[k] = True
                else:
                    valid = False
                last = k == SIZE - 1
            else:
                if k < 8:
                    data = [(scale_entry(re, self.shift), scale_entry(im, self.shift))
                            for re, im in self.matrix[k]]
                else:
                    data[k - 8] = (self.sigma, 0)
                    units[k - 8] = True
                last = k == ROWS - 1
            rows.append(Row(valid, k == 0, last, units, self.mode, data))
        return rows

    def round_results(self):
        output = []
        saturated = False
        for index, word in enumerate(self.raw):
            i, j = divmod(index, SIZE)
            low = to_signed(word, 20)
            high = to_signed(word >> 20, 20)
            if i < j:
                shifts = (self.shift_r, self.shift_r)
            elif i > j:
                shifts = (self.shift_u, self.shift_u)
            else:
                shifts = (self.shift_r, self.shift_u)
            out_low, flag_low = round_output(low, shifts[0])
            out_high, flag_high = round_output(high, shifts[1])
            saturated = saturated or flag_low or flag_high
            output.append((out_low, out_high))
        return output, saturated

    def exponent_word(self):
        return (to_unsigned(self.exponent_u, 6) << 6) | to_unsigned(self.exponent_r, 6)

    def beats(self):
        """Two 256-bit output beats: lane j holds tile rows 2b and 2b+1 of column j."""
        beats = []
        for beat in range(OUT_BEATS):
            data = 0
            for lane in range(SIZE):
                for half in range(2):
                    low, high = self.output[(2 * beat + half) * SIZE + lane]
                    word = (to_unsigned(high, 16) << 16) | to_unsigned(low, 16)
                    data |= word << (64 * lane + 32 * half)
            beats.append(data)
        return beats

    def values(self):
        """Dequantized (R, inverse) as nested lists of complex numbers."""
        scale_r = 2.0 ** self.exponent_r
        scale_u = 2.0 ** self.exponent_u
        factor = [[0j] * SIZE for _ in range(SIZE)]
        inverse = [[0j] * SIZE for _ in range(SIZE)]
        for index, (low, high) in enumerate(self.output):
            i, j = divmod(index, SIZE)
            if i < j:
                factor[i][j] = complex(low, high) * scale_r
            elif i > j:
                inverse[i][j] = complex(low, high) * scale_u
            else:
                factor[i][i] = low * scale_r
                inverse[i][i] = high * scale_u
        return factor, inverse


# Batches and beats

def matrix_beats(mode):
    return GRAM_BEATS if mode == CHOLESKY else QR_BEATS


def pack_matrix(matrix):
    """Input beats of one matrix (8x4 or 4x4 lists of (I, Q) mantissas)."""
    beats = []
    for t in range(len(matrix) // 2):
        data = 0
        for lane in range(SIZE):
            for half in range(2):
                re, im = matrix[2 * t + half][lane]
                assert -32768 <= re <= 32767 and -32768 <= im <= 32767
                word = (to_unsigned(im, 16) << 16) | to_unsigned(re, 16)
                data |= word << (64 * lane + 32 * half)
        beats.append(data)
    return beats


def unpack_matrix(beats):
    matrix = [[None] * SIZE for _ in range(2 * len(beats))]
    for t, data in enumerate(beats):
        for lane in range(SIZE):
            for half in range(2):
                word = data >> (64 * lane + 32 * half)
                matrix[2 * t + half][lane] = (to_signed(word, 16), to_signed(word >> 16, 16))
    return matrix


class Batch:
    def __init__(self, mode, count, base, sigma_mant, sigma_exp):
        self.mode = mode & 3
        self.count = count & 255
        self.base = base & 1023
        self.sigma_mant = sigma_mant & 0xFFFF
        self.sigma_exp = sigma_exp

    @property
    def matrices(self):
        return self.count or 256

    @property
    def run_mode(self):
        return CHOLESKY if self.mode == CHOLESKY else QR

    def word(self):
        return ((to_unsigned(self.sigma_exp, 6) << 36) | (self.sigma_mant << 20)
                | (self.base << 10) | (self.count << 2) | self.mode)

    @classmethod
    def from_word(cls, word):
        return cls(word & 3, (word >> 2) & 255, (word >> 10) & 1023,
                   (word >> 20) & 0xFFFF, to_signed(word >> 36, 6))


def run_batch(batch, matrices):
    """matrices: list of (matrix, exponent). Returns the Factor list and output beats."""
    assert len(matrices) == batch.matrices
    factors = []
    outputs = []
    array = Array()
    for index, (matrix, exponent) in enumerate(matrices):
        factor = Factor(batch.run_mode, matrix, exponent, batch.sigma_mant, batch.sigma_exp,
                        array)
        factors.append(factor)
        for beat, data in enumerate(factor.beats()):
            address = (batch.base + 2 * index + beat) % ADDRESS_SPACE
            outputs.append((factor.exponent_word(), address, data))
    return factors, outputs


# Case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            assert 0 <= word < (1 << (4 * digits))
            handle.write(f"{word:0{digits}x}\n")


def beat_word(exponent, data):
    return (to_unsigned(exponent, 6) << 256) | data


def expect_word(exponent_word, address, data):
    return (exponent_word << 266) | (address << 256) | data


def sizes_word(batches, beats, expect):
    return (batches << 64) | (beats << 32) | expect


def read_case(directory, name):
    """Yield (batch, [(matrix, exponent)]) for every batch of a case."""
    stem = os.path.join(directory, name)
    batches = [Batch.from_word(word) for word in read_hex(stem + ".batches.hex")]
    beats = read_hex(stem + ".beats.hex")
    position = 0
    for batch in batches:
        matrices = []
        step = matrix_beats(batch.run_mode)
        for _ in range(batch.matrices):
            group = beats[position:position + step]
            assert len(group) == step, "beats file is short"
            position += step
            exponent = to_signed(group[0] >> 256, 6)
            data = [word & ((1 << 256) - 1) for word in group]
            matrices.append((unpack_matrix(data), exponent))
        yield batch, matrices
    assert position == len(beats), "beats file has extra beats"


def rotation_words(factor):
    words = []
    rotations = iter(factor.rotations)
    for row in factor.rows:
        tile_rows = next(rotations) if row.valid else [None] * SIZE
        for rotation in tile_rows:
            if rotation is None:
                words.append(0)
                continue
            c, s_re, s_im, k, hold = rotation
            words.append((1 << 63) | (hold << 62) | (k << 58) | (to_unsigned(c, 18) << 36)
                         | (to_unsigned(s_re, 18) << 18) | to_unsigned(s_im, 18))
    return words


def row_words(factor):
    words = []
    for row in factor.rows:
        for column in range(SIZE):
            re, im = row.data[column]
            flags = (row.valid << 3) | (row.first << 2) | (row.last << 1) | row.units[column]
            data = (to_unsigned(im, 20) << 20) | to_unsigned(re, 20)
            words.append((flags << 44) | (row.mode << 40) | data)
    return words


# Command line

TRACE_HELP = """\
Trace files, one hex word per line, most significant digit first ($readmemh):

  NAME.rows.hex  48 bits (12 digits) for each matrix, row 0..11, column 0..3:
                 [47] valid, [46] first, [45] last, [44] unit, [43:41] zero,
                 [40] mode (0 QR, 1 Cholesky), [39:20] Q, [19:0] I
                 (the 20-bit internal row entry as it enters tile (0, column),
                 before the input skew). Matrix m's rows start at line 48*m.
  NAME.raw.hex   40 bits (10 digits) for each matrix, tile (0,0), (0,1), ..
                 (3,3): the tile result {Q[19:0], I[19:0]} after the last row.
                 Diagonal tiles give I = r_kk and Q = the inverse's diagonal.
                 Matrix m's results start at line 16*m.
  NAME.rot.hex   with --rotations, 64 bits (16 digits) for each matrix, row
                 0..11, tile row 0..3: the rotation that diagonal (i, i) sends
                 for the row: [63] valid, [62] hold, [61:58] k, [57:54] zero,
                 [53:36] c, [35:18] s_re, [17:0] s_im.

Idle rows (Cholesky rows 4..11) have valid low, the matrix's mode bit and
zero data. Matrices are numbered over all batches of the case in order. The
traces do not depend on the interleave depth, so short groups add no idle rows
here. The case is read from CASE.batches.hex and CASE.beats.hex in --cases."""


def command_table(arguments):
    if arguments.py:
        print("# Generated by python3 model/qrd_model.py table --py")
        print("# T[j] = round(2^17 / sqrt(j / 64)) for j = 64..256, half up")
        print("RSQRT_TABLE = [")
        values = exact_table()
        for start in range(0, len(values), 8):
            print("    " + ", ".join(str(value) for value in values[start:start + 8]) + ",")
        print("]")
        return 0
    base = table()
    print("// Generated by python3 model/qrd_model.py table --sv")
    print(f"// Reciprocal square root table: {arguments.t} = T[i] (18 bits), "
          f"{arguments.s} = T[i] - T[i+1] (10 bits)")
    for index in range(TABLE_FIRST, TABLE_LAST):
        value = base[index - TABLE_FIRST]
        slope = value - base[index + 1 - TABLE_FIRST]
        print(f"8'd{index}: begin {arguments.t} = 18'd{value}; {arguments.s} = 10'd{slope}; end")
    print(f"default: begin {arguments.t} = 18'd0; {arguments.s} = 10'd0; end")
    return 0


def command_trace(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    rows = []
    raw = []
    rotations = []
    for batch, matrices in read_case(arguments.cases, arguments.case):
        factors, _ = run_batch(batch, matrices)
        for factor in factors:
            rows.extend(row_words(factor))
            raw.extend(factor.raw)
            rotations.extend(rotation_words(factor))
    stem = os.path.join(arguments.out, arguments.case)
    write_hex(stem + ".rows.hex", rows, 12)
    write_hex(stem + ".raw.hex", raw, 10)
    if arguments.rotations:
        write_hex(stem + ".rot.hex", rotations, 16)
    print(f"{arguments.case}: {len(raw) // 16} matrices written to {arguments.out}")
    return 0


def command_run(arguments):
    expect = []
    for batch, matrices in read_case(arguments.cases, arguments.case):
        _, outputs = run_batch(batch, matrices)
        expect.extend(expect_word(*output) for output in outputs)
    committed = read_hex(os.path.join(arguments.cases, arguments.case + ".expect.hex"))
    if arguments.out:
        os.makedirs(arguments.out, exist_ok=True)
        write_hex(os.path.join(arguments.out, arguments.case + ".expect.hex"), expect, 70)
    mismatches = sum(a != b for a, b in zip(expect, committed)) + abs(len(expect) - len(committed))
    print(f"{arguments.case}: {len(expect)} output beats, "
          f"{mismatches} differ from the committed file")
    return 1 if mismatches else 0


def main(argv=None):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    cases = os.path.join(root, "tests", "cases")
    parser = argparse.ArgumentParser(description=__doc__, epilog=TRACE_HELP,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    table_parser = commands.add_parser("table", help="print the reciprocal square root table")
    table_format = table_parser.add_mutually_exclusive_group(required=True)
    table_format.add_argument("--sv", action="store_true", help="SystemVerilog case items")
    table_format.add_argument("--py", action="store_true", help="the model's table file")
    table_parser.add_argument("--t", default="table_t", help="variable for T[i]")
    table_parser.add_argument("--s", default="table_s", help="variable for S[i]")

    trace_parser = commands.add_parser("trace", help="write row and tile result traces of a case",
                                       epilog=TRACE_HELP,
                                       formatter_class=argparse.RawDescriptionHelpFormatter)
    trace_parser.add_argument("case")
    trace_parser.add_argument("--cases", default=cases, help="case folder")
    trace_parser.add_argument("--out", default=os.path.join(root, "build", "model", "trace"),
                              help="output folder (default build/model/trace)")
    trace_parser.add_argument("--rotations", action="store_true", help="also write NAME.rot.hex")

    run_parser = commands.add_parser("run", help="recompute a case's expected beats and compare")
    run_parser.add_argument("case")
    run_parser.add_argument("--cases", default=cases, help="case folder")
    run_parser.add_argument("--out", help="also write NAME.expect.hex here")

    arguments = parser.parse_args(argv)
    handlers = {"table": command_table, "trace": command_trace, "run": command_run}
    return handlers[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
