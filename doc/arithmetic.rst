Arithmetic
==========

This chapter defines every value that reaches the output stream, bit for bit.
The reference model (``model/nith_model.py``) follows it operation by
operation, and the RTL must give the same bits.

Notation
--------

All values are integers. A value in format Qm.f has the real value
``x * 2^-f``.

``rnd(x, k)``
   Divide by 2^k and round to nearest, ties away from zero. For k <= 0 it is
   ``x * 2^-k`` (a left shift, exact). For x >= 0 it is
   ``(x + 2^(k-1)) >> k``, and for x < 0 it is ``-rnd(-x, k)``.

``sat(x, w)``
   Clamp x to the signed range of w bits, -2^(w-1) to 2^(w-1) - 1.

``satu(x, w)``
   Clamp x to 0 to 2^w - 1.

``lead(x)``
   For x > 0, the position of the most significant one bit, so that
   2^lead(x) <= x < 2^(lead(x)+1).

Complex products are formed exactly, (a + jb)(c + jd) = (ac - bd) + j(ad + bc),
and rounded once. An accumulation is exact, and the accumulated sum is rounded
and saturated once at the end. Rounding and saturation apply to the real and
imaginary parts separately.

Reciprocal
----------

The factor engine divides only through one operation. For an integer y > 0,

.. code-block:: text

   p = lead(y)
   m = min(65535, floor((2^(p+17) + y) / (2y)))      # round(2^(p+16) / y)

so that 1/y is about m * 2^-(p+16), with m between 32768 and 65535. An input
of 0 or less is replaced by 1 before the reciprocal is taken.

The scaling of a 24-bit value x by the reciprocal (m, p) of a Q4.20 value is

.. code-block:: text

   scale(x, m, p) = sat(rnd(x * m, p - 4), 24)

which gives x / value in Q4.20 when x is in Q4.20.

Modulation constants
--------------------

For the modulation index (0 to 3, with unknown codes taken as 0):

.. list-table::
   :header-rows: 1

   * - Index
     - Modulation
     - Level limit L
     - a, Q0.16, round(2^16 / sqrt(M))
     - 1/a, Q4.12, round(2^12 * sqrt(M))
   * - 0
     - QPSK (M = 2)
     - 1
     - 46341
     - 5793
   * - 1
     - 16-QAM (M = 10)
     - 3
     - 20724
     - 12953
   * - 2
     - 64-QAM (M = 42)
     - 7
     - 10112
     - 26545
   * - 3
     - 256-QAM (M = 170)
     - 15
     - 5026
     - 53405

Symbols are sliced as odd integers, so a constellation point of a layer with
scale a is a times an odd integer in each part.

Factor engine
-------------

The factor engine works on a 36-entry work file F that holds the lower
triangle of a Hermitian matrix, F[i][j] for i >= j. Each entry is a complex
Q4.20 value with 24-bit parts, and the diagonal is real. Q(i,j) stands for
F[i][j] when i >= j and for the conjugate of F[j][i] when i < j. Only indices
below the layer count n take part. The steps below run in this order.

Load
~~~~

The noise variance arrives as a mantissa and an exponent, sigma^2 =
``noise_var`` * 2^-(16 + ``noise_exp``). The engine works with the scaled noise
s = ``noise_var`` * 2^-20, so that it keeps all 16 bits of the mantissa
whatever the signal-to-noise ratio. The source should normalize the mantissa
(bit 15 set) wherever the exponent allows.

.. code-block:: text

   E = noise_exp
   s = noise_var                                       # Q4.20, value sigma^2 2^(E-4)
   for i >= j:  F[i][j] = conj(G(j,i)) << 5            # Q1.15 to Q4.20
   for every j: F[j][j] = (Re G(j,j) << 5) + rnd(noise_var, E - 4), imaginary part 0

LDL^H factorization, in place
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The regularized Gram A = G + sigma^2 I is factored as L D L^H, with L unit
lower triangular, L(i,k) stored in F[i][k] and D(k) in F[k][k].

.. code-block:: text

   for k = 0 .. n-1:
       d = F[k][k]
       (m, p) = reciprocal(max(d, 1))
       e[k] = scale(s, m, p)                           # s / d(k)
       for i = k+1 .. n-1:  t[i] = F[i][k]
       for i = k+1 .. n-1:  F[i][k] = scale(t[i], m, p)
       for j = k+1 .. n-1:
           for i = j .. n-1:
               F[i][j] = sat(rnd(F[i][j] * 2^20 - F[i][k] * conj(t[j]), 20), 24)
           F[j][j] imaginary part = 0

Inverse of L, in place
~~~~~~~~~~~~~~~~~~~~~~

W = L^-1 is unit lower triangular and replaces L column by column.

.. code-block:: text

   for j = 0 .. n-2:
       for i = j+1 .. n-1:
           acc = F[i][j] * 2^20 + sum over k = j+1 .. i-1 of F[i][k] * F[k][j]
           F[i][j] = sat(rnd(-acc, 20), 24)

In the sum, F[i][k] still holds L, because column k > j has not been
processed, and F[k][j] already holds W, because row k < i of column j was
written first.

Scaled inverse, in place
~~~~~~~~~~~~~~~~~~~~~~~~

The engine forms Q = 2^(E-4) sigma^2 A^-1 = W^H diag(e) W, the scaled
inverse. With a normalized mantissa, the entries of Q stay below
1 / (16 lambda) in magnitude, where lambda is the smallest eigenvalue of A,
so Q4.20 holds them unless ``noise_exp`` exceeds 7 and the smallest
eigenvalue of A falls below about 2^-8 of the Gram's full scale. Such a
Gram (layers correlated at about 0.98) saturates Q and the equalized
symbols of its PRB are lost.

.. code-block:: text

   for j = 0 .. n-1:
       u[j] = e[j]                                     # real
       for k = j+1 .. n-1:  u[k] = sat(rnd(F[k][j] * e[k], 20), 24)
       for i = j .. n-1:
           acc = u[i] * 2^20 + sum over k = i+1 .. n-1 of conj(F[k][i]) * u[k]
           F[i][j] = sat(rnd(acc, 20), 24)
       F[j][j] imaginary part = 0

For i = j the sum uses F[k][j], the column held in u, before it is
overwritten. For i > j it uses column i, which is still W.

Stages
~~~~~~

Stage s (0 to n-1) picks the layer that leaves, writes its coefficients, and
removes the layer from Q. R is the set of layers still present, initially 0 to
n-1, and k(s) is the layer that leaves at stage s.

.. code-block:: text

   k = the j in R with the smallest F[j][j], the lowest j on a tie
   q = F[k][k]
   (mq, pq) = reciprocal(max(q, 1))                    # 1 / q

   # SINR = 2^(E-4) / q - 1, unsigned Q10.6
   sinr[k] = satu(rnd(mq, pq - 6 - E) - 64, 16)

   # filter row, normalized by 2^t
   f[j] = Q(k, j) for j in R, else 0
   M = largest |Re f[j]| or |Im f[j]| over j in R
   t = 0 if M = 0, else the largest t in -4 .. 31 with M * 2^t < 2^20
   w[j] = sat(rnd(f[j], 5 - t), 16)                    # Q1.15

   # bias word: 2^-t / (s (1 - sigma^2 P(k,k)) a(k)), as mantissa and right shift
   y = s * (2^20 - rnd(q, E - 4))
   (mb, pb) = reciprocal(max(y, 1))
   b = mb * ainv(k)                                    # ainv in Q4.12
   h = lead(b)
   bm = rnd(b, h - 15)
   if bm = 65536:  bm = 32768, h = h + 1
   bsh = min(63, max(0, pb + t + 5 - h))

   # cancellation column for the next round, from the received Gram
   c[j] = sat(rnd(G(j,k) * a(k), 16), 16) for j in R other than k, else 0

   # downdate
   if s < n-1:
       R = R without k
       for i in R:  v[i] = scale(Q(i,k), mq, pq)       # both parts
       for j in R, ascending:
           for i in R with i >= j:
               F[i][j] = sat(rnd(F[i][j] * 2^20 - v[i] * conj(Q(j,k)), 20), 24)
           F[j][j] imaginary part = 0

In the downdate, Q(i,k) and Q(j,k) are the values from before the downdate
began, held by the engine for the whole step. G(j,k) is read from the Gram
RAM, which keeps the received Gram. The right shift bsh saturates at 0 and
63.

Coefficient rows
~~~~~~~~~~~~~~~~

The filter RAM row of stage s holds w[j] for j = 0 to 7. The cancellation RAM
row of stage s holds the cancellation column of the layer that left at stage
s-1, c[j] from stage s-1. Its position k(s-1), which is never used for
cancellation, holds the bias word of stage s. Row 0 holds zeros and the bias
word of stage 0 at position 0. Rows of stages n to 7 are not written, and
detection never reads them. A bias word is ``bm`` in bits 15:0 and ``bsh``
in bits 21:16, with bits 31:22 at 0. A row is four 64-bit words, and word w
holds position 2w in bits 31:0 and position 2w+1 in bits 63:32.

Detection
---------

Every RE of a PRB passes through the n stages in order. A lane holds the
working vector x[j] of its two layers, 24-bit parts in Q3.21, loaded from the
input vector as ``x[j] = y[j] << 6``.

At stage s, for each present layer j:

.. code-block:: text

   # cancel the symbol decided at stage s-1 (not at stage 0)
   x[j] = sat(x[j] - ((c[j] * sym) << 6), 24)          # exact, c from the row
                                                       # of stage s
   # filter
   r[j] = sat(rnd(w[j] * x[j], 16), 24)                # Q1.15 x Q3.21 to Q4.20
   r[j] = 0 for an absent layer (j >= n)

   # lane l sums its layers, the decision unit sums the lanes
   p[l] = sat(r[l] + r[l+4], 24)
   z = sat(p[0] + p[1] + p[2] + p[3], 24)             # Q4.20

   # bias, with the bias word of stage s
   v = sat(rnd(z * bm, bsh), 24)                       # Q6.18, both parts

   # slice each part to an odd integer within the level limit L of layer k(s)
   sym = sign(v) * min(L, 2 * floor(|v| / 2^19) + 1)   # sign(0) is +

   # equalized output symbol, unit energy
   out = sat(rnd(v * a(k(s)), 20), 16)                 # Q2.14

The cancellation at stage s uses the position k(s-1) of the row too. That
position holds the bias word, so the departed layer's working value becomes
meaningless, which is harmless because its filter coefficient is 0 from stage
s on. The output symbol of stage s is layer k(s)'s symbol of that RE.
