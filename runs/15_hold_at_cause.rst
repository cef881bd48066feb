.. ============================================================================
.. 15_hold_at_cause.rst  Hold repaired at its cause, first 1.1 layout
.. ============================================================================

====================================================
Run 15: hold at its cause, the first layout of 1.1
====================================================

1. Cause and plan
=================

Run 13 split the 10,308 hold buffers of release 1.0 by cause. Four causes
hold 96% of them, and each points at the clock tree or the scan order
rather than at the data paths:

* 3,507 at memory inputs. The memories need 50 ps of hold (55 ps with the
  10% derate) and were clocked 22 ps after their launching registers at
  SS, because each memory clock buffer hung one level above a leaf.
* 2,890 on scan inputs. Chain neighbours were stitched by place before the
  tree was built, and most sat on different leaves.
* 1,626 added by the shift-mode repair. The ring tree is shallow, and its
  registers were clocked about 110 ps ahead of the core's at SS. In shift
  mode both clocks come from the tester and every path from a ring register
  to a core register is timed for hold.
* 1,346 behind the ring inputs, whose minimum input delay (-145 ps at FF)
  was repaired with chains of BUFx2 and BUFx4.

Both the flow's timer and the sign-off command remove common path
pessimism (run 13, section 4), so no change was needed there. Uncertainty,
derates and the repair's hold margin stay as in 1.0.

2. Changes
==========

The clock tree stage (``flow/cts.tcl``) was changed in commit 1d1fb0b as
follows.

* Memory clocks. Each memory clock buffer hangs on the tree net whose
  arrival, plus the buffer's own delay, comes closest to
  ``macro_clock_advance`` (80 ps at SS) ahead of the mean of the registers'
  leaves, within 60 um of the pin. The buffer stands beside that net's
  nearest pin, so the net gains only a short stub. A second pass uses the
  buffer delay measured in the first.
* Scan order. After the tree, each chain segment keeps its flops, its start
  and its lockup latch but runs leaf by leaf (the old first flop's leaf
  first, the latch's leaf last, the others in the order the old chain
  passed them), nearest neighbour within a leaf. The buffers that placement
  had put on the old scan nets are removed and the new nets repaired. The
  order is written to ``scan_chains_cts.txt``, which the scan checks read.
  Of 816 steps between leaves, 407 go to a later leaf.
* Ring tree. Buffers between the ring clock pin and its root bring the ring
  registers' mean arrival to the core's (five BUFx4, 188 to 310 ps against
  304 ps at SS).
* Hold repair alone may use the kit's HB delay cells.

A first version hung memory buffers on nets far from the pin and slowed the
registers below those nets (setup -108 ps after repair). A second one
ordered leaves by arrival and moved the end latch to a flop 215 um away.
Both were read from the paths and corrected before routing.

3. Results
==========

The table below compares the layout of 1d1fb0b with release 1.0. Hold
buffers are counted by stage from each stage's log. Timing is the
sign-off command's whole run on this layout (``signoff run
signoff/rsse.toml``, working tree of 1d1fb0b, 1,340 s).

==================================  ===========  ===========
Figure                              1.0          1d1fb0b
==================================  ===========  ===========
Hold buffers at the clock tree      6,907        1,767
Hold buffers after routing          1,340        518
Hold buffers, functional ECO        400          209
Hold buffers, shift ECO             1,661        170
Hold buffers in all                 10,308       2,664
Shift hold before its ECO (ps)      -74.9        -42.5
Placed cells                        117,408      109,639
Setup at SS, func (ps)              +40.5        +39.7
Worst hold (ps)                     +8.1         +8.4
Power at TT (mW)                    106.7        106.4
Logic power at TT (mW)              32.0         31.7
Memories' clock at SS, mean (ps)    297.2        237.3
Static IR drop                      0.26%        0.26%
==================================  ===========  ===========

The memories now take their clock 177 to 292 ps at SS (mean 237 ps),
against a register mean of 304 ps. The paths that an earlier memory clock
takes margin from were timed on the flow's parasitics of this layout. Setup
into the memories is at least +115 ps at SS (+133 ps in 1.0), and hold out
of them at least +113 ps at FF (+180 ps in 1.0). Hold into them is at least
+15.7 ps at FF.

The command's whole run passed every check except two. The rebuilt check
failed because the committed views were still those of 1.0, and they were
committed again in ca936db. The record check failed on the cell area
(17,228 um2 against the 17,887 um2 recorded for 1.0), as a new layout must
until it is recorded.

4. Layout of caea322
====================

Flat timing of a harness routed on these views measured the ring clock
feedthrough at 222.9 ps at SS (derated), 5.1 ps below the 228 ps that the
block's constraints typed, so ``make check-arrivals`` failed. The values
were typed again (223, 163 and 127 ps) in caea322, and the block was
synthesized and routed again on them. The sign-off command's whole run on
that layout (``signoff run signoff/rsse.toml``, working tree of caea322)
passed 29 checks and failed only the record of 1.0's figures. Its figures
are listed below.

==================================  ===========
Figure                              caea322
==================================  ===========
Placed cells                        109,291
Hold buffers (unit_cells.py)        2,091
Setup at SS, func (ps)              +26.6
Worst hold (ps)                     +8.4
Logic power at TT (mW)              31.4
Power at TT (mW)                    106.1
Static IR drop                      0.26%
Register skew, SS/TT/FF (ps)        21.2, 18.4, 18.2
Insertion delay, SS/TT/FF (ps)      279.5, 208.7, 170.5
==================================  ===========

The memories' clock pins run 173 to 264 ps at SS against registers at 258
to 280 ps. The project's clock report counted the memories in its skew and
failed at 106 ps; it now judges skew over the registers and lists the
memories in a row of their own (100e30c). Setup at SS fell from +39.7 to
+26.6 ps with the new synthesis; it still meets the release target of
+20 ps. The ring root buffer was cloned twice by repair in this layout
(``clone_1_ring_clk_root9844``), which the first layout did not do; the
reason was not read.

5. Not done
===========

* The target of 108,000 placed cells is missed by 1,291 cells (caea322).
  Setup and slew repair still adds about 4,200 cells, as in 1.0.
* Logic power is 31.4 mW (caea322) against the target of 29.0 mW. Run 13 puts
  17.3 mW in registers, and the traceback's 3,029 registers take 4.6 mW
  because most of them are loaded every cycle without a clock gate. No RTL
  or synthesis change was made in this run.
* The harness, the column timing, the project's checks and a ``--record``
  run were not run on this layout. The copies' clock arrivals were written
  again (``make pair-arrivals``) on a harness routed with the constraints
  of 1.0, and were not checked against a harness routed with the new ones.
