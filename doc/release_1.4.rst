.. ============================================================================
.. release_1.4.rst  Release note of Feltre-RSSE 1.4
.. ============================================================================

=========================
Feltre-RSSE release 1.4
=========================

1. Release
==========

Release 1.4 of ``rsse`` is the hard macro built from commit @RELEASE@. Its
design files are those of commit fc23fcd, from whose clean checkout
``make signoff SIGNOFF_FLAGS=--record THREADS=6`` made the closing runs of
both levels (run 26), and the commits after it change documents, run
records, pictures and the record of the figures only. Release 1.4 is a
release of all layers. It keeps the outline, pins, memories, block
constraints and spare groups of release 1.3 (commit bf52c64, design files
of e64ee2e) and repairs one defect of its arithmetic: the transforms'
round-half-up bias, which put symbol 0 of nearly every clean 1024-QAM block
on the wrong decision. REVISION reads ``0x0000_1400``.

@VERDICT@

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

@TARGETS@

4. Figures of both levels
=========================

@FIGURES@

5. Reproducing
==============

@REPRO@

6. Open items
=============

@OPEN@
