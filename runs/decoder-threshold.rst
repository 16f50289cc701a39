Decoder threshold
=================

Message rule
------------

The first reference model used a min-sum offset of 1 and channel LLR magnitudes of
3 (reliable) and 1 (unreliable). Its threshold run showed the decoder leaving the
channel's errors almost untouched.

.. code-block:: text

   python3 -m model threshold --positions 2000   (seed 7, T = 286)
         p        config     bits  channel BER  decoder BER
     0.1000%  freezing off  1017856     1.03e-03     1.03e-03
     0.5000%  freezing off  1017856     4.99e-03     5.03e-03
     1.0000%  freezing off  1017856     1.01e-02     1.01e-02

Cause
~~~~~

A quarter of the bits are unreliable, so nearly every check of degree 24 holds at
least one member whose v2c magnitude is 1. With an offset of 1 that member zeroes
every other c2v of the check, and almost no message reaches a variable node.

Fix
~~~

The offset was removed and the unreliable LLR magnitude raised to 2, which is close
to the ratio of the two bit classes' log-likelihoods under the error model (a
reliable bit is wrong with probability p/3, an unreliable one with 3p). The rule is
written into the specification and the model, and the cases were generated again.

.. code-block:: text

   python3 -m model threshold --positions 400 --rates R   (seed 7, T = 286)
         p        config     bits  channel BER  decoder BER
     0.3000%  freezing off   254464     2.88e-03     0.00e+00
     0.3500%  freezing off   254464     3.33e-03     1.18e-05
     0.4000%  freezing off   254464     4.12e-03     1.02e-04
     0.4500%  freezing off   254464     4.64e-03     1.41e-04

.. list-table::
   :header-rows: 1

   * - rule
     - decoder BER at p = 0.1%
     - highest accepted p (BER below 1e-4)
   * - offset 1, LLR 3 and 1
     - 1.03e-3
     - none measurable
   * - offset 0, LLR 3 and 2
     - 0 at 0.3%
     - 0.35%

The counts at 0.35% rest on 3 errors in 254,464 bits, so the figure is an
estimate within a factor of about two in error rate.

Punctured code
--------------

Puncturing bits 48 to 63 of column 7 (S[1][7] = 21, S[2][7] = 43, T = 295 with
the known-zero fill) lowers the threshold, so the curve was run again with the
model at commit 4d0dcea, the same way as above: seed 7, the model's default frame
length (now 295), one thread (``OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1``). The
model now counts errors in the payload bits only, 130,560 a frame, and no longer
in the known-zero fill. A longer run of 4,000 positions a point was made for
both codes. For the frozen code it ran the model of commit f2e4632 (T = 286).

.. code-block:: text

   python3 -m model threshold --positions 400 --rates 0.001 0.0015 0.002 0.0025 0.003 0.0035 0.004
   frame length 295, at least 400 positions per point, seed 7
         p        config     bits  channel BER  decoder BER
     0.1000%  freezing off   261120     1.02e-03     7.66e-06
     0.1500%  freezing off   261120     1.50e-03     1.91e-05
     0.2000%  freezing off   261120     2.20e-03     5.74e-05
     0.2500%  freezing off   261120     2.56e-03     1.07e-04
     0.3000%  freezing off   261120     2.96e-03     2.22e-04
     0.3500%  freezing off   261120     3.55e-03     4.29e-04
     0.4000%  freezing off   261120     3.97e-03     6.36e-04
   highest p with decoder BER below 0.0001 (freezing off): 0.002

   python3 -m model threshold --positions 4000 --rates 0.0015 0.002 0.0025
   python3 -m model threshold --positions 4000 --rates 0.003 0.0035
     0.1500%  freezing off  1827840     1.47e-03     1.04e-05
     0.2000%  freezing off  1827840     2.01e-03     4.98e-05
     0.2500%  freezing off  1827840     2.50e-03     1.01e-04
     0.3000%  freezing off  1827840     3.05e-03     2.29e-04
     0.3500%  freezing off  1827840     3.54e-03     4.34e-04

   frozen code, model of f2e4632:
   python3 -m model threshold --positions 4000 --rates 0.003 0.0035 0.004
   frame length 286, at least 4000 positions per point, seed 7
     0.3000%  freezing off  1908480     3.00e-03     4.19e-06
     0.3500%  freezing off  1908480     3.45e-03     2.67e-05
     0.4000%  freezing off  1908480     3.91e-03     6.71e-05
   python3 -m model threshold --positions 4000 --rates 0.0045
     0.4500%  freezing off  1908480     4.57e-03     1.27e-04

The accepted rate is defined with freezing off. With freezing at the reset
levels the longer run also gives 0.20%, while the run of 400 positions gives
0.25% (9.96e-5 at 0.25%, on the limit).

.. list-table::
   :header-rows: 1

   * - code
     - decoder BER at p = 0.35%, 4,000 positions
     - highest accepted p, 400 positions
     - highest accepted p, 4,000 positions
   * - frozen, 64-word positions, T = 286
     - 2.67e-5
     - 0.35%
     - 0.40%
   * - punctured, 62-word positions, T = 295
     - 4.34e-4
     - 0.20%
     - 0.20%

The accepted rate of 0.20% is the virus run's input error rate and replaces
0.35%. At 0.25% the decoder error rate is 1.01e-4, on the limit, so the margin is
one step of the grid. Puncturing costs about a factor of 16 in decoder error rate
at 0.35%. The runs do not separate the causes, and two are likely. The 16
punctured bits of a position start with LLR 0, and a check whose punctured
member still sends magnitude 0 passes magnitude 0 to all its other members, so
with 3-bit messages and 8 sweeps the punctured checks help late. The model's
low-weight search also finds codewords of 3 sent bits (three bits of one column
in consecutive positions and three punctured bits), which the code without
puncturing does not have. The punctured code still
leaves 7.7e-6 at 0.1%, more than the frozen code's 4.2e-6 at 0.3%.

Not run: points between 0.20% and 0.25%, and runs with other seeds.
