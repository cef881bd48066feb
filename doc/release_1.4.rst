.. ============================================================================
.. release_1.4.rst  Release note of Feltre-RSSE 1.4
.. ============================================================================

=========================
Feltre-RSSE release 1.4
=========================

1. Release
==========

Release 1.4 of ``rsse`` is the hard macro built from commit d7b3e97. Its
design files are those of commit 467e31c, from whose clean checkout
``make signoff SIGNOFF_FLAGS=--record THREADS=6`` made the closing runs of
both levels (run 26), and the commits after it change documents, run
records, pictures and the record of the figures only. Release 1.4 is a
release of all layers. It keeps the outline, pins, memories, block
constraints and spare groups of release 1.3 (commit bf52c64, design files
of e64ee2e) and repairs one defect of its arithmetic: the transforms'
round-half-up bias, which put symbol 0 of nearly every clean 1024-QAM block
on the wrong decision. REVISION reads ``0x0000_1400``.

The block is signed off: its whole run ended in SIGNOFF PASS (30 checks
passed). The sign-off command's release run on commit d7b3e97 ended in SIGNOFF
PASS (31 checks passed, the record check among them). The two-copy harness ``rsse_pair`` ended in SIGNOFF
OPEN, open only on its parasitics row, which stands in ``signoff/pending``
as a fault of the command and failed the same way when tried again, so the
design is not signed off at the harness level.

The metal-only ECO of release 1.3.1 (``eco/sync_seen``), which was built
and checked but not signed off, is not carried into 1.4. It and the ECO
stage name nets of 1.3's netlist, so they run at commit 3a65895 and are not
part of the build or CI of 1.4. Releases 1.0 to 1.3 stay buildable from
their commits.

2. Changes
==========

* Prefilter bias tables (specification, section 3.4; run 25). Every
  transform stage still rounds half up. The prefilter carries six more
  fraction bits and takes off two tables of the expected rounding error,
  indexed by the stream position: the forward transform's, times the
  bin's coefficient, before the gain, and the spectrum of the inverse
  transform's own error at the output rounding. ``scripts/gen_bias.py``
  computes both in exact fractions and writes ``rtl/rsse_bias_rom.sv``
  and ``model/rsse_bias.h``. The largest mean offset of any sample
  position at ``G = 4`` falls from 1.27 to 0.053 grid steps of 1024-QAM on
  channel A and from 1.13 to 0.043 on a clean channel with unit
  coefficients (model sweep, specification, section 3.13).
* REVISION BASE 0x14 (specification, section 7.7), METAL 0x00.
* Tests. The model's check adds a clean channel at 16- to 1024-QAM, zero
  and minimum-phase taps, ``G = 3`` and 4, at 2, 4 and 8 states, which
  fails at each without the tables. The generated cases add five clean
  cases with the sent symbols (``sent.hex``), and the testbench the run
  ``clean``, which compares every data decision with the symbol sent and
  fails on the RTL of 1.3 at symbol 0 of both 1024-QAM cases.
* Harness. The copies' clock arrivals were measured again on the 1.4
  views (``constraints/rsse_pair_clocks.tcl``). Flat timing in shift mode
  finds the views up to 14.15 ps pessimistic on the setup of scan ports,
  beyond the 10 ps of the integration notes, and the miss stands in
  ``signoff/pending`` (section 6).
* Build. ``make signoff`` and CI no longer make the 1.3.1 ECO, and ``make
  signoff`` times the column of four.

The Feltre-RSSE design review, section 7, gives the defect with its
failing case and the tests that cover it.

3. Targets
==========

The targets of this release, measured by the whole runs and the project's
own checks in the closing runs (run 26), against release 1.3 (run 22).
Logic power is the command's ``power_mw`` less its ``macro_power_mw``, with
the memories' estimate unchanged (74.7 mW).

.. list-table::
   :header-rows: 1
   :widths: 34 20 26 20

   * - Figure
     - Target
     - 1.4
     - 1.3
   * - Clean channel at the nominal settings
     - every data symbol as sent
     - 0 wrong in 16,320 (bench), met
     - symbol 0 wrong in 16 of 16 blocks of 1024-QAM
   * - Placed cells, spares included
     - <= 108,000
     - 106,237, met (1,008 spares)
     - 104,458
   * - Hold buffers
     - <= 2,821
     - 2,476 (1,184 at memory inputs), met
     - 2,427
   * - Logic power at TT
     - <= 29.0 mW
     - 28.71 mW, met
     - 28.22 mW
   * - Setup at SS, func
     - >= +20 ps
     - +44.4 ps, met
     - +41.7 ps
   * - Worst hold
     - >= +8 ps
     - +9.4 ps (FF), met
     - +9.6 ps
   * - Core clock skew, every flop, spare flop and SRAM clock pin
     - <= 60 ps
     - 56.2 ps (SS), 42.0 ps (TT), 34.2 ps (FF), met
     - 46.1, 36.3, 33.6 ps
   * - Clock insertion delay, core clock
     - <= 380 ps
     - 270 ps (SS), 204 ps (TT), 168 ps (FF), met
     - 285, 214, 175 ps
   * - Register to the nearest spare flop of its clock, and to a group
     - <= 30 um
     - flop 20.7 um (core clock), 19.3 um (ring clock); group 21.1 and
       20.3 um, met
     - 20.6, 17.8; 21.2, 19.2 um
   * - Utilization of the L at start
     - 62%, within 2 points
     - 61.1%, met
     - 60.7%
   * - SLVT share of cells
     - <= 28%
     - 13.5%
     - 11.7%
   * - Static IR drop of the block
     - <= 1%
     - 0.26%
     - 0.26%
   * - Throughput
     - >= 0.995 symbols per cycle
     - 1.0000
     - 1.0000
   * - Scan capture on the routed netlist
     - every register as the RTL, every spare its tied value
     - 21,302 of 21,302 registers and 252 of 252 spare flops, untimed and
       on the layout's delays at FF
     - 21,199 and 252
   * - Mutants killed, all and control logic
     - 85%, 70%
     - 93.3%, 90%; the four survivors of 1.0
     - 93.3%, 90%
   * - Coverage, lines and branches
     - 90%
     - 99.90%, 99.92%
     - 99.87%, 99.86%
   * - Column of four, worst seam or chain slack
     - >= 0
     - hold +7.69 ps (FF), setup +111.6 ps (SS)
     - +5.07, +113.8 ps

Every target of the release is met. The core clock's skew over every sink
rose by 10.1 ps at SS, because the SRAM pins are clocked earlier against
the latest register (specification, section 8.2); registers alone keep
25.5 ps.

4. Figures of both levels
=========================

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``rsse``
     - ``rsse_pair``
   * - Verdict
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF OPEN, 27 checks passed, parasitics open
   * - Setup at SS, functional mode
     - +44.4 ps at 851 ps (1.3: +41.7)
     - +127.8 ps (1.3: +129.6)
   * - Hold, worst of both modes and three corners
     - +9.4 ps (FF) (1.3: +9.6)
     - +37.2 ps (FF) (1.3: +35.9)
   * - Placed cells
     - 106,237 (97,115 synthesized, 21,302 registers, 1,008 spares)
     -
   * - Power at TT on the workload
     - 103.4 mW, 74.7 mW of it the memories (estimate) (1.3: 102.9)
     - 206.9 mW (1.3: 205.9)
   * - Static IR drop
     - 0.26% (1.3: 0.26%)
     - 1.50% (1.3: 1.49%)
   * - Mutants killed, all and control logic
     - 93.3%, 90%
     - 93.3%, 80%; six survivors, all listed equivalents
   * - Coverage, lines and branches
     - 99.90%, 99.92%
     - 98.98%, 98.96%
   * - Router and rule deck markers
     - 0
     - 0
   * - Own checks
     - scan shift, scan capture (untimed and on the layout's delays at
       FF), clock report over every sink, SLVT share 13.5%, spare
       distances, revision ties, four-state reset runs, gate, all passed
     - pins (61 pairs), clock arrivals (36 values), flat timing (worst
       -1.04 ps in func; -14.15 ps in shift, listed), abutment hold
       (+140.7 ps at FF), all passed

The column of four, timed from the views of this release (``make
column-timing``, run 26), met setup and hold across every seam in both
modes at SS, TT and FF. The integration notes, sections 2 and 5, give the
latencies, feedthroughs, power and drop of this release.

5. Reproducing
==============

``make signoff SIGNOFF_FLAGS=--record THREADS=6`` in a clean checkout of
commit 467e31c made the figures above in 3,741 s (62 minutes) on the
15-core machine (run 26). An earlier closing run on commit fc23fcd
stopped when the block's whole run failed on 13 testbench runs, one more
than the command takes. ``signoff run signoff/rsse.toml --release`` on commit d7b3e97
took 1,633 s on the closing build and ended in SIGNOFF PASS (31 checks
passed). CI (``.ci/run`` in a clean clone with an empty ``HOME``) passed all 26
steps on commit d74bb1e in 2,074 s beside the closing runs, and its
layout equals the closing run's.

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
       command, tried again in the closing runs of 1.4. The pin check and
       flat timing of the pair stand in.
   * - Shift-mode views (``signoff/pending``)
     - The views read the setup of the scan ports up to 14.15 ps
       pessimistic against flat timing, beyond the 10 ps of the
       integration notes, on paths with 4.9 ns of slack. Part of it comes
       from writing the views with scan enable free. The rest is not
       traced.
   * - Unconstrained endpoints (``signoff/pending``)
     - The final stage counts 7: the two forwarded clock outputs and
       ``ring_rst_n_out`` with the first flop of each of the four reset
       synchronizers. The gate holds the count at 7.
   * - Rounding offset left
     - The bias tables hold an expected error. Inputs on a coarse grid
       leave up to 0.043 grid steps at one position, and the clean channel
       at 4 and 8 states is checked by the model alone.
   * - Release 1.3.1
     - Built and checked on the base layers of 1.3 but not signed off
       (run 24). It runs at commit 3a65895 and is not carried into 1.4.
   * - Hold margin
     - +9.4 ps in the block, about the 4 to 6 ps that flat timing can lose
       inside a copy. The column keeps +7.69 ps at FF.
   * - Memory inputs beyond the window
     - 1,184 hold buffers stand at memory inputs. The launching
       registers were not moved to the late end of the window.
   * - Memory timing and power
     - Typical-only views, so paths through the memories, their clock
       arrivals at SS and FF and their power are estimates.
   * - Rule deck
     - The sign-off command's DRC check passed on its own draw of windows
       in the closing runs. No other check of the deck is made.
   * - Listed mutants, equivalence scope, scan
     - As in release 1.3: four block survivors and the harness's
       equivalent survivors are listed misses; equivalence holds
       ``scan_en`` low and leaves out the scan outputs, crossings and
       power-up state; stuck-at coverage is not measured.
