.. ============================================================================
.. 22_closing_1_3.rst  Closing runs of release 1.3
.. ============================================================================

=====================================
Run 22: closing runs of release 1.3
=====================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of
commit e64ee2e, with ``build/`` linked to an empty folder. It built both
levels to GDS, ran the sign-off command on the block, the project's
checks (``checks check-revision gate xcheck scan-capture
scan-capture-sdf``), the trial ECO (``make metal-eco``) and the sign-off
command on its configuration, then the sign-off command on the harness
and the harness's checks (``pair-checks``), and wrote
``runs/signoff.csv``. Every step passed, in 5,609 s on the 15-core machine. The routed block's ``final.def`` equals,
byte for byte, that of a build of the same design files in a working
tree at eight threads (``/var/cache`` folder of the integration runs),
and the sign-off command's rebuilt check held the views and the
base-layer digest to those committed in ``views/``.

The stages took the times below, read from the build folder's files.

==============================================  ==========
Step                                            Wall time
==============================================  ==========
Synthesis and layout to GDS, views              5 min
Whole sign-off run of ``rsse``                  26 min
Own checks of the block                         17 min
Trial ECO (``make metal-eco``)                  134 s
Whole sign-off run of ``rsse_eco``              26 min
Harness layout, sign-off run and checks         18 min
==============================================  ==========

2. Verdicts
===========

The verdict lines of the block's sign-off run, as the command printed
them (lines cut at 90 characters):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  lock         2 of 2 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 41 s
   PASS  placement    4 of 4 items passed, 49 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  grid         7 of 7 items passed, 75 s
   PASS  bench        16 of 16 items passed, 143 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  crossings    6 of 6 items passed, 232 s
   PASS  coverage     3 of 3 items passed, 259 s
   PASS  parasitics   3 of 3 items passed, 283 s
   PASS  electrical   13 of 13 items passed, 285 s
   PASS  slack        36 of 36 items passed, 296 s
   PASS  corners      11 of 11 items passed, 299 s
   PASS  macros       19 of 19 items passed, 322 s
   PASS  lvs          7 of 7 items passed, 471 s
   PASS  exceptions   3 of 3 items passed, 720 s
   PASS  clocks       16 of 16 items passed, 721 s
   PASS  constrained  19 of 19 items passed, 721 s
   PASS  sdc          21 of 21 items passed, 721 s
   PASS  power        4 of 4 items passed, 828 s
   PASS  mutants      2 of 2 items passed, 1115 s
   PASS  ir           2 of 2 items passed, 1148 s
   PASS  gatesim      24 of 24 items passed, 1165 s
   PASS  routing      6 of 6 items passed, 1186 s
   PASS  drc          3 of 3 items passed, 1218 s
   PASS  rtl          7 of 7 items passed, 1405 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 123 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rsse: 30 passed; not applicable: frozen, antenna, levels, record

The trial ECO's run (``signoff/rsse_eco.toml``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 60 s
   PASS  grid         7 of 7 items passed, 85 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  structure    7 of 7 items passed, 97 s
   PASS  bench        16 of 16 items passed, 125 s
   PASS  design       14 of 14 items passed, 173 s
   PASS  parasitics   3 of 3 items passed, 270 s
   PASS  electrical   13 of 13 items passed, 271 s
   PASS  slack        36 of 36 items passed, 297 s
   PASS  corners      11 of 11 items passed, 307 s
   PASS  crossings    6 of 6 items passed, 318 s
   PASS  macros       19 of 19 items passed, 319 s
   PASS  equiv        6 of 6 items passed, 348 s
   PASS  frozen       15 of 15 items passed, 363 s
   PASS  mutants      2 of 2 items passed, 388 s
   PASS  coverage     3 of 3 items passed, 413 s
   PASS  lvs          7 of 7 items passed, 567 s
   PASS  exceptions   3 of 3 items passed, 679 s
   PASS  clocks       16 of 16 items passed, 679 s
   PASS  constrained  19 of 19 items passed, 680 s
   PASS  sdc          21 of 21 items passed, 680 s
   PASS  power        4 of 4 items passed, 992 s
   PASS  routing      6 of 6 items passed, 1042 s
   PASS  ir           2 of 2 items passed, 1188 s
   PASS  drc          3 of 3 items passed, 1281 s
   PASS  gatesim      24 of 24 items passed, 1364 s
   PASS  rtl          7 of 7 items passed, 1544 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rsse_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The harness's run (``signoff/rsse_pair.toml``):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 10 s
   OPEN  parasitics   0 of 3 items passed, 13 s
   PASS  slack        30 of 30 items passed, 13 s
   PASS  electrical   13 of 13 items passed, 14 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    6 of 6 items passed, 14 s
   PASS  corners      11 of 11 items passed, 14 s
   PASS  equiv        3 of 3 items passed, 14 s
   PASS  clocks       2 of 2 items passed, 19 s
   PASS  constrained  19 of 19 items passed, 19 s
   PASS  rtl          3 of 3 items passed, 19 s
   PASS  exceptions   3 of 3 items passed, 19 s
   PASS  sdc          21 of 21 items passed, 20 s
   PASS  crossings    7 of 7 items passed, 20 s
   PASS  design       14 of 14 items passed, 22 s
   PASS  grid         7 of 7 items passed, 39 s
   PASS  macros       7 of 7 items passed, 62 s
   PASS  bench        16 of 16 items passed, 68 s
   PASS  power        4 of 4 items passed, 70 s
   PASS  gatesim      24 of 24 items passed, 74 s
   PASS  coverage     3 of 3 items passed, 95 s
   PASS  ir           2 of 2 items passed, 348 s
   PASS  routing      6 of 6 items passed, 524 s
   PASS  lvs          7 of 7 items passed, 564 s
   PASS  mutants      2 of 2 items passed, 765 s
   PASS  drc          3 of 3 items passed, 945 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   goals        no [[goal]] has a bound
   SIGNOFF OPEN rsse_pair (not signed off): 27 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, goals, faults, record

3. Block
========

The block's figures from its whole run and the own checks, against the
closing runs of 1.2 (run 19):

=====================================  ================  ================
Figure                                 1.3               1.2
=====================================  ================  ================
Setup at SS, func                      +41.7 ps          +41.6 ps
Worst hold (FF), SS hold               +9.6, +29.6 ps    +8.7, +27.4 ps
Placed cells (spares)                  104,458 (1,008)   104,419
Synthesized cells                      95,375            96,275
Hold buffers (at memory inputs)        2,427 (1,004)     2,821 (1,157)
Ring input port cells                  81, 8.15 um2      196, 20.0 um2
Power at TT, logic                     102.9, 28.22 mW   102.7, 27.96 mW
Core clock skew SS/TT/FF, all sinks    46.1/36.3/33.6    51.0/38.2/32.4
Core clock insertion SS/TT/FF          285/214/175 ps    292/219/179 ps
Static IR drop                         0.26%             0.33%
SLVT share                             11.7%             11.9%
Mutants, all and control               93.3%, 90%        93.3%, 90%
Coverage, lines and branches           99.87%, 99.86%    99.87%, 99.86%
=====================================  ================  ================

The own checks printed these lines (cut):

.. code-block:: text

   scan: PASS every chain shifts its own length with the expected inversion
   clock_report: PASS insertion delay at most 380.0 ps and skew over every register and SRAM ...
   vt_share: PASS SLVT is 11.72% of 104458 standard cells, at most 28%
   spare_distance: PASS every spare stands as created, and every register has a spare flop ...
   check_revision: PASS 16 ties, METAL 0x00
   ci_gate: PASS
   xcheck: PASS
   xcheck: control group PASS
   scan_capture: PASS every placed register captures its RTL next state and every spare flop ...

The 81 ring input port cells are 77 HB4 delay cells and four that setup
repair sized down to ``BUFx2``, at 48 ring inputs. On the extracted
layout at FF the HB4 cells take 41.8 to 75.5 ps on their slower edge
(45.6 ps on average) and the four buffers 16 to 26 ps (``report_dcalc``
on each cell, in a scratch session that was not committed). Run 21 counted 74 on a
layout of the same flow before the spare cells were added. The hold
buffer count and the port cells come from ``make unit-cells`` on this
layout, and the starting utilization of 60.7% from ``make
check-floorplan``, both run on the integration build that equals it.

4. Trial ECO
============

The stage held the rebuilt start to the committed digest
(``base_digest: PASS build/flow/final.def matches views/rsse_base_layers.txt:
221061 instances, 716 rows and the instances off the rows``), moved the
two pins of the patch list, and rerouted one net. Its routing report:

.. code-block:: text

   Touched nets: 2
     u_ring._0447_                    rerouted  -11    +16    M1 V1 M2 V2 M3 V3 M4
     u_ring.u_metal_revision._05_     rerouted  -0     +0
   Untouched nets whose wires moved: 0 of 114075
   Layers whose shapes changed: M1 V1 M2 V2 M3 V3 M4
   check_revision: PASS 16 ties, METAL 0x01

The frozen check found no change of the base layers, ports, pins, pin
order, outline, or V4 and the layers above, with ``cells_added=0
cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1``. Setup,
hold, power and drop equal the release's to the figures printed. The
stage's bad-base case (one instance moved by a site) is in ``make
metal-eco-selftest``, which CI ran (below); it was not run in the closing
runs.

5. Harness and column
=====================

The harness's parasitics check failed as in every release, on the 61 seam
nets that join touching pins and carry no wire (61 of 565 loaded nets at
SS, TT and FF), which stands in ``signoff/pending`` as a fault of the
command; it was tried again here. Its setup slack at SS is +129.6 ps and
its hold +35.9 ps (FF); power at TT 205.9 mW and drop of the chip grid
1.49%. The harness's mutants caught 28 of 30 and 16 of 20 (93.3% and
80%), and its six survivors are the listed equivalents of 1.2 (testbench
notes, section 7.9). Its own checks printed:

.. code-block:: text

   check_pins: 61 pin pairs, 0 misses
   clock_arrivals: 36 values against constraints/rsse_pair_clocks.tcl, tolerance 1.0 ps, 0 misses
   clock_arrivals: ring clock feedthrough of 2 block constraints, tolerance 5.0 ps, 0 misses
   flat_timing: func fast: 676 rows compared, 6 untimed on both sides, 0 misses, worst difference -1.05 ps
   flat_timing: shift slow: 64 rows compared, 8 untimed on both sides, 0 misses, worst difference -9.97 ps
   abutment_hold: func fast: 49 inputs, 0 misses, worst hold slack 144.84 ps

The shift-mode difference of -9.97 ps is on the setup of ``scan_out[4]``
of the south copy into ``scan_in[4]`` of the north, a path with 4.9 ns
of slack, where the views read 10 ps more pessimistic than flat timing.
It is 0.03 ps inside the 10 ps tolerance, and in 1.2 the worst shift
difference was -0.75 ps. Its cause was not found. The abutment hold fell
from +222.2 to +144.8 ps at FF because the ring input port cells went
from 196 to 81.

The column of four was timed from the committed views (``make
column-timing`` on the integration build, whose views equal those that
the rebuilt check held): setup +113.8, +191.8 and +230.3 ps and hold
+26.5, +13.8 and +5.07 ps at SS, TT and FF in functional mode, and shift
setup +761.0, +809.1 and +831.1 ps, with no problem on any seam. The
integration notes, section 2, give the latencies and the seam figures.

6. CI
=====

``.ci/run`` in a clean clone of commit 5ed88aa (e64ee2e with the CI
script installing ``patch`` and ``diffutils``) with an empty ``HOME``
passed 31 of 31 steps in 3,128 s. It ran at the lowest priority beside
the closing runs, so its time is longer than it would be alone. In a clean clone of commit 462ac74, later and with documents
changed only, it passed 31 of 31 steps in 2,023 s alone on the machine.

7. Not run
==========

The release run of the sign-off command is on the release commit and is
given in the release note. No rule deck draws beyond the whole runs'
were made. ``make equiv-1.1`` was not run, since the RTL of 1.3 differs
from 1.2's by the REVISION register.
