.. ============================================================================
.. 03_first_placement.rst  First placements of the whole block
.. ============================================================================

====================================
Run 03: first placement of the block
====================================

The whole block was placed on the L outline (311.04 x 194.40 um box,
northeast quarter notched, 62% starting utilization) with scan flops and
stitched chains, before any timing repair, to judge the floorplan, the
grid and the paths.

At 8 states the stock grid gave -329 ps and an estimated drop of 7.4%,
mostly in the M1 and M2 rails. A fence around the traceback and egress
made setup worse (-461 ps) and was dropped. Denser M5 straps took the
drop to 3.3%, and the chosen grid (M5 straps 1.35 um, M6 and M7 straps
5.4 um) to 1.8%. Denser V6 cuts reached 1.59% but break the cut spacing
rule.

At 2 states the worst paths are logic, not wire:

.. code-block:: text

   u_ctrl.tr_yt_i[6] -> u_trellis.s1_z_i[1][14]   slack -132.8  logic 714.3  wire 123.7
   u_ctrl.tr_uw_tail[10] -> u_trellis.s1_tail2_i   slack -115.4  logic 760.7  wire  45.1
   u_traceback.u_cancel.s2_ii[0] -> s3_sum_i      slack  -77.3  logic 766.0  wire  42.9
   u_fft.g_stage[1] ... u_cmul.im_upper_product   slack  -70.8  logic 746.0  wire  42.8

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 101,510 (21,199 registers)
   * - Placed utilization of the L
     - 66.7%
   * - Setup WNS / TNS
     - -133 ps / -18.0 ns
   * - Hold (before repair)
     - -93 ps at ``sync_in`` and ``ring_in``
   * - Global route
     - no overflow, 15.0% usage, hottest 2 x 2 um at 119%
   * - SLVT share
     - 5.5% of 113,124 placed cells
   * - Static drop (estimate, TT, 220 mW at activity 0.2)
     - 1.75% VDD, 1.81% VSS

The placement had no timing repair yet, so the first stage of the
trellis, the transform multipliers and the traceback cancellation are the
work for the next run. The drop estimate rests on an assumed activity and
is listed in ``signoff/pending`` until the sign-off power and drop checks
run on the routed block with the workload's activity. Early sign-off
(constraints and taps) and the floorplan check passed on this placement.
