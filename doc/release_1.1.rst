.. ============================================================================
.. release_1.1.rst  Release note of Feltre-RSSE 1.1
.. ============================================================================

=========================
Feltre-RSSE release 1.1
=========================

1. Release
==========

Release 1.1 of ``rsse`` is the hard macro built from commit 1136224.
Its design files are those of commit 37ba040, from whose clean checkout
``make signoff SIGNOFF_FLAGS=--record`` made the closing runs of both
levels, and the commits after it change documents, run records, pictures,
the record of the figures and the equivalence target of the tool layer
only. Release 1.1 has the function, outline, pins, memories, clocks and
constraints of release 1.0 (commit 568a697, design files of dba77f5),
with fewer cells and less power. The block is signed off: its whole run
ended in SIGNOFF PASS (29 checks passed), and the sign-off command's
release run on commit 1136224 ended in SIGNOFF PASS (30 checks passed, the record check among them). The two-copy harness
``rsse_pair`` ended in SIGNOFF OPEN, open only on its parasitics row,
which stands in ``signoff/pending`` as a fault of the command, so the
design is not signed off at the harness level. Release 1.0 stays
buildable from its commit.

2. Changes
==========

Run 13 split 1.0's cells, power and hold buffers by unit and cause, and
each change below follows a figure there or in runs 15 and 16.

* Hold at its cause (run 15, commit 1d1fb0b): memory clocks hung on a net
  of the register tree ahead of the registers, scan chains stitched again
  by clock leaf after the tree, and the ring tree delayed to the core's.
  The memory clock advance is 120 ps at SS since commit 70d6695 (run 16).
  Both the flow's timer and the sign-off command remove common path
  pessimism (run 13); uncertainty, derates and the repair's hold margin
  are those of 1.0.
* Twiddle tables per stage (commit 1dbacd6): each transform stage's table
  holds only the entries that its index reaches, 6,144 cells fewer in
  synthesis.
* Traceback clock gates (commits 09894c9 and 1d86893): the even-step hold,
  read data, fetch queue and path registers of each slot sit behind clock
  gates instead of multiplexers and free-running clocks; traceback
  registers 4.60 to 2.17 mW.
* Placement by data flow (run 14): a fence for the inverse transform was
  tried and not taken; in the 1.1 layout the inverse transform stands in
  one group beside its delay lines (``doc/floorplan.png``).
* The own rule deck checker was withdrawn (commit 97571de): the sign-off
  command's DRC check is the only check of the rule deck.

The Feltre-RSSE design review, section 2, says how each RTL change is
covered: the twiddle tables and three of the four traceback gates keep
every register value and are proved equal to the RTL of 1.0 by
``make equiv-1.0``; the read data register's gate changes its values
between reads and is covered by the locked bench, the traceback unit
test and the mutants.

3. Targets
==========

The targets of this release, measured by the whole run of the routed
block, against release 1.0. Power is at TT on the workload; logic power
is the command's ``power_mw`` less its ``macro_power_mw``, with the
memories' estimate unchanged (74.7 mW).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Target
     - 1.1
     - 1.0
   * - Placed cells
     - <= 108,000
     - 103,923, met
     - 117,408
   * - Hold buffers
     - <= 3,000
     - 2,893, met (305 at memory inputs)
     - 9,474 (10,308 by name, run 13)
   * - Logic power at TT
     - <= 29.0 mW
     - 27.9 mW, met
     - 32.0 mW
   * - Setup at SS, func
     - >= +20 ps
     - +37.9 ps, met
     - +40.5 ps
   * - Worst hold
     - >= +8 ps
     - +8.6 ps (FF), met
     - +8.1 ps
   * - Outline goal
     - 60,466 um2 L
     - passed
     - passed
   * - Clock insertion delay, core clock
     - <= 380 ps
     - 311 ps (SS), 234 ps (TT), 192 ps (FF)
     - 309, 233, 190 ps
   * - Clock skew, registers
     - <= 60 ps
     - 24.9 ps (SS), 18.0 ps (TT), 17.4 ps (FF); the memories are
       clocked ahead on purpose
     - 44.3, 36.1, 32.2 ps (registers and memories)
   * - SLVT share of cells
     - <= 28%
     - 10.0%
     - 9.4%
   * - Static IR drop of the block
     - <= 1%
     - 0.36%
     - 0.26%
   * - Throughput
     - >= 0.995 symbols per cycle
     - 1.0000
     - 1.0000
   * - Scan capture on the routed netlist
     - every register as the RTL
     - 21,199 of 21,199, untimed and on the layout's delays at FF
     - the same
   * - Mutants killed, all and control logic
     - 85%, 70%
     - 93.3%, 90%; the four survivors of 1.0
     - 93.3%, 90%
   * - Coverage, lines and branches
     - 90%
     - 99.87%, 99.86%
     - 99.87%, 99.87%

Every target of the release is met except the skew of the core clock,
which this table gives over the registers alone. Over every register and
SRAM clock pin it is missed at all three corners (section 7).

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
     - +37.9 ps at 851 ps (1.0: +40.5)
     - +128.5 ps (1.0: +126.3)
   * - Hold, worst of both modes and three corners
     - +8.6 ps (FF) (1.0: +8.1)
     - +36.5 ps (FF) (1.0: +38.3)
   * - Placed cells
     - 103,923 (95,555 synthesized, 21,199 registers)
     - 
   * - Power at TT on the workload
     - 102.6 mW, 74.7 mW of it the memories (estimate) (1.0: 106.7)
     - 205.3 mW (1.0: 213.4)
   * - Static IR drop
     - 0.36% (1.0: 0.26%)
     - 1.48% (1.0: 1.54%)
   * - Mutants killed, all and control logic
     - 93.3%, 90%
     - 90%, 80% (1.0: 90%, 85%)
   * - Coverage, lines and branches
     - 99.87%, 99.86%
     - 98.6%, 98.2% (1.0: 98.6%, 98.3%)
   * - Router and rule deck markers
     - 0
     - 0
   * - Own checks
     - scan shift, scan capture (untimed and on the layout's delays at
       FF), clock report (skew of the registers alone, section 7), SLVT
       share 10.0%, slack gate, all passed
     - pins (61 pairs), clock arrivals (36 values), flat timing (worst -3.5 ps), abutment hold (+241.4 ps at FF), all passed

The column of four, timed from the views of this release (run 16,
``make column-timing``), met setup and hold across every seam in both
modes at SS, TT and FF. Its worst hold is +4.5 ps at FF on a decision
output of copy 3 (+8.2 ps in 1.0, run 08), and its worst setup +112.4 ps
at SS (+109.5 ps). The integration notes, sections 2 and 5, give the
latencies, feedthroughs, power and drop of this release.

5. Reproducing
==============

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit
37ba040 made the figures above in 3,813 s (64 minutes) on the 15-core
machine, at eight threads for the layout (run 17). ``signoff run
signoff/rsse.toml --release`` on commit 1136224 took 1,553 s and ended in
SIGNOFF PASS. CI (``.ci/run`` in a clean clone of commit b5f4e52 with an
empty ``HOME``) passed all 22 steps in 1,664 s. The commits after b5f4e52
change documents and run records only.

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
       command. The pin check and flat timing of the pair stand in.
   * - Rule deck
     - The sign-off command's DRC check passed at both levels, on its own
       draw of windows in the closing runs and, for 1.0's layouts, on the
       further seeds of runs 10 and 12. No other check of the deck is made.
   * - Size
     - 103,923 placed cells against 103,800 planned by part at
       ``STATES = 2`` (specification, section 10.4), set from this
       layout, and 84,000 in the first plan at 8 states.
   * - Read data register
     - Its clock gate changes its values between reads, so it is not
       proved equal to 1.0; the bench, the unit test and the mutants cover
       it.
   * - Transforms' delay memories
     - Clocked behind their stages' clock gates, so the memory clock
       advance does not reach them; their inputs hold all 305 memory hold
       buffers. A clock gate of their own on an early tree net was not
       tried.
   * - Hold margin
     - +8.6 ps in the block, about the 4 to 6 ps that flat timing can lose
       inside a copy. Copy 3's decision outputs keep +4.5 ps at FF in the
       column, against the top's output clock of that copy.
   * - Fifth block buffer and listed mutants
     - The fifth buffer is never used at the ports. Four block survivors
       and the harness's equivalent survivors are listed misses.
   * - Memory timing and power
     - Typical-only views, so paths through the memories, their pulse
       width and their power are estimates.
   * - Equivalence scope
     - ``scan_en`` low, scan outputs, crossings and power-up state left
       out.
   * - Scan
     - Stuck-at coverage is not measured by any tool here. ``scan_en``
       changes only with both clocks stopped and is not timed.

7. Erratum: clock skew
======================

The specification, section 8.2, holds the skew of the core clock within
60 ps over the flops and the SRAM clock pins alike, with the memories
clocked together with the flops. In the 1.1 layout the tree stage clocks
the 20 memories 120 ps ahead of the registers (``macro_clock_advance``,
commit 70d6695), and from commit 100e30c the clock report judged the skew
over the registers alone. Its PASS lines in the closing runs therefore
say nothing about the memories, and release 1.1 misses the skew target at
every corner, by 111.1 ps at SS.

The skew of the core clock in the layout of 37ba040 is given below, from
the clock report of run 17 (``make checks``, wires extracted from the
routed layout). Figures at the SRAM clock pins are estimates at SS and FF,
because the memories have a typical timing view only.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Every sink (20,616), skew
     - Registers (20,596), range and skew
     - SRAM clock pins (20), range
   * - SS
     - 171.1 ps, target 60 ps, missed
     - 285.7 to 310.6 ps, 24.9 ps
     - 139.5 to 294.2 ps
   * - TT
     - 128.2 ps, target 60 ps, missed
     - 216.0 to 234.1 ps, 18.0 ps
     - 105.9 to 223.0 ps
   * - FF
     - 104.5 ps, target 60 ps, missed
     - 174.2 to 191.7 ps, 17.4 ps
     - 87.2 to 183.2 ps

Release 1.0 kept 44.3 ps at SS over its registers and memories. The clock
report of commit 520f409 judges every register and SRAM clock pin of each
clock, and on the 1.1 layout it fails at SS, TT and FF with the figures
above. Read with the layout's own SPEF instead, it gives 167.9, 125.8 and
102.2 ps and fails as well. Release 1.2 is to bring the core clock tree
within 60 ps over every sink.
