.. ============================================================================
.. release_1.2.rst  Release note of Feltre-RSSE 1.2
.. ============================================================================

=========================
Feltre-RSSE release 1.2
=========================

1. Release
==========

Release 1.2 of ``rsse`` is the hard macro built from commit 5e26231. Its
design files are those of commit 80c8678, from whose clean checkout ``make
signoff SIGNOFF_FLAGS=--record`` made the closing runs of both levels (run
19), and the commits after it change documents, run records, pictures, the
record of the figures and the tool layer's equivalence targets only.
Release 1.2 has the function, outline, pins, memories and block
constraints of release 1.1 (commit 1136224, design files of 37ba040), with
the core clock's skew inside its 60 ps target over every flop and SRAM
clock pin, which 1.1 missed (section 7 of its note). The block is signed
off: its whole run ended in SIGNOFF PASS (29 checks passed), and the
sign-off command's release run on commit 5e26231 ended in SIGNOFF PASS (30
checks passed, the record check among them). The two-copy harness
``rsse_pair`` ended in SIGNOFF OPEN, open only on its parasitics row,
which stands in ``signoff/pending`` as a fault of the command, so the
design is not signed off at the harness level. Releases 1.0 and 1.1 stay
buildable from their commits.

2. Changes
==========

* Memories inside the skew window (run 18, commit c7c3783). The tree
  stage aims every memory 25 ps ahead of the latest register of its
  clock, by its own estimate at SS, and pads each memory's clock buffer to
  reach that aim. In 1.1 it aimed them 120 ps ahead of the registers'
  mean.
* Own clock gates for the transforms' delay memories (commit 0dddad4).
  Each of the four delay memories has a gate of its own with its stage's
  enable, on the stage's free clock, so the tree can hang it early. The
  tree stage resizes these gates to ICGx4 and sets them beside their
  memories. In 1.1 the memories sat behind their stages' gates and held
  all 305 memory hold buffers.
* Ring input hold at the port (commit c7c3783). HB4 delay cells go in at
  each ring input port, ahead of the fan-out and of setup repair, in
  place of a chain of buffers at each register (1,030 hold buffers in
  1.1).
* The clock report judges skew over every register and SRAM clock pin
  (commit 520f409), and its self-test fails a tree that clocks a memory
  100 ps ahead. The scan shift check fails a register outside the chains,
  and the final slack gate needs both timing corners (commit a0e4b60).

The Feltre-RSSE design review, section 4, says how the RTL change is
covered: ``make equiv-1.1`` proves the RTL of 1.1 equal to its netlist,
that netlist equal to the present one register by register with clock
gates taken as enables, and the present netlist equal to the present
RTL. Section 3 of the review lists the own checks that judged less than
their requirement, with their fixes.

3. Targets
==========

The targets of this release, measured by the whole run of the routed
block and the project's own checks in the closing runs (run 19), against
releases 1.1 and 1.0. Power is at TT on the workload; logic power is the
command's ``power_mw`` less its ``macro_power_mw``, with the memories'
estimate unchanged (74.7 mW).

.. list-table::
   :header-rows: 1
   :widths: 30 18 22 15 15

   * - Figure
     - Target
     - 1.2
     - 1.1
     - 1.0
   * - Core clock skew, every flop and SRAM clock pin
     - <= 60 ps
     - 51.0 ps (SS), 38.2 ps (TT), 32.4 ps (FF), met
     - 171.1, 128.2, 104.5 ps, missed
     - 44.3, 36.1, 32.2 ps
   * - Core clock skew, registers alone
     - 
     - 31.5, 19.4, 17.0 ps
     - 24.9, 18.0, 17.4 ps
     - 
   * - Clock insertion delay, core clock
     - <= 380 ps
     - 292 ps (SS), 219 ps (TT), 179 ps (FF), met
     - 311, 234, 192 ps
     - 309, 233, 190 ps
   * - Hold buffers
     - <= 3,000
     - 2,821, met (1,157 at memory inputs, 196 delay cells at the ring
       input ports)
     - 2,893 (305)
     - 9,474
   * - Placed cells
     - <= 108,000
     - 104,419, met
     - 103,923
     - 117,408
   * - Logic power at TT
     - <= 29.0 mW
     - 27.96 mW, met
     - 27.9 mW
     - 32.0 mW
   * - Setup at SS, func
     - >= +20 ps
     - +41.6 ps, met
     - +37.9 ps
     - +40.5 ps
   * - Worst hold
     - >= +8 ps
     - +8.7 ps (FF), met
     - +8.6 ps
     - +8.1 ps
   * - Outline goal
     - 60,466 um2 L
     - passed
     - passed
     - passed
   * - SLVT share of cells
     - <= 28%
     - 11.9%
     - 10.0%
     - 9.4%
   * - Static IR drop of the block
     - <= 1%
     - 0.33%
     - 0.36%
     - 0.26%
   * - Throughput
     - >= 0.995 symbols per cycle
     - 1.0000
     - 1.0000
     - 1.0000
   * - Scan capture on the routed netlist
     - every register as the RTL
     - 21,199 of 21,199, untimed and on the layout's delays at FF
     - 21,199 of 21,199
     - the same
   * - Mutants killed, all and control logic
     - 85%, 70%
     - 93.3%, 90%; the four survivors of 1.0
     - 93.3%, 90%
     - 93.3%, 90%
   * - Coverage, lines and branches
     - 90%
     - 99.87%, 99.86%
     - 99.87%, 99.86%
     - 99.87%, 99.87%
   * - Column of four, worst seam or chain slack
     - >= 0
     - hold +5.1 ps (FF), setup +108.3 ps (SS)
     - +4.5, +112.4 ps
     - +8.2, +109.5 ps

Every target of the release is met. The 196 port cells of the hold
buffers are HB4 delay cells at the ring input ports, counted with the
repair's hold buffers.

4. Figures of both levels
=========================

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - ``rsse``
     - ``rsse_pair``
   * - Verdict
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF OPEN, 27 checks passed, parasitics open
   * - Setup at SS, functional mode
     - +41.6 ps at 851 ps (1.1: +37.9)
     - +124.9 ps (1.1: +128.5)
   * - Hold, worst of both modes and three corners
     - +8.7 ps (FF) (1.1: +8.6)
     - +36.8 ps (FF) (1.1: +36.5)
   * - Placed cells
     - 104,419 (96,275 synthesized, 21,199 registers)
     - 
   * - Power at TT on the workload
     - 102.7 mW, 74.7 mW of it the memories (estimate) (1.1: 102.6)
     - 205.4 mW (1.1: 205.3)
   * - Static IR drop
     - 0.33% (1.1: 0.36%)
     - 1.48% (1.1: 1.48%)
   * - Mutants killed, all and control logic
     - 93.3%, 90%
     - 93.3%, 80%; six survivors, all among the seven listed equivalents (1.1: 90%, 80%)
   * - Coverage, lines and branches
     - 99.87%, 99.86%
     - 98.6%, 98.2%
   * - Router and rule deck markers
     - 0
     - 0
   * - Own checks
     - scan shift, scan capture (untimed and on the layout's delays at
       FF), clock report over every sink, SLVT share 11.9%, slack gate,
       all passed
     - pins (61 pairs), clock arrivals (36 values), flat timing (worst -1.04 ps), abutment hold (+222.2 ps at FF), all passed

The column of four, timed from the views of this release (run 18,
``make column-timing``), met setup and hold across every seam in both
modes at SS, TT and FF. Its worst hold is +5.1 ps at FF (+4.5 ps in 1.1)
and its worst setup +108.3 ps at SS (+112.4 ps). The integration notes,
sections 2 and 5, give the latencies, feedthroughs, power and drop of
this release.

5. Reproducing
==============

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean checkout of
commit 80c8678 made the figures above in 4,380 s (73 minutes) on the
15-core machine (run 19). ``signoff run signoff/rsse.toml --release`` on
commit 5e26231 took 1,568 s and ended in SIGNOFF PASS (30 checks passed,
the record check among them). CI (``.ci/run`` in a clean clone of commit
56a5816 with an empty ``HOME``) passed all 22 steps in 1,681 s; its layout
equals the closing run's, byte for byte, at the default of six threads.
``make equiv-1.1`` (184 s) and its self-test (70 s) passed on the RTL of
0dddad4, which the release's RTL equals.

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
       command, tried again in the closing runs of 1.2. The pin check and
       flat timing of the pair stand in.
   * - Memory inputs beyond the window
     - On the 1.1 layout the traceback banks needed 35 to 55 ps of clock
       advance at FF over their launching registers and the delay
       memories 25 to 38 ps, more than the 28 ps that the window allows.
       They hold 668 and 314 of the 1,157 hold buffers at memory inputs
       (run 18).
   * - Flow's ring input delay at FF
     - The layout stages read the constraints at the slow role, so their
       minimum input delay on the ring inputs is the SS value at FF too,
       and the port cells carry about 100 ps more than sign-off needs.
   * - Hold margin
     - +8.7 ps in the block, about the 4 to 6 ps that flat timing can lose
       inside a copy. The column keeps +5.1 ps at FF.
   * - Equivalence with 1.0
     - ``make equiv-1.0`` ends without an answer on the RTL of 1.2,
       because its intermediate netlist now holds the memory gates. The
       chain to 1.0 runs through 1.1: ``make equiv-1.0`` passed on the RTL
       of 1.1, and ``make equiv-1.1`` passes on that of 1.2.
   * - Read data register
     - Its clock gate (1.1) changes its values between reads, so it is
       not proved equal to 1.0; the bench, the unit test and the mutants
       cover it.
   * - Rule deck
     - The sign-off command's DRC check passed at both levels on its own
       draw of windows in the closing runs. No other check of the deck is
       made.
   * - Size
     - 104,419 placed cells against 103,800 planned by part at
       ``STATES = 2`` (specification, section 10.4), and 84,000 in the
       first plan at 8 states.
   * - Own checks with gaps
     - The design review, section 3, lists five gaps of the own checks
       whose fixes are planned and not made.
   * - Fifth block buffer and listed mutants
     - The fifth buffer is never used at the ports. Four block survivors
       and the harness's equivalent survivors are listed misses.
   * - Memory timing and power
     - Typical-only views, so paths through the memories, their clock
       arrivals at SS and FF, their pulse width and their power are
       estimates.
   * - Equivalence scope
     - ``scan_en`` low, scan outputs, crossings and power-up state left
       out. The memory gates are taken to power up as their stage's gate.
   * - Scan
     - Stuck-at coverage is not measured by any tool here. ``scan_en``
       changes only with both clocks stopped and is not timed.
