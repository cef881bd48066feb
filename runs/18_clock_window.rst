.. ============================================================================
.. 18_clock_window.rst  Memories inside the core clock's skew window
.. ============================================================================

===================================================
Run 18: memories inside the core clock's skew window
===================================================

1. Cause
========

The specification holds the core clock's skew within 60 ps over flops and
SRAM clock pins alike (section 8.2). Release 1.1 clocked the memories
120 ps ahead of the registers' mean, and its clock report judged the
registers alone. The clock report of the 1.1 layout, judged over every
sink since 520f409, fails at every corner:

.. code-block:: text

   clock_report: FAIL core_clk: skew 171.1 ps over its 20616 sinks exceeds 60 ps
     (registers 285.7 to 310.6 ps, SRAM clock pins 139.5 to 294.2 ps)
   clock_report: FAIL core_clk: skew 128.2 ps ... (registers 216.0 to 234.1 ps,
     SRAM clock pins 105.9 to 223.0 ps)
   clock_report: FAIL core_clk: skew 104.5 ps ... (registers 174.2 to 191.7 ps,
     SRAM clock pins 87.2 to 183.2 ps)

The window is therefore narrow. At SS the registers spread 25 to 31 ps,
so a memory may lead the latest register by 60 ps at most, which is some
45 ps ahead of the registers that launch into it at SS and 25 to 30 ps at
FF, where the memories' 50 ps of hold is checked (55 ps with the 10%
derate of their typical-only views).

2. Hold that the memory inputs need
===================================

``scripts/hold_cause.tcl`` at FF on the 1.1 layout (commit 37ba040) and
its extracted parasitics takes the hold buffers out and times hold on the
placement estimate, as repair found it. The table below gives, for each
memory, the advance of its clock pin ahead of the mean arrival of the
registers that launch into it, the worst hold slack into it with its hold
buffers taken out, and from these the advance that its inputs need to
meet the repair's 10 ps margin with no buffer. An advance inside the
window reaches about 28 ps at FF.

========================  =========  ==========  =========  ==========  =========
Memory                    1.1        1.1 slack   Need at    1.2         1.2 slack
                          advance    bare        FF         advance     bare
========================  =========  ==========  =========  ==========  =========
Block buffer 0            64.1       53.4        20.7       9.3         13.1
Block buffer 1            67.4       48.5        28.9       10.9        16.4
Block buffer 2            82.9       63.1        29.8       15.2        8.2
Block buffer 3            81.6       65.4        26.2       19.9        0.8
Block buffer 4            69.8       55.6        24.2       20.5        16.7
Forward delay, stage 0    13.6       -5.0        28.6       16.2        -7.1
Forward delay, stage 1    14.1       -0.9        25.0       18.9        -5.8
Inverse delay, stage 7    3.5        -24.2       37.7       17.9        -2.9
Inverse delay, stage 8    3.2        -24.4       37.6       21.4        -0.2
Prefilter bank 0          31.5       27.9        13.6       20.6        20.4
Prefilter bank 1          33.1       26.1        17.0       12.9        6.3
Prefilter capture         51.1       18.7        42.4       8.8         -25.1
Traceback bank 0          92.8       53.9        48.9       12.5        -28.0
Traceback bank 1          97.3       72.1        35.2       3.0         -42.1
Traceback bank 2          70.7       42.0        38.7       15.1        -22.3
Traceback bank 3          64.4       20.2        54.2       10.4        -17.6
========================  =========  ==========  =========  ==========  =========

Figures in ps at FF. The window covers the need of the block buffers and
the two prefilter banks in full, and about 28 ps of the capture memory's
42 ps, of the delay memories' 25 to 38 ps and of the traceback banks' 35
to 55 ps. The advance that 1.2 reaches, 3 to
21 ps at FF, is less than the window, because the tree stage keeps 10 ps
of the window at SS for the error of its estimate (section 3). In 1.1 the
delay memories sat behind their stages' gates at 3 to 14 ps of advance,
whatever the setting.

3. Changes
==========

=========  ===================================================================
Commit     Change
=========  ===================================================================
0dddad4    Each transform delay memory on a clock gate of its own, with the
           stage's enable and ``scan_en``, on the stage's free clock.
c7c3783    The tree stage aims every memory at ``macro_clock_lead`` (25 ps)
           ahead of the latest register of its clock, by its own estimate at
           SS, and pads each memory's buffer with BUFx2 cells to reach that
           aim. A memory's own gate is hung in place of its clock pin,
           resized to ICGx4 and set beside the memory. Delay cells go in at
           the ring input ports ahead of setup repair.
=========  ===================================================================

The own gate was chosen over a free clock with the memory's enables. Both
put the memory on an early net of the tree, so the hold figures are the
same, but with a free clock the macro's two clock pins, 1.345 units of
internal energy an edge each in its view, would toggle in every cycle
while the stage waits, and the stage's enable would join the write and
read enables as a new path into the macro. The gate keeps the memory's
clock edges exactly those of its stage.

The ring inputs were the second cause of hold buffers in 1.1 (1,030 of
2,893). Repair mended their minimum input delay at each register, with
chains of up to 16 plain buffers, inside the last step of setup repair,
which repairs hold as well. The tree stage now puts HB4 delay cells at
each ring input port, ahead of the fan-out and of setup repair, until the
worst hold slack from the port clears the margin by 10 ps: 196 cells at
49 ports, 36.9 to 49.0 ps a cell at FF by round. The flow reads its constraints at
the slow role, so its minimum input delay on these ports is the SS value
(-238 ps) at FF as well, against -142 ps at sign-off's FF. The port cells
therefore carry some 100 ps more than sign-off needs, and the 196 cells
still cost far fewer than the endpoint chains did.

4. Layouts
==========

Each layout ran floorplan to GDS with ``make gds`` at 8 threads, in
scratch build folders. Skew is the clock report over every sink, run on
the parasitics that the final stage wrote (``final.spef``). The clock
report of ``make checks``, which extracts the routed wires again, gave
51.0, 38.2 and 32.4 ps on the layout of step 5 (run 19). Hold buffers
count the repair's buffers and the port cells in each ``final.v``.

====  ========================================  ==================  ======  ========
Step  Design and settings                       Skew SS/TT/FF (ps)  Hold    At
                                                                    buffers memories
====  ========================================  ==================  ======  ========
1     1.1 RTL, memories 45 ps before the        72.2/54.1/44.3      2,552   840
      latest register, port cells after setup
      repair
2     own gates (ICGx1 where synthesis put      not run             5,083   2,925
      them), 45 ps
3     own gates resized and beside the          66.9/50.6/43.0      3,449   1,151
      memory, 40 ps
4     port cells ahead of setup repair, 35 ps   59.3/45.5/39.9      2,434   834
5     25 ps (commit c7c3783)                    49.5/37.4/31.3      2,821   1,157
====  ========================================  ==================  ======  ========

Step 1 ran on the placement of the 1.1 layout, the others from synthesis
of 0dddad4. In step 2 the wrapper's ICGx1, where placement had put it,
drove the memory's two clock pins and clocked them at 386 to 486 ps, so
the repair buffered every input. Step 3 also set the clock wire estimate
to M6 for the memory clocks. That changed no estimated arrival (M5, M6
and M7 gave the same figures at a memory pin and a register) and was
taken out. Step 4
met the window by 0.7 ps at SS, too little for a rebuild, so step 5 aims
10 ps later.

The routed memory clocks come out 0 to 25 ps earlier than the tree
stage's estimate, relative to the registers, the more the longer the wire
from the memory's buffer to its pin (31 ps at 5 um and 55 ps at 56 um in
step 1, against 30 ps for the latest register). The lead of 25 ps
allows for that.

5. Result
=========

The sign-off command's groups ``placement,slack,power,clocks,ir`` on the
layout of step 5 (``--only``, 810 s), beside the 1.1 layout's closing
run:

==============================  ===========  ===========
Figure                          1.1          Step 5
==============================  ===========  ===========
Placed cells                    103,923      104,419
Setup at SS, func (ps)          +37.9        +41.6
Worst hold (ps)                 +8.6         +8.7
Power at TT (mW)                102.6        102.67
Memories, estimate (mW)         74.7         74.71
Logic (mW)                      27.9         27.96
IR drop                         0.36%        0.33%
==============================  ===========  ===========

Memory timing on extracted parasitics (``hold_cause.tcl`` at SS and FF),
worst of each group, in ps:

===============================  ========  ========  ========  ========  ========  ========
Group                            Setup in  Setup in  Hold in   Hold in   Hold out  Hold out
                                 SS, 1.1   SS, 1.2   FF, 1.1   FF, 1.2   FF, 1.1   FF, 1.2
===============================  ========  ========  ========  ========  ========  ========
Block buffers 0 to 4             149.6     132.6     57.1      14.5      128.6     190.3
Transform delay memories (4)     465.7     490.2     15.7      16.4      174.3     166.4
Prefilter banks and capture      199.1     187.4     33.4      16.8      138.1     168.5
Traceback banks 0 to 3           148.0     101.6     42.0      15.7      88.4      153.2
===============================  ========  ========  ========  ========  ========  ========

The column of four on the views of this layout (committed in 80c8678),
beside run 16's figures for 1.1:

=========  ======================  ======================  ======================  ======================
Corner     func setup              func hold               shift setup             shift hold
=========  ======================  ======================  ======================  ======================
SS         +108.3 (1.1 +112.4)     +23.5 (+27.8)           +744.2 (+772.0)         +23.5 (+27.8)
TT         +188.6 (+192.5)         +12.6 (+13.2)           +798.2 (+852.1)         +12.6 (+13.2)
FF         +228.2 (+232.0)         +5.1 (+4.5)             +824.9 (+879.8)         +5.1 (+4.5)
=========  ======================  ======================  ======================  ======================

6. Not done
===========

* The launching registers were not moved to the late end of the window.
  The memories' inputs come from registers on leaves shared with other
  logic, and the hold buffers already met the target.
* The flow's minimum input delay at FF stays the SS value (section 3).
* The traceback banks still need 35 to 55 ps at FF, beyond the window,
  and hold 668 of the 1,157 hold buffers at memory inputs (by a
  scratch count on ``final.v`` that is not committed: 156 and 158 at the
  delay memories, 121 at the prefilter, 54 at the block buffers).
