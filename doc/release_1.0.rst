.. ============================================================================
.. release_1.0.rst  Release note of Feltre-RSSE 1.0
.. ============================================================================

=========================
Feltre-RSSE release 1.0
=========================

1. Release
==========

Release 1.0 of ``rsse`` is the hard macro built from commit 568a697. Its
design files are those of commit dba77f5, from whose clean checkout
``make signoff SIGNOFF_FLAGS=--record`` made the closing runs of both
levels (run 11), and commit 568a697 adds only the record of their
figures. The block is signed off: its whole run ended in SIGNOFF PASS, and
the sign-off command's release run on commit 568a697 ended in
SIGNOFF PASS (30 checks passed, the record check among them). The two-copy harness ``rsse_pair`` ended in SIGNOFF OPEN,
open only on its parasitics row, which stands in ``signoff/pending`` as a
fault of the command, so the design is not signed off at the harness
level.

2. Figures
==========

The figures of the closing runs are listed below.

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
     - +40.5 ps at 851 ps
     - +126.3 ps
   * - Hold, worst of both modes and three corners
     - +8.1 ps (FF)
     - +38.3 ps (FF)
   * - Outline
     - 311.04 x 194.40 um L, 60,466 um2
     - 
   * - Placed cells
     - 117,408 (101,019 synthesized, 21,199 registers)
     - 
   * - Power at TT on the workload
     - 106.7 mW, 74.7 mW of it the memories (estimate)
     - 213.4 mW
   * - Static IR drop
     - 0.26%
     - 1.54%
   * - Clock insertion and skew at SS
     - 265 to 309 ps, skew 44.3 ps
     - 
   * - Mutants killed, all and control logic
     - 93.3%, 90%
     - 90%, 85%
   * - Coverage, lines and branches
     - 99.87%, 99.87%
     - 98.6%, 98.3%
   * - Router and rule deck markers
     - 0
     - 0
   * - Own checks
     - scan shift, scan capture (untimed and on the layout's delays at FF),
       clock report, SLVT share 9.4%, slack gate, all passed
     - pins, clock arrivals, flat timing (worst -3.0 ps), abutment hold
       (+232.9 ps at FF), all passed

The column of four, timed from the views of the same block (run 08), met
setup and hold across every seam in both modes, with +8.2 ps of hold at
FF and +109.5 ps of setup at SS.

3. Hand-off package
===================

``make handoff`` gathers the views in ``build/handoff`` with a manifest.
The files of the closing build are listed below with the first 16 digits
of their SHA-256. The abstract and the three timing models are committed
in ``views/``, and the sign-off command's rebuilt check holds them to the
build. The GDS, netlist, SPEF and the written-out SDC are build products.

=================  =======  ===========  ================
File               View     Bytes        SHA-256 (start)
=================  =======  ===========  ================
rsse.gds           GDS      181,465,466  eab4640f43f6cac9
rsse.lef           LEF      1,002,239    6335981b618b9d38
rsse.v             Netlist  30,940,998   ff6aa9526fd3cb37
rsse_SS.lib        Liberty  530,240      082be7ead86303b0
rsse_TT.lib        Liberty  534,090      65f748c554e899ae
rsse_FF.lib        Liberty  543,391      b5b5085e3b0a5423
rsse.spef          SPEF     113,413,597  599bc9a6b1bd98fa
rsse_func_SS.sdc   SDC      77,841       65b2e1fc384f925a
rsse_func_TT.sdc   SDC      83,658       a69aaeff6a6899da
rsse_func_FF.sdc   SDC      83,601       a89235b1f451348c
rsse_shift_SS.sdc  SDC      77,537       3cc71ea804b74716
rsse_shift_TT.sdc  SDC      83,354       52c2e28186004b74
rsse_shift_FF.sdc  SDC      83,297       b9386690b85e0796
=================  =======  ===========  ================

The GDS carries the date of its writing, so its checksum changes with
every build, while the DEF that it is streamed from was equal, byte for
byte, between two builds of the same commit. The memories are empty cells
in the GDS, since the kit has their abstracts only. The kit has one set of
extraction rules, so one SPEF serves every corner.

4. Open items
=============

The items below stay open in this release, each with its reason. They
match ``signoff/pending`` and the README, section 5.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Reason
   * - Harness parasitics (``signoff/pending``)
     - The 61 seam nets join touching pins with no wire, so the command's
       parasitics check cannot pass at the harness. A fault of the
       command. The pin check and flat timing of the pair stand in.
   * - Rule deck coverage
     - The sign-off command's DRC check passed at both levels on its draw
       of windows. Twelve draws have looked at 75.2% of the block's windows
       and ten at 69.3% of the harness's (runs 10 and 12), all clean. No
       other check of the rule deck is made.
   * - Size
     - 117,408 placed cells against 116,600 planned at ``STATES = 2``,
       and 84,000 in the first plan at 8 states.
   * - Fifth block buffer and listed mutants
     - The fifth buffer is never used at the ports. Four block survivors
       and seven equivalent harness survivors are listed misses.
   * - Memory timing and power
     - Typical-only views, so paths through the memories, their pulse
       width and their power are estimates.
   * - Hold margin
     - +8.1 ps in the block, against 4 to 6 ps that flat timing can lose
       inside a copy.
   * - Equivalence scope
     - ``scan_en`` low, scan outputs, crossings and power-up state left
       out.
   * - Scan
     - Stuck-at coverage is not measured by any tool here. ``scan_en``
       changes only with both clocks stopped and is not timed.

5. Reproducing
==============

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit
dba77f5 reproduced the figures above in 4,524 s on the 15-core machine at
six threads, with other runs beside it. ``signoff run signoff/rsse.toml
--release`` on commit 568a697 took 1,466 s and
ended in SIGNOFF PASS. CI (``.ci/run`` in a
clean clone of commit 4efa551 with an empty ``HOME``) passed all 22 steps
in 2,175 s. The commits after 4efa551 change documents, pictures, run
records and the wording of the pending row only.
