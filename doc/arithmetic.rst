Arithmetic
==========

This note fixes every number format and rounding step of the datapath. The
reference model in ``model/`` implements exactly these steps, and the RTL must
give the same bits for every sample, grid word, butterfly and bin.

Rounding and saturation
-----------------------

Two operators are used throughout.

* ``rhaz(x, n)`` divides the integer ``x`` by ``2**n`` and rounds half away
  from zero. For ``n = 0`` it returns ``x``. In hardware it is
  ``(x + 2**(n-1)) >>> n`` for ``x >= 0`` and ``(x + 2**(n-1) - 1) >>> n``
  for ``x < 0``, where ``>>>`` is an arithmetic shift (floor).
* ``sat16(x)`` clamps ``x`` to the range -32768 to 32767.

A real number ``r`` is rounded to an integer with ``round(r)``, half away
from zero. This is only used to generate tables.

Calibration polynomial
----------------------

Each sweep direction ``d`` (0 for rising wavenumber, 1 for falling) has six
forward differences ``C[d][0]`` to ``C[d][5]``. Each is a 61-bit unsigned
value read as a fixed-point grid position with 11 integer and 50 fraction
bits. All arithmetic on them is modulo ``2**61``, which is also modulo 2,048
grid points, so grid indices wrap by construction.

At ``smp_start`` the working differences ``D[0..5]`` are loaded from the active
set of the sweep's direction. The position of sample ``i`` (0 to 1023) is the
value of ``D[0]`` when that sample is taken. After each sample every
difference is updated at once from the old values::

    D[k] = (D[k] + D[k+1]) mod 2**61     for k = 0..4
    D[5] unchanged

The sample's grid index is ``idx = D[0][60:50]`` and its fraction
``frac = D[0][49:44]``. The remaining 44 bits are dropped, which is a floor.

Width of the differences. A quantization error ``e`` in ``D[5]`` reaches
``D[0]`` at sample ``i`` multiplied by ``C(i, 5)``, which is 9.25e12 at the
last sample. With 50 fraction bits the error of half an LSB is
``9.25e12 * 2**-51 = 0.0041`` grid points, under half of one fraction step
(1/128 = 0.0078). With 32 fraction bits it would be 1,080 points.

Gridding
--------

The kernel is a Kaiser-Bessel window of width ``W = 4`` for an oversampling
ratio of 2, with ``beta = pi * sqrt(W**2 / 4 * (2 - 0.5)**2 - 0.8) = 8.99615``::

    KB(x) = I0(beta * sqrt(1 - (x / 2)**2)) / I0(beta)    for |x| <= 2
    KB(x) = 0                                             otherwise

The weight table holds 64 rows of four unsigned 14-bit weights::

    K[f][j] = round(16383 * KB(f / 64 + 1 - j))    f = 0..63, j = 0..3

Sample ``s`` (12-bit signed) at ``idx`` and ``frac`` adds four products to the
grid::

    G[(idx - 1 + j) mod 2048] += s * K[frac][j]    j = 0..3

Each product is a 26-bit signed value. Grid words are 32-bit two's
complement and wrap on overflow. Grid point ``p`` lies in bank ``p mod 4`` at
address ``p div 4``, so the four taps of one sample always go to four
different banks. Every grid word starts at zero for each sweep.

Dispersion
----------

The dispersion set holds four forward differences ``P[0..3]`` of 44 bits,
read as a phase in turns with 44 fraction bits, modulo one turn, and a right
shift ``shift`` of 5 bits. For grid point ``p`` = 0..2047 the phase is
``P[0]`` after ``p`` updates of::

    P[k] = (P[k] + P[k+1]) mod 2**44    for k = 0..2
    P[3] unchanged

Width of the differences. An error in ``P[3]`` reaches the phase multiplied by
``C(2047, 3) = 1.43e9``. Half an LSB of 44 bits gives ``4.1e-5`` turns, well
under one step of the 1,024-point sine table (``9.8e-4`` turns).

Each grid word ``a`` becomes a complex value::

    v  = sat16(rhaz(a, shift))
    k  = phase[43:34]                       (floor, 0..1023)
    (c, s) = CIRCLE_1024(k)
    re = rhaz(v * c, 13)
    im = rhaz(v * s, 13)

so the value is multiplied by ``exp(+i 2 pi phase)``. No saturation is
needed after the product, because ``|c|`` and ``|s|`` are at most 8191. A complex word holds
the real part in bits 15:0 and the imaginary part in bits 31:16.

The pass also moves every point to the FFT's bank order. Grid point
``p = 2n + s`` (``s`` = 0 or 1, ``n`` = 0..1023) goes to bank
``(digitsum4(n) + 2s) mod 4`` at address ``2 * (n div 4) + s``, where
``digitsum4`` adds the five base-4 digits of ``n``.

Sine tables
-----------

Both the twiddle ROM (``N = 2048``) and each dispersion lane's table
(``N = 1024``) store one octant, ``N/8 + 1`` entries of a cosine and a sine::

    Tc[r] = min(8191, round(8192 * cos(2 pi r / N)))    r = 0..N/8
    Ts[r] = round(8192 * sin(2 pi r / N))

``CIRCLE_N(k)`` for ``k`` = 0..N-1 gives ``(cos, sin)`` of ``2 pi k / N`` in
Q1.13, 14-bit signed, built from the octant by symmetry only. With
``q = k div (N/4)`` and ``r = k mod (N/4)``::

    (c0, s0) = (Tc[r], Ts[r])                  if r <= N/8
    (c0, s0) = (Ts[N/4 - r], Tc[N/4 - r])      otherwise

    q = 0: (c0, s0)    q = 1: (-s0, c0)    q = 2: (-c0, -s0)    q = 3: (s0, -c0)

FFT
---

The grid holds two interleaved sequences, ``e[n] = x[2n]`` and
``o[n] = x[2n + 1]``, each transformed by a 1,024-point radix-4
decimation-in-frequency FFT in place, in five stages ``t`` = 0..4. With
``Q = 256 / 4**t``, stage ``t`` runs a butterfly for every group base ``g``
(a multiple of ``4Q``) and ``j`` = 0..Q-1 on the four values
``a[m] = x[g + j + mQ]``, ``m`` = 0..3::

    b0 = a0 + a1 + a2 + a3
    b2 = a0 - a1 + a2 - a3
    b1.re = a0.re + a1.im - a2.re - a3.im     b1.im = a0.im - a1.re - a2.im + a3.re
    b3.re = a0.re - a1.im - a2.re + a3.im     b3.im = a0.im + a1.re - a2.im - a3.re

    u[m] = sat16(rhaz(b[m], 2))                       each part
    y[0] = u[0]
    y[m] = cmul(u[m], m * j * 2 * 4**t mod 2048)      m = 1..3

    cmul(u, k): (c, s) = CIRCLE_2048(k)
                re = sat16(rhaz(u.re * c + u.im * s, 13))
                im = sat16(rhaz(u.im * c - u.re * s, 13))

So ``b1`` is ``a0 - i a1 - a2 + i a3`` and ``b3`` is ``a0 + i a1 - a2 - i a3``
with ``i`` the imaginary unit. ``y[m]`` is written back to ``x[g + j + mQ]``. The twiddle is
``W**k = exp(-i 2 pi k / 2048)``. After stage 4, position ``n`` holds bin
``digitrev4(n)``, where ``digitrev4`` reverses the five base-4 digits.

Under the bank map the four operands of every butterfly lie in four
different banks, because they differ in one base-4 digit of ``n``.

Output stage
------------

For ``k`` = 0..1023, with ``E[k]`` and ``O[k]`` the two transforms::

    (c, s) = CIRCLE_2048(k)
    P.re = O.re * c + O.im * s
    P.im = O.im * c - O.re * s
    X.re = sat16(rhaz(E.re * 8192 + P.re, 14))
    X.im = sat16(rhaz(E.im * 8192 + P.im, 14))
    m    = X.re**2 + X.im**2                          (unsigned, at most 2**31)

This is the last radix-2 step of the 2,048-point transform, scaled by 2, so
the whole chain divides by 2,048. The log is taken in Q6.10::

    if m == 0:  out = 0
    else:
        e  = floor(log2(m))                           0..31
        t  = ((m << 10) >> e) & 1023                  10 bits below the leading one
        i  = t >> 4
        r  = t & 15
        lf = L[i] + (((L[i+1] - L[i]) * r) >> 4)
        out = e * 1024 + lf + DEAPO(k)

    L[i] = round(1024 * log2(1 + i / 64))             i = 0..64

A bin of zero power gives 0 whatever the deapodization value, so a dark bin
never reads as a bin of power 1.

Deapodization
-------------

Gridding multiplies the image by the kernel's transform, which falls towards
the edge of the depth range. With ``u`` in cycles per grid point::

    KBF(u) = sinh(sqrt(beta**2 - (pi W u)**2)) / sqrt(beta**2 - (pi W u)**2)

The table holds 64 unsigned Q6.10 values at bins ``16i``::

    T[i] = round(1024 * 2 * log2(KBF(0) / KBF(16 i / 2048)))    i = 0..63
    T[64] = 2 * T[63] - T[62]

    DEAPO(k) = T[i] + (((T[i+1] - T[i]) * r) >> 4)     i = k >> 4, r = k & 15

The last segment extrapolates the slope of the one before it. ``T[63]`` is
6,333 (6.18) and ``DEAPO(1023)`` is 6,547, so with ``e`` at most 31 the
output stays below 38,400 and needs no clamp.
