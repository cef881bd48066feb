.. ============================================================================
.. 27_harness_patches.rst  Abutment patches of the harness, closing runs
.. ============================================================================

=========================================================
Run 27: abutment patches of the harness and closing runs
=========================================================

1. Cause
========

The sign-off command's parasitics check of the harness ``rsse_pair`` failed
at SS, TT and FF on the same 61 of 565 loaded nets in every run since the
harness was built, lastly in run 26. These are the nets between the
copies. Each joins an M5 pin at the north edge of copy 0 (24 nm wide,
0.192 um long) to the M5 pin of copy 1 on the same track that it touches
end to end, and the harness drew no metal of its own on them, so the
harness's extraction had nothing to give them. Tried again at the start
of this run on the build of commit e88459b (``signoff run
signoff/rsse_pair.toml --only parasitics``, command at 1.6d), the check
failed the same way.

2. Change
=========

``flow/pair/route.tcl`` (commit 2cdc18a) now draws a patch on each of the
61 nets after routing and after the check that the router gave them no
wire: an M5 wire at the pins' width from the middle of one pin to the
middle of the other, which with its end extension of 12 nm stays inside
the two pins. The script stops the run if the two pins of a net do not
meet end to end on one vertical layer and one track, or if their width is
not the layer's. Harness wire length rose from 5,524.7 to 5,536.4 um
(61 times 0.192 um). The pending row ``rsse_pair:parasitics`` was removed.

On the build of 2cdc18a, before the closing runs:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 10 s
   PASS  routing      6 of 6 items passed, 92 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  lvs          7 of 7 items passed, 514 s
   PASS  drc          3 of 3 items passed, 929 s

The pin check, clock arrivals, flat timing and abutment hold of ``make
pair-checks`` gave the figures of run 26 to 0.01 ps, and ``make
pair-faults`` failed each cross-level check on its bad input.

3. Closing runs
===============

``make signoff SIGNOFF_FLAGS=--record THREADS=6`` ran in a clean clone of
commit 2cdc18a, with ``build/`` linked to an empty folder, and passed
every step in 4,494 s (75 minutes). No file of the block changed since
release 1.4, and the block's figures are those of run 26. The record was
committed in 37bdd68.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``rsse``
     - ``rsse_pair``
   * - Verdict
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 28 checks passed (frozen, antenna, rebuilt, goals,
       faults and record with nothing to judge)
   * - Parasitics
     - 3 of 3 corners
     - 3 of 3 corners, 0 of 565 loaded nets without parasitics
   * - Setup at SS, func
     - +44.4 ps
     - +128.1 ps (run 26: +127.8)
   * - Hold, worst corner and mode
     - +9.4 ps at FF
     - +37.2 ps at FF
   * - Placed cells
     - 106,237
     -
   * - Power at TT
     - 103.42 mW, logic 28.71 mW
     - 206.87 mW
   * - Static IR drop
     - 0.26%
     - 1.50%
   * - Mutants killed, all and control
     - 93.3%, 90%
     - 93.3%, 80%

The project's own checks of the same run:

.. code-block:: text

   vt_share: PASS SLVT is 13.46% of 106237 standard cells, at most 28%
   check_revision: PASS 16 ties, METAL 0x00
   check_pins: 61 pin pairs, 0 misses
   clock_arrivals: 36 values against constraints/rsse_pair_clocks.tcl, tolerance 1.0 ps, 0 misses
   flat_timing: func fast: 676 rows compared, 6 untimed on both sides, 0 misses, 0 listed in signoff/pending, worst difference -1.04 ps
   flat_timing: shift slow: 64 rows compared, 8 untimed on both sides, 0 misses, 5 listed in signoff/pending, worst difference -14.15 ps
   abutment_hold: func fast: 49 inputs, 0 misses, worst hold slack 140.68 ps
   abutment_hold: func slow: 49 inputs, 0 misses, worst hold slack 343.06 ps
   column_timing: func fast: 83 rows, 0 problems, worst setup 233.00 ps, worst hold 7.69 ps
   column_timing: func slow: 83 rows, 0 problems, worst setup 111.63 ps, worst hold 30.92 ps

The worst abutment hold at FF is on ``u_copy1/ring_in[46]``, launched by
``u_copy0/u_ring.ring_out[46]``.

4. Measurements not made in run 26
==================================

In the same clone and build, after the closing run:

``make column-compare``: seam 1 of the column against flat timing of the
harness, slack difference -0.18 to +3.82 ps at every corner and in both
modes; seam 1 up to 3.28 ps below the harness's abutment hold (shift
mode, SS); the column's clock latencies shorter than the harness's by
12.2 to 14.7 ps at FF and 19.7 to 25.9 ps at SS.

``make spare-power``:

.. code-block:: text

   Kind                    Cells   Internal  Switching    Leakage      Total
   flops on core_clk         126    0.24680    0.02552    0.00032    0.27265
   flops on ring_clk         126    0.03435    0.00931    0.00033    0.04399
   Spare cells              1008    0.28115    0.03484    0.00075    0.31673
   spare_power: 0.3167 mW at TT, of it 0.0007 mW leakage

5. Release runs
===============

``signoff run signoff/rsse.toml --release`` and then ``signoff run
signoff/rsse_pair.toml --release``, on commit 37bdd68 in the clone of the
closing run with its build, each with its own ``--out``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rsse: 31 passed; not applicable: frozen, antenna, levels
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rsse_pair: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults

They took 1,796 s and 968 s.

CI (``.ci/run`` in a clean clone, empty ``HOME``, six threads) passed all
26 steps on commit 879484e in 2,068 s after the release runs, and again on
commit 164fa96, which adds ``make flat-path`` and the new text of the
pending row ``flat_timing_shift``, in 2,271 s.

A count of the port delay cells in the block's final DEF, by a scratch
script (not committed) that follows each input pin's net through the
``hold_port_*`` cells, found 66: 65 on 36 of the ``ring_in`` pins (two or
three each, two on ``ring_in[46]``) and one on ``sync_in``.

6. Shift-mode difference of the views
=====================================

``make flat-path PATH_PIN=PIN PATH_MODE=shift PATH_ROLE=slow`` (new, in
``flow/pair/pair.mk``; ``PATH_SCAN_EN_FREE=1`` takes scan enable out of
case analysis in flat timing, as the views are written) prints the worst
setup path through one pin, flat and on the views. On the build of
2cdc18a, at SS:

.. code-block:: text

   pin                      flat      flat, SE free  views     views-flat
   u_copy0/scan_in[4]       5786.37   5779.44        5773.31   -13.06
   u_copy1/scan_in[4]       4890.11   4890.11        4875.96   -14.15

On ``u_copy0/scan_in[4]`` the 13.06 ps fall into three parts: 6.93 ps
from scan enable (the flat path becomes the falling one, with the scan
flop's setup of -14.29 ps in place of -17.73 ps on the rising one);
4.28 ps in the harness's input buffer ``input108``, whose falling delay
is 45.17 ps on the views against 40.89 ps flat at the same 12.40 fF,
since the views give the copy's pin and its wire as one lumped
capacitance; and 1.85 ps in the model's setup arc of the pin. On
``u_copy1/scan_in[4]``, fed from copy 0's lockup latch through
``scan_out[4]``, scan enable makes no difference; copy 0's output arc
(361.92 ps from its clock pin) and copy 1's setup arc (-75.50 ps) were
not separated from the flat path. A scratch probe with all derates at
1.0 in the pair's session gave the views 31 ps (shift) and 74 ps
(functional, ``ring_in[46]`` of copy 1) pessimistic: the views are
written with the block's derates, and agree with flat timing only where
the pair's session applies its own.

7. Not run
==========

The rule deck ran on
the command's own draw of windows only. The metal-only ECOs in ``eco/``
were not made on 1.4.
