.. ============================================================================
.. 25_prefilter_bias.rst  Rounding bias of the transforms
.. ============================================================================

==========================================
Run 25: rounding bias of the transforms
==========================================

1. Cause
========

On a clean channel at the nominal settings of 1.3 (1024-QAM, ``G = 4``,
``E = 3``, unit coefficients, zero or minimum-phase taps), symbol 0 of
nearly every block was decided wrong, at every state count, while the RTL
stayed bit-exact with the C model. Every transform stage rounds half up.
Where the product is an exact multiple of ``2^14`` (the sum path, and the
difference path at ``m = 0`` and ``m = 128``) the result lands on a half
whenever the sum or difference is odd, so those outputs carry +1/4 LSB on
average. The forward transform left about +0.48 LSB in I and Q on every
bin, the prefilter scaled it by ``2^G``, and the inverse transform turned
the nearly flat bias spectrum into an impulse at sample 0, to which its own
ties added more. The model sweep with the arithmetic of 1.3 on a clean
channel (``rsse_sweep --blocks 200 --qam 3 --input-step 16 --unit
--no-bias-tables``) gave these mean offsets, in grid steps of ``y16``, with
the largest on sample 0 at every gain:

.. code-block:: text

      G  snr_dB  offset   at  offset_0       offset_511
      3   45.83   1.301    0  1.291/1.301    0.271/-0.069
      4   47.68   1.127    0  1.127/1.127    0.296/-0.087

At ``G = 4`` and ``E = 3`` the step is 8 LSB, so sample 0 sat 9.0 LSB off,
beyond the decision threshold of one step.

Section 3.13 of the specification of 1.3 had put the large offset on
sample 511 and found no error floor, because its sweep ran on channel A,
whose prefilter spreads the bias.

2. Fix
======

The stages keep rounding half up. Commit 78eb9a9 gives the prefilter six
more fraction bits and two tables indexed by the stream position, equal in
I and Q and in 1/64 LSB: ``F[n]``, the forward transform's expected error,
taken off before the coefficient multiplies (so the correction follows the
gain, the coefficient bank and the spread of a non-flat prefilter), and
``D[n]``, the spectrum that the inverse transform turns into its own
expected error, taken off at the output rounding (specification,
section 3.4). ``scripts/gen_bias.py`` computes both in exact fractions and
writes ``rtl/rsse_bias_rom.sv`` and ``model/rsse_bias.h``. Synthesis adds
1,740 cells (103 registers) to the block. Commit 506207e writes the ROM as
a plain ``case``, because the one-hot check of a ``unique case`` of 512
entries took the sign-off command's parse of the RTL past its recursion
limit (design, bench, gatesim, power and ir in ERROR on the first whole
run); the netlist is the same byte for byte.

3. Results
==========

The model figures below come from ``rsse_sweep --blocks 200 --qam 3
--input-step 16`` (seed 7, ``G = 4``), with ``--unit`` for the clean channel
and ``--no-bias-tables`` for the arithmetic of 1.3. Offsets are the largest
mean noise-free error of any sample position, in grid steps.

=====================================  ===========  ==========
Figure                                 1.3          1.4
=====================================  ===========  ==========
Offset, channel A                      1.273 (511)  0.053 (485)
Offset, clean channel                  1.127 (0)    0.043 (480)
Offset of sample 0, clean channel      1.127        0.029
Noise-free SNR, channel A              47.4 dB      50.4 dB
Symbol error rate at 40 dB, channel A  8.8e-5       0
Model check, clean channel, 2/4/8      48 errors    0 errors
=====================================  ===========  ==========

``make -C model check`` runs the clean-channel check with and without the
tables. Without them it fails at each state count with 48 errors, all at
symbol 0, in 92,160 data decisions (192 blocks of 16- to 1024-QAM, zero and
minimum-phase taps, ``G = 3`` and 4). The generator of 1.3 decides symbol
0 of the cases ``clean1024`` and ``clean1024m`` wrong in 8 of 8 blocks,
and the new cases decide every symbol as sent.
