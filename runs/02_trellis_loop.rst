.. ============================================================================
.. 02_trellis_loop.rst  Four-stage recursion timing at the slow corner
.. ============================================================================

==================================
Run 02: trellis recursion timing
==================================

The trellis was synthesized and placed alone at the slow corner, with
851 ps, 43 ps of setup uncertainty (25 ps plus 18 ps for the scan flops),
5% derate and inputs arriving 80 ps after the clock, to show that the
four-stage recursion closes before the rest of the block was finished
(finding D8).

The first version, with the skip multiplexer at the end of stage 4 and a
10-bit squarer in the slicer, missed by 337 ps before repair. Moving the
skip multiplexer, carrying the grid offset inside the older ISI term,
giving step 0 its own path and rewriting the slicer square brought the
placed slack to -67 ps with LVT and RVT, and -40 ps with LVT alone.
Leaving out the saturation of z (it never changes a decision, checked
over the 16-bit range), forming the candidate metrics beside the
distance compare and a 60 ps synthesis margin gave the final figures.

.. list-table::
   :header-rows: 1

   * - STATES
     - Vt
     - Cells placed
     - Worst slack (ps)
     - Stages 1 / 2 / 3 / 4 (ps)
   * - 8
     - LVT
     - 72,997
     - +25.8
     - +45.1 / +34.0 / +26.1 / +44.3
   * - 4
     - LVT
     - 28,767
     - +27.6
     - +46.4 / +40.5 / +55.0 / +45.6
   * - 2
     - LVT
     - 16,903
     - +27.6
     - +42.4 / +34.4 / +29.0 / +36.4

Stage 4 at 8 states is the all-pairs 16-bit compare (463 ps), the winner
AND and fan-out (587 ps), the one-hot select (694 ps) and the
step/init/hold multiplexer. No SLVT is needed. Given SLVT freely,
synthesis took 37% of the cells, over the 28% cap.

Not checked in this run: clock tree, hold, routing and scan insertion.
In the whole block (run 03) the first stage is fed from the control
unit's issue flops across the placement and is again the worst path.
