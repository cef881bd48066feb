.. ============================================================================
.. 05_signoff.rst  Sign-off runs of the routed block
.. ============================================================================

==================================
Run 05: sign-off of the routed block
==================================

The routed block of run 04 (commit 8eabccb) went through a whole run of
the sign-off command (``signoff run signoff/rsse.toml``). It passed 25
checks, the drop among them (0.26% against 1%), and failed four.

.. code-block:: text

   OPEN  slack        33 of 36 items passed
         fail hold/shift/SS: -0.054539 ns, u_cdc.u_overrun.ack/QN to
              u_cdc.u_overrun.u_ack_sync.meta/D; 116 of 44013 endpoints miss
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 66 pins over; worst u_ctrl.u_cfg_gate.u_icg/SE
              0.3476 ns (at most 0.32)
   FAIL  ir           pending row rsse:ir no longer fails
   ERROR record       runs/signoff.csv has no row for rsse

1. Hold in shift mode
=====================

In shift mode the tester clocks ``core_clk`` and ``ring_clk`` from one
source, so the paths between the two domains are timed. Functional mode
has no hold check on them, and the flow had repaired hold in that mode
alone. The ring tree arrives about 80 ps before the core tree at SS, so
every ring-to-core path into a synchronizer or a shadow register missed.
The ECO stage now runs a second time with the shift constraints and
repairs hold there. A run of ``--only slack,electrical`` on the result
(commit e2b2c1e) passed all 37 slack items: setup +37.1 ps at SS in func
mode and the worst hold +6.2 ps over both modes and three corners.

2. Scan enable slews
====================

The 66 pins are scan enable inputs of flops and clock gates at the ends of
the scan enable tree. The flow's timer saw no slew on them, because case
analysis holds ``scan_en`` constant in both modes and a constant net has no
transition. The sign-off command judges them anyway. The ECO stage now
lifts the case analysis on ``scan_en`` while it counts and repairs slews,
with a 15% margin.

3. Figures
==========

The figures of the first whole run are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (no fill, decap or tap)
     - 115,572
   * - Cell area, macro area
     - 17,773 um2, 12,872 um2
   * - Utilization of the core
     - 51.5%
   * - Power at TT, workload
     - 106.6 mW (memories 74.7 mW)
   * - Static drop
     - 0.26% (1.85 mV)
   * - Setup, func, SS / TT / FF
     - +37.1 / +211.9 / +256.5 ps
   * - Hold, func, SS / TT / FF
     - +8.8 / +5.6 / +0.2 ps
   * - Clock latency, core clock, SS
     - 263.7 ps
   * - Line and branch coverage
     - 99.87% / 99.86%
   * - Mutants killed (control)
     - 93.3% (90.0%)
   * - Router and deck markers
     - 0 and 0

4. Whole run after the repairs
==============================

With both repairs in the ECO stage, a whole run of commit dfa103c gave
SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels,
faults and record had nothing to judge. Setup at SS in func mode was
+37.1 ps and the worst hold +6.1 ps at FF, on 117,043 placed cells with
17,902 um2 of cell area. Its figures went into ``runs/signoff.csv``,
which run 06 has since replaced.
