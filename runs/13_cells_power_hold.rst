.. ============================================================================
.. 13_cells_power_hold.rst  Cells, power and hold of release 1.0
.. ============================================================================

==============================================
Run 13: cells, power and hold of release 1.0
==============================================

1. Runs
=======

Release 1.0 is the layout that a clean checkout of commit dba77f5 built
in run 11 (``final.def``, ``final.odb`` and its stage layouts), with the
sign-off command's closing run on exactly that layout: its ``report.json``,
its table of instance power at TT on the workload (``power/instances.tsv``),
its extracted parasitics at SS and FF and its timing reports. Nothing was
rebuilt. Two targets read them:

.. code-block:: text

   make unit-cells PICTURE_DEF=<release>/final.def PICTURE_POWER=<closing run>/power/instances.tsv
   make hold-cause HOLD_DB=<release>/final.odb HOLD_SPEF_DIR=<closing run>/parasitics THREADS=4

``unit-cells`` classifies every instance of the DEF by unit and kind and
adds the LEF area and the command's power of each instance.
``hold-cause`` opens the layout in the router's timing session, one
corner a session. At SS and FF it times the memories on the command's
extracted parasitics. At FF it then takes the hold buffers out and times
hold as the repair after the clock tree saw it (section 4). Each session
took 10 to 14 s and 1.3 GB.

2. Cells, area and power
========================

Placed cells are the DEF's components less fill, decap, tap cells and
memories: 232,914 less 54,400, 54,462, 6,628 and 16 gives 117,408, the
command's ``placed_cells``. The 1,431 tie cells are counted. The LEF area
of these cells is 17,886.7 um2, the command's ``cell_area_um2``. Power is
at TT on the workload. The table below splits each unit into registers
(flops and latches) and logic; clock gates, the clock tree, repair and
scan cells stand in rows of their own.

=============================  =======  ========  ========  =========  =======  ========
Row                            Cells    Area um2  Internal  Switching  Leakage  Total mW
=============================  =======  ========  ========  =========  =======  ========
Forward transform, registers   5,934    2,180.2   3.608     0.497      0.017    4.122
Forward transform, logic       24,838   2,719.8   0.897     1.151      0.035    2.084
Inverse transform, registers   6,682    2,450.3   3.890     0.554      0.019    4.464
Inverse transform, logic       24,806   2,725.5   0.813     1.093      0.038    1.944
Prefilter, registers           649      238.3     1.027     0.044      0.002    1.073
Prefilter, logic               3,155    349.9     0.151     0.204      0.003    0.358
Trellis, registers             1,577    590.5     1.162     0.174      0.005    1.341
Trellis, logic                 12,322   1,376.8   0.594     0.746      0.031    1.371
Traceback, registers           3,029    1,108.6   4.489     0.103      0.008    4.601
Traceback, logic               8,327    865.4     0.182     0.313      0.006    0.501
Control parts, registers       3,328    1,220.3   1.694     0.040      0.008    1.742
Control parts, logic           5,344    548.5     0.094     0.153      0.001    0.248
Top level of synthesis         673      34.0      0.003     0.016      0.000    0.019
Hold buffers at memory inputs  3,507    302.8     0.141     0.090      0.001    0.231
Hold buffers elsewhere         6,801    553.2     0.183     0.056      0.001    0.240
Setup and slew buffers         3,186    202.7     0.124     0.826      0.012    0.962
Gates rebuilt by setup repair  996      109.8     0.054     0.064      0.006    0.124
Clock tree buffers             821      186.9     2.286     4.131      0.004    6.422
Clock gates                    32       9.8       0.033     0.028      0.001    0.062
Scan lockup latches            9        2.0       0.004     0.000      0.000    0.004
Scan enable tree               1,190    96.2      0.000     0.000      0.000    0.000
Port buffers                   178      13.0      0.012     0.016      0.000    0.028
Feedthrough repeaters          24       2.4       0.015     0.020      0.000    0.035
Standard cells                 117,408  17,886.7  21.456    10.322     0.200    31.977
Memories, Liberty power        16       12,872.3  44.621    0.032      2.062    46.716
=============================  =======  ========  ========  =========  =======  ========

The control parts are ingress, block buffers, control, ring, crossings,
egress and the reset synchronizers, which the script prints one by one.
The totals reconcile with ``report.json`` as follows. The standard cells'
31.977 mW equal ``power_mw`` less ``macro_power_mw`` (106.693 less
74.716 mW). The memories' Liberty power is 46.716 mW, and the command adds
28.000 mW to it, the specification's allowance of 2 mW for each of the 12
single-port and 1 mW for each of the 4 two-port memories. The command's
internal, switching and leakage figures (66.08, 10.35 and 2.26 mW) are
those of the table of instances, without that allowance. By kind the
standard cell power divides as below.

=====================================  ======  ========  ========  =====
Kind                                   Cells   Area um2  Total mW  Share
=====================================  ======  ========  ========  =====
Registers                              21,199  7,788.0   17.344    54.2%
Logic of the units and the top level   79,465  8,619.8   6.525     20.4%
Clock tree buffers and clock gates     853     196.7     6.484     20.3%
Setup and slew buffers, rebuilt gates  4,182   312.6     1.086     3.4%
Hold buffers at memory inputs          3,507   302.8     0.231     0.7%
Hold buffers elsewhere                 6,801   553.2     0.240     0.8%
Scan lockups and enable tree           1,199   98.2      0.005     0.0%
Port buffers and feedthroughs          202     15.5      0.062     0.2%
=====================================  ======  ========  ========  =====

Cells of the top level (synthesis gates, repair and hold buffers) are
credited to the unit that they drive. The script follows each cell's
output net forward through other top-level cells to the first cell of a
unit or a memory, and takes the unit with the most such loads. A cell that
drives only ports takes the unit of its driver. Cells by unit credited in
this way are listed below.

===================  =========  ==========  ==========  ===========  =======
Unit driven          Top level  Hold, SRAM  Hold, else  Setup, slew  Rebuilt
===================  =========  ==========  ==========  ===========  =======
Forward transform    0          437         676         580          190
Inverse transform    2          418         652         592          213
Prefilter            142        525         155         211          12
Trellis              7          0           195         504          338
Traceback            8          1,650       230         704          122
Ingress              0          0           75          1            0
Block buffers        211        477         1,442       115          98
Control              11         0           1,235       163          22
Ring                 193        0           1,668       256          0
Crossings            33         0           432         45           0
Egress               66         0           9           4            1
Reset synchronizers  0          0           7           11           0
Ports only           0          0           25          0            0
===================  =========  ==========  ==========  ===========  =======

3. Hold buffers
===============

The layout holds 10,308 hold buffers: the instances named ``hold`` and a
number, all of them buffers (6,722 BUFx2 and 3,586 BUFx4, RVT), the same
in ``final.def`` and ``final.v``. A buffer is at a memory input when its
output reaches a memory input pin through gates without passing a
register, which gives 3,507 at memories and 6,801 elsewhere. The count of
9,474 (3,529 and 5,945) could not be reproduced from this layout, by
these names or by the buffers that any one stage added. The stage layouts
give the stage that added each buffer: 6,907 at the clock tree stage,
1,340 after routing, 400 in the functional ECO and 1,661 in the shift-mode
ECO.

For its endpoint class, each buffer's chain is followed forward through
buffers, and through gates, to the registers, memories and ports behind
it. The first class of the list below that it reaches is taken. A buffer
whose input cone reaches ``ring_in`` or ``sync_in`` through gates counts
as a ring input's. The counts by class and stage are listed below.

=========================  =====  =====  ===  =========  ======  =====
Class                      CTS    Route  ECO  Shift ECO  Total   Share
=========================  =====  =====  ===  =========  ======  =====
Memory inputs              3,161  275    51   20         3,507   34.0%
From ring and sync inputs  959    253    123  11         1,346   13.1%
D of flop delay lines      208    56     18   2          284     2.8%
Scan inputs (SI)           2,144  659    85   2          2,890   28.0%
Other register inputs      435    97     123  1,626      2,281   22.1%
Total                      6,907  1,340  400  1,661      10,308
=========================  =====  =====  ===  =========  ======  =====

Of the 2,281 at other register inputs, 1,626 were added by the shift-mode
ECO, whose constraints, unlike the functional ones, have no hold false
path between the ring and core clocks. Whether those paths cross clocks
was not traced. Of the memory-input buffers, 2,765 pass a gate before the
memory, and of the ring-input ones 758. The endpoint's unit is listed
below for each class.

=========================  =======  =======  =========  =======  =========  =======  ========  =====  =====  ===  ======  =====
Class                      forward  inverse  prefilter  trellis  traceback  ingress  blockbuf  ctrl   ring   cdc  egress  reset
=========================  =======  =======  =========  =======  =========  =======  ========  =====  =====  ===  ======  =====
Memory inputs              435      418      527        0        1,650      0        477       0      0      0    0       0
From ring and sync inputs  0        0        0          0        0          0        0         0      1,334  12   0       0
D of flop delay lines      166      118      0          0        0          0        0         0      0      0    0       0
Scan inputs (SI)           509      514      72         150      185        4        342       1,056  22     20   9       7
Other register inputs      1        20       75         44       45         77       1,110     180    299    430  0       0
=========================  =======  =======  =========  =======  =========  =======  ========  =====  =====  ===  ======  =====

4. Hold before repair at FF
===========================

``scripts/hold_cause.tcl`` loads the fast corner alone, reads
``constraints/rsse_func.sdc`` after setting ``::clock_tree_built`` as the
flow does after the tree, and propagates the clocks. It builds the list of
hold buffers from the database (10,308 names), checks it against the cells
found and the instances removed, and passes it to ``remove_buffers``. The
parasitics are then the placement estimate with the clock tree stage's wire
settings, the model that the repair after the tree works on. With the hold
buffers in place that estimate gives a worst hold of +10.0 ps (the
repair's margin), against +8.1 ps on the extracted parasitics.

Without the hold buffers, 3,896 endpoints are under +10 ps and 1,780 under
0 ps in functional mode. By class and unit they are:

=======================  ====================================  =======  =========
Class                    Units                                 Under 0  Under +10
=======================  ====================================  =======  =========
Memory inputs            every memory group                    1,124    1,289
Scan inputs (SI)         ctrl 782, fft 381, ifft 338, others   396      2,025
Ring and sync inputs     ring                                  231      292
Sample and other inputs  ingress 25, ctrl, ifft, traceback     29       29
D of flop delay lines    fft 117, ifft 71                      0        188
Other flop to flop       prefilter, trellis, traceback, ifft   0        73
Total                    all                                   1,780    3,896
=======================  ====================================  =======  =========

Both timers remove common path pessimism. The router's session has
``sta_crpr_enabled`` 1 and ``sta_crpr_mode`` same_pin, and its
``report_checks -path_delay min -format full_clock_expanded`` prints a
``clock reconvergence pessimism`` line, as the command's ``hold.rpt`` does.
On the worst extracted path of release 1.0 both credit 20.2 ps and agree
on the slack (+8.09 and +8.11 ps). The line "without CRPR" in
``7_cts.log`` concerns the skew report alone. The derates are the
constraints': 0.95 early and 1.05 late on every cell and wire, and on the
memories 0.90 and 1.10 on cell delays and 1.10 on the late check. The
memories' hold check is taken at its Liberty value of 50.0 ps.

The 20 worst endpoints are 17 ring inputs (``ring_in[32..47]`` and
``sync_in``, -83.8 to -51.6 ps, against the minimum input delay of -145 ps
at FF) and the three worst memory inputs. The flop to flop endpoints with
no memory are all scan inputs, mostly stitched from a flop delay line to a
flop of another clock gate's branch. The first rows of each are below
(arrivals in ps with derates, common = the last common clock pin, late
arrival and its late less early arrival, which is the credit).

.. code-block:: text

    slack  launch  capture  common  credit  clk-Q  hold  leaf   common pin                  endpoint
    -33.3   159.9    195.4    50.6     6.8   33.0  50.0  other  core_clk_root9818/Y         u_prefilter.u_capture.u_macro/wd_in[63]
    -33.2   159.1    197.8    93.9    12.5   31.4  50.0  other  clkbuf_3_1__f_core_clk_...  u_traceback.g_slot[0]...u_macro/wd_in[72]
    -33.1   159.1    197.8    93.9    12.5   31.1  50.0  other  clkbuf_3_1__f_core_clk_...  u_traceback.g_slot[0]...u_macro/wd_in[50]
    -11.1   160.9    194.4    50.6     6.8   30.1   6.6  other  core_clk_root9818/Y         u_fft.position[3]$_DFF_P_/SI
    -11.1   160.7    194.2    50.6     6.8   30.2   6.6  other  core_clk_root9818/Y         u_fft.warm_count[0]$_DFFE_PP_/SI
    -10.5   157.7    191.9    50.6     6.8   31.6   6.7  other  core_clk_root9818/Y         u_ctrl.a_step[1]$_DFF_P_/SI
    -10.0   157.9    190.3    50.6     6.8   30.8   7.2  other  core_clk_root9818/Y         u_ifft.g_stage[6]...sample_re[16]$_DFF_P_/SI
     -9.3   155.3    190.3    50.6     6.8   33.5   6.7  other  core_clk_root9818/Y         u_traceback.u_cancel.s1_qam[0]$_DFF_P_/SI

Every printed path that a register launches (23 paths) has its common pin at the root buffer
or one level below it (late arrival 50.6 or 93.9 ps), so the credit is 6.8
or 12.5 ps. Without derates the same paths have a capture clock 3.4 to
12.2 ps later than the launch clock. The derates widen that by a further
14.0 to 20.3 ps after the credit. Clock to output of the launch flops is
29.0 to 33.5 ps, and the flops' hold time is 5.7 to 7.2 ps.

Launch and capture of every delay line and scan input endpoint under
+10 ps hang on different leaf nets. All 188 delay line pairs lie in one
clock gate's branch, and 1,657 of the 2,025 scan input pairs cross from
one branch to another (or to the ungated tree). Within one gate's branch
the leaves' mean nominal arrivals at FF (extracted) spread by 0.0 to
7.2 ps, and over the 157 leaves of the ungated core tree by 10.4 ps. The
branch means range from 156.3 to 172.3 ps.

5. Memories
===========

Every memory has one typical Liberty view for all corners, with setup and
hold times of 50 ps on every input and a clock to output of 218 ps, so the
figures at SS and FF are estimates. The clock arrivals below are nominal
(derates set aside) on the command's extracted parasitics, with the
clock port's driving cell. The regs columns give the mean arrival of the
registers that launch into the memory's inputs. Slacks are with derates,
setup at SS and hold at FF on the extracted parasitics, and the last three
columns are hold at FF on the placement estimate, into the memory with
its hold buffers and into and out of it without them. All values are in
ps. A register file has a write and a read clock pin (w/r).

=====================  ===========  =======  ===========  ============  ===========  =======  ==========  ===========  ===========  =======  ========
Memory                 SS clock     SS regs  SS setup in  SS setup out  FF clock     FF regs  FF hold in  FF hold out  Buffered in  Bare in  Bare out
=====================  ===========  =======  ===========  ============  ===========  =======  ==========  ===========  ===========  =======  ========
blockbuf.g_buf[0]      294.8        271.7    281.3        238.8         178.6        163.4    12.5        246.7        21.3         -4.2     249.8
blockbuf.g_buf[1]      295.4        271.7    147.9        245.7         179.0        163.4    17.6        254.4        23.1         -3.7     252.9
blockbuf.g_buf[2]      296.7        271.7    145.5        347.1         180.7        163.4    12.3        213.1        14.8         -18.9    211.2
blockbuf.g_buf[3]      304.4        271.7    155.6        336.5         179.1        163.4    14.1        213.4        20.3         -11.4    207.8
blockbuf.g_buf[4]      286.5        271.7    203.1        257.3         170.1        163.4    13.3        248.4        15.1         -17.1    247.9
fft.g_stage[0] (w/r)   301.3/302.0  278.3    506.7        459.4         180.3/180.8  167.9    14.6        205.5        14.5         -28.3    205.5
fft.g_stage[1] (w/r)   293.6/293.7  273.4    505.0        468.7         175.4/175.5  165.1    14.1        199.5        14.5         -27.0    200.3
ifft.g_stage[7] (w/r)  295.8/295.9  273.8    509.9        450.4         178.5/178.5  165.8    13.4        207.6        14.5         -26.9    207.6
ifft.g_stage[8] (w/r)  302.3/303.3  281.3    482.6        477.1         183.9/184.8  171.5    15.3        207.9        15.0         -26.0    207.9
prefilter.g_bank[0]    301.1        276.0    284.2        418.1         182.4        166.6    15.0        204.8        17.9         -26.3    205.3
prefilter.g_bank[1]    300.9        276.0    248.2        417.3         182.2        166.6    14.4        206.9        17.4         -27.4    207.3
prefilter.u_capture    291.2        276.3    274.3        484.1         174.0        166.7    14.6        193.9        16.1         -33.3    194.6
traceback.g_slot[0]    299.4        277.1    175.3        468.6         179.6        166.6    14.1        187.0        15.3         -33.2    186.5
traceback.g_slot[1]    293.9        277.0    133.2        485.9         175.3        166.2    13.5        180.9        14.7         -21.8    183.6
traceback.g_slot[2]    295.7        276.3    173.6        518.5         178.0        167.6    14.3        180.9        14.5         -29.5    180.8
traceback.g_slot[3]    296.4        276.3    193.3        519.3         178.6        167.6    10.9        180.5        14.6         -29.7    181.3
=====================  ===========  =======  ===========  ============  ===========  =======  ==========  ===========  ===========  =======  ========

At SS the memory clock pins arrive at 286.5 to 304.4 ps (mean 297.2),
14.8 to 32.7 ps (mean 21.9) after the registers that launch into them,
and at FF at 170.1 to 184.8 ps, 6.7 to 17.3 ps (mean 12.6) after them.
These SS figures lie up to 5 ps below the clock report's 289.9 to
309.2 ps, which subtracts the arrival at the clock port. The difference
was not examined. Setup slack into the memories at SS is at
least +133.2 ps, and out of them at least +238.8 ps. Hold out of the
memories is +180 ps or more with or without hold buffers. Each memory
clock pin hangs on its own BUFx8 from the net above a leaf (``7_cts.log``,
lines ``cts: ... by macro_clock_buffer_N from above ...``), chosen for
leaves at 299.1 to 308.4 ps by the tree stage's estimate.

6. Clock network power
======================

The command's ``clock_power_mw`` of 6.518 mW is exactly the power of the
865 cells whose outputs carry a clock. Their split by tree and level is
below.

==================================  =====  ========  =================  ========  =====
Part                                Cells  Internal  Switching Leakage  Total mW
==================================  =====  ========  =================  ========  =====
core_clk, root buffers              16     0.025     0.044              0.000     0.069
core_clk, trunk buffers             114    0.425     0.599              0.001     1.025
core_clk, leaf buffers              626    1.759     3.255              0.003     5.017
core_clk, memory clock pin buffers  20     0.063     0.206              0.000     0.269
core_clk, clock gates               32     0.033     0.028              0.001     0.062
core_clk, feedthrough repeaters     6      0.014     0.018              0.000     0.032
ring_clk, root, trunk and leaves    45     0.015     0.027              0.000     0.042
ring_clk, feedthrough repeaters     6      0.001     0.002              0.000     0.003
Clock network                       865    2.334     4.179              0.005     6.518
==================================  =====  ========  =================  ========  =====

The switching column holds the power of the clock nets themselves, which
the table gives to their drivers. The registers' clock pins are not in
this figure. Their power is part of the registers' internal power
(15.870 of the registers' 17.344 mW, with the lockups the command's
``sequential_power_mw`` of 17.348 mW), and the table of instances does not
split it by pin, so it was not measured.

7. What the figures point at
============================

Hold buffers are 8.8% of the placed cells and 4.8% of the cell area
(856.0 um2), but take 0.471 mW, 1.5% of the logic power. By cause they
divide into memory inputs 34.0%, scan inputs 28.0%, paths from the ring
and sync inputs 13.1%, delay line D pins 2.8% and other register inputs
22.1%, of which 1,626 buffers came from the shift-mode ECO. Before repair
at FF, the flop to flop endpoints that need buffers are scan and delay line
pairs on different leaves, whose last common clock pin sits at the root or
one level below it. There the derates open 14 to 20 ps more between launch
and capture after the pessimism credit of 6.8 or 12.5 ps, against a
nominal skew of 3 to 12 ps. At the memories the worst bare hold is
-33.3 ps. The memory clock pins arrive 6.7 to 17.3 ps after their
launching registers at FF, and the memories' 50 ps hold time exceeds the
launch flops' clock to output of 29 to 34 ps by 16 to 21 ps. Setup into
the memories keeps +133 ps or more at SS. The clock network takes 20.4% of
the logic power, 77% of it in the leaf buffers, and the registers take
54.2%.
