.. ============================================================================
.. 16_logic_and_memory_clock.rst  Twiddle tables, traceback gates, memory clock
.. ============================================================================

=================================================================
Run 16: twiddle tables per stage, traceback gates, memory clock
=================================================================

1. Causes
=========

Run 15's layout (commit caea322) held 109,291 placed cells, against the
target of 108,000, and 31.38 mW of standard cell power at TT on the
workload, against 29.0 mW. Two figures of the synthesis and of run 13's
unit table point at parts well above what their function needs.

* The twiddle table was one module of 882 cells, built whole in each of
  the 12 transform stages that have one, 10,584 cells in all. A stage of
  span 256 >> s steps its index by 2^s and reads 256 >> s entries. The
  layout held 1,654 tie cells, 921 of them on inputs of table gates: the
  zero low bits of the index reached the table as constants that the
  shared build could not fold.
* The traceback's 3,029 registers drew 4.60 mW, 4.49 mW of it internal:
  1.48 uW a register, against 0.61 uW in the gated transforms. Each
  slot's 224-bit read data register loaded in every cycle, and its hold,
  fetch queue and path registers loaded through multiplexers on clocks
  that ran in every cycle.

The memory clock advance of 80 ps (run 15) left +159 ps of setup into the
memories at SS and +112 ps of hold out of them at FF on the first layout
below, while 751 hold buffers stood at memory inputs.

2. Changes
==========

=========  ===================================================================
Commit     Change
=========  ===================================================================
1dbacd6    The twiddle table takes the stage's ``SHIFT`` and reads with the
           low ``SHIFT`` bits of its index as zero (generator
           ``scripts/gen_twiddle.py``), so each stage builds only its
           reachable entries.
09894c9    Clock gates in each traceback slot: even-step hold, each fetch
           queue entry, the path store and the read data register, each on
           its load condition, with ``scan_en`` as test enable.
70d6695    ``macro_clock_advance`` 80 to 120 ps (``flow/settings.tcl``).
1d86893    One clock gate for both fetch queue entries (section 8).
=========  ===================================================================

How each RTL change is covered is in the Feltre-RSSE design review,
section 2. ``make equiv-1.0`` on 70d6695: the RTL of 1.0 equals its
netlist (mode replace, as ``make equiv``), the netlist of 1.0 equals the
netlist of the present RTL with the read data register ungated, register
by register with clock gates taken as enables, and that netlist differs
from the present one at exactly the 416 read data register bits.

3. Synthesis
============

Synthesis at SS with ``tools/synth.tcl``, cells of the whole block:

==================================  =======  ========  ====================
RTL                                 Cells    Area um2  Estimate of layout
==================================  =======  ========  ====================
Release 1.0 (dba77f5)               101,035  27,453    missed by 69 ps
Traceback gates only                101,403  27,443    missed by 36 ps
Both changes (09894c9)              95,259   26,861    met, +12 ps
==================================  =======  ========  ====================

The traceback gates took 1,376 cells out of the four slots (1,447 to
1,115 a slot), while the trellis, whose RTL did not change, grew by 1,110
cells in the same build: synthesis spent area on the trellis paths once
the estimate came closer to the clock. The twiddle change took 6,144
cells out.

4. Layouts
==========

Each layout ran floorplan to GDS in about 3 minutes at 8 threads
(``make gds``). Cells by ``make unit-cells`` on each ``final.def``;
setup is the flow's own figure at SS after the final stage.

=========================  ========  ========  ========  ========  ========
Figure                     caea322   09894c9   09894c9   70d6695   1.0
                           (run 15)  gates     both      advance
                                     only      changes   120 ps
=========================  ========  ========  ========  ========  ========
Placed cells               109,291   110,276   104,063   104,146   117,408
Hold buffers at memories   332       641       751       671       3,507
Other hold buffers         1,759     2,261     2,268     2,193     6,801
Setup and slew buffers     3,185     2,706     2,869     2,936     3,186
Gates rebuilt by repair    1,095     356       704       924       996
Clock tree cells           962       820       1,185     1,185     821
Flow setup at SS (ps)      -         +22.7     +19.4     +33.0     -
=========================  ========  ========  ========  ========  ========

The sign-off command's groups ``placement,slack,power,clocks,ir`` on the
layout of both changes with the 80 ps advance (09894c9): setup +26.8 ps
at SS, hold +8.6 ps at FF, power 102.30 mW, of which 74.71 mW memories
(the estimate, unchanged) and 27.59 mW standard cells; IR drop 0.34%.
By ``make unit-cells`` with the command's table of instance power, at TT
on the workload:

===============================  =======  ========  ===========
Row                              Cells    mW        1.0 (mW)
===============================  =======  ========  ===========
Forward transform, registers     5,934    4.083     4.122
Forward transform, logic         22,084   1.994     2.084
Inverse transform, registers     6,682    4.446     4.464
Inverse transform, logic         21,835   1.829     1.944
Traceback, registers             3,029    2.170     4.601
Traceback, logic                 7,794    0.531     0.501
Clock tree buffers               1,185    5.204     6.422
Clock gates                      52       0.082     0.062
Standard cells                   104,063  27.590    31.977
===============================  =======  ========  ===========

Memory timing on the flow's parasitics, per memory (worst of its
inputs or outputs), before and after the advance of 120 ps:

===================================  =========  =========  =========  =========
Memory                               Setup in,  Setup in,  Hold out,  Hold out,
                                     SS, 80     SS, 120    FF, 80     FF, 120
===================================  =========  =========  =========  =========
Block buffers 0 to 4                 159.2      139.3      145.5      127.4
Transform delay memories (4)         489.4      474.4      170.3      169.8
Prefilter banks and capture          288.4      208.4      158.0      158.1
Traceback banks 0 to 3               201.2      172.9      118.3      103.5
===================================  =========  =========  =========  =========

Figures in ps, worst of each group. The transforms' four delay memories
are clocked behind their stages' clock gates: the tree stage hangs their
clock buffers on the gated nets, which arrive at 213 to 231 ps at SS, and
clocks them at 271 to 321 ps, later than the registers' mean, whatever
the advance. Their inputs hold 526 of the 671 memory hold buffers, and
the prefilter's memories the other 145; a
clock gate of their own on an early net of the tree is the remaining
lever, and was not tried.

5. Hold buffers by endpoint
===========================

The 2,864 hold buffers of the last layout, by the first cell that each
chain reaches, counted by a scratch script on ``final.v`` that is not
committed: 996 in front of registers and gates of the ring and the
crossings, behind ``ring_in`` and ``sync_in``, whose minimum input delay
is minus the feedthrough; 488 in front of the inverters that feed the
transforms' and the prefilter's memory data inputs (part of the 671 at
memory inputs); 181 on inputs of the transforms' flop delay lines; 381
on scan inputs.

6. Column of four
=================

``make column-timing column-compare`` on the views of 70d6695 (committed
in 9418038), against run 08 on the views of release 1.0:

=========  ======================  ======================  ======================  ======================
Corner     func setup              func hold               shift setup             shift hold
=========  ======================  ======================  ======================  ======================
SS         +86.0 (1.0 +109.5)      +20.9 (+33.1)           +745.6 (+733.2)         +20.9 (+33.1)
TT         +175.5 (+192.9)         +9.0 (+17.4)            +819.8 (+796.8)         +9.0 (+17.4)
FF         +220.6 (+234.1)         +1.0 (+8.2)             +837.3 (+826.0)         +1.0 (+8.2)
=========  ======================  ======================  ======================  ======================

Every seam met setup and hold in both modes at every corner (worst ring
hold across a seam +225.1 ps at FF). The worst hold is again on the
decision outputs of copy 3 against the column's output clocks, falling
about 7 ps a copy at FF (21.7 ps at copy 0, 0.96 ps at copy 3; 27.9 and
7.0 in run 08): the block's clock-to-output at FF is some 6 ps shorter
than in 1.0. The high phase of ``core_clk`` grows by 56.0 ps over three
copies at SS (57.1 in 1.0), leaving 364.7 ps of low phase at copy 3. The
column agrees with flat timing of the pair within -0.01 to +3.46 ps on
the feedthroughs.

7. Not done
===========

* The fence placement of run 14 was not taken up again.
* The tie cells that remain (constant registers kept by the register
  policy, 240 of them the upper bits of the even-step hold at STATES = 2)
  were not removed.
* No clock gate of their own was tried for the transforms' delay
  memories (section 4).

8. The fetch queue gate
=======================

The whole sign-off run of a clean checkout of c23c876 (the layout of
70d6695 above, built again byte for byte) passed 28 checks and failed
``rtl``: the RTL reader of the sign-off command could not map the fetch
queue, whose two entries were written from two always blocks on two
gated clocks, so its memory pass left a memory with write ports on two
clocks (four ``$mem_v2`` cells, one a slot, by the reader's own script
run on that RTL; none after the change). Commit 1d86893 clocks the whole
queue from one gate enabled by ``fetch_d2`` and chooses the entry by the
write pointer, as 1.0 did. On its layout the groups ``rtl`` and ``equiv``
of the sign-off command passed. The same run's other figures on c23c876:
setup +39.7 ps at SS, hold +9.2 ps, power 102.55 mW (standard cells
27.85 mW), IR drop 0.26%, mutants 93.3% and 90%.

=========================  ========
Figure                     1d86893
=========================  ========
Synthesized cells          95,555
Placed cells               103,923
Hold buffers at memories   305
Other hold buffers         2,588
Setup and slew buffers     2,855
Gates rebuilt by repair    644
Clock tree cells           794
Flow setup at SS (ps)      +25.5
=========================  ========

All 305 memory hold buffers of this layout stand at the transforms'
delay memories. The hold buffers by first cell reached: 1,030 behind the
ring and sync inputs, 288 on scan inputs, 187 on flop delay line inputs.

The column of four on the views of this layout (committed in 37ba040):

=========  ======================  ======================  ======================  ======================
Corner     func setup              func hold               shift setup             shift hold
=========  ======================  ======================  ======================  ======================
SS         +112.4 (1.0 +109.5)     +27.8 (+33.1)           +772.0 (+733.2)         +27.8 (+33.1)
TT         +192.5 (+192.9)         +13.2 (+17.4)           +852.1 (+796.8)         +13.2 (+17.4)
FF         +232.0 (+234.1)         +4.5 (+8.2)             +879.8 (+826.0)         +4.5 (+8.2)
=========  ======================  ======================  ======================  ======================

The worst hold is on ``c3_dec_zi[0]``, a decision output of copy 3,
against the column's output clock of that copy (+4.46 ps at FF; copy 0's
worst output +24.75 ps). Every seam met setup and hold (worst ring hold
+242.0 ps at FF, +558.0 ps at SS). The high phase of ``core_clk`` grows
by 56.9 ps over three copies at SS, leaving 360.0 ps of low phase at
copy 3. The column agrees with flat timing of the pair within -0.46 to
+5.32 ps at the seams.
