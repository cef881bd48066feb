.. ============================================================================
.. 08_column.rst  Static timing of the column of four copies
.. ============================================================================

==============================================
Run 08: static timing of the column of four
==============================================

1. Run
======

The column of four abutted copies was timed from the block's abstract and
Liberty views alone, with ``make column-timing`` at commit 958e6fa. The
netlist is written from the abstract, which gives 61 north pins, each
touching one south pin of the copy above, so each seam is 61 nets with no
wire. One session runs per corner and mode, with 5% derate, 25 ps setup and
8 ps hold uncertainty and the chip's ``BUFx2_ASAP7_75t_R`` on every south
pin of copy 0. The views were those of a frozen copy of ``build/`` at
commit f11a079. The copies' outside clock arrivals were written by
``scripts/clock_arrivals.py`` from flat timing of the frozen harness and
passed as ``COLUMN_ARRIVALS``. The committed arrivals belong to another
build of the block, as section 5 shows.

.. code-block:: text

   column_timing: func slow: 83 rows, 0 problems, worst setup 116.24 ps, worst hold 30.69 ps
   column_timing: func typical: 83 rows, 0 problems, worst setup 193.96 ps, worst hold 15.83 ps
   column_timing: func fast: 83 rows, 0 problems, worst setup 232.31 ps, worst hold 6.98 ps
   column_timing: shift slow: 163 rows, 4 problems, worst setup 736.33 ps, worst hold -32.51 ps
   column_timing: shift typical: 163 rows, 4 problems, worst setup 797.71 ps, worst hold -28.64 ps
   column_timing: shift fast: 163 rows, 4 problems, worst setup 825.72 ps, worst hold -26.69 ps

``make column-faults`` saw the run fail on each of its three faulty slow
views: a ring clock feedthrough 600 ps late (seam 1 ring hold -156.33 ps),
a core clock feedthrough that falls 150 ps later than it rises (low phase
at copy 3's registers -84.68 ps) and a view without the early clock tree
arc of ``core_clk`` (latency unread).

2. Seams
========

The worst slack over the three seams is listed below for each corner and
mode, in ps. Scan enable is held low in functional mode, so its seams are
untimed there.

=======  =========  =========  =========  =========  =========  ========  =========  ========
Mode     Corner     Ring       Ring       Sync       Scan       Scan      Scan       Result
                    setup      hold       hold       setup      hold      enable
                                                                          hold
=======  =========  =========  =========  =========  =========  ========  =========  ========
func     SS         7398.73    473.67     542.03     170.32     317.48    constant   pass
func     TT         8298.83    307.39     354.31     270.57     340.16    constant   pass
func     FF         8785.60    213.35     247.54     316.65     351.78    constant   pass
shift    SS         7398.73    473.67     542.03     4744.82    4891.98   -32.51     fail
shift    TT         8298.83    307.39     354.31     4845.07    4911.84   -28.64     fail
shift    FF         8785.60    213.35     247.54     4891.15    4922.67   -26.69     fail
=======  =========  =========  =========  =========  =========  ========  =========  ========

Every chain link in shift mode meets setup and hold. The worst links are
the entry from the tester into copy 0 (hold +104.50 ps at SS, chain 4) and
the exit from copy 3 (setup +775.84 ps at SS, chain 0). Across the seams
each chain ends on its lockup latch, which launches on the falling edge,
and the falling edge at copy ``k`` lags by ``k`` times the difference of
the fall and rise feedthroughs (18.9 ps at SS). A chain's setup slack
therefore falls by about 23 ps a seam (SS, chain 7: 4791.02, 4768.04,
4744.82 ps), and in functional mode the scan seams fall the same way
(216.52, 193.54, 170.32 ps).

3. Scan enable
==============

Scan enable fails hold in shift mode at every copy and corner. The block's
own constraints hold ``scan_en`` constant in both of its modes, so its
sign-off never timed ``scan_en`` into the scan flops and clock gates. The
views were written with ``scan_en`` free and carry its hold arc, 280.2 ps
after the clock pin at SS. With the minimum input delay of zero from the
specification's port budgets, copy 0 alone misses by 9.6 to 13.1 ps. Each
copy above then loses more, because ``scan_en`` reaches it on its early
feedthrough arcs while the core clock reaches it on its late ones.

.. code-block:: text

   min_delay/hold group core_clk     (shift, SS)
   Endpoint                               Required  Actual   Slack
   u_copy3/scan_en (rsse)                978.26  945.76  -32.51 (VIOLATED)
   u_copy2/scan_en (rsse)                746.84  728.24  -18.60 (VIOLATED)
   u_copy0/scan_en (rsse)                299.56  286.73  -12.83 (VIOLATED)
   u_copy1/scan_en (rsse)                532.03  523.58   -8.45 (VIOLATED)

No fix was made here. The miss belongs to the block's scan enable tree or
to the tester's scan enable timing, which the specification does not give.
Run on the committed views and committed arrivals, which agree with each
other, the run fails in the same way by 7.75 to 8.51 ps.

4. Clocks
=========

The clock figures of functional mode are listed below, in ps and without
derate. Latency runs from the column's clock port to the registers, as the
arrival at the copy's clock pin plus the view's clock tree arcs at the
slew there. The phase change is that of the high phase from copy 0's
``core_clk`` pin to copy 3's.

===========================================  =========  =========  =========
Figure                                       SS         TT         FF
===========================================  =========  =========  =========
Latency, copy 0 core clock registers         238 - 290  176 - 216  141 - 175
Latency, copy 3 core clock registers         887 - 952  647 - 696  509 - 549
Latency, copy 3 ring clock registers         793 - 825  581 - 604  458 - 476
``core_clk`` feedthrough rise, copy 1        220.40     159.86     124.68
``core_clk`` feedthrough fall, copy 1        239.33     167.57     127.71
High phase change over three copies          +55.59     +22.69     +8.94
Low phase at copy 3's registers              365.32     397.77     410.61
Worst kit pulse width, low phase             57.91      42.80      40.28
Worst kit pulse width, high phase            96.93      62.94      45.32
View pulse width at copy 3, slack (low)      258.34     322.24     351.41
View minimum period at copy 0, slack         32.51      253.84     370.63
===========================================  =========  =========  =========

The low phase shrinks by 55.6 ps at SS (6.5% of the period) over three
copies. It is held against every sequential cell of the kit that the flow
may place, read at a 40 ps clock slew, because the views give no slew at
the registers. The worst are ``ICGx2_ASAP7_75t_R`` (low, SS) and
``DFFHQNx3_ASAP7_75t_R`` (high), neither of which the routed block holds.
Its own masters need at most 67.98 ps high (``SDFHx3_ASAP7_75t_L``) and
47.84 ps low (``SDFHx4_ASAP7_75t_L``) at SS, and ``DLLx1_ASAP7_75t_L``
40.28 ps low. The memories' Liberty gives a minimum period of 157 ps and
no pulse width, so half that period (78.5 ps) stands in, an estimate.

5. Constraint choices
=====================

The table below gives the two choices that changed the figures, before
and after.

===============================================  ==============  ==============
Figure (SS)                                      Before          After
===============================================  ==============  ==============
Hold at ``ring_in[0]``, seams 1, 2 and 3,        512.8, 487.3,   512.8, 517.4,
generated clock at each copy's clock pins        461.6           517.4
(before) or one clock (after)
Outside clock step at copy 3 against the views,  -21.85          -2.95
committed arrivals (before) or arrivals of the
frozen harness (after)
===============================================  ==============  ==============

A generated clock at a copy's clock pin starts a new clock path, so a seam
path lost the credit for the clock path that both ends share up to the
lower copy's pin (30 ps at seam 2, 56 ps at seam 3). The committed
arrivals fail on the frozen harness in its own check as well
(``scripts/clock_arrivals.py check``, 32 misses), and its flat timing
misses ``core_clk_c0_io`` by 10.89 ps at SS.

6. Against the pair
===================

Seam 1 is the pair's abutment. Its slack is listed below next to the
pair's flat timing of the same frozen harness, run with the scripts of
commit bfeb809, in ps. The pair's flat timing runs without clock credit,
and its abutment hold with it.

=======  ======  ======  ======  ==========  =======  ===========  ========
Mode     Corner  Group   Check   Column      Pair     Pair         Column
                                 seam 1      flat     abutment     less
                                                      hold         flat
=======  ======  ======  ======  ==========  =======  ===========  ========
func     SS      ring    setup   7398.73     7396.96  -            +1.77
func     SS      ring    hold    473.67      472.64   478.79       +1.03
func     FF      ring    hold    213.35      212.37   215.10       +0.98
func     SS      sync    hold    542.03      540.99   547.15       +1.04
shift    SS      scan    setup   4791.02     4787.41  -            +3.61
shift    SS      scan    hold    4891.98     4892.73  4895.83      -0.75
shift    FF      scan    hold    4926.28     4926.41  4928.08      -0.13
=======  ======  ======  ======  ==========  =======  ===========  ========

The column agrees with flat timing of the pair within -0.75 to +3.61 ps
at every corner (``make column-compare``). It stays 1.75 to 5.12 ps under
the pair's abutment hold, because the views credit the shared clock only
up to the lower copy's clock pin. The ``core_clk`` and ``ring_clk``
feedthroughs of copy 0 are 0.1 to 4.1 ps longer than in the pair, whose
copy 0 is fed by its own port buffers, and the latencies are 11 to 21 ps
shorter for the same reason. The pair holds scan enable constant, so it
has no figure to set beside section 3.

7. Not checked
==============

The items below were not checked by this run.

* Parasitics and netlist of the copies, which the run reads only as views,
  and the chip's own wiring and drivers beyond one ``BUFx2_ASAP7_75t_R``.
* Scan enable in functional mode, the hold of the reset pins, and the hold
  of chain 0 from a core clock latch into the ring domain above in
  functional mode, which the constraints leave untimed.
* Capture at speed, and any mode between shift and functional.
* The clock slew at the registers, which the views do not give. The
  pulse widths rest on a 40 ps slew and on the earliest and latest
  registers of each edge being the same two.
* The memories' pulse width, and their timing at SS and FF, which rest on
  a typical-only view.
* Unconstrained endpoints. The clock outputs of copy 3 and its scan enable
  output drive nothing and stay unconstrained.

The hold of the decision outputs falls by about 7 ps a copy at FF (27.88 ps
at copy 0, 6.98 ps at copy 3), because each copy's outside clock steps by
the mean feedthrough while the copy's early clock arrives on the derated
early arcs.

8. Scan enable, and the run on the closing views
================================================

The shift-mode misses above came from timing ``scan_en`` as a scan input,
with a minimum input delay of zero against copy 0's clock. The block and
the harness hold ``scan_en`` constant in each mode, and a tester changes it
only while both clocks are stopped (Feltre-RSSE integration notes,
section 8), so the column's shift constraints now hold it high at every
copy, as the harness's do (commit 947fdf9). Its seams are then reported as
constant, not as missing paths.

On the views of the block of commit 4872bf6, which the closing runs use
(run 11), with the arrivals that ``make pair-arrivals`` wrote for that
block, the run passed in both modes at every corner, and
``column-faults`` failed on each bad view by its own finding:

.. code-block:: text

   column_timing: func slow: 83 rows, 0 problems, worst setup 109.50 ps, worst hold 33.07 ps
   column_timing: func typical: 83 rows, 0 problems, worst setup 192.91 ps, worst hold 17.41 ps
   column_timing: func fast: 83 rows, 0 problems, worst setup 234.10 ps, worst hold 8.15 ps
   column_timing: shift slow: 163 rows, 0 problems, worst setup 733.22 ps, worst hold 33.07 ps
   column_timing: shift typical: 163 rows, 0 problems, worst setup 796.81 ps, worst hold 17.41 ps
   column_timing: shift fast: 163 rows, 0 problems, worst setup 826.02 ps, worst hold 8.15 ps
   column-faults: the column run failed on each bad view by its own finding

The core clock reaches copy 3's registers 874 to 946 ps after the column's
clock port at SS, the high phase grows by 57.1 ps over three copies, and
the low phase at copy 3's registers is 360.7 ps against 57.9 ps needed.
