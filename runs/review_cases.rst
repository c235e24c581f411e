===========================================
Review cases R13 to R16 on the frozen RTL
===========================================

The later review (*Scoria-QRD design review*, Later review) names four cases:
results of two groups in flight mixing their output slots (R13), sigma
saturating for weak matrices (R14), Cholesky pivots of zero or less (R15) and
output exponents wrapping in their 6-bit field (R16). The RTL of the
freeze (``runs/rtl_freeze.rst``) was not changed for them. This record gives
the checks that show each case, what they printed, and the faulty designs or
models on which they were seen to fail. The commands were run on commit
a69223f plus the files they name; their outputs below are copied from the
logs.

R13: results of a Cholesky group overtake those of a QR group
=============================================================

``tests/order/run.sh`` (``make verify-order``, in CI) builds the
self-checking bench in Verilator with ``tests/order/qrd_result_order_check.sv``
bound into the slot tracker. The checker keeps its own table of the groups
(allocation order, mode, 16 results a valid context) and stops the run when
a result arrives for a slot that holds no group or whose group is already
complete, or when a slot is allocated again before its group is complete. It
counts the results that arrive while a group allocated earlier still waits
for some of its own. The ``mixed_modes`` run must pass the bench and show
Cholesky results overtaking a QR group; the ``qr`` run, whose groups share
one latency, must show none, so the same judgement fails there::

    mixed_modes: ORDER groups 11 results 672 overtaking 106 cholesky_over_qr 106 mode_changes_in_flight 7
    qr: ORDER groups 18 results 1312 overtaking 0 cholesky_over_qr 0 mode_changes_in_flight 0
    negative run qr fails as it must: no Cholesky result overtook a QR group (...)
    ORDER PASS

So at D = 6, 106 of the 672 results of ``mixed_modes`` reach the strip while
a QR group allocated before theirs is still incomplete, and each lands in its
own group's slot: the bench compares every output bit-exactly with the model.

``tests/order/naive_strip.py`` writes a copy of ``rtl/`` whose output banks
ignore the slot that the results carry and write into the oldest group that
still waits for results, moving on once it is complete: the strip that the
case describes. ``make verify-order-naive`` requires the check to fail on it::

    ORDER FAIL mixed_modes on .../order_naive/rtl: ORDER: column 2 sent a result for slot 1,
    whose group already has its 32 results

On the same copy, the bench runs with groups of one mode pass, which is why
the case needs a mode change with groups in flight::

    +test=qr +seed=1: BENCH PASS, ORDER groups 18 results 1312 overtaking 0
    +test=cholesky +seed=2: BENCH PASS, ORDER groups 11 results 736 overtaking 0

R14 to R16: the normalizer's and the diagonal's rules
=====================================================

These rules live in the model, and the RTL is held to the model bit-exactly
by the bench's ``special`` run (12 of 12 bench runs passed in run r13's
sign-off on this RTL). The model check (``model/check_model.py``, in CI)
holds the model to floating-point references that know nothing of the plan:
numpy's QR of [H; sigma I] and Cholesky factor. ``tests/gen_cases.py``
asserts that ``special`` reaches each case (largest entry 16 with sigma 2048
and shift 4; a zero row for each second pivot below zero; R exponents of
-32 and 31 with saturation). ``make ci-model`` now also runs the model check on each
of the model's deliberate faults and fails unless every one fails a check.
The three for these cases:

* ``shift``, the block shift taken from the largest entry alone (R14)::

    FAIL weak matrix keeps its sigma: largest entry 16, sigma 2048: shift 11,
    internal sigma 524287, error 8.8e-01

* ``pivot``, a negative pivot taken by its magnitude (R15)::

    FAIL Cholesky pivot <= 0 gives a zero row: G11 = 29990: zero row False, ...

* ``wrap``, exponents kept modulo 64 (R16)::

    FAIL exponents never wrap: e = -32..31 in QR and Cholesky: ..., worst inf of that
