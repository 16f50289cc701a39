Decoder threshold and the message rule
======================================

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
-----

A quarter of the bits are unreliable, so nearly every check of degree 24 holds at
least one member whose v2c magnitude is 1. With an offset of 1 that member zeroes
every other c2v of the check, and almost no message reaches a variable node.

Fix
---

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

The accepted rate of 0.35% is the virus run's input error rate. The margin to 0.4%
is small, and the counts at 0.35% rest on 3 errors in 254,464 bits, so the figure
is an estimate within a factor of about two in error rate. A longer run was not made.
