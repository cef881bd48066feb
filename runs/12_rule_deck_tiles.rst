.. ============================================================================
.. 12_rule_deck_tiles.rst  Rule deck over the windows that no draw covered
.. ============================================================================

==================================================
Run 12: rule deck over the rest of both dies
==================================================

The project's own tile checker (``make drc-full``, ``scripts/drc_full.py``
and ``drc_clip.py``) and the draw counter (``scripts/drc_coverage.py``)
were withdrawn after this run, because a home-made sign-off checker is
outside the scope of the specification. The sign-off command's DRC check,
whose draw passed at both levels, is the check of the rule deck. The
figures below stay as a record of what was run, and the lists
``runs/12_undrawn_rsse.txt`` and ``runs/12_undrawn_rsse_pair.txt`` were
written by the withdrawn draw counter.

1. Why
======

The sign-off command runs the kit's rule deck on a draw of a fifth of the
windows of 10 um, and its draws favour windows with many shapes (run 10).
Twelve draws of the block covered 75.2% of its windows, and the share
each new draw adds had fallen to four windows. Counting how often each
window was drawn shows why: over the 480 windows of the L, 119 were never
drawn and 14 were drawn nine times or more, where twelve uniform draws of
a fifth would leave about 33 undrawn.

.. code-block:: text

   draws of each window of the block's L over twelve draws (count: windows)
   0: 119   1: 44   2: 56   3: 49   4: 55   5: 58   6: 42
   7: 29    8: 14   9: 10   10: 3   12: 1

The undrawn windows lie over the memories, the survivor banks along the
south edge and the west column, which hold few shapes. At that rate the
90% aimed at would take well over thirty further draws of 40 minutes
each. The command's draw has no setting, so the project's own check
``make drc-full`` (``scripts/drc_full.py``) stands in for the windows that
the draws leave out. The command's drc check itself passes at both levels
and stays the sign-off.

2. The check
============

The first attempt ran the flow's deck unchanged in one session over the
whole block GDS, as the flow's own DRC step does. It had not passed the
deck's latch-up rule (``ACTIVE.LUP.1``, which sizes every device by 30 um)
after 73 minutes and 24.5 GB and still growing, and the harness run,
started beside it, had reached the same rule at 16 GB. Both were stopped.

``make drc-full`` therefore cuts the die into tiles on the same grid as
the command's windows (the fewest of at most 10 um along each axis:
9.72 um for the block, 9.95 x 9.90 um for the harness). Each tile is
written flat with every shape that overlaps it grown by 1 um, whole and
uncut, so that no width, area or end rule sees an edge that the layout
does not have (``scripts/drc_clip.py``). The flow's deck runs on each tile,
seven side by side, and only markers whose centre lies in the tile count.
A marker in a rule that the command counts as broken by stock blocks too
is counted and not judged; that list (``tests/fixtures/drc_stock_rules.txt``)
holds the 17 rules named in the marker lists of the command's draws of
run 10, in which the command judged no marker. Every other marker fails
the check.

The latch-up rule looks for a substrate tap within 30 um, past a halo of
1 um: the first pass over the block's undrawn windows found two markers
in one tile lying between two tap columns 25 um apart. A whole clip of
that tile out to 31 um took over 16 minutes and 18 GB and was stopped, as
the harness had 23 such tiles. A tile with a latch-up marker is now
clipped again with the instances of the tap cell within 31 um added, and
the latch-up markers of that second run replace the first run's (62 s and
0.7 GB for the block's tile, no marker left).

``make drc-full-selftest`` (in CI) shows the check failing on an M2 square
under the minimum area, in one session and in tiles; passing where that
square lies only in a listed tile's halo, and where the stock list holds
its rule; failing on a device with no tap within a 1 um halo and passing
once the tap cell is added out to 31 um; and failing on a garbled stock
or tile list, a wrong top cell, a time-out and a missing GDS.

3. Runs
=======

All ran on the closing layouts (the DEFs that the clean build of dba77f5
made, byte for byte). ``runs/12_undrawn_rsse.txt`` and
``runs/12_undrawn_rsse_pair.txt``, written by ``scripts/drc_coverage.py
--undrawn``, list the windows of each die's box that no draw covered:
12 draws of the block (run 10) and 10 of the harness (run 10 and seeds 8
and 9, below).

=====================  =======  ========  ===========  ==========  ========
Run                    Tiles    Time      Latch-up     Judged      Verdict
                                          tiles again  markers
=====================  =======  ========  ===========  ==========  ========
harness seed 8         271      35 min    \-           0           pass
(command's draw)
harness seed 9         271      38 min    \-           0           pass
(command's draw)
harness, undrawn       415      16 min    23 (46       0           PASS
windows (own check)                       markers, 0
                                          left)
block, whole die       640      77 min    101 (202     0           PASS
(own check)                               markers, 0
                                          left)
=====================  =======  ========  ===========  ==========  ========

The two further harness draws added 31 and 50 new windows, and brought the
harness's draws to 69.3% of its windows. The harness run checked every
window that none of its ten draws covered, 415 of its 1,353 (the frame
round the copies among them), so that the draws and this run together
cover the whole harness die; it passed with 185,961 markers in 15 stock
rules. The block ran over all 640 windows of its box (the 160 in the
notch hold only the outline), so that it covers the whole die without
the draws.

.. code-block:: text

   $ make pair-drc-full DRC_ONLY=runs/12_undrawn_rsse_pair.txt DRC_JOBS=7
   drc_full: 415 tiles of 10 um with a halo of 1 um listed in runs/12_undrawn_rsse_pair.txt; 7 at a time
   drc_full: deck ran on 415 tiles in 935 s
   drc_full: 23 tiles with 46 markers in ACTIVE.LUP.1 checked again with TAPCELL_ASAP7_75t_L out to 31 um in 221 s, leaving 0: ...
   drc_full: 258 rules ran; 185961 markers in 15 stock rules, not judged
   drc_full: PASS 0 markers in judged rules over 415 tiles of rsse_pair

.. code-block:: text

   $ make drc-full DRC_JOBS=7
   drc_full: 640 tiles of 10 um with a halo of 1 um over the whole die; 7 at a time
   drc_full: deck ran on 640 tiles in 2852 s
   drc_full: 101 tiles with 202 markers in ACTIVE.LUP.1 checked again with TAPCELL_ASAP7_75t_L out to 31 um in 993 s, leaving 0: ...
   drc_full: GATE.ACTIVE.S.4              1 markers (stock, not judged)
   drc_full: GATE.S.1                    77 markers (stock, not judged)
   drc_full: LIG.LISD.S.7              5724 markers (stock, not judged)
   drc_full: LIG.S.4-5                20638 markers (stock, not judged)
   drc_full: M1.S.2                   21428 markers (stock, not judged)
   drc_full: M4.S.3                     542 markers (stock, not judged)
   drc_full: M4.S.4                     214 markers (stock, not judged)
   drc_full: M4.S.5                    7024 markers (stock, not judged)
   drc_full: M5.S.5                    1246 markers (stock, not judged)
   drc_full: V0.S.1                    1463 markers (stock, not judged)
   drc_full: V2.M3.AUX.2              78485 markers (stock, not judged)
   drc_full: V4.M5.AUX.2             205738 markers (stock, not judged)
   drc_full: V5.M6.AUX.2              45930 markers (stock, not judged)
   drc_full: V6.M7.AUX.2              18576 markers (stock, not judged)
   drc_full: 258 rules ran; 407086 markers in 14 stock rules, not judged
   drc_full: PASS 0 markers in judged rules over 640 tiles of rsse

The block's run took 77 minutes (9 to clip, 48 for the deck on seven
tiles at a time, 17 for the latch-up tiles) while CI shared the machine.
Its 101 latch-up tiles lie between the tap columns, which stand 25 um
apart in each row; with the taps within 31 um added, none kept a marker.
The first pass over the block's 279 undrawn windows alone (before the
latch-up step) had found the two markers of one such tile and nothing
else.

4. What this does not show
==========================

- The check is the project's, not the sign-off command's. Its tiles are
  flat, with a halo of 1 um, where the command's windows keep their own
  halo; a rule that looks further than 1 um, other than the latch-up rule,
  sees no neighbour beyond that.
- The stock list is taken from the command's marker lists, not from the
  command's own list of stock rules; a marker in a stock rule that none of
  the draws showed would fail this check and be looked at, not passed.
- Markers in stock rules are counted, not read one by one, as the command
  does.
- The harness's whole die as tiles was started after the block's, with
  eight tiles at a time, and stopped unjudged after 210 of its 1,353
  tiles in 23 minutes, as it would not have ended in the session's time.
  The harness is covered by its ten draws and the run over the windows
  they left, not by one run of the project's check over all of it.
