=========================
Scoria-QRD specification
=========================

Scoria-QRD is the QR and Cholesky factorization slot of a baseband DSP core,
built on ASAP7 for a 983.04 MHz core clock. In QR mode it factors an 8x4
complex channel matrix H with a regularization sigma and returns R and
sigma R^-H of [H; sigma I]. In Cholesky mode it factors a 4x4 Gram matrix
G = R^H R that the core has formed and returns R and R^-H. A 4x4 array of
identical tiles takes one matrix row per cycle, which is one matrix every 12
cycles or 81.92 million matrices per second. A control strip along the north
edge holds the bus interfaces, the sequencer, the normalizer and eight SRAM
banks.

The design has two levels. The tile ``qrd_tile`` is hardened once and placed
16 times, and the top ``qrd_top`` holds the strip and the array. The
requirements estimated about 26,000 cells per tile and 14,000 of the top's
own, about 430,000 placed cells in all. The first synthesis gave about
40,000 and 24,000, and the routed design holds 43,376 cells per tile (run
r18) and 31,355 of the top's own (run r23), about 725,000 in all.

The ports and registers are specified in *Scoria-QRD
interface*. The reference model implements the arithmetic below bit for bit,
and its reciprocal square root table is authoritative.


Data flow
=========

The core issues a batch (mode, count, base) and then streams the batch's
matrices into the matrix-view input port, two matrix rows a beat. Lane j of
a beat carries column j of both rows and is written as one 64-bit word into
input bank j. While a matrix is written, the normalizer finds its largest
entry and keeps the block shift beside the matrix's exponent.

The sequencer starts a group of D matrices (D is the interleave depth,
parameter ``INTERLEAVE``) once the whole group is in the input banks, or
once the batch's last matrix is, and an output slot is free for its factors.
A group never holds matrices of two batches, and it carries its own mode,
base, output slot and copy of the configuration. Column j's reader reads each
word once, holds the odd row, shifts both rows into the 20-bit internal
format, appends the regularization rows and delays column j by j cycles (the
input skew) before it enters tile (0, j).

Results climb north through the tiles into the strip. Column j's results go
to output bank j, one unrounded result a word, at an address taken from the
result's tags, so the bank also removes the skew. When all four banks hold a
matrix's factors, the strip rounds them to 16 bits and sends them as two
beats on the matrix-view output port.

The array never stalls. Back-pressure on the output port fills the output
banks, the sequencer then starts no new group, the input banks fill, and
``mvi_ready`` falls.


Number formats
==============

Rounding and saturation
-----------------------

Every rounding in the design is to nearest with ties away from zero, and
every product is an exact integer before it is rounded. We write:

::

    rnd(v, sh) = sign(v) * floor((|v| + 2^(sh-1)) / 2^sh)     for sh >= 1
    rnd(v, 0)  = v
    satN(v)    = min(max(v, -2^(N-1)), 2^(N-1) - 1)

For example rnd(5, 1) = 3, rnd(-5, 1) = -3 and rnd(-6, 2) = -2.

Words
-----

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Word
     - Format
     - Meaning
   * - Input entry
     - 16-bit two's complement I and Q
     - value m * 2^e, with e the matrix's 6-bit two's complement exponent
       (-32 to 31)
   * - Internal entry
     - 20-bit two's complement I and Q
     - value x * 2^E, with E the matrix's internal exponent
   * - Tile result
     - 40 bits, {Q[19:0], I[19:0]}
     - the tile's stored entry after the matrix's last row
   * - Rotation
     - valid, c, s_re, s_im (18-bit signed, 1.0 = 65536), k (4-bit
       unsigned), hold
     - sent by a diagonal for every row that it receives
   * - Output entry
     - 16-bit two's complement I and Q
     - value out16 * 2^X, with X_R for R and X_U for the inverse

Block shift
-----------

The normalizer gives every matrix a signed block shift b so that its largest
entry, or its aligned sigma if that is larger, fills the internal word with
four bits of headroom. Sigma is the SIGMA register's mantissa sm and exponent
se, in the units of the input entries.

::

    M     = largest |m| over all I and Q parts of the matrix   (0 to 32768)
    A     = max(M, sm * 2^(se - e))      QR, compared exactly
    A     = M                            Cholesky
    b_max = min(15, e + 36)
    b_min = -16
    b     = the largest integer in [b_min, b_max] with A * 2^b <= 2^15
            (b_max if A = 0, b_min if no integer qualifies)
    Cholesky only: if e - b is odd, b = b - 1  (b + 1 if that is below b_min)
    E     = e - b

    x     = m * 2^b                      b >= 0, cannot overflow
    x     = sat20(rnd(m, -b))            b < 0

In QR mode the shift is taken from the larger of M and the aligned sigma, so
that a weak matrix under a strong sigma does not push sigma out of the
internal word. With M = 16 and sigma = 2048 in the same units, for example,
b = 4 and the internal sigma is 32768, whereas a shift from M alone would be
11 and sigma would saturate at an eighth of its value.

In Cholesky mode R carries half the exponent of G, so E must be even. With
e = 1 and no shift, a pivot mantissa of 2^14 stands for 2^15, so r_kk should
be 181, but the array returns 128 and would need an exponent of one half. The
parity rule lowers the shift by one instead, which costs one bit of the
largest entry. The Cholesky shift is at least -1, because M alone always allows
b >= 0.

The upper bound b_max keeps R's exponent at or above -32 (see Output
exponents). For e = -32 and a largest entry of 255, b = 4 instead of 7, and
the entries use 12 of the 16 bits.

Sigma
-----

The internal sigma of a QR matrix is sigma in the matrix's internal units, so
the regularization is the same for every matrix whatever its scale. A
matrix and a copy of it with a higher exponent are both factored as
[H; sigma I] with the same sigma.

::

    a         = se - e + b
    sigma_int = sat20(sm * 2^a)          a >= 0
    sigma_int = sat20(rnd(sm, -a))       a < 0

Because A * 2^b <= 2^15, sigma_int saturates only when b is at b_min. Sigma is
ignored in Cholesky mode.


Array and tiles
===============

.. list-table::
   :header-rows: 1
   :widths: 14 20 28 38

   * - Tile
     - Position
     - Holds for each context
     - Operation
   * - Diagonal
     - (i, i), ``diagonal`` tied high
     - energy, r_ii and its root mantissa, inverse diagonal u_ii, Cholesky
       pivot gain
     - forms each row's rotation and sends it east and west, and starts
       column i of the inverse stream
   * - Upper
     - (i, j), j > i
     - r_ij
     - rotates its entry with the row entry and passes the row south
   * - Lower
     - (i, j), j < i
     - entry (i, j) of the inverse (sigma R^-H in QR mode, R^-H in Cholesky
       mode)
     - the same rotation, on the inverse stream

Rows enter each tile on the north and leave on the south. Rotations cross
east and west in both directions, and results climb north through every tile
above them to the strip. A tile knows only whether it is a diagonal. It
rotates with whichever incoming rotation is valid for the row, and passes the
eastbound rotation east and the westbound one west.

Rows
----

Every matrix is sent as 12 rows, so that both modes share one schedule.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Row k
     - QR
     - Cholesky
   * - 0 to 3
     - row k of H
     - row k of G, with the unit flag on column k
   * - 4 to 7
     - row k of H
     - idle (valid low)
   * - 8 to 11
     - sigma_int (I part, Q = 0) in column k - 8, zero elsewhere, with the
       unit flag on column k - 8
     - idle (valid low)

The first flag is set on row 0 and the last flag on row 11 (QR) or row 3
(Cholesky). Every flag travels with its row and column through the array.
When a tile sees the first flag it takes its stored entries as zero before
the update, and a diagonal also clears its energy, root and pivot state, so
no context needs a reset between matrices.

Rotating datapath
-----------------

Every tile has one datapath, applied to its stored entry r and the row entry
x of the same context. With c real and s complex it computes
r' = c r + conj(s) x and x' = c x - s r:

::

    Pr_re = c*r_re + s_re*x_re + s_im*x_im
    Pr_im = c*r_im + s_re*x_im - s_im*x_re
    Px_re = c*x_re - s_re*r_re + s_im*r_im
    Px_im = c*x_im - s_re*r_im - s_im*r_re
    r' = hold ? r : sat20(rnd(Pr, 16 - k))      each part
    x' = sat20(rnd(Px, 16 - k))                 each part

Upper tiles rotate their R entry with the row entry. Lower tiles rotate their
inverse entry u with the inverse stream b. The diagonal runs the same
datapath on its own u_kk and the injected entry b_in, which is U (real) on a
row whose unit flag is set on its column and 0 otherwise, and its x' leaves
south as column k's inverse stream. U is 2^18 in QR mode and 2^12 in
Cholesky mode.

QR mode
-------

The array triangularizes the 12x4 matrix [H; sigma I] by Givens rotations.
The diagonal (k, k) keeps the energy e of its column, which equals r_kk^2,
and turns each arriving entry x into the rotation that moves it into r_kk,
with c = r_old / r_new and s = x / r_new, where
r_new = sqrt(r_old^2 + x_re^2 + x_im^2). The upper tiles of its tile row
apply that rotation to the rest of the row, and the rotated row, now zero in
column k, goes south. The diagonal computes:

::

    e' = e + x_re^2 + x_im^2                    43-bit unsigned
    if x = 0:  c = 65536, s = 0, k = 0, hold = 0
               r' = r, p' = p, n_p' = n_p
    else:      (gm, n, vm) = rsqrt(e')
               t  = vm * gm                     2^37 <= t < 2^38
               r' = sat20(rnd(t, 37 - n))
               p' = rnd(t, 20),  n_p' = n       2^17 <= p' <= 2^18
               c  = min(rnd(p * gm, 18 + n - n_p), 131071)
               s  = sat18(rnd(x * gm, 1 + n))   each part
               k = 0, hold = 0

Here e, r, p and n_p are the values stored after the previous row, and e',
r', p' and n_p' are stored for the next one. Before the first row of a
matrix all four are zero. Since gm approximates 2^(17+n) / sqrt(e') and vm
is e' scaled by 2^(20-2n), t approximates sqrt(e') 2^(37-n). So r'
approximates sqrt(e'), and the root mantissa p' approximates
sqrt(e') 2^(17-n) with 18 significant bits. The energy never falls, so
n >= n_p, and c approximates sqrt(e / e') 2^16, which is r_old / r_new,
while s approximates x / sqrt(e') 2^16. Each rotation therefore has
c^2 + s_re^2 + s_im^2 = 1 to the precision of the table. While e = 0, p = 0
and so c = 0. The tile result of a diagonal is I = r_kk and Q = the real part
of u_kk.

The cosine is formed from p rather than from the stored r, because r is an
integer and too coarse while the energy is small. With e = 2 the diagonal
holds r = 1, p = 185,364 and n_p = 0. A row with x = 1 gives e' = 3, n = 0
and gm = 75,674, so c = rnd(185,364 x 75,674, 18) = 53,510 against the exact
sqrt(2/3) 2^16 = 53,509.9, where r would give 37,837.

The inverse stream
------------------

The rotations form a unitary Theta with Theta [H; sigma I] = [R; 0]. Write
the thin factorization as [H; sigma I] = Q R with Q = [Q1; Q2], where Q2 is
the 4x4 block under the regularization rows. Then sigma I = Q2 R, so
Q2 = sigma R^-1. The array applies the same rotations to a second block B,
which is zero except for U I in rows 8 to 11. The first four rows of
Theta B, which the lower and diagonal tiles keep, are

    Q^H B = U Q2^H = U sigma R^-H.

R^-H is lower triangular, so it fits the diagonal and the lower tiles,
and entry (i, j) with i >= j ends in tile (i, j). The diagonal's
share telescopes to U sigma / r_kk, since u_kk is set to U sigma / r_new on
row 8 + k and every later row multiplies it by c = r_old / r_new.

Column q of B is zero until row 8 + q. On that row the entries of columns
0 to q - 1 are zero, so every tile row above q sees x = 0 at its diagonal
and passes the row on unchanged by the identity rotation. The unit entry can
therefore be injected at diagonal q instead of at the top of the array, and
the lower tiles (i, q) below it see the same values as in the full
product.

U = 2^18 keeps the inverse inside the 20-bit word with one bit to spare,
because every entry of sigma R^-H lies within the unit circle (Q2 is part of
a matrix with orthonormal columns).

Cholesky mode
-------------

In Cholesky mode the same tiles eliminate G row by row. Tile row q stores row
q of R, and the diagonal q recognises its pivot row by the unit flag on its
column. When the pivot row arrives, it has already been reduced by tile rows
0 to q - 1, so its entry at the diagonal is the pivot p = G_qq minus the
contributions of earlier rows. The diagonal sends c = 0 and s = g with
g = 1 / sqrt(p), so the upper tiles store g x, which is row q of R. Every
later row is reduced as x - m r with the multiplier m = x_q g from the
diagonal, sent as c = 1 and s = m, and the hold flag keeps the stored entry.

::

    pivot row (unit flag on this column), p = x_re:
      p <= 0:  g = none, r' = 0
               c = 0, s = 0, k = 0, hold = 0
      p > 0:   (gm, n, vm) = rsqrt(p), g = (gm, n)
               r' = sat20(rnd(p * gm, 8 + n))
               c = 0, s_re = rnd(gm, 1), s_im = 0, k = 9 - n, hold = 0
    other valid rows:
      g = none or x = 0:  c = 65536, s = 0, k = 0, hold = 1
      otherwise:          c = 65536, s = sat18(rnd(x * gm, 10 + n)) each part,
                          k = 0, hold = 1

The shift k = 9 - n cancels the scale of gm, so R is stored as 2^9 R in
internal units for any pivot, and the multiplier carries 2^7. The reduction
x - s r / 2^16 is then x - x_q G_qj / p, one step of Gaussian elimination
on G.

These row operations form a lower triangular matrix L with L G = R, so
L = R^-H. The unit entries augment G with the identity, and the same
operations turn it into L I = R^-H, which collects in the diagonal and lower
tiles. As in QR mode, column q of the identity is zero above row q and the
stored entries above it are zero, so the unit entry can be injected at
diagonal q. The stored inverse is 2^21 R^-H in internal units (U = 2^12 times
the scale 2^9 of the pivot row).

The design uses every entry of G as sent and does not check that G is
Hermitian. The pivot uses only the real part of the entry.

Zero energy and pivots
----------------------

A zero entry at a QR diagonal gives the identity rotation, and r, p and n_p
stay as they were. An all-zero matrix, a zero column or a permutation matrix
therefore passes through unchanged instead of being erased. A Cholesky pivot
of zero or less gives a zero row of R, r_kk = 0 and a zero inverse row, and
every later row of that matrix sees m = 0 at that diagonal. The model does the
same in every case.

Reciprocal square root
----------------------

Both modes take gm from one 18-bit table with linear interpolation.

::

    v  >= 1, below 2^43
    L  = bit length of v
    n  = (L - 1) >> 1                          so 4^n <= v < 4^(n+1)
    vm = v << (20 - 2n)   if 2n <= 20
    vm = v >> (2n - 20)   otherwise            2^20 <= vm < 2^22
    i  = vm >> 14                              64 to 255
    f  = (vm >> 4) & 1023
    gm = T[i] - ((S[i] * f + 512) >> 10)       2^16 <= gm <= 2^17
    T[j] = round(2^17 / sqrt(j / 64)) = round(2^20 / sqrt(j)),  j = 64 to 256
    S[i] = T[i] - T[i+1]

T runs from T[64] = 131072 to T[256] = 65536. No entry is an exact half, so
the rounding of the table needs no tie rule. gm approximates
2^(17+n) / sqrt(v). For v = 5,000,000, for example, n = 11, vm = 1,250,000,
i = 76, f = 301, T[76] = 120280, S[76] = 784 and gm = 120050, against
the exact 120047.99.

Worked examples
---------------

We take a QR matrix with e = 0 whose columns 0 and 1 start with (6144, 8192)
and (2048, 6144) and are zero below, with SIGMA = 24576 * 2^0. Then A = 24576,
b = 0, E = 0 and sigma_int = 24576. The other columns do not change tile row
0's values shown here.

.. list-table::
   :header-rows: 1

   * - Row
     - x at (0,0)
     - e'
     - n, i, f
     - gm
     - r'
     - p', n_p'
     - c
     - s
     - (0,1) r', x'
     - u', b_out
   * - 0
     - 6144
     - 37,748,736
     - 12, 144, 0
     - 87,381
     - 6144
     - 196,607, 12
     - 0
     - 65,536
     - 2048, 0
     - 0, 0
   * - 1
     - 8192
     - 104,857,600
     - 13, 100, 0
     - 104,858
     - 10,240
     - 163,841, 13
     - 39,322
     - 52,429
     - 6144, 2048
     - 0, 0
   * - 2 to 7
     - 0
     - unchanged
     -
     -
     - 10,240
     - 163,841, 13
     - 65,536
     - 0
     - 6144, 0
     - 0, 0
   * - 8 (unit)
     - 24,576
     - 708,837,376
     - 14, 169, 0
     - 80,660
     - 26,624
     - 212,993, 14
     - 25,206
     - 60,495
     - 2363, -5671
     - 241,980, 100,824
   * - 9 to 11
     - 0
     - unchanged
     -
     -
     - 26,624
     - 212,993, 14
     - 65,536
     - 0
     - 2363, as sent
     - 241,980, 0

In exact terms r_00 = sqrt(6144^2 + 8192^2 + 24576^2) = 26624, c and s on
row 1 are 0.6 and 0.8 (c = rnd(196,607 x 104,858, 19) from row 0's root
mantissa), and r_01 = 6144 * 5/13 = 2363.08. The diagonal's
inverse entry is 2^18 * 12/13 = 241,979.1. With X_R = 4 and X_U = -14 the
outputs are r_00 = 1664 * 2^4, r_01 = 148 * 2^4 and u_00 = 15124 * 2^-14 =
0.923096, against sigma / r_00 = 0.923077.

For Cholesky we take G with G_00 = 16384, G_01 = G_10 = 8192,
G_11 = 20480, G_22 = G_33 = 16384 and zeros elsewhere, with e = 0. Then
M = 20480, b = 0 and E = 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Values
   * - Row 0 at diagonal 0 (pivot)
     - p = 16384, n = 7, gm = 131072, rotation c = 0, s = 65536, k = 2,
       r_00 = 65536 (2^9 * 128)
   * - Row 0 at (0,1)
     - r_01 = rnd(65536 * 8192, 14) = 32768 (2^9 * 64), x' = 0
   * - Row 0, inverse at (0,0)
     - u_00 = rnd(65536 * 4096, 14) = 16384 (2^21 / 128), b_out = 0
   * - Row 1 at diagonal 0
     - x = 8192, rotation c = 65536, s = rnd(8192 * 131072, 17) = 8192, hold
   * - Row 1 at (0,1)
     - x' = rnd(65536 * 20480 - 8192 * 32768, 16) = 16384, which is
       20480 - 8192^2 / 16384
   * - Row 1, inverse at (0,0)
     - b_out = rnd(-8192 * 16384, 16) = -2048, that is -0.5 * U
   * - Row 1 at diagonal 1 (pivot)
     - p = 16384, r_11 = 65536, u_11 = 16384
   * - Row 1 at (1,0)
     - u_10 = rnd(65536 * -2048, 14) = -8192

So R = [[128, 64], [0, 128]] in the leading block and R^-H has 1/128 on the
diagonal and -1/256 at (1, 0), which the stored values give after division by
2^9 and 2^21. With X_R = -5 and X_U = -17 the outputs are r_00 = 4096 * 2^-5,
r_01 = 2048 * 2^-5, u_00 = 1024 * 2^-17 and u_10 = -512 * 2^-17.

Output exponents
----------------

Every matrix leaves with one exponent for R and one for the inverse.

::

    QR:        X_R = E + 4        X_U = -14
    Cholesky:  X_R = E/2 - 5      X_U = -E/2 - 17

    for each exponent X:   t = 4
      X > 31:    t = 4 - (X - 31),   X = 31
      X < -32:   t = 4 + (-32 - X),  X = -32
    out16 = sat16(rnd(v, t))         t >= 0
    out16 = sat16(v * 2^-t)          t < 0

Upper entries and the I half of a diagonal use X_R and t_R. Lower entries and
the Q half of a diagonal use X_U and t_U. Each X is the exponent of the stored
word plus the 4 bits dropped from 20 to 16 bits. In QR mode R is stored in
internal units (E) and the dimensionless inverse at 2^18 (-18). In Cholesky
mode R is stored at 2^9 and the inverse at 2^21 (E/2 - 9 and -E/2 - 21).

The 6-bit exponent field does not wrap. At the low end b_max keeps
E >= -36, so X_R >= -32 in QR mode. At the high end (for example e = 31 at
full scale, where E + 4 = 35) the exponent is held at 31 and the mantissas are
shifted left by the excess and saturated. A Cholesky X_U of -33 (E = 32) is
realigned the same way at the low end.


Systolic timing
===============

The tiles know no position, so the array's timing must line up by
construction. We count every time as the cycle in which a quantity is in a
tile's input register, and use these figures:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Symbol
     - Meaning
   * - H
     - one east or west hop. A tile's rotation input register drives its
       pass-through output directly, so H = 1.
   * - P
     - the diagonal's latency from a row in its input register to that row's
       rotation in its rotation output registers
   * - V
     - a row's latency through an upper tile, from its row input register to
       the row input register of the tile below
   * - L_r
     - a rotating tile's loop, from reading a context's stored entry to
       writing back the updated one
   * - L_d
     - the diagonal's loop, from reading a context's energy, root mantissa,
       u and pivot state through the energy update, reciprocal square root,
       rotation and datapath to writing them back

Let a row enter tile (0, 0) at t0. Column j enters j H later. The diagonal
(i, i) receives the row at a_i and its rotation reaches a tile d hops away at
a_i + P + d H. An upper tile (i, j) receives the row (j - i) H after the
diagonal does, so its rotation arrives P cycles after its row, in
every upper tile. A rotating tile therefore holds every arriving row for P
cycles. Since the diagonal (i + 1, i + 1) takes its row from the upper tile
(i, i + 1), diagonals lie H + V apart:

::

    upper and diagonal (j >= i):   t(i, j) = t0 + j H + i V

A lower tile (i, j) gets its rotation from the diagonal (i, i), which is
i - j hops to its east, at a_i + P + (i - j) H. For the P-cycle hold to meet
that rotation too, its stream must arrive at

::

    lower (j < i):                 t(i, j) = t0 + i V + (2i - j) H

Both forms agree on the diagonal. Stepping one tile row down in a lower
column adds V + 2H instead of V, so a tile whose rotation arrived on the
westbound bus delays its south output by 2H more than an upper tile does. At
the top of a lower column, t(j + 1, j) - t(j, j) = V + 2H, so the diagonal
starts its inverse stream V + 2H after its row arrives. The tile takes the
direction from the rotation that arrives. A misaligned tile shows as a wrong
result of that tile, which the testbench compares bit for bit.

Each tile updates a context once every D cycles, so every stored value must
be written back within D cycles of being read, and D >= max(L_r, L_d). The
contexts are kept as a circulating ring of D entries, of which L stages are
the pipeline of the loop. The stage counts are fixed by the tile RTL:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Figure
     - Rule
     - Value
   * - H
     - one register per hop
     - 1
   * - P
     - diagonal row to rotation
     - 11
   * - V
     - upper tile row latency, at least P plus the datapath
     - 17
   * - V + 2H
     - lower tile row latency and diagonal stream start
     - 19
   * - L_r
     - rotating loop, at most D
     - 4
   * - L_d
     - diagonal loop, at most D
     - 4
   * - D
     - interleave depth, 6 to 10
     - 6

The diagonal's longest recurrence is the root mantissa p with its shift
n_p, read for c and written with r after the products, four stages. The
energy sum closes in two and the pivot state in one. The reciprocal square
root works on the updated energy outside these loops, so its pipeline adds to
P and not to L_d. D = 6 is the depth chosen under Interleave depth.

Results
-------

After the row with the last flag has passed, a tile moves its entry into a
result buffer of D entries, so no later matrix is needed to flush it. The
result chain of a column forwards results from below first, with their
level raised by one, and inserts the tile's own results (level 0) in free
cycles. At the strip the level is the tile row. Every result carries its
context, its group's output slot and its level.

A column carries 4D results in 12D cycles, so the chain is at most a third
busy. A tile forwards at most 3D results from below in any group period, so
it has at least 9D free cycles for its own D results, and its buffer does
not overflow.


Group schedule
==============

Row k of context s enters tile (0, 0) at cycle k D + s of its group, so a
group takes 12D cycles and the array takes a row every cycle. Groups follow
each other without a gap while the sequencer can start them, and otherwise
the array runs idle rows with valid low.

A short group (the last of a batch whose count is not a multiple of D) runs
its missing contexts as idle rows, so its schedule and its 12D cycles are
unchanged. A QR group and a Cholesky group can follow each other directly.
Because a Cholesky group ends eight rows earlier, its results can climb the
chains among those of the QR group before it, which is why each result
carries its slot.

Banks
-----

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Bank
     - Contents
     - Accesses in 12D cycles
   * - Input bank j (``fakeram_256x64``)
     - column j as a ring of 64 matrix places of four words, word t holding
       rows 2t and 2t + 1
     - 4D array reads and 4D port writes, 67%
   * - Output bank j (``fakeram7_128x64``)
     - floor(32 / D) group slots of D matrices, four words a matrix, one
       unrounded result in bits 39 to 0 of a word, at (slot D + context) 4 +
       level
     - 4D array writes and 4D port reads, 67%

A Cholesky matrix uses two of its four input words, so it needs half the
accesses. The banks are single-port. The array never waits on a bank, so its
accesses have priority in both: in an input bank the array's reads go first
and the port's writes take the free cycles, and in an output bank the
array's writes go first and the port's reads take the free cycles. The port
has at least 8D free cycles for its 4D accesses, so the port side drains a
backlog faster than the matrix rate after a stall (at D = 6, 6.4 cycles a
matrix with the array idle and 7.5 while it runs). The output macro has no
write mask, which is why each word holds one result.


Interleave depth
================

D sets the number of contexts in every tile, so it moves the tile's size more
than anything else, but not the matrix rate. It is accepted from 6 to 10 and
planned at 8. At 11 and 12 the output banks would hold only two group slots,
too few to keep the matrix rate. It must not be below max(L_r, L_d). After
the first synthesis we set D within that range to the value whose tile comes
nearest 26,000 cells. A context costs the tile only about 170 cells, and the
tile synthesized to 40,353 cells at D = 6 (sign-off's count, run r18), so
D = 6, the lowest value accepted, comes nearest. The widths that follow from
D are CTX_W = max(1, ceil(log2 D)) and floor(32 / D) output slots (5 at
D = 6, 4 at 8, 3 at 10). The ID register reports D.


Floorplan
=========

The die holds the control strip along the north edge and the 4x4 tile grid
below it, with all 16 tiles upright. Every size follows from the routed tile
and the input bank, which the top's floorplan script reads from their LEF
views. A new tile outline therefore moves the die without an edit.

The tile is square, and its side is a multiple of 2.16 um. That step is the
least common multiple of the row height (0.27 um), the site width
(0.054 um) and the M4 and M5 track pitch (0.048 um), and the 0.036 um pitch
of M1 to M3 divides it too, so the tile holds a whole number of rows, sites
and tracks. The core stands 1.08 um (four rows, 20 sites) in from each
edge, which gives a tile of side T a core of side T - 2.16 um, and
utilization is counted on the core. We take the smallest step at which the
routed tile, after its ECO, stays at or under the 58% target. The tile's own
outline check fails above 58% and more than five points below it. The
routed tile of run r18 holds 6,193.1 um2 of cells and taps, which gives:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Tile side
     - Core side
     - Core area
     - Utilization
   * - 103.68 um
     - 101.52 um
     - 10,306.3 um2
     - 60.09%
   * - 105.84 um
     - 103.68 um
     - 10,749.5 um2
     - 57.61%
   * - 108.00 um
     - 105.84 um
     - 11,202.1 um2
     - 55.29%

The tile is therefore 105.84 um (49 steps) with a 103.68 um core (run r17,
with 6,190.8 um2, gave the same choice). The routed tile of run r33 holds
6,038.3 um2, 56.2%.

The die must stay under 225,000 um2 (the outline goal of release 1.1; the
locked limit is 234,000 um2). With the 105.84 um tile and 8 um channels it
would be 457.488 x 509.76 um = 233,209 um2 (release 1.0), so the channels
are narrowed instead: the top places the tiles on a pitch of T + C rounded
down to the 0.048 um track pitch, with C = 5.472 um, so that every tile pin
lands on a top-level M4 or M5 track. C = 5.472 um was set for release 1.1
and first placed on run r29. A channel two tracks wider, 5.568 um (pitch
111.408 um), rounds to the same die, with 5.088 um east of the grid and a
48.336 um strip, but it has not been tried. The smaller tile of the other
outline that was weighed for 1.1 (103.68 um with 8 um channels, die
224,926 um2) would need the tile's cells and taps at 5,977.6 um2 or less
(58% of its core), which the area recovery does not reach
(*Scoria-QRD design review*, R18). The grid stands 4.992 um in from the west
and south edges, and 5.376 um from the east edge once the die width is
rounded up, which leaves room for the tie cells on the open edges of the
array. The strip needs 42 + 2 x 1.08 + 4 = 48.16 um for the upright input
bank, its 1.08 um row halo above and below, and a 4 um band under the north
edge for the port registers. The die width is rounded up to 0.432 um
(8 sites, 9 M5 tracks) and its height to 2.16 um (8 rows, 45 M4 tracks).

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Figure
     - Derivation
     - Value
   * - Tile pitch
     - 105.84 + 5.472 = 111.312, exactly 2,319 tracks
     - 111.312 um
   * - Channel
     - 111.312 - 105.84
     - 5.472 um
   * - Die width
     - 2 x 4.992 + 3 x 111.312 + 105.84 = 449.76, rounded up
     - 450.144 um
   * - Die height
     - 4.992 + 4 x 111.312 + 48.16 = 498.4, rounded up
     - 498.96 um
   * - Strip
     - 498.96 - (4.992 + 4 x 111.312)
     - 48.72 um
   * - East margin
     - 450.144 - (4.992 + 3 x 111.312 + 105.84)
     - 5.376 um
   * - Die area
     - 450.144 x 498.96, against the goal of 225,000 um2 at most
     - 224,604 um2

A channel of 5.472 um holds what the 7.968 um channels of release 1.0 held.
Once the 1.08 um halo is kept on both sides, and since the pitch is not a
whole number of rows or sites, a horizontal channel keeps 11 or 12 rows and
the middle band of a vertical channel rows of 60 or 61 sites (3.24 or 3.294
um), each room for one H-tree buffer (BUFx24, 30 sites) beside the tie cells
of the diagonal pins. The channel under the strip has a halo on its south
side only, so it keeps 15 rows over the tiles, from 1.272 um above tile row 0
up to the strip's foot. On run r37 it holds the 451 cells at the north pins
of tile row 0, 331 um of row in all, in its lowest three rows.

The four tiles of row 0 have 432 north signal pins besides ``clk``, 108
each, and these make 424 connections to the strip. In each tile
``row_in_data[39:37]``, the top bits of the imaginary part, share one net,
because the reader's scaled entry never needs more than 18 bits there and
synthesis drives the three pins from one cell. On the routed top of run r37
the project's channel check (``scripts/channel_check.tcl``) finds the 424
connections at most 3.453 um long, and all 2,736 tile-to-tile crossings
straight within 0.05 um and at most 5.568 um long, against the limit of 1.5
channel widths, 8.208 um. The 3.183 um that the placed top of run r29 gave
for the strip's connections is an estimate from the pins before routing.

Every channel is 5.472 um wide, including the one between tile row 0 and the
strip. Tile (i, j), with i the tile row from the north and j the column from
the west, has its lower left corner at (4.992 + 111.312 j,
4.992 + 111.312 (3 - i)) um. The core stands 0.432 um in from the west and
east edges and 0.54 um (two rows) from the north and south edges, and rows
keep a 1.08 um halo around every macro. In the vertical channels between tile
columns, rows are kept only in the band of about 4.8 um at the middle of each
tile row, between the eastbound and westbound rotation pins, where the H-tree
buffers and the tie cells of the diagonal pins stand. Elsewhere in those
channels the rows are cut, because their rails' M2-to-M5 via stacks at the
M5 straps put M4 pads on the rotation pins' tracks and made those nets jog.
Through routing, M4 in those channels is blocked from one row below the
lowest to one row above the highest crossing pin (the rows there are cut as
well), outside the band, but for a slot along each facing pin's track, which
leaves the pin's own track open and no other: the pin and
one M4 pitch on either side for the global route, widened before detailed
routing to 0.072 um on either side, the spacing that the LEF sets between a
wide shape and a wire. On runs r34 and r35 an M4 jog of the H-tree's split net,
double width under its routing rule, lay beside the track of ``east_c[325]``
and bent that crossing by 0.096 um; on r37, with blockages that ended at the
outermost slots, the same net jogged right above the highest crossing of the
channel, which dropped to M2 under it. The blockages are removed once the
crossings are drawn straight.

The strip is cut into four column slices, each above its tile column and
bounded by the middles of the channels beside it (113.568, 111.312, 111.312
and 113.952 um wide). Slice j holds output bank j (``fakeram7_128x64``,
128 words of 64 bits, 16.72 x 21.6 um) at its west end, above the west edge
of tile column j, and input bank j (``fakeram_256x64``, 256 words of 64 bits,
16.72 x 42 um) at its east end, above the column's east edge. Both macros
have all their signal pins on M4 along their west edge. The output bank is
mirrored (MY), and the two pin edges face the 72.4 um of slice logic between
them, with room for the hold buffers that those pins need. Both banks stand
on y = 451.344 um, the 1.08 um halo above the strip's foot rounded up to a
track, which leaves 5.616 um between the input bank and the north edge.

Global placement puts the AXI4-Lite registers at the west end of the strip,
above output bank 0 and in the band of rows, 3.456 um wide, between that
bank's halo and the west edge. On run r37 all 114 ``axi_clk`` registers lie
within 10 um of the edge, 82 of them above the bank. Their 107 pins run up
the west edge over the strip's height (y = 451.44 to 497.712 um), so the
lowest 50 face the bank across that band.

The strip's cells that drive or take a north pin of tile row 0 are moved to
the nearest free site right above that pin, in the channel under the strip,
and fixed there before timing repair, because global placement left them as
far as 154 um away. A net that also reaches another tile, a port or more than
three cells first gets a buffer of its own for each tile, which keeps the
part crossing the channel short.

Tile pins are 0.024 um wide and 0.192 um deep, on tracks, and the north and
south pins keep 0.1 um clear of the tile's M5 straps.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Tile edge
     - Layer
     - Pins
   * - North
     - M5
     - ``clk`` at the middle, ``rst_in`` about 1 um west of it and
       ``scan_en_in`` about 1 um east, one scan pin in each quarter of the
       width, ``row_in_*`` (52) over the west half and ``res_out_*`` (50)
       over the east half
   * - South
     - M5
     - ``rst_out``, ``scan_en_out``, the scan pins, ``row_out_*`` and
       ``res_in_*``, each below its north partner
   * - West
     - M4
     - ``diagonal`` at the middle, ``rot_in_w_*`` (60) over the north half
       and ``rot_out_w_*`` (60) over the south half
   * - East
     - M4
     - ``rot_out_e_*`` and ``rot_in_e_*``, each beside its west partner

Each pin lies at the same coordinate as its partner on the opposite edge.
Every tile-to-tile net is then a straight wire across its 5.472 um channel,
well within the limit of 1.5 channel widths, 1.5 x 5.472 = 8.208 um.

Top-level pins have the same size and lie on the M5 tracks of the north edge
or the M4 tracks of the west edge.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Layer
     - Pins
   * - North
     - M5
     - ``clk`` at the centre (x = 225.084 um), with ``iss_*``, ``rst_n``,
       ``scan_en`` and ``scan_mode`` in the 9 um west of it and the
       matrix-view valid, ready, exponent and address pins in the 9 um east.
       ``axi_clk`` is at x = 2.412 um. Slice j has the ends of scan chains
       2j, 2j + 1 and 8 + j at its west end, then lane j of ``mvo_data`` over
       the output bank and lane j of ``mvi_data`` over the input bank
       (595 pins in all)
   * - West
     - M4
     - AXI4-Lite channels AW, W, B, AR and R from the north, then
       ``axi_rst_n``, spread over the height of the strip (107 pins in all)

The tile routes signals on M2 to M6 and its clock on M4 to M6, and M1 holds
only cell pins and rails. The top routes signals on M2 to M7 and its clock on
M4 to M7, and keeps M8 and M9 for power. Run r23 laid a leaf of the output
port's gated clock, 60 um to its farthest register, on M3 and M4, and its far
clock pins' slew at TT came to 55.3 ps against 60 ps. Holding the whole
clock to M5 to M7 (run r31) moved the H-tree's runs along the channels from
M4 to M6, and at global route its tile clock pins came 40 ps later and 20.7
ps apart (8.9 ps on release 1.0's layout), against the 15 ps limit, so the
clock keeps M4 to M7.

Power
-----

The tile has M1 and M2 rails and M5 and M6 strap pairs at a 5.4 um pitch,
with its supply pins on M6. The top has the same rails and M6 straps, M5
straps at a 5.304 um pitch (below),
M7 straps at a 10.8 um pitch and an M8 and M9 mesh at 21.6 um, with its supply
pins on M9. The M7 straps drop onto the tiles' M6 pins, and the M5 straps
onto the SRAMs' M4 supply stripes. The 10.8 um pitch does not divide the
tile pitch, so a second M7 set at the tile pitch puts a pair down the middle
of each channel between tile columns: the rows that the channel keeps
between the tiles' facing pins reach the M8 mesh through it (without it, on
the 111.312 um pitch, the channel east of tile column 1 had none, and its
rows were cut off; run r34). In the channel above each tile the M5
straps are kept off the columns of the tile's north and south pins, and those
between the columns feed the channel's rails. A strap crosses such a channel
only where its edge stands 0.192 um or more from every pin, which on the
pins' 0.864 um pitch is a window of 0.336 um in each 0.864 um. At a 5.4 um
pitch the straps step through four phases of that window, and on r35 the
VDD straps across the channel between the strip and tile row 0 stood up to
37.8 um apart, where the top dropped 2.70%. The top's M5 pair therefore has
a 5.304 um pitch, with straps 0.12 um wide and 0.24 um apart. Its offset of
0.876 um runs from the core's west edge (x = 0.432 um) to the centre of the
pair's first strap, which is VSS, and the VDD strap lies 0.36 um east of it.
``scripts/m5_channel_straps.py`` chose these figures by the largest gap
between straps of one net. On r37 the straps that cross each channel over
the tiles stand at most 15.9 um apart for either net alone, and at most
10.6 um apart for both nets together. The top then dropped 1.72%
(VDD) and 1.74% (VSS), worst at the output SRAM banks.

The 3% static IR drop limit is shared out as 1.0% in the tile and 2.0% in
the top, because the two drops add. Sign-off analyses the top at the typical
corner (0.7 V) with the power of the testbench's workload run on the final
netlist (455.6 mW on r37), fed from the top's M9 supply pins. Each tile draws
the power of its own sign-off (24.1 mW, tile run r33) through its M6 supply
pins, and each SRAM its Liberty power plus the 4 mW that the top's limits
add. The tile's own drop, fed from its M6 pins, was 0.36% (VDD) and 0.40%
(VSS) on run r18.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 1.01725 ns
     - tiles, sequencer, normalizer, banks, issue and matrix-view ports
   * - ``axi_clk``
     - 2.0345 ns
     - AXI4-Lite registers. Synchronous and edge-aligned with ``clk``, so
       paths between the two are timed.

The top builds an H-tree from the ``clk`` pin at the middle of the north
edge. Its buffers sit in the channels, the levels that cross tiles run on M7,
and one leaf buffer in the channel north of each tile drives the tile's
``clk`` pin at the middle of its north edge. At the slow corner the top tree
may take 280 ps to a tile pin and the tile 260 ps to its flops. The 540 ps
leaves 55 ps against the 595 ps insertion limit, which covers the 5% late
derate on the whole path (27 ps). As built, the tile clock pins get the
edge at 274.1 to 279.6 ps at SS (own clock-tree check, run r23), the tile's
own tree takes 209.9 ps on average (193.3 to 231.9 ps, run r18), and the
latest register of the clock is clocked at 566.6 ps (r23). The strip's registers are balanced to the
tiles' mean latency, and ``axi_clk`` is balanced to ``clk`` where the two
domains meet. Skew over every register of a clock, tiles included, stays
within 100 ps, with each tile's port registers within 30 ps of the tile's
mean and the tiles' clock pins within 15 ps of each other at every corner.

Neighbour connections are register to register, so hold between tiles is as
real a risk as setup. The hold window of a path from one tile to the next is
counted once. Each tile's own timing already sees where its port registers
sit against its mean clock arrival, so the window covers only what lies
outside both tiles:

* 15 ps for the mismatch between the two tiles' clock pins, which the top
  tree keeps within 15 ps at every corner,
* 15 ps for the 5% early and late derates on the part of the top tree that
  the two tiles do not share (about 150 ps at SS and less at FF).

The launching tile keeps each output stable until its mean clock edge plus
the 8 ps hold uncertainty (an output hold budget of 0). Its port register's
clock-to-output, about 34 ps at FF through the scan flop's QN and the
inverter behind it, gives that without padding for any port register clocked
up to about 18 ps before the tile's mean, once the 5% early derate is taken
on its clock and its clock-to-output. The capturing tile takes each input
to change 22 ps before its own mean edge (an input hold budget of -22 ps).
What the launching tile guarantees, 8 ps after its mean edge, less what the
capturing tile assumes, 22 ps before its own, is the 30 ps window. For
example, if tile B's clock pin is 15 ps later than tile A's and the unshared
derate adds another 15 ps, B's mean edge falls 30 ps after A's. A's outputs
then change no earlier than 22 ps before B's mean edge, which is what B's
constraints assume. The capturing tile and flat timing each still apply the
8 ps hold uncertainty. Flat timing over all 16 tiles, at SS and FF in both
modes, is the check on these figures.

Hold repair in the tile aims above the 8 ps uncertainty by a margin that
covers what a path can still lose before sign-off, because the repair sees
estimated wires and sign-off extracted ones. The margin is set for each class
of path from the hold that paths of that class lost from the global route's
estimate to the extracted wires of the routed tile of run r18, before its
ECO, read at FF at every hold endpoint (13,838):

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 14 14 18

   * - Class
     - Endpoints
     - Mean loss
     - 95%
     - Worst
     - Margin
   * - Scan path (SI)
     - 4,514
     - 0.7 ps
     - 2.5 ps
     - 11.7 ps
     - 5 ps
   * - Pipeline stage
     - 2,751
     - 0.4 ps
     - 4.4 ps
     - 10.1 ps
     - 5 ps
   * - Delay line
     - 1,540
     - 1.2 ps
     - 3.8 ps
     - 9.2 ps
     - 5 ps
   * - Input port
     - 227
     - 2.3 ps
     - 8.3 ps
     - 14.0 ps
     - 15 ps
   * - Output port
     - 223
     - 5.1 ps
     - 14.6 ps
     - 19.3 ps
     - 15 ps
   * - Clock gate enable
     - 34
     - 3.0 ps
     - 8.7 ps
     - 10.7 ps
     - 15 ps
   * - Scan enable (SE)
     - 4,549
     - 7.2 ps
     - 16.7 ps
     - 30.9 ps
     - 35 ps

For paths from one flop to the next inside the tile, whether into D or SI,
the margin covers 95% of the loss, and the ECO on the routed tile, which
times the extracted wires, repairs the rest to 5 ps. A path from an input
port or to an output port keeps the 15 ps of release 1.0, because its budget
is one side of the tile-to-tile window, which the release keeps with the
buffers that it needs. The worst input loss lies within it, and the ECO
catches an output that loses more. The few clock gate enables keep 15 ps too.
The scan enable is padded once at the root of its tree, to 35 ps, over its
worst loss. An endpoint's class is that of its worst hold path, the port
classes first, so the first flop of each chain, behind a scan input port, is
a port path. Hold is repaired to the least margin first and then to the
higher one on its own classes, with the other endpoints taken out of the
hold check for that pass only. The clock stage repairs on the placement's
wire estimate and the global route stage on the global route's, each with
these margins. The 13,838 endpoints above were read on the chain order of
run r18, and the loss of the scan paths that the new order still pads is
measured again on the routed tile of run r32.

A scan chain's shift path runs from one flop's QN to the next flop's SI with
no logic between, so it needs hold padding wherever the next flop is clocked
later. The tile stitches its chains by location after global placement and
again once the tree is built, keeping each chain's flops but ordering them
leaf net by leaf net, the leaves in bands 10.8 um tall along the chain's
direction. Consecutive flops then share a clock net except where the chain
moves to the next leaf. On the placement of run r18 this took the clock
stage's hold buffers from 3,278 to 1,572, and the margins by class to 1,165
(run r30). The tile's own clock tree is not changed, and its clock leaves stay
the tree builder's, grouped by distance (at most 50 um across); leaves held
to 20 or 30 um raised the tile's clock spread at SS from 39.6 ps to 44.0 and
47.0 ps at the clock stage.

The top's skew budget counts on the tile's own clock spread at SS staying
within release 1.0's 38.6 ps. After the timing ECO, the routed tile's
earliest registers are therefore clocked later by their leaf buffers' flavor.
The leaf buffer of the earliest register takes the next slower flavor (LVT
for SLVT, then RVT), which has the same outline and pins and needs no
reroute, until the spread as the views read it is within 38.0 ps. A swap
that leaves a worse setup or hold miss, or no gain, is undone and ends the
trim. The tile's own checks fail where the slow view's session logs a
spread over 38.6 ps. On run r38, whose tile repeats r33 up to its ECO,
three leaf buffers of the diagonal's ``s1`` stage went from SLVT to LVT, and
the views' spread at SS fell from 39.1 ps (193.2 to 232.3 ps) to 37.8 ps
(194.5 to 232.3 ps), with hold at FF still +4.4 ps.

Each reset enters a two-stage synchronizer of its own domain, behind a
wrapper, whose output is registered once more, so the domain's reset asserts
and releases on a clock edge. Every other register resets synchronously, so
that every one can be a scan flop. The synchronizer output is the early copy
that clears the ready outputs one edge before the logic behind them resets.
``axi_rst_n`` also gates ``s_axi_bvalid`` and ``s_axi_rvalid`` at the pins, so
both are low at every edge that sees it low, as the AMBA AXI protocol
specification (Reset) asks of a slave. The handshake logic behind them reads
the registers, so the raw reset reaches no register but the synchronizer's
first stage. The core reset is registered again in each tile and passes south
from tile row to tile row. The effect and minimum length of each reset are
given in *Scoria-QRD interface*, Resets.

The modes are ``func`` (``scan_en`` and ``scan_mode`` low) and ``shift``
(``scan_mode`` high, ``scan_en`` high while the chains shift, both clocks at
5 ns). A chain holds registers of one clock only. Each tile has
two chains running south and two running north, and the top joins them in
each column into loops whose ends are on the north edge. Clock gates are ICG
cells behind a wrapper, with their test enable on ``scan_en``, on the tile
datapath (enabled by the row valid pipeline) and on the strip's bank and
configuration registers. The domain's reset is ORed into every gate enable,
so gated registers see their synchronous reset.

In ``shift`` the tester may change ``scan_en`` up to 2 ns after a shift edge,
the budget of every input in that mode, and the next edge must already shift
or capture with the new value. The enable reaches about 5,900 scan flops and
clock gates in the strip and runs south through the four tiles of each
column, from ``scan_en_in`` to ``scan_en_out``. Its tree and the four tile
hops must therefore settle at every scan-enable pin within the remaining
3 ns, less setup and the 31 ps uncertainty. Sign-off times these paths in
``shift``, through the tiles' views, and the flat timing check times them to
every scan flop and clock gate inside the tiles as well. The flow, which
times one mode at the core clock, bounds them by the 5 ns period instead.
