.. ============================================================================
.. 07_harness.rst  Whole sign-off runs of the two-copy harness
.. ============================================================================

==============================================
Run 07: whole sign-off runs of the harness
==============================================

1. First run
============

The harness ``rsse_pair`` was built on the views of the block of run 06
(commit aae72fd) and went through a whole run of the sign-off command at
commit 488a7f9. It passed 26 checks and failed two.

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail SS: 61 of 565 loaded nets have no or partial parasitics
              (unrouted or open?): _001_, _002_, _003_, _004_, _005_ and 56 more
   FAIL  mutants      0 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught
         fail control: 65 % (at least 70), 13 of 20 caught
   PASS  gatesim      4 of 4 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 271 of the die's 1353 windows
   PASS  levels       1 of 1 items passed

The 61 nets are the ones between the copies. They join pins that touch
across the abutment and carry no wire, so extraction has nothing to give
them. This stays open as a fault of the command, and the project's pin
check and flat timing of the pair stand in for it.

The gate-level simulation, which failed before on an assertion that fired
ahead of the first reset, passed after commit 83b560e. The rule deck drew
none of the earlier M4.S.2 or V4 markers. A clip of the harness round the
old V4 place (south edge of the south copy, at ``ring_in[39]``), checked
with the kit's deck outside the command, showed none either.

2. Testbench and RTL
====================

The survivors lay inside the copies, in logic that the harness bench did
not reach: the window handshake, the ACS metrics, framing, capture and
commit. Eight runs were added to the harness bench (decode, framing and
core reset on either copy, capture, commit), and a draw of
``--only design,bench,mutants`` then caught 27 of 30 and 18 of 20. Its
survivors are listed in ``tests/bench/README.rst``, section 7.

One new run, ``capture +continuous``, failed on the RTL: a ring reset cut a
capture, the cut block went on writing to its end, and its last write
ended the capture that had started on the next block, so CAPTURE_VALID
came about 110 samples into a 512-bin block. Commit a6de9cc clears the
prefilter's capture flag on the ring reset. The run then passed and joined
the sign-off list.

3. Block and harness after the fix
==================================

The block was rebuilt from synthesis and its whole run (commit a6de9cc)
gave SIGNOFF PASS with 28 checks passed. Its figures are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit aae72fd
     - Commit a6de9cc
   * - Setup, func, SS
     - +28.1 ps
     - +40.0 ps
   * - Hold, worst (FF)
     - +7.9 ps
     - +8.4 ps
   * - Synthesized, placed cells
     - 101,494, 117,402
     - 101,019, 116,606
   * - Power at TT, workload
     - 106.3 mW
     - 106.5 mW
   * - Clock latency and skew, core clock, SS
     - 264.6 ps, 17.3 ps
     - 255.6 ps, 16.6 ps

The rebuilt block's ring clock reached its registers about 12 ps earlier
at SS, and flat timing of the harness failed on the mean arrivals that
the harness constraints type in (11.9 ps off, against 10 ps). The values
were taken from the flat run (commit 065937a), after which flat timing,
the pin check and hold across the abutment passed.

4. Views and the last run
=========================

A whole run at commit 065937a failed routing on four M5 EOL keep-out
markers at the south pins ``ring_in[37]`` and ``ring_in[40]`` of
``u_copy0``. The abstract's growth had closed the 0.12 um gap between each
pin's end and a neighbouring wire end with a 12 nm sliver of obstruction.
Commit 25d50e8 drops such slivers where they touch a pin, and
``--only routing`` then passed.

The whole run of commit ee6ba33 (``signoff run signoff/rsse_pair.toml
--record``) ended in SIGNOFF OPEN: 27 checks passed, and parasitics stays
open in ``signoff/pending`` as a fault of the command.

.. code-block:: text

   OPEN  parasitics   0 of 3 items passed
   PASS  slack        30 of 30 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 271 of the die's 1353 windows; --seed draws others
   SIGNOFF OPEN rsse_pair (not signed off): 27 passed; open: parasitics

Its figures and those of the project's own checks of the same layout are
listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, SS (port to port through the views)
     - +132.5 ps
   * - Hold, worst (FF, both modes)
     - +39.9 ps
   * - Power at TT, both copies
     - 213.0 mW
   * - Static drop of the chip grid, bumps on the M9 straps
     - 1.54% (10.8 mV), limit 2%
   * - Mutants killed, all and control
     - 90% of 30, 85% of 20
   * - Line and branch coverage
     - 98.6%, 98.3%
   * - Flat timing against the views (``make flat-timing``)
     - 0 misses, worst difference -2.2 ps (limit 10 ps)
   * - Hold across the abutment (``make abutment-hold``)
     - 0 misses, worst +215.1 ps (func, FF)
   * - North and south pins (``make check-pins``)
     - 61 pairs, 0 misses
   * - Router markers, deck markers beyond stock
     - 0, 0

The rule deck at this level drew 271 of 1353 windows, so it covers a
fifth of the copies. The parasitics of the abutment nets were not
checked by any means other than the pin check and flat timing.
