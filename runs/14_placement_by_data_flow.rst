.. ============================================================================
.. 14_placement_by_data_flow.rst  Inverse transform fenced in the west half
.. ============================================================================

===========================================
Run 14: placement of the units by data flow
===========================================

1. Cause
========

In the placement of release 1.0 (``/var/cache/rsse-final``, commit
dba77f5) the first five stages of the inverse transform stand at the east
end of the trellis band, 200 um from the rest of the transform. The cells
of ``u_ifft`` by region of the 1.0 placement are listed below. The east
strip is the part of the south half east of x = 160 um, and the west is
everything west of it.

=========================  =======  ===========  ========  =============
Stages of ``u_ifft``       Cells    East strip   Centroid  Other place
=========================  =======  ===========  ========  =============
0 to 3 (spans 1 to 8)      6,802    6,798        226 to    4 west
                                                 293 um x
4 (span 16)                4,617    4,203        236 um x  414 west
5 (span 32)                5,126    7            88, 101   west
6 to 8 (memory stages)     14,907   0            17 to 38  west
=========================  =======  ===========  ========  =============

The east group connects to nothing in the east. In the scan step's
placement (``5_scan.odb``) the only data nets that leave it are the 32
from the transform's input register (beside the prefilter, in the
northwest quarter) and 47 into stage 5 and the west part of stage 4.
Trellis and traceback share only the tie net of 863 pins and the reset
nets with it. The data flow of the transform is a chain of stages, each
meeting the next through 32 data nets, so a placement by wire length alone
can move whole stages at little cost.

Capacity decides where they go. The rows west of x = 160 um hold
19,393 um2 and those of the east strip 9,098 um2. The units whose data come
from and go to the west half (both transforms, prefilter, ingress, ring,
crossings, block buffers, control) have about 12,800 um2 of cells, 66% of
those west rows, while trellis, traceback and egress fill 44% of the east
strip. At the placement density of 0.70 the placer moves the most loosely
tied cluster into the free east rows, and that is the inverse
transform's first five stages (about 1,700 um2).

The scan step fixes the choice. Its first placement is by wire length
alone, and the split is already there (``5_scan.odb``: 10,886 cells of
stages 0 to 4 in the east strip). The chains are then stitched in order
of x, so the last chain runs through the east group together with
traceback, egress and trellis flops. After stitching, 68 scan nets join
the east group to the traceback, 35 to the egress and 22 to the trellis.
The placement stage continues with ``-skip_initial_place`` and keeps the
split.

2. Fix
======

In the runs below, ``flow/scan.tcl`` placed a fence round the whole inverse
transform (``u_ifft.*``, 31,336 cells) before its first placement and
removed it after the chains are stitched. The fence is the southwest quarter west of
the upper block buffers (to x = 67.27 um) and a strip along the south
edge of the northwest quarter west of the coefficient banks (to
x = 95.78 um, ``inverse_strip_height`` = 32.4 um, 120 rows), found from
the macros' places. The transform fills it to 68.5%. The placer closes a
fence to every other cell and adds repair, clock tree and hold buffers to
no group, so no fence reaches the placement stage.

Three runs were made on the synthesized netlist of 1.0. Stages 1 to 4
were run again and wrote DEFs equal byte for byte to those of 1.0.

* Run A (commit d91bd59): fences for the inverse transform and for the
  forward transform, prefilter and ingress (the rest of the northwest
  quarter), in the scan step only.
* Run B: the same fences, kept through the placement stage's global
  placement and removed before repair. The placer's route estimate then
  put the top 1% of the die at 10.2 times the target, and setup slack
  fell to 13.6 ps. It was not committed.
* Run C (commit 324546b): the inverse fence alone, in the scan step only.
  The forward fence had taken the corner below the capture bank, which
  the ring, the crossings and the record path to the block buffers use,
  and the forward transform's stage 5 left it at placement anyway.

3. Results at placement
=======================

The figures of ``6_place`` are listed below. Wire length of the global
route was measured on each ``6_place.odb`` in a separate session with the
placement stage's layers (``global_route -allow_congestion``,
``report_wire_length -summary -global_route``). Repair buffers are the
setup and slew buffers that ``scripts/unit_cells.py`` counts on the DEF.

==============================  ===========  ===========  ===========  ===========
Figure                          1.0          Run A        Run B        Run C
==============================  ===========  ===========  ===========  ===========
Scan step HPWL (um)             387,956      383,270      383,270      388,738
Placement HPWL (um)             469,583      476,175      503,988      476,863
Legalized HPWL (um)             479,037      487,991      485,213      489,226
Global route wire (um)          762,334      773,060      768,336      775,274
Global route overflow           0            0            0            0
Die above 100% of tracks        0.8%         1.2%         1.3%         1.3%
Setup WNS (ps)                  28.85        27.45        13.55        29.66
Setup TNS (ns)                  0            0            0            0
Setup repair, in / out          1,025 /      0 / 0        610 /        0 / 0
                                1,674                     1,030
Slew repair buffers             39           29           110          31
Setup and slew buffers in DEF   3,231        3,288        not counted  3,315
Gates rebuilt by repair         467          0            not counted  277
==============================  ===========  ===========  ===========  ===========

No run wrote ``6_place_congestion.rpt``, because every global route ended
without overflow. Repair keeps 20 ps of setup slack in hand, so the
slacks of 1.0, A and C are equal for closure. The fenced runs have 1.4 to
1.7% more wire than 1.0.

The wire that the fence saves and spends, by the unit that drives each
net (run C against 1.0, half perimeter over cell centres, changes over
500 um), is listed below. The sum over all nets rises by 4,609 um.

=============================================  ===========
Nets by driver                                 Change (um)
=============================================  ===========
Inverse transform, stages 0 to 5 and input     -4,423
Traceback                                      -3,115
Repair buffers into inverse stages 0 to 5      -2,290
Trellis                                        -1,817
Repair buffers into repair buffers             -1,751
Inverse transform, stages 6 to 8               -1,111
Control                                        -1,099
Top level of synthesis                         -655
Repair buffers into the forward transform      +740
Ring                                           +853
Prefilter                                      +1,098
Repair buffers into the trellis                +1,922
Block buffer logic                             +3,265
Forward transform                              +5,602
Repair buffers into the control unit           +6,675
=============================================  ===========

The inverse transform now runs in data-flow order (input beside the
prefilter, stages 0 to 5 west along the strip, 6 to 8 south beside their
delay lines, then the block buffers). The rows it took from the northwest
quarter push the forward transform's stage 5 (4,294 cells) south of the
capture bank into the lower strip, and the control unit spreads from
x = 90 to 240 um between the block buffers and the trellis. The
west half is full at the placement density, so a unit that is placed by
data flow there moves another out.

4. Clock tree
=============

``make THREADS=6 cts`` ran once on run C and is compared below with the
clock tree stage of 1.0.

==============================  =================  =================
Figure                          1.0                Run C
==============================  =================  =================
core_clk latency (ps)           284.7 to 296.9     267.2 to 282.3
core_clk skew (ps)              12.2               15.1
core_clk tree buffers           755                1,013
core_clk tree wire (um)         26,791             28,835
ring_clk latency (ps)           176.6 to 180.7     204.8 to 209.5
Hold buffers                    6,907              6,772
Setup WNS after repair (ps)     31.19              28.92
Hold WNS after repair (ps)      9.96               9.99
Legalized HPWL (um)             505,923            513,685
==============================  =================  =================

The tree and the hold repair work, and every figure is within the limits
(380 ps latency, 60 ps skew). The ring clock's root buffer was cloned
(``clone_1_ring_clk_root8976``), which 1.0 did not do.

The floorplan picture of the clock tree stage of run C is
``runs/14_placement.png``.

5. Judgement and open points
============================

Run C places every unit where its data come from and go to except the
forward transform's stage 5, and is equal to 1.0 in setup slack, repair
buffers and overflow at placement. It costs 1.7% of global route wire and
258 clock tree buffers, and it adds 28 ps to the ring clock's latency.
Against the placement figures alone, 1.0 remains slightly better.

The fence was therefore not taken into the flow. The layout of release 1.1
keeps the placer's own placement of the units, as in 1.0, and the scan
step of the project has no fence. The commits named above (d91bd59,
324546b) were not merged into the main line.

The following were not done or failed:

* ``make floorplan-picture`` fails on a ``6_place`` DEF, because the
  picture script needs the clock tree's first buffer. The picture was
  drawn from ``7_cts.def``.
* ``scripts/unit_cells.py`` and so the picture script fail on the cloned
  root buffer (cells of no known unit). The picture was drawn with a copy
  outside the repository that counts ``clone_*_clk_root*`` as a clock tree
  cell.
* Section 13.2 of the specification still describes the 1.0 placement,
  and ``runs/README.rst`` has no row for this run.
* Routing, the ECO stages and the sign-off command were not run. No
  placement seeds were drawn, so the spread of the figures between draws
  is not known.
* Capacity of the west half bounds any placement by data flow. A fence
  round the forward transform or a lower placement density were not
  tried beyond run A and B.
