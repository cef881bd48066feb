.. ============================================================================
.. 21_ring_input_hold.rst  Ring input hold at each corner's own delay
.. ============================================================================

===================================================
Run 21: ring input hold at each corner's own delay
===================================================

1. Cause
========

The constraints give ``ring_in`` and ``sync_in`` a minimum input delay of
minus the ring clock feedthrough of the copy below, less 15 ps, and read
the feedthrough by the timing role. The layout stages read the
constraints once, at the slow role, so their fast corner saw the SS value
(-238 ps) where the sign-off command's FF run reads -142 ps. The tree
stage sized the delay cells at the ring input ports, and every later hold
repair worked, against the larger figure. In 1.2 the 196 port cells
carried about 100 ps more than sign-off needs (run 18).

2. Fix
======

Commit 01c1df8 reads the constraints of the tree, route, ECO and final
stages once for each corner, at that corner's role and into a mode of its
own, and times each corner as a scene of its mode and libraries
(``read_constraints`` in ``flow/libs.tcl``). Hold repair at FF now meets
FF's own delay, while SS keeps SS's. The port cells are sized for the
worse of the two corners, which is FF. The tree stage printed:

.. code-block:: text

   cts: round 0, 43 delay cells at 43 ring inputs, 54.3 ps a cell
   cts: round 1, 22 delay cells at 19 ring inputs, 38.1 ps a cell
   cts: round 2, 9 delay cells at 9 ring inputs, 36.9 ps a cell

The first layout with the fix ended at +4.99 ps of hold at FF in the
sign-off command, at a block buffer input behind a shared driver. The
global-route estimate gave that wire 48.9 ps at FF against 23.7 ps
extracted, so the ECO stage's hold repair, which works on the estimates,
passed the end. The same commit has the ECO stage list every instance pin
that ends a path under the hold margin on the extracted wires, and put an
HB1 delay cell before each one whose setup slack is at least 50 ps, ahead
of the repair. On the layout of commit cfba114 this gave 39 cells in
functional mode and 58 in shift mode:

.. code-block:: text

   eco: func mode, routed setup 33.68 ps, hold -0.90 ps
   eco: 39 ends under the hold margin on extracted wires
   eco: final setup 33.68 ps, hold 8.73 ps

3. Results
==========

Each layout ran from synthesis to GDS with ``make gds`` at four threads
in a scratch build folder. The RTL of 1.3 (commit 0e3e5a7) was
synthesized once, and the three layouts of 1.3 share that netlist. Ring
input hold is the worst path from ``ring_in`` or ``sync_in`` in
functional mode on the parasitics of the sign-off command's run, at the
corner's own role. Sign-off figures are from ``signoff run --only slack``
on each layout. The table below compares them.

==================================  ============  ============  ============  ============
Figure                              1.2           1.3, flow of  1.3, flow of  1.3, flow of
                                    (80c8678)     0e3e5a7       01c1df8       cfba114
==================================  ============  ============  ============  ============
Port delay cells (HB4)              196           195           74            74
Ports with a cell                   49            49            43            43
Delay a cell at FF, by round (ps)   36.9 to 49.0  36.7 to 47.4  36.9 to 54.3  36.9 to 54.3
Area of the port cells (um2)        20.0          19.9          7.6           7.6
Hold buffers, port cells included   2,821         2,624         2,450         2,440
Ring input hold at FF (ps)          not measured  +133.9        +30.8         +31.2
Ring input hold at SS (ps)          not measured  +343.7        +125.4        +130.8
Worst hold, sign-off (ps)           +8.7          +6.8          +9.5          +9.5
Setup at SS, sign-off (ps)          +41.6         +42.2         +25.5         +41.2
==================================  ============  ============  ============  ============

The 1.2 column is the release (run 19). The flow of commit 0e3e5a7
reads the constraints once, as that of 1.2 does. Commit cfba114 differs from 01c1df8 in the placement of the
metal revision ties (commit b235d56), which moved setup at SS by 16 ps.
Both 1.3 layouts with the fix meet hold of +8 ps and setup of +20 ps in
the sign-off command. Without the fix the 1.3 netlist missed hold at a
block buffer input (+6.8 ps).

4. Not checked
==============

No whole sign-off run was made of these layouts, and the views, the
harness and the column were not rebuilt on them, so flat timing across
the abutment was not checked with the smaller port cells. The delay cells that the
ECO stage puts before an end are counted with the hold buffers. The cell
is chosen by its name alone (HB1), and an end that is short by more than
one cell's delay is left to the repair on estimates.
