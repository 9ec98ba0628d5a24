Depth of a grazing contact
==========================

The specification (section Precision) bounds a grazing contact by the square
of the largest ``|D|`` or ``|r|``, the measure of the alignment's step. This
record gives the one run made for that sentence, on commit 9678dee, with the
script below run from ``model/`` (``python3 grazing_depth.py`` with the text
below as ``grazing_depth.py``; it is not part of the build).

The test record, words 0 to 25 (word 0 = bits 31:0), has every radius above
1/64 of the largest distance of a control point from the ray origin::

  b98da1fb 39273d07 b92f8e72 38852c6d b92a54a2 395a4112 b9dce276 3863a945
  3a3811c8 b9ae2e24 3a7dce67 388ef969 3a2d32b3 b9a7dbb5 3a95bd2e 38890377
  00000000 00000000 80000000 3f627c50 3e16b556 bee27508 00000000 bf72e7bd
  bea1a794 00000001

Script::

  import struct
  from math import comb
  import ciu_model as m
  w = "...the 26 words above...".split()
  rec = 0
  for x in reversed(w):
      rec = (rec << 32) | int(x, 16)
  b, d = m.build(rec)
  print(b, d["shift"], m.run_test(rec))
  F = [struct.unpack(">f", bytes.fromhex(x))[0] for x in w[:25]]
  P = [F[4*i:4*i+3] for i in range(4)]; R = [F[4*i+3] for i in range(4)]
  O = F[16:19]; g0 = F[19:22]; g1 = F[22:25]
  D = [[P[i][c] - O[c] for c in range(3)] for i in range(4)]
  M = max([abs(x) for r in D for x in r] + [abs(x) for x in R])
  bez = lambda c, t: sum(c[i]*comb(3, i)*t**i*(1-t)**(3-i) for i in range(4))
  u = [sum(g0[c]*D[i][c] for c in range(3)) for i in range(4)]
  v = [sum(g1[c]*D[i][c] for c in range(3)) for i in range(4)]
  f = lambda t: bez(u, t)**2 + bez(v, t)**2 - bez(R, t)**2
  N = 40000
  vals = [f(k/N) for k in range(N + 1)]
  neg = [k/N for k in range(N + 1) if vals[k] < 0]
  print(neg[0], neg[-1], -min(vals)/M**2*2**18)

Output: the model's coefficients are b = 35280, -10260, -8668, 7298, 14728,
-500, 20 at shift 0, and the unit's answer is one root record of kind none.
In float64 on 40,000 steps, f is below zero from t = 0.9873 to t = 0.9992,
and its least value is 1.14 × 2^-18 of the square of the largest ``|D|`` or
``|r|`` (0.14 × 2^-15). The sentence's bound of about 2^-15 therefore excuses
this contact. The statistics script was not run at the millions of records
that such contacts need (about one in 100,000), so no tighter figure is
stated.

The landing checks on a clean clone of 9678dee, with an empty HOME and alone,
gave 33 passed and 0 failed in 1,121 s (18.7 minutes).
