Shimmy-CSI processing
=====================

This page gives the arithmetic of a report bit for bit. The reference model in
model/ follows it, and the RTL must match the model on every report word. All values
are two's complement integers unless called unsigned. ``x >> n`` is an arithmetic
shift right, which rounds toward minus infinity. ``sat16(x)`` limits x to the range
-32768 to 32767. A complex value is written (re, im) and stored as 32 bits with re
in bits 15:0 and im in bits 31:16.

Settings
--------

A report uses the ``CFG`` values held when its ``last`` word is accepted.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Values
     - Meaning
   * - N4
     - 1, 2, 4, 8
     - buffered instances, read from banks 0 to N4-1
   * - (N1, N2)
     - (4, 4) or (8, 2)
     - antenna layout per polarization
   * - L
     - 2, 4
     - beams per polarization, 2L beam-polarizations
   * - rank
     - 1, 2
     - layers
   * - Mv
     - 1, 2, 4
     - delay bases kept
   * - Qe
     - 1, 2
     - Doppler bins kept, min(Q, N4)
   * - K0
     - 1 to 32
     - coefficients kept per layer

Twiddles
--------

One table of 32 entries serves every projection. ``C[k] = round(511 cos(2 pi k / 32))``:

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - C[k]
     - 511
     - 501
     - 472
     - 425
     - 361
     - 284
     - 196
     - 100
     - 0

For k from 9 to 32, ``C[k] = -C[16 - k]`` for k up to 16 and ``C[k] = C[32 - k]``
above. ``S[k] = C[(k - 8) mod 32]``, the sine. A projection of sample x = (xr, xi)
at phase index k multiplies by the conjugate of (C[k], S[k]):

    re = xr C[k] + xi S[k]
    im = xi C[k] - xr S[k]

A slot that is switched off contributes zero.

Beams
-----

There are 256 beams (l, m), with l from 0 to 4 N1 - 1 and m from 0 to 4 N2 - 1
(oversampling 4 in each dimension). A beam belongs to rotation group g = 4 q2 + q1,
where q1 = l mod 4 and q2 = m mod 4, and has orthogonal index i = i1 + N1 i2 within
it, where i1 = l div 4 and i2 = m div 4. Its schedule number is s = 16 g + i.

Antenna port n of a polarization (0 to 15) has n1 = n mod N1 and n2 = n div N1.
Port p of the word layout is polarization p div 16 and n = p mod 16. The phase index
of beam (l, m) at port n is

* (2 l n1 + 2 m n2) mod 32 for (4, 4),
* (l n1 + 4 m n2) mod 32 for (8, 2).

Beam projection
~~~~~~~~~~~~~~~

For instance t, subband f, receive antenna r and polarization P, the projection of
beam (l, m) sums the 16 ports of that polarization, read as port groups 2P and
2P + 1:

    y = sum over n of x(n) conj(w(n)),   yq = (sat16(y.re >> 13), sat16(y.im >> 13))

The sum is exact. The energy term is ``e = (yq.re^2 + yq.im^2) >> 10``, unsigned.

Beam energy and beam pick
~~~~~~~~~~~~~~~~~~~~~~~~~

The energy of a beam is the sum of e over t < N4, all 16 subbands, all four receive
antennas and both polarizations, as an unsigned 32-bit number (it cannot overflow).

In each group, the L beams of highest energy are picked. Ties go to the lower
orthogonal index. The group metric is the exact sum of those L energies. The group
with the largest metric wins, with ties to the lower g. The report carries g and the
picked orthogonal indices of the winning group in ascending order, beam j being the
j-th of them. Beam-polarization bp = P L + j, from 0 to 2L - 1.

Combining
---------

For each t < N4, f, bp and receive antenna r, yq(bp, t, f, r) is formed as above for
beam j of bp and polarization P of bp. Layer h (h < rank) combines the four receive
antennas with the weights W(t, f, h, r) of weight address (16 t + f) rank + h:

    z = sum over r of conj(W) yq,   zq = (sat16(z.re >> 15), sat16(z.im >> 15))

where conj(W) yq = (Wr yr + Wi yi, Wr yi - Wi yr), summed exactly.

Delay and Doppler projection
----------------------------

For each layer h, beam-polarization bp, delay tau (0 to 15) and Doppler bin d
(0 to N4 - 1):

    c = sum over t < N4, f < 16 of zq(h, bp, t, f) conj(w),   phase index (2 f tau + t d (32 / N4)) mod 32
    cq = (sat16(c.re >> 14), sat16(c.im >> 14))

The sum is exact. The coefficient cube keeps every cq.

The pair energy of (tau, d) is the sum over h < rank and bp < 2L of
``(cq.re^2 + cq.im^2) >> 10``, unsigned. The Doppler energy of d is the sum of the
pair energies over all 16 delays.

Basis search
------------

First the Qe Doppler bins of highest Doppler energy are chosen, ties to the lower d.
Then the delay energy of tau is the sum of its pair energies over the chosen bins,
and the Mv delays of highest delay energy are chosen, ties to the lower tau. Both
choices are common to the two layers, and both are used in ascending order: bin q is
the q-th chosen bin and delay k the k-th chosen delay.

Quantization
------------

Each layer is coded alone. Its coefficients are cq(h, bp, tau_k, d_q) for bp < 2L,
k < Mv and q < Qe, with linear index

    idx = bp (Mv Qe) + k Qe + q

so there are n = 2L Mv Qe of them (at most 64). The amplitude measure is
``a = cq.re^2 + cq.im^2``, unsigned 32 bits.

Selection
~~~~~~~~~

The K = min(K0, n) coefficients of largest a are kept, ties to the lower idx. The
kept coefficient of largest a (ties to the lower idx) is the strongest. Its index is
the strongest-coefficient indicator, and its value cmax and measure amax are the
references for the rest.

Amplitude
~~~~~~~~~

The table ``T[i] = round(65536 x 2^(-(2i+1)/4))`` for i from 0 to 21 is

    55109 38968 27554 19484 13777 9742 6889 4871 3444 2435 1722
    1218 861 609 431 304 215 152 108 76 54 38

The strongest coefficient's polarization is Ps = bp_s div L. The reference amplitude
code R (4 bits) is the number of i from 0 to 14 for which ``aref x 65536 < amax x T[i]``,
where aref is the largest a among the kept coefficients of the other polarization, or
0 when there is none. Each other kept coefficient gets a differential amplitude code
(3 bits), the number of i from 0 to 6 for which ``a x 65536 < amax x T[b + i]``, where
b is 0 in polarization Ps and R in the other. All products are exact.

Phase
~~~~~

Each other kept coefficient gets a 16-phase code from ``p = cq conj(cmax)``:

    p.re = cq.re cmax.re + cq.im cmax.im,   p.im = cq.im cmax.re - cq.re cmax.im

If p is zero the code is 0. Otherwise, with ax = abs(p.re) and ay = abs(p.im):

1. If ay <= ax, take u = ay, v = ax and f = 0, else u = ax, v = ay and f = 1.
2. s = 0 if ``u x 65536 < v x 13036``, else 1 if ``u x 65536 < v x 43790``, else 2.
3. kq = s when f = 0, else 4 - s.
4. The code is kq when p.re >= 0 and p.im >= 0, 8 - kq when p.re < 0 and p.im >= 0,
   8 + kq when p.re < 0 and p.im < 0, and (16 - kq) mod 16 when p.re >= 0 and
   p.im < 0.

13036 and 43790 are tan(11.25 degrees) and tan(33.75 degrees) times 65536 (13035.92
and 43789.76), rounded to integers, so the code is the nearest multiple of 22.5
degrees except where u / v is in [0.1989124, 0.1989136) or [0.6681786, 0.6681824),
less than 4 x 10^-6 above a tangent, where s is one less than for the nearest multiple.

Report layout
-------------

The report is a bit stream packed into 64-bit words from bit 0 upward. A field of w
bits takes the next w bits, its bit 0 first, and may continue in the next word. The
header is word 0:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - log2 N4
   * - 2
     - LAYOUT
   * - 3
     - L4
   * - 4
     - RANK2
   * - 6:5
     - log2 Mv
   * - 7
     - 1 when Qe = 2
   * - 13:8
     - K0
   * - 15:14
     - 0
   * - 19:16
     - winning group g
   * - 35:20
     - beam j orthogonal index in bits 4j+23:4j+20, zero for j >= L
   * - 43:36
     - bin q in bits 4q+39:4q+36, zero for q >= Qe
   * - 59:44
     - delay k in bits 4k+47:4k+44, zero for k >= Mv
   * - 63:60
     - report sequence number modulo 16, 0 for the first report after a core reset

Then each layer h < rank starts on a new word with these fields:

.. list-table::
   :header-rows: 1

   * - Width
     - Field
   * - 6
     - strongest-coefficient indicator (its idx)
   * - 4
     - reference amplitude code R
   * - 6
     - K
   * - n
     - bitmap, bit idx set when coefficient idx is kept
   * - 7 each
     - for each kept coefficient but the strongest, in ascending idx: differential
       amplitude code in the low 3 bits, phase code in the high 4 bits

The last word is padded with zeros and carries ``rpt_last``.
