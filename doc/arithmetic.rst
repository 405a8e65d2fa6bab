Arithmetic
==========

This section defines every number that Gyrfalcon-CHP computes, so that the RTL and the reference model in model/
give the same bits. The model implements it exactly and writes the expected data of the testbench cases.

Notation
--------

All arithmetic is on integers of unlimited width unless a saturation is named. ``>>`` is an arithmetic right shift
(rounding toward minus infinity), and ``x // y`` is the floor of the quotient.

============== ===========================================================================================
symbol         meaning
============== ===========================================================================================
rnd14(x)       (x + 2^13) >> 14
rnd15(x)       (x + 2^14) >> 15
sat16(x)       x clamped to -32,768 .. 32,767
sat18(x)       x clamped to -131,072 .. 131,071
Q14(v)         floor(16384 v + 0.5), for a real v
x * y          complex product, computed exactly (re = xr yr - xi yi, im = xr yi + xi yr)
conj(x)        complex conjugate (imaginary part negated)
============== ===========================================================================================

A function named for a real value (rnd14, sat16, Q14) applies to each component of a complex value.

Formats
-------

=========================== ====== ======= ==========================================================
quantity                    bits   signed  format
=========================== ====== ======= ==========================================================
sample (grid, bin, output)  2 x 16 yes     I and Q
path delay tau              11     no      5.6 delay bins, 0 to 31 + 63/64
path angle theta            12     no      6.6 angle bins, 0 to 63 + 63/64
path Doppler nu             9      yes     3.6 Doppler bins, -4 to 3 + 63/64
path amplitude alpha        2 x 18 yes     sample units
target slot t               16     no      8.8 occasions, 0 to 255 + 255/256
=========================== ====== ======= ==========================================================

Grid order
----------

A grid is H[o][s][a] for occasion o (0 to 7), subband s (0 to 31) and antenna a (0 to 63), with 16-bit signed I and
Q. The SRS stream carries it, and the prediction stream carries the rebuilt channel P[s][a], in the beat order and
sample format of :doc:`interface`.

Transform
---------

The transform is three radix-2 decimation-in-frequency transforms, each stage scaled by 1/2. They run in the order
of the table, so the result (including every rounding) depends on this order.

======== ================== ===== ================== ========== ====================
order    axis               N     spans h            sign       result axis
======== ================== ===== ================== ========== ====================
1        subband s          32    16, 8, 4, 2, 1     +1         delay d
2        occasion o         8     4, 2, 1            -1         Doppler v
3        antenna a          64    32, 16, 8, 4, 2, 1 -1         angle g
======== ================== ===== ================== ========== ====================

A stage of span h splits its axis into blocks of 2h samples. In each block, the pair a = x[i], b = x[i+h] at position
i (0 to h-1) gives:

- x[i] = sat16((a + b + 1) >> 1)
- x[i+h] = sat16(rnd15((a - b) * W)), with W = (Q14(cos(pi i / h)), sign Q14(sin(pi i / h)))

The sum a + b and the difference a - b are 17-bit values, and each component of the product fits 32 bits before
the shift. At i = 0 the bottom output reduces to (a - b + 1) >> 1. After the last stage of an axis the samples stand
in bit-reversed order of that axis. The bins below are in natural order, bin (d, g, v) with linear index
n = (d 64 + g) 8 + v, and the mapping to SRAM words is left to the bank.

Without rounding, bin (d, g, v) is

  X(d, g, v) = 1/16384 sum over o, s, a of H[o][s][a] exp(j 2 pi (s d / 32 - a g / 64 - o v / 8))

Kernel
------

The Dirichlet kernel is D_N(x) = (1/N) sum for n = 0 to N-1 of exp(j 2 pi n x / N), which is 1 at x = 0, periodic in
N, and satisfies D_N(-x) = conj(D_N(x)). A single path

  H(a, s, o) = alpha exp(j 2 pi (a theta / 64 - s tau / 32 + o nu / 8))

with tau, theta and nu in bins, gives

  X(d, g, v) = alpha conj(D_32(tau - d)) D_64(theta - g) D_8(nu - v)

The delay axis carries the conjugate because its transform has the opposite sign. For a peak bin (d0, g0, v0) and a
path at tau = d0 + qd/64, theta = g0 + qg/64, nu = v0 + qv/64, the neighbour at offsets (md, mg, mv) holds

  alpha conj(D_32(qd/64 - md)) D_64(qg/64 - mg) D_8(qv/64 - mv)

Peak search
-----------

The power of a bin is I^2 + Q^2, an unsigned 32-bit value. The peak is the bin of largest power, and among equal
powers the one with the smallest linear index n.

Extraction
----------

Extraction runs for k = 1 to K on the bins of one grid. Each iteration picks the peak (d0, g0, v0), reads its
3 x 3 x 3 neighbourhood (indices wrap modulo 32, 64 and 8), estimates the offset on each axis, computes the amplitude,
subtracts the path from the 27 bins and writes one path entry. The next iteration searches the bins as written.

Offset estimate
~~~~~~~~~~~~~~~

Each axis is estimated on its own from three bins through the peak: X(-1), X(0) and X(+1), the neighbours one bin
below and above on that axis (with wrap) and the peak itself. The estimator removes the kernel's linear phase from
the neighbours, projects them on the peak sample and forms a three-point ratio:

1. Y(-1) = rnd14(X(-1) * (Ec + j σ Es)), Y(+1) = rnd14(X(+1) * (Ec - j σ Es))
2. P(m) = Re(Y(m)) Re(X(0)) + Im(Y(m)) Im(X(0)) for m = -1 and +1, and P(0) = Re(X(0))^2 + Im(X(0))^2
3. num = P(-1) - P(+1), den = 2 P(0) - P(-1) - P(+1)
4. If den <= 0, q = 0. Otherwise q = (2^7 G num + 2^14 den) // (2^15 den), clamped to -32 .. 32.

The offset is q/64 bin. Step 4 is the only division, and it is a rounding of 64 G num / (2^14 den) to the nearest
integer, halves rounded up. The constants are in this table, with u = pi / N.

=========== ===== ===== ======= ======= ======= ======================================================
axis        N     σ     Ec      Es      G       G by formula
=========== ===== ===== ======= ======= ======= ======================================================
delay       32    -1    16,305  1,606   16,364  Q14(1 - tan(u/2)^2 / 2)
angle       64    +1    16,364  804     16,379  Q14(1 - tan(u/2)^2 / 2)
Doppler     8     +1    15,137  6,270   16,060  Q14(1 - tan(u/2)^2 / 2)
=========== ===== ===== ======= ======= ======= ======================================================

Ec and Es are Q14(cos(u)) and Q14(sin(u)). For a single noiseless path the phase-corrected neighbours are real
multiples of the peak, and the ratio num / den is r(x) = t sin(u) / (sin(u)^2 + t^2 cos(u) (1 - cos(u))) for an
offset x, where t = tan(u x). The gain G/16384 makes the estimate exact at half a bin, and its largest error over
-0.5 to 0.5 is 0.0011 bin at N = 8 and below 0.0001 bin at N = 32 and 64, before the rounding to 1/64.

A den of zero or less means that the peak is not a maximum of the kernel fit along that axis (an all-zero grid, or
two paths that cancel at the peak). The offset on that axis is then 0, and the other axes are unaffected.

Y has 17-bit components, num fits 34 bits and den 35 bits, both signed. The quotient needs only 7 bits, because
q is 32 whenever 2^7 G num >= 1,032,192 den and -32 whenever 2^7 G num < -1,032,192 den.

Amplitude
~~~~~~~~~

The amplitude divides the peak sample by the kernel at the estimated offsets, using the reciprocal tables R_N below,
in this order:

1. A1 = rnd14(X(0) * conj(R_32(qd)))
2. A2 = rnd14(A1 * R_64(qg))
3. alpha = sat18(rnd14(A2 * R_8(qv)))

A1 and A2 are not saturated (they fit 18 bits), and the last product needs 19 bits before sat18. The magnitude of
R is at most 1.571, so alpha reaches about 3.9 times the peak sample at half-bin offsets on all three axes, and
saturates only for peak samples above about 34,000 in magnitude.

Cancellation
~~~~~~~~~~~~

Each of the 27 bins (d0 + md, g0 + mg, v0 + mv), with md, mg and mv from -1 to +1, is replaced in this order:

1. T1 = rnd14(alpha * conj(K_32(md, qd)))
2. T2 = rnd14(T1 * K_64(mg, qg))
3. T3 = rnd14(T2 * K_8(mv, qv))
4. bin = sat16(bin - T3)

T1 to T3 need 19-bit components. T1 takes three values and T2 nine, so one path's cancellation needs 39 complex
products. The 27 bins are distinct because every axis has at least three bins. For an on-grid path (q = 0 on every
axis) the peak bin becomes 0.

Path entry
~~~~~~~~~~

============ ========================================================
field        value
============ ========================================================
tau          (64 d0 + qd) mod 2,048
theta        (64 g0 + qg) mod 4,096
nu           (64 v0 + qv) mod 512, read as a 9-bit signed number
alpha        alpha from the amplitude step, I and Q
============ ========================================================

Doppler bins 4 to 7 thus read as -4 to -1. Bin 4 reads as -4 + qv/64 for qv >= 0 and as 4 + qv/64 for qv < 0.
Entries are numbered in extraction order, from 1 to K. K is sampled, together with the target slot, when the
extraction of the grid starts. A K written above 16 is stored as 16, and K = 0 gives an empty page.

Tables
------

Every table entry is a Q14 complex pair (two 16-bit signed components) defined by a formula. The kernel tables have
the symmetry K_N(-m, -q) = conj(K_N(m, q)) and the reciprocal tables R_N(-q) = conj(R_N(q)), so the hardware can hold
about half of each.

=============== =========================== =============== ==============================================
table           index                       entries         entry
=============== =========================== =============== ==============================================
twiddle, N      i = 0 to N/2 - 1            16, 4 and 32    Q14(cos(2 pi i / N)), Q14(sin(2 pi i / N))
kernel K_N      m = -1 to 1, q = -32 to 32  3 x 65 per N    Q14(D_N(q/64 - m))
reciprocal R_N  q = -32 to 32               65 per N        Q14(1 / D_N(q/64))
sine            i = 0 to 1,023              1,024           Q14(cos(2 pi i / 1024)), Q14(sin(2 pi i / 1024))
=============== =========================== =============== ==============================================

The twiddle of a stage of span h at position i is entry i N / (2h) of the axis table, with the imaginary part negated
for sign -1. No entry lies within 10^-4 of a rounding tie, so any double-precision evaluation gives the same
contents. ``python3 model/tables.py`` prints every table.

Rebuild
-------

The rebuild evaluates the path page at the target slot t for every antenna a (0 to 63) and subband s (0 to 31). For
each path k, the phase in units of 2^-18 turn is

  phi = (64 a theta - 128 s tau + 2 t nu) mod 2^18

which is a theta / 64 - s tau / 32 + t nu / 8 turns with the fixed-point scales of the entry. The sine table index is
i = ((phi + 2^7) >> 8) mod 1,024, so phi is rounded to the nearest 1/1,024 turn. With (c, s) the sine table entry, the
path term is rnd14(alpha * (c + j s)). The terms are summed over k in entry order without saturation (23 bits are
enough) and the sum is saturated once, sat16. K = 0 gives zeros.

Saturation count
----------------

Each saturation adds one to the count, separately for the I and Q components. The count of a grid is the sum of:

- the butterfly outputs of the transform, over all 14 stages, where the value before sat16 lies outside the
  16-bit range;
- the bins written by the cancellation, 27 per path, where bin - T3 lies outside the 16-bit range;
- the 2,048 rebuilt samples, where the sum lies outside the 16-bit range.

The amplitude's sat18 is not counted. The model reports the three parts of the count separately.

Stream errors
-------------

A grid discarded for a misplaced srs_last (:doc:`interface`) is not transformed. It adds nothing to the saturation
count and produces no path page and no prediction.

Accuracy
--------

For a single noiseless path the offset error is at most half a 1/64 step plus the estimator error above, so at most
0.0090 bin on the Doppler axis and 0.0080 bin on the other two. The model gives the figures below. The prediction
error is the energy of the difference between the rebuilt channel and the true channel of the paths at the target
slot, relative to the true channel's energy.

============================================== ============================================================
case                                           result
============================================== ============================================================
one path, offset of 1/4 bin on any axis        offset exact on every axis
300 single paths, random offsets, K = 1        offset error at most 0.0078, 0.0079 and 0.0086 bin
                                               (delay, angle, Doppler), RMS 0.0046, 0.0044 and 0.0046 bin
same, prediction at t = 8.4                    median -33.8 dB, worst -28.0 dB
one path 1/4 bin above a Doppler bin, K = 1,   -84.8 dB
t = 8
same path, K = 2                               -13.3 dB, the second entry being a false path of 0.22 of the
                                               amplitude
three grids of 8, 6 and 10 paths, K = 16,      -13.1, -10.0 and -9.3 dB
t = 8.4, 9.5 and 8.25
============================================== ============================================================

The random single paths are limited by the 1/64-bin steps of the path entry. At t = 8.4 a Doppler error of 1/128 bin
turns the phase by 3.0 degrees, which alone gives -26 dB.

The cancellation covers 27 bins, so the kernel's side lobes outside them stay in the grid. A path 1/4 bin off a
Doppler bin leaves 0.14 of its amplitude two Doppler bins away, and the next iteration extracts it as a false path.
This and the interference between paths in the three-point estimates set the error of the multi-path grids.
