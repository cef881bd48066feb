.. ============================================================================
.. 17_closing_1_1.rst  Closing runs of release 1.1
.. ============================================================================

=====================================
Run 17: closing runs of release 1.1
=====================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of
commit 37ba040, with ``build/`` linked to an empty folder. It built both
levels to GDS, ran the sign-off command on the block, the project's
checks (``checks gate scan-capture scan-capture-sdf``), the sign-off
command on the harness and the harness's checks (``pair-checks``), and
wrote ``runs/signoff.csv`` (committed in 1136224). Every step passed, in
3,813 s on the 15-core machine. The routed block's ``final.def`` equals,
byte for byte, that of the layout of the same design files built in the
working tree, and its views equal those committed in ``views/``.

2. Verdicts
===========

The verdict lines of both sign-off runs, as the command printed them
(lines cut at 90 characters):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 93 s
   PASS  bench        16 of 16 items passed, 133 s
   PASS  crossings    6 of 6 items passed, 260 s
   PASS  macros       19 of 19 items passed, 295 s
   PASS  coverage     3 of 3 items passed, 310 s
   PASS  parasitics   3 of 3 items passed, 336 s
   PASS  electrical   13 of 13 items passed, 338 s
   PASS  slack        36 of 36 items passed, 350 s
   PASS  corners      11 of 11 items passed, 354 s
   PASS  equiv        6 of 6 items passed, 388 s
   PASS  lvs          7 of 7 items passed, 611 s
   PASS  exceptions   3 of 3 items passed, 888 s
   PASS  constrained  19 of 19 items passed, 889 s
   PASS  clocks       16 of 16 items passed, 889 s
   PASS  sdc          21 of 21 items passed, 889 s
   PASS  power        4 of 4 items passed, 1067 s
   PASS  gatesim      24 of 24 items passed, 1297 s
   PASS  routing      6 of 6 items passed, 1303 s
   PASS  mutants      2 of 2 items passed, 1324 s
   PASS  ir           2 of 2 items passed, 1338 s
   PASS  drc          3 of 3 items passed, 1380 s
   PASS  rtl          7 of 7 items passed, 1606 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rsse: 29 passed; not applicable: frozen, antenna, levels, faults, record
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 12 s
   OPEN  parasitics   0 of 3 items passed, 13 s
   PASS  slack        30 of 30 items passed, 14 s
   PASS  electrical   13 of 13 items passed, 14 s
   PASS  corners      11 of 11 items passed, 14 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    6 of 6 items passed, 15 s
   PASS  equiv        3 of 3 items passed, 19 s
   PASS  clocks       2 of 2 items passed, 19 s
   PASS  constrained  19 of 19 items passed, 19 s
   PASS  exceptions   3 of 3 items passed, 20 s
   PASS  sdc          21 of 21 items passed, 20 s
   PASS  crossings    7 of 7 items passed, 20 s
   PASS  rtl          3 of 3 items passed, 20 s
   PASS  design       14 of 14 items passed, 23 s
   PASS  grid         7 of 7 items passed, 39 s
   PASS  macros       7 of 7 items passed, 71 s
   PASS  bench        16 of 16 items passed, 74 s
   PASS  gatesim      24 of 24 items passed, 76 s
   PASS  power        4 of 4 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 108 s
   PASS  ir           2 of 2 items passed, 368 s
   PASS  routing      6 of 6 items passed, 512 s
   PASS  lvs          7 of 7 items passed, 542 s
   PASS  mutants      2 of 2 items passed, 798 s
   PASS  drc          3 of 3 items passed, 932 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rsse_pair (not signed off): 27 passed; open: parasitics; not applicable: froz

The harness's parasitics row is in ``signoff/pending`` as a fault of the
command (README, section 5).

3. Own checks
=============

.. code-block:: text

   scan: PASS every chain shifts its own length with the expected inversion
   clock_report: PASS insertion delay at most 380.0 ps and skew at most 60.0 ps at the slow corner, parasitics extracted from the routed wires
   clock_report: PASS insertion delay at most 380.0 ps and skew at most 60.0 ps at the typical corner, parasitics extracted from the routed wires
   clock_report: PASS insertion delay at most 380.0 ps and skew at most 60.0 ps at the fast corner, parasitics extracted from the routed wires
   vt_share: PASS SLVT is 10.03% of 103923 standard cells, at most 28%
   checks: PASS
   ci_gate: PASS
   scan_capture: PASS every placed register captures its RTL next state, and the chains shift with both clocks at their layout arrivals
   scan_capture: PASS every placed register captures its RTL next state, and the chains shift with both clocks at their layout arrivals
   check_pins: 61 pin pairs, 0 misses
   clock_arrivals: PASS
   flat_timing: func slow: 676 rows compared, 6 untimed on both sides, 0 misses, worst difference -3.09 ps
   flat_timing: func typical: 676 rows compared, 6 untimed on both sides, 0 misses, worst difference -3.49 ps
   flat_timing: func fast: 676 rows compared, 6 untimed on both sides, 0 misses, worst difference -2.92 ps
   flat_timing: shift slow: 64 rows compared, 8 untimed on both sides, 0 misses, worst difference -1.68 ps
   flat_timing: shift typical: 64 rows compared, 8 untimed on both sides, 0 misses, worst difference -0.94 ps
   flat_timing: shift fast: 64 rows compared, 8 untimed on both sides, 0 misses, worst difference -0.73 ps
   abutment_hold: func fast: 49 inputs, 0 misses, worst hold slack 241.35 ps
   abutment_hold: func slow: 49 inputs, 0 misses, worst hold slack 558.59 ps
   abutment_hold: shift fast: 8 inputs, 0 misses, worst hold slack 4918.81 ps
   abutment_hold: shift slow: 8 inputs, 0 misses, worst hold slack 4886.64 ps

Clock report at SS (``make checks``), in ps:

.. code-block:: text

   clock     corner   sinks       count    min_ps    max_ps   mean_ps  skew_ps
   core_clk  slow     all         20616     139.5     310.6     300.3    171.1
   core_clk  slow     register    20596     285.7     310.6     300.3     24.9
   core_clk  slow     sram           20     139.5     294.2     225.4    154.7
   ring_clk  slow     all           612     295.0     309.3     306.2     14.3
   ring_clk  slow     register      612     295.0     309.3     306.2     14.3

4. Figures
==========

Block: setup +37.9 ps at SS, hold +8.6 ps at FF (+29.2 ps at SS), power
102.61 mW at TT on the workload (74.71 mW memories, estimate; 27.91 mW
standard cells), IR drop 0.36%, 103,923 placed cells, 95,539 cells in the
floorplan, mutants 93.3% and 90%, coverage 99.87% of lines and 99.86% of
branches. Harness: setup +128.5 ps, hold +36.5 ps, power 205.25 mW, IR
drop 1.48%, mutants 90% and 80% (the seven survivors listed as equivalent
in ``tests/bench/README.rst``, section 7.6), coverage 98.6% and 98.2%.

5. Release run
==============

``signoff run signoff/rsse.toml --release`` in the same clone, pulled to
commit 1136224 (the record of these runs, with no design file changed),
on the layout built above: SIGNOFF PASS, 30 checks passed, the record
check among them, in 1,553 s. Its verdict lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 38 s
   PASS  placement    4 of 4 items passed, 46 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  bench        16 of 16 items passed, 123 s
   PASS  crossings    6 of 6 items passed, 238 s
   PASS  coverage     3 of 3 items passed, 257 s
   PASS  parasitics   3 of 3 items passed, 282 s
   PASS  electrical   13 of 13 items passed, 282 s
   PASS  slack        36 of 36 items passed, 307 s
   PASS  corners      11 of 11 items passed, 309 s
   PASS  macros       19 of 19 items passed, 311 s
   PASS  equiv        6 of 6 items passed, 341 s
   PASS  mutants      2 of 2 items passed, 452 s
   PASS  lvs          7 of 7 items passed, 552 s
   PASS  exceptions   3 of 3 items passed, 774 s
   PASS  constrained  19 of 19 items passed, 776 s
   PASS  clocks       16 of 16 items passed, 776 s
   PASS  sdc          21 of 21 items passed, 776 s
   PASS  power        4 of 4 items passed, 962 s
   PASS  routing      6 of 6 items passed, 1164 s
   PASS  gatesim      24 of 24 items passed, 1191 s
   PASS  ir           2 of 2 items passed, 1229 s
   PASS  drc          3 of 3 items passed, 1253 s
   PASS  rtl          7 of 7 items passed, 1533 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rsse: 30 passed; not applicable: frozen, antenna, levels, faults
