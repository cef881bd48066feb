.. ============================================================================
.. 26_closing_1_4.rst  Closing runs of release 1.4
.. ============================================================================

===================================
Run 26: closing runs of release 1.4
===================================

1. Runs
=======

``make signoff SIGNOFF_FLAGS=--record THREADS=6`` ran twice in a clean
clone with ``build/`` linked to an empty folder. Six threads are the
default of CI, and the integration build at six threads gave the same
final DEF and views twice.

The first run, on commit fc23fcd, stopped after 2,067 s when the block's
whole run ended in FAIL on one item:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 80 s
           fail bench/runs: 13 runs (at most 12)
   SIGNOFF FAIL rsse (not signed off): 29 passed; failed: design

The new ``clean`` run had made the testbench's thirteenth. Commit 467e31c
moves the clean cases into the ``cases`` run. Every other check of that
run passed, with the same figures as below.

The second run, on a new clean clone of commit 467e31c, passed every step
in 3,741 s (62 minutes): the layout to GDS, the views and base-layer
digest, the block's whole run, the own checks, the harness of two copies
with its whole run and cross-level checks, and the column of four. Its
final DEF and views equal those of the integration build byte for byte,
so the committed views (commit 9de8366) passed the rebuilt check. The
record was committed in d7b3e97, and ``signoff run signoff/rsse.toml
--release`` ran there on the same build (section 3).

2. Results
==========

The verdicts and main figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``rsse``
     - ``rsse_pair``
   * - Verdict
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF OPEN, 27 checks passed, parasitics open (``tool:`` row,
       tried again with the command at 1.6d)
   * - Setup at SS, func
     - +44.4 ps (1.3: +41.7)
     - +127.8 ps (1.3: +129.6)
   * - Hold, worst corner and mode
     - +9.4 ps at FF (1.3: +9.6)
     - +37.2 ps (1.3: +35.9)
   * - Placed cells
     - 106,237 (97,115 synthesized, 1,008 spares)
     -
   * - Power at TT
     - 103.42 mW, 74.71 mW of it the memories (estimate), logic
       28.71 mW (1.3: 28.22)
     - 206.87 mW
   * - Static IR drop
     - 0.26%
     - 1.50%
   * - Mutants killed, all and control
     - 93.3%, 90%
     - 93.3%, 80%
   * - Coverage, lines and branches
     - 99.90%, 99.92%
     - 98.98%, 98.96%

The project's own checks of the same run:

.. code-block:: text

   clock_report: PASS ... at the slow, typical and fast corner
   vt_share: PASS SLVT is 13.46% of 106237 standard cells, at most 28%
   spare_distance: PASS every spare stands as created, ...
   scan_capture: PASS every placed register captures its RTL next state ...
   check_pins: 61 pin pairs, 0 misses
   clock_arrivals: 36 values against constraints/rsse_pair_clocks.tcl, tolerance 1.0 ps, 0 misses
   flat_timing: func fast: 676 rows compared, ..., 0 misses, worst difference -1.04 ps
   flat_timing: shift slow: 64 rows compared, ..., 0 misses, 5 listed in signoff/pending, worst difference -14.15 ps
   abutment_hold: func fast: 49 inputs, 0 misses, worst hold slack 140.68 ps
   column_timing: func fast: 83 rows, 0 problems, worst setup 233.00 ps, worst hold 7.69 ps
   column_timing: func slow: 83 rows, 0 problems, worst setup 111.63 ps, worst hold 30.92 ps

The shift-mode difference of the views beyond the 10 ps of the
integration notes stands in ``signoff/pending`` as ``flat_timing_shift``
(commit d474a68). Its cause is traced only in part: the views are written
with scan enable free, so the setup of a scan input takes the worse of
its flop's two scan enable conditions. On ``u_copy0/scan_in[4]`` at SS,
flat timing with scan enable free moves the flop's setup from -7.24 to
-14.29 ps, 7.1 of the 13.2 ps by which the view is pessimistic there.

3. Release run
==============

``signoff run signoff/rsse.toml --release --out
build/signoff/rsse_release`` on commit d7b3e97, in the clone of the
second run with its build, took 1,633 s:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rsse: 31 passed; not applicable: frozen, antenna, levels

CI (``.ci/run`` in a clean clone of commit d74bb1e, empty ``HOME``, six
threads, lowered priority) passed all 26 steps in 2,074 s beside the last
steps of the second run and the release run. Its final DEF equals the
closing run's.

4. Not run
==========

``make equiv-1.1`` and ``make equiv-1.0`` do not apply to the RTL of 1.4.
``make spare-power`` and ``make column-compare`` were not run on 1.4. The
rule deck ran on the command's own draw of windows only (128 of 640 for
the block, 271 of 1,353 for the harness). The metal-only ECOs in ``eco/``
were not made on 1.4, since they name nets of 1.3's netlist.
