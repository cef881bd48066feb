.. ============================================================================
.. release_1.3.rst  Release note of Feltre-RSSE 1.3
.. ============================================================================

=========================
Feltre-RSSE release 1.3
=========================

1. Release
==========

Release 1.3 of ``rsse`` is the hard macro built from commit bf52c64. Its
design files are those of commit e64ee2e, from whose clean checkout
``make signoff SIGNOFF_FLAGS=--record`` made the closing runs of both
levels and of the trial ECO (run 22), and the commits after it change
documents, run records, pictures and the record of the figures only.
Release 1.3 keeps the function, outline, pins, memories and block
constraints of release 1.2 (commit 5e26231, design files of 80c8678) and
adds one register, REVISION, whose metal revision comes from tie cells
that a metal-only ECO can rewire. Its base layers carry 63 groups of
spare cells, and the project gains a metal-only ECO stage with its own
sign-off configuration, proved on a trial that is not released.

The block is signed off: its whole run ended in SIGNOFF PASS
(30 checks passed), and the sign-off command's release run on commit
bf52c64 ended in SIGNOFF PASS (31 checks passed, the record check among them). The trial ECO's whole
run ended in SIGNOFF PASS (29 checks passed). The two-copy harness ``rsse_pair`` ended in
SIGNOFF OPEN, open only on its parasitics row, which stands in
``signoff/pending`` as a fault of the command and failed the same way
when tried again, so the design is not signed off at the harness level.
Releases 1.0 to 1.2 stay buildable from their commits.

2. Changes
==========

* REVISION at ring address 0x007 (interface, section 3; specification,
  section 7.7). It reads ``0x0000_1300`` at 1.3: BASE [15:8] is the
  all-layer revision, fixed in the RTL, and METAL [7:0] the metal
  revision, 0. Each METAL bit has a tie-high and a tie-low cell, both
  placed, and only the bit's net chooses between them. Synthesis keeps
  both cells of every bit, the floorplan marks them and their nets
  dont_touch, and placement sets the unused tie beside the one in use.
  ``METAL_REVISION`` in ``rtl/rsse_pkg.sv`` names the value once.
* Spare cells (specification, sections 17.1 and 17.2). 63 groups on a
  30 um grid over the L, 1,008 cells and 179.1 um2 in all. Each group
  holds two scan flops of each clock, a NAND2, NOR2, XOR2, AO22 and
  inverter, AOI21, AOI22, OAI21, OAI22, an inverter, a buffer and a tie
  cell. The flops are in the scan chains with D tied and hang on the
  ungated trees. Every spare is FIXED and dont_touch, and is held to the
  list written when it was made.
* Metal-only ECO stage (specification, section 17.3; integration notes,
  section 10). ``make metal-eco`` patches a copy of the design from
  ``eco/NAME``, synthesises it, holds the rebuilt start to the committed
  digest of the base layers (``views/rsse_base_layers.txt``), moves the
  pins of the patch list, reroutes only the touched nets, and fails on
  any moved wire of an untouched net. ``signoff/rsse_eco.toml`` judges it
  with the block's limits, a ``[frozen]`` table and goals of its own.
* Ring input hold at FF (run 21). The tree, route, ECO and final stages
  read the constraints once for each corner at its own role, so hold
  repair at FF meets FF's minimum input delay (-142 ps) and not SS's
  (-238 ps). The timing ECO puts a delay cell before each end that
  extraction leaves short of the hold margin. The ring inputs carry 81
  port delay cells at 48 inputs (8.15 um2), against 196 (20.0 um2) in
  1.2: 77 HB4 cells of 41.8 to 75.5 ps at FF on their slower edge (45.6 ps
  on average) and four that setup repair sized down to BUFx2 (16 to
  26 ps), by the timing engine's delay calculation on the extracted
  closing layout.
* Own checks. The final stage counts unconstrained endpoints,
  constraints that match nothing, illegal macros, open supply pins and
  unrouted nets, and ``make gate`` fails on a count or slack that
  ``signoff/pending`` does not hold at its figure. The floorplan check
  judges the starting utilization against 62% within 2 points.
  ``make xcheck`` runs the four-state reset runs in CI and in ``make
  signoff``. New checks: ``make check-revision``, ``make
  spare-distance``, ``make eco-config``, the ECO stage's digest and
  routing comparisons, each with a self-test on bad inputs.

The Feltre-RSSE design review, section 5, gives each change with its
failing case in 1.2 and the test or run that covers it, and the five
findings of the review of the ECO provisions.

3. Targets
==========

The targets of this release, measured by the whole run of the routed
block and the project's own checks in the closing runs (run 22), against
releases 1.2 and 1.1. Power is at TT on the workload; logic power is the
command's ``power_mw`` less its ``macro_power_mw``, with the memories'
estimate unchanged (74.7 mW).

.. list-table::
   :header-rows: 1
   :widths: 30 18 22 15 15

   * - Figure
     - Target
     - 1.3
     - 1.2
     - 1.1
   * - Placed cells, spares included
     - <= 108,000
     - 104,458, met (1,008 spares)
     - 104,419
     - 103,923
   * - Hold buffers
     - <= 2,821
     - 2,427 (1,004 at memory inputs), met
     - 2,821
     - 2,893
   * - Ring input port delay cells
     - less area than 1.2
     - 81 cells at 48 inputs, 8.15 um2, met
     - 196 cells, 20.0 um2
     - 
   * - Logic power at TT
     - <= 29.0 mW
     - 28.22 mW, met
     - 27.96 mW
     - 27.9 mW
   * - Setup at SS, func
     - >= +20 ps
     - +41.7 ps, met
     - +41.6 ps
     - +37.9 ps
   * - Worst hold
     - >= +8 ps
     - +9.6 ps (FF), met
     - +8.7 ps
     - +8.6 ps
   * - Core clock skew, every flop, spare flop and SRAM clock pin
     - <= 60 ps
     - 46.1 ps (SS), 36.3 ps (TT), 33.6 ps (FF), met
     - 51.0, 38.2, 32.4 ps
     - 171.1, 128.2, 104.5 ps
   * - Clock insertion delay, core clock
     - <= 380 ps
     - 285 ps (SS), 214 ps (TT), 175 ps (FF), met
     - 292, 219, 179 ps
     - 311, 234, 192 ps
   * - Register to the nearest spare flop of its clock, and to a group
     - <= 30 um
     - flop 20.6 um (core clock), 17.8 um (ring clock); group 21.2 and
       19.2 um, met
     - no spares
     - no spares
   * - SLVT share of cells
     - <= 28%
     - 11.7%
     - 11.9%
     - 10.0%
   * - Static IR drop of the block
     - <= 1%
     - 0.26%
     - 0.33%
     - 0.36%
   * - Throughput
     - >= 0.995 symbols per cycle
     - 1.0000
     - 1.0000
     - 1.0000
   * - Scan capture on the routed netlist
     - every register as the RTL, every spare its tied value
     - 21,199 of 21,199 registers and 252 of 252 spare flops, untimed and on the layout's delays at FF
     - 21,199 of 21,199
     - 21,199 of 21,199
   * - Mutants killed, all and control logic
     - 85%, 70%
     - 93.3%, 90%; the four survivors of 1.0
     - 93.3%, 90%
     - 93.3%, 90%
   * - Coverage, lines and branches
     - 90%
     - 99.87%, 99.86%
     - 99.87%, 99.86%
     - 99.87%, 99.86%
   * - Column of four, worst seam or chain slack
     - >= 0
     - hold +5.07 ps (FF), setup +113.8 ps (SS)
     - +5.1, +108.3 ps
     - +4.5, +112.4 ps

Every target of the release is met. The spares' power at TT is 0.325 mW, 0.280 mW of it in
the clock pins of the 126 spare flops on the core clock, from ``make
spare-power`` with the final stage's parasitics and the timing engine's
default activity, an estimate.

4. Figures of both levels and of the trial ECO
==============================================

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``rsse``
     - ``rsse_eco`` (trial)
     - ``rsse_pair``
   * - Verdict
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF OPEN, 27 checks passed, parasitics open
   * - Setup at SS, functional mode
     - +41.7 ps at 851 ps (1.2: +41.6)
     - +41.7 ps
     - +129.6 ps (1.2: +124.9)
   * - Hold, worst of both modes and three corners
     - +9.6 ps (FF) (1.2: +8.7)
     - +9.6 ps (FF)
     - +35.9 ps (FF) (1.2: +36.8)
   * - Placed cells
     - 104,458 (95,375 synthesized, 21,199 registers, 1,008 spares)
     - 104,458, none added, removed, resized or moved
     -
   * - Power at TT on the workload
     - 102.9 mW, 74.7 mW of it the memories (estimate) (1.2: 102.7)
     - 102.9 mW
     - 205.9 mW (1.2: 205.4)
   * - Static IR drop
     - 0.26% (1.2: 0.33%)
     - 0.26%
     - 1.49% (1.2: 1.48%)
   * - Mutants killed, all and control logic
     - 93.3%, 90%
     - 93.3%, 90%
     - 93.3%, 80%; six survivors, all listed equivalents
   * - Coverage, lines and branches
     - 99.87%, 99.86%
     - 99.87%, 99.86%
     - 98.6%, 98.2%
   * - Router and rule deck markers
     - 0
     - 0
     - 0
   * - Own checks
     - scan shift, scan capture (untimed and on the layout's delays
       at FF), clock report over every sink, SLVT share 11.7%,
       spare distances, revision ties, four-state reset runs, gate,
       all passed
     - digest of the base layers, revision ties (METAL 0x01),
       routing comparison (0 of 114,075 untouched nets moved), all
       passed
     - pins (61 pairs), clock arrivals (36 values), flat timing
       (worst -1.05 ps in func, -9.97 ps in shift), abutment hold
       (+144.8 ps at FF), all passed

The trial ECO (``eco/metal_revision_1``) moves METAL bit 0 of REVISION
from its tie-low to its tie-high cell, so REVISION reads ``0x0000_1301``,
with the change of ``METAL_REVISION``, the model's constant and the
benches' expected value as its patch. In the closing runs the stage took
134 s, held its start to the committed digest, rerouted one net on M1 to
M4 and moved no wire of any other net (run 22; run 20 gives the
stage's own trial). The trial changes no design file of 1.3 and is not
released.

The column of four, timed from the views of this release (``make
column-timing``, run 22), met setup and hold across every seam in both
modes at SS, TT and FF. Its worst hold is +5.07 ps at FF, on copy 3's
``dec_first`` (+5.1 ps in 1.2), and its worst setup +113.8 ps at SS
(+108.3 ps). The integration notes, sections 2 and 5, give the
latencies, feedthroughs, power and drop of this release.

5. Reproducing
==============

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean checkout of
commit e64ee2e made the figures above in 5,609 s (94 minutes) on the
15-core machine (run 22), the trial ECO and its whole run included.
``signoff run signoff/rsse.toml --release`` on commit bf52c64 took
1,608 s and ended in SIGNOFF PASS (31 checks passed, the record check among them). CI
(``.ci/run`` in a clean clone with an empty ``HOME``) passed all 31
steps on commit 462ac74 in 2,023 s, and on commit 5ed88aa in 3,128 s at
the lowest priority beside the closing runs; its layout and the closing run's equal the integration
build's, byte for byte.

6. Open items
=============

The items below stay open in this release. They match
``signoff/pending`` and the README, section 5.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Reason
   * - Harness parasitics (``signoff/pending``)
     - The 61 seam nets join touching pins with no wire, so the command's
       parasitics check cannot pass at the harness. A fault of the
       command, tried again in the closing runs of 1.3. The pin check and
       flat timing of the pair stand in.
   * - Unconstrained endpoints (``signoff/pending``)
     - The final stage counts 7: the two forwarded clock outputs, which
       have no output delay, and ``ring_rst_n_out`` with the first flop of
       each of the four reset synchronizers, which the reset pins'
       maximum delay bounds. The gate holds the count at 7.
   * - Memory inputs beyond the window
     - The traceback banks and the delay memories need more clock advance
       at FF over their launching registers than the 60 ps window allows
       (run 18); 1,004 of the hold buffers stand at memory inputs. The
       launching registers were not moved to the late end of the window.
   * - Hold margin
     - +9.6 ps in the block, about the 4 to 6 ps that flat timing can
       lose inside a copy. The column keeps +5.07 ps at FF.
   * - Ring feedthrough
     - Flat timing of the harness gives a derated ring clock feedthrough
       of 228 ps at SS, against the 223 ps in the block constraints, at
       the edge of the 5 ps that ``make check-arrivals`` allows.
   * - Spares
     - The spares' power is an estimate at default activity. A spare used
       by an ECO is told apart only by its connections, which the
       distance check does not read. Every group carries ring clock flops,
       more than the ring clock's registers need, so the ring tree spans
       the L.
   * - ECO patch lists
     - A patch list names the release's synthesized nets, so it holds for
       that release alone. Open ties drive nothing, so equivalence passes
       with or without them, and only ``make check-revision`` reads them.
   * - Equivalence with earlier releases
     - The function changed by one register, so no proof against the RTL
       of 1.2 is made. ``make equiv-1.1`` and ``make equiv-1.0`` compare
       with their releases' RTL and are not run for 1.3.
   * - Read data register
     - Its clock gate (1.1) changes its values between reads, so it is
       not proved equal to 1.0; the bench, the unit test and the mutants
       cover it.
   * - Rule deck
     - The sign-off command's DRC check passed on its own draw of windows
       in the closing runs. No other check of the deck is made.
   * - Listed mutants
     - Four block survivors and the harness's equivalent survivors are
       listed misses (``tests/bench/README.rst``).
   * - Memory timing and power
     - Typical-only views, so paths through the memories, their clock
       arrivals at SS and FF, their pulse width and their power are
       estimates.
   * - Equivalence scope
     - ``scan_en`` low, scan outputs, crossings and power-up state left
       out. The memory gates are taken to power up as their stage's gate.
   * - Scan
     - Stuck-at coverage is not measured by any tool here. ``scan_en``
       changes only with both clocks stopped and is not timed. The
       capture test's case of a spare off the chain fails on the chain
       length before it reaches the spare.
