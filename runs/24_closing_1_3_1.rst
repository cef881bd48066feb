.. ============================================================================
.. 24_closing_1_3_1.rst  Closing runs of release 1.3.1
.. ============================================================================

=====================================
Run 24: closing runs of release 1.3.1
=====================================

1. Runs
=======

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` was started in a clean
clone of commit 25fb2c1, with ``build/`` linked to an empty folder. While
its block stages ran, the clone was brought by fast-forward to commit
5cd86de, before the ECO stage began: the commits between change the ECO's
reset tap (run 23), its consumed list and views, and two pending rows,
none of which the block's stages read. The layouts of the block and of the
ECO equal those of the integration build byte for byte.

The run stopped after 106 minutes, when the ECO's whole run ended in
FAIL. The remaining steps of ``make signoff`` were then run by hand in
the same clone and in its order: ``make metal-eco-paths eco-picture
pair-signoff pair-checks`` (19 minutes), ``make eco-pair-config
eco-pair-checks column-timing-eco``, and ``make eco-pair-signoff``, each
with ``SIGNOFF_FLAGS=--record`` where it runs the command. ``make
equiv-eco``, the listed miss, was not run again; its figures are those of
run 23 and ``tools/README.rst``, section 9. CI ran in another clean clone
at the lowest priority (section 4).

2. Results
==========

The verdicts are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Configuration
     - Verdict
     - Note
   * - ``rsse`` (1.3, rebuilt)
     - SIGNOFF PASS, 30 checks passed
     - the same figures as run 22
   * - ``rsse_eco`` (1.3.1)
     - SIGNOFF FAIL, 29 passed, equiv in ERROR
     - 88 trellis register bits undecided, now in ``signoff/pending``
   * - ``rsse_pair_eco`` (harness of 1.3.1)
     - SIGNOFF FAIL, 26 passed, parasitics open, levels failed
     - levels reads the block run of ``rsse_eco``, which is not a pass
   * - ``rsse_pair`` (harness of 1.3)
     - SIGNOFF OPEN, 27 passed, parasitics open
     - the ``tool:`` row, tried again, failed the same way

The ECO's equiv check ended as below. Every register of the ring node,
the spare flop ``spare_38_ring_0`` (paired with ``u_ring.sync_seen`` by
the ECO's register line) and ``u_ring.ring_out[12]`` among them, was
proved; only bits of two trellis registers were left.

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 1029 s
           error registers: 88 of 21285 registers' next states are undecided: u_trellis.s1_tail3_i[10], ...

The same 88 bits were undecided in every run of the check on this ECO:
the whole run of run 23, ``--only equiv`` with the register pairing, and
``--only equiv`` with those four registers listed under ``[[retimed]]``
(690 s). The ECO's synthesis, which reads the patched RTL, maps the
trellis arithmetic anew, while the layout keeps the trellis gates of 1.3,
and the proof of those deep adders between two different mappings is
left open by the command's solver. The patch changes no trellis RTL and
no trellis cell or wire, and the rtl check of the same configuration
passed (7 of 7, 3,205 of 66,013 points on random cycles). A run of ``--only equiv`` with
the command's ``patience`` at 4, which gives its solver four times the
time, left the same 88 bits after 2,504 s, so the figure is not one of
time.

The project's own checks of the ECO passed: routing comparison (16
touched nets, 0 of 114,066 untouched nets moved, shapes on M1 to M4),
revision ties (METAL 0x01), evidence (6 of 6 cases), spare distance on
unused spares, scan shift, scan capture (32 patterns) and capture on the
layout's delays at FF (4 patterns), the views' check, the path report of
the touched nets (worst setup +3,453.9 ps at SS, worst hold +18.6 ps at
FF), the harness checks of 1.3.1 (61 pin pairs; flat timing within
-1.05 ps in func and -9.97 ps in shift; abutment hold +144.84 ps at FF)
and the column of four from the 1.3.1 views (hold +5.07 ps at FF, setup
+113.78 ps at SS).

3. Figures
==========

The figures of the ECO's whole run against those of the rebuilt 1.3 in
the same closing build are listed below.

==============================  ================  ================
Figure                          1.3.1             1.3
==============================  ================  ================
Setup at SS, func               +41.7 ps          +41.7 ps
Hold, worst (FF)                +9.6 ps           +9.6 ps
Power at TT, logic              28.217 mW         28.217 mW
Static IR drop                  0.26%             0.26%
Wire length                     533,849 um        533,621 um
Vias                            999,020           998,897
Cells added, removed, moved     0                 
Nets rerouted                   15                
==============================  ================  ================

4. CI and not run
=================

In a clean clone of commit 484c3c3, ``.ci/run`` with an empty ``HOME``
passed all 47 steps in 5,083 s (85 minutes) on this 15-core machine at
the default of six threads and the lowest priority, its first 45 minutes
beside the last steps of the closing runs of 1.3.1 and two sign-off
equivalence runs; the commits after it change pending rows, documents
and the record. Its time alone was not measured in this release: CI of
1.3, with 31 steps, took 2,023 s alone, and the 16 steps of the ECO add
two testbench builds (about 5 minutes each at four threads, for the
evidence), scan capture and its self-test (about 5 minutes) and the
harness of two ECO copies (about 3 minutes). An earlier CI run of
1.3.1 on commit 0a9c955 passed 46 of 47 steps (3,307 s); the self-test
of the ECO stage missed a message that its script writes to its error
output, fixed in 484c3c3.

The release run of ``rsse_eco`` was not made, because its whole run is
not a pass. No timed scan capture at SS was run on the ECO.
