.. ============================================================================
.. 19_closing_1_2.rst  Closing runs of release 1.2
.. ============================================================================

=====================================
Run 19: closing runs of release 1.2
=====================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of
commit 80c8678, with ``build/`` linked to an empty folder. It built both
levels to GDS, ran the sign-off command on the block, the project's
checks (``checks gate scan-capture scan-capture-sdf``), the sign-off
command on the harness and the harness's checks (``pair-checks``), and
wrote ``runs/signoff.csv`` (committed in 5e26231). Every step passed, in
4,380 s on the 15-core machine. The routed block's ``final.def`` equals,
byte for byte, that of the layout of run 18's step 5, built in the
working tree from the same design files, and the sign-off command's
rebuilt check held the views to those committed in ``views/``.

2. Verdicts
===========

The verdict lines of both sign-off runs, as the command printed them
(lines cut at 90 characters):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 58 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  structure    7 of 7 items passed, 89 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  grid         7 of 7 items passed, 124 s
   PASS  bench        16 of 16 items passed, 222 s
   PASS  crossings    6 of 6 items passed, 351 s
   PASS  equiv        6 of 6 items passed, 354 s
   PASS  coverage     3 of 3 items passed, 360 s
   PASS  macros       19 of 19 items passed, 385 s
   PASS  parasitics   3 of 3 items passed, 482 s
   PASS  electrical   13 of 13 items passed, 483 s
   PASS  slack        36 of 36 items passed, 501 s
   PASS  corners      11 of 11 items passed, 504 s
   PASS  lvs          7 of 7 items passed, 687 s
   PASS  exceptions   3 of 3 items passed, 1314 s
   PASS  constrained  19 of 19 items passed, 1315 s
   PASS  clocks       16 of 16 items passed, 1315 s
   PASS  sdc          21 of 21 items passed, 1315 s
   PASS  power        4 of 4 items passed, 1559 s
   PASS  ir           2 of 2 items passed, 1847 s
   PASS  mutants      2 of 2 items passed, 1909 s
   PASS  rtl          7 of 7 items passed, 1913 s
   PASS  drc          3 of 3 items passed, 1940 s
   PASS  routing      6 of 6 items passed, 2003 s
   PASS  gatesim      24 of 24 items passed, 2018 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rsse: 29 passed; not applicable: frozen, antenna, levels, faults, record
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 10 s
   OPEN  parasitics   0 of 3 items passed, 10 s
   PASS  slack        30 of 30 items passed, 10 s
   PASS  electrical   13 of 13 items passed, 10 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    6 of 6 items passed, 13 s
   PASS  corners      11 of 11 items passed, 13 s
   PASS  equiv        3 of 3 items passed, 13 s
   PASS  clocks       2 of 2 items passed, 18 s
   PASS  constrained  19 of 19 items passed, 18 s
   PASS  rtl          3 of 3 items passed, 18 s
   PASS  crossings    7 of 7 items passed, 18 s
   PASS  exceptions   3 of 3 items passed, 18 s
   PASS  sdc          21 of 21 items passed, 18 s
   PASS  grid         7 of 7 items passed, 35 s
   PASS  design       14 of 14 items passed, 38 s
   PASS  macros       7 of 7 items passed, 67 s
   PASS  power        4 of 4 items passed, 68 s
   PASS  bench        16 of 16 items passed, 69 s
   PASS  gatesim      24 of 24 items passed, 69 s
   PASS  coverage     3 of 3 items passed, 90 s
   PASS  ir           2 of 2 items passed, 352 s
   PASS  routing      6 of 6 items passed, 510 s
   PASS  lvs          7 of 7 items passed, 549 s
   PASS  mutants      2 of 2 items passed, 829 s
   PASS  drc          3 of 3 items passed, 948 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rsse_pair (not signed off): 27 passed; open: parasitics; not applicable: froz

The harness's parasitics row is in ``signoff/pending`` as a fault of the
command (README, section 5). It failed in the same way again here, with
the command at version 1.6d.

3. Own checks
=============

The verdict lines of the project's checks (lines cut at 170 characters):

.. code-block:: text

   scan: PASS every chain shifts its own length with the expected inversion
   clock_report: PASS insertion delay at most 380.0 ps and skew over every register and SRAM clock pin at most 60.0 ps at the slow corner, parasitics extracted from the rout
   clock_report: PASS insertion delay at most 380.0 ps and skew over every register and SRAM clock pin at most 60.0 ps at the typical corner, parasitics extracted from the r
   clock_report: PASS insertion delay at most 380.0 ps and skew over every register and SRAM clock pin at most 60.0 ps at the fast corner, parasitics extracted from the rout
   vt_share: PASS SLVT is 11.88% of 104419 standard cells, at most 28%
   checks: PASS
   ci_gate: PASS
   scan_capture: shift clock arrivals from build/checks/capture/clock_slow.txt: core_clk 275.4 ps, ring_clk 288.2 ps
   scan_capture: PASS every placed register captures its RTL next state, and the chains shift with both clocks at their layout arrivals
   scan_capture: PASS every placed register captures its RTL next state, and the chains shift with both clocks at their layout arrivals
   check_pins: 61 pin pairs, 0 misses
   clock_arrivals: PASS
   flat_timing: func slow: 676 rows compared, 6 untimed on both sides, 0 misses, worst difference -0.97 ps
   flat_timing: func typical: 676 rows compared, 6 untimed on both sides, 0 misses, worst difference -0.99 ps
   flat_timing: func fast: 676 rows compared, 6 untimed on both sides, 0 misses, worst difference -1.04 ps
   flat_timing: shift slow: 64 rows compared, 8 untimed on both sides, 0 misses, worst difference -0.75 ps
   flat_timing: shift typical: 64 rows compared, 8 untimed on both sides, 0 misses, worst difference -0.48 ps
   flat_timing: shift fast: 64 rows compared, 8 untimed on both sides, 0 misses, worst difference -0.42 ps
   abutment_hold: func fast: 49 inputs, 0 misses, worst hold slack 222.17 ps
   abutment_hold: func slow: 49 inputs, 0 misses, worst hold slack 515.46 ps
   abutment_hold: shift fast: 8 inputs, 0 misses, worst hold slack 4925.62 ps
   abutment_hold: shift slow: 8 inputs, 0 misses, worst hold slack 4890.24 ps

Clock report over every sink (``make checks``), in ps:

.. code-block:: text

   core_clk  slow     all         20616     240.9     291.8     280.8     51.0
   core_clk  slow     register    20596     260.4     291.8     280.9     31.5
   core_clk  slow     sram           20     240.9     270.9     258.7     30.1
   ring_clk  slow     all           612     282.3     294.4     292.1     12.2
   ring_clk  slow     register      612     282.3     294.4     292.1     12.2
   core_clk  typical  all         20616     180.8     219.0     210.9     38.2
   core_clk  typical  register    20596     199.6     219.0     210.9     19.4
   core_clk  typical  sram           20     180.8     206.0     192.3     25.2
   ring_clk  typical  all           612     213.5     221.8     219.7      8.3
   ring_clk  typical  register      612     213.5     221.8     219.7      8.3
   core_clk  fast     all         20616     146.9     179.3     171.8     32.4
   core_clk  fast     register    20596     162.3     179.3     171.8     17.0
   core_clk  fast     sram           20     146.9     169.8     154.9     22.8
   ring_clk  fast     all           612     173.4     179.9     177.8      6.5
   ring_clk  fast     register      612     173.4     179.9     177.8      6.5

4. Column against the harness
=============================

``make column-compare`` on the column run of run 18 (views of 80c8678)
and the flat timing of this run's harness: seam 1 of the column agrees
with flat timing of the harness within -0.45 to +3.89 ps at every corner
and in both modes, and stays up to 3.23 ps below the harness's abutment
hold (never above it), which credits the shared clock further. The
column's clock latencies are 12.3 to 14.8 ps shorter than the harness's,
whose copy 0 is fed through its own port buffers.

.. code-block:: text

   Seams of the column (views) against the abutment of the pair (flat), slack in ps
   The pair's flat timing runs without clock credit, its abutment hold with it.
   mode   corner   group check      seam1     seam2     seam3 pair_flat   s1-flat pair_hold   s1-hold
   func   slow     ring  setup    8070.95   8072.72   8072.72   8067.54      3.41         -         -
   func   slow     ring  hold      513.42    515.17    515.17    509.53      3.89    515.46     -2.04
   func   typical  ring  setup    8733.58   8734.67   8734.67   8731.20      2.38         -         -
   func   typical  ring  hold      323.49    324.57    324.57    320.81      2.68         -         -
   func   fast     ring  setup    9102.17   9102.88   9102.88   9100.52      1.65         -         -
   func   fast     ring  hold      221.39    222.10    222.10    219.52      1.87    222.17     -0.78
   func   slow     sync  setup    8926.91   8928.68   8928.68   8923.55      3.36         -         -
   func   slow     sync  hold      654.14    655.90    655.90    650.36      3.78    656.28     -2.14
   func   typical  sync  setup    9300.97   9302.05   9302.05   9298.59      2.38         -         -
   func   typical  sync  hold      420.56    421.65    421.65    418.11      2.45         -         -
   func   fast     sync  setup    9504.98   9505.69   9505.69   9503.32      1.66         -         -
   func   fast     sync  hold      291.03    291.74    291.74    289.22      1.81    291.87     -0.84
   shift  slow     scan  setup    4811.46   4763.71   4716.02   4811.91     -0.45         -         -
   shift  slow     scan  hold     4887.01   4902.42   4917.63   4887.14     -0.13   4890.24     -3.23
   shift  typical  scan  setup    4867.06   4849.90   4822.31   4864.93      2.13         -         -
   shift  typical  scan  hold     4911.70   4917.32   4922.57   4910.96      0.74         -         -
   shift  fast     scan  setup    4897.61   4892.66   4874.74   4895.92      1.69         -         -
   shift  fast     scan  hold     4924.71   4926.24   4927.40   4923.95      0.76   4925.62     -0.91
   column_compare: 0 missing inputs or figures

5. Release run
==============

``signoff run signoff/rsse.toml --release`` in a clean clone of commit
5e26231, which holds the record above, on the build of the closing run
(the design files of 5e26231 are those of 80c8678). It ended in SIGNOFF
PASS in 1,568 s, with the record check among the 30 checks passed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 51 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  grid         7 of 7 items passed, 77 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  bench        16 of 16 items passed, 149 s
   PASS  crossings    6 of 6 items passed, 271 s
   PASS  macros       19 of 19 items passed, 286 s
   PASS  coverage     3 of 3 items passed, 295 s
   PASS  parasitics   3 of 3 items passed, 325 s
   PASS  electrical   13 of 13 items passed, 325 s
   PASS  corners      11 of 11 items passed, 346 s
   PASS  slack        36 of 36 items passed, 347 s
   PASS  equiv        6 of 6 items passed, 383 s
   PASS  mutants      2 of 2 items passed, 449 s
   PASS  lvs          7 of 7 items passed, 574 s
   PASS  exceptions   3 of 3 items passed, 814 s
   PASS  clocks       16 of 16 items passed, 814 s
   PASS  constrained  19 of 19 items passed, 814 s
   PASS  sdc          21 of 21 items passed, 814 s
   PASS  power        4 of 4 items passed, 980 s
   PASS  ir           2 of 2 items passed, 1231 s
   PASS  routing      6 of 6 items passed, 1247 s
   PASS  drc          3 of 3 items passed, 1360 s
   PASS  gatesim      24 of 24 items passed, 1370 s
   PASS  rtl          7 of 7 items passed, 1545 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rsse: 30 passed; not applicable: frozen, antenna, levels, faults
