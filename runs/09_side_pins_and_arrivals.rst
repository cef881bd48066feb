.. ============================================================================
.. 09_side_pins_and_arrivals.rst  Feedthrough budget, side pins and arrivals
.. ============================================================================

=====================================================
Run 09: feedthrough budget, side pins and arrivals
=====================================================

1. Ring input budget
====================

The block's constraints took the ring clock feedthrough of the copy below
as 210, 150 and 111 ps at SS, TT and FF, estimates from before the block
was routed. Flat timing of the harness on the block of commit f11a079
measured the feedthrough from the south copy's ``ring_clk`` pin to the
north copy's as 216.9, 157.8 and 123.4 ps (rising edge, no derate). The
minimum input delay of ``ring_in`` and ``sync_in`` is now that
feedthrough with the 5% late derate, rounded up (228, 166 and 130 ps),
and 15 ps more for the drift of a rebuild, in both modes (commit a83e9a3).
The block was rebuilt from synthesis with these constraints. Its final
stage, which reads the functional constraints at SS and FF, reported the
figures below.

=======================  ==========  ==========
Figure                   f11a079     a83e9a3
=======================  ==========  ==========
Setup, SS                +32.5 ps    +32.5 ps
Hold, SS                 +23.7 ps    +26.1 ps
Hold, FF                 +8.9 ps     +8.4 ps
``ring_in`` min, FF      -131 ps     -145 ps
=======================  ==========  ==========

2. Side pins shut in
====================

The harness route on the rebuilt block stopped at detailed routing:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_copy1/dec_zi[10] (rsse). 19 pins
   have none (rsse/dec_zi[10] N: 1, rsse/dec_zi[11] N: 1, ... rsse/dec_zq[9]
   N: 1). 19 pins of blocks lie on no track of their layer ..., or fixed
   metal shuts them in.

The harness reaches the west and east pins of a copy from M7, with a V6
cut onto the M6 pin and an M7 wire along the edge. In the new abstract a
block M7 wire ran at x 310.89 um, over the ends of the east pins from
y 81.1 to 86.8 um, so no cut could land on them. The earlier block had its
M7 wires there end at x 310.82 um, by chance. The route stage now blocks
M7 in a strip 0.428 um wide along the west and east edges over each pin
column, 5 um past its end pins, which is the harness's own strip of
0.3 um and one M7 pitch. The final stage removes exactly those two
blockages before the abstract is written (commit 4872bf6). A first try
removed every M7 blockage and with it the notch's, which the abstract then
lacked. It was caught in the final stage's log (three blockages removed
for two placed) and the final stage now stops unless it removes two.

After the fix the abstract's M7 next to the east pins ends at the supply
strap's edge (x 310.612 um), the harness routed with 0 violations, and the
block's final slack was unchanged (+32.5 ps setup at SS, +8.4 ps hold at
FF).

3. Clock arrivals of the copies
===============================

The harness constraints typed in each copy's mean clock arrival at each
corner. ``scripts/clock_arrivals.py`` now writes them, and the copies'
feedthroughs, from the flat side of flat timing in functional mode into
``constraints/rsse_pair_clocks.tcl`` (``make pair-arrivals``), and
``make check-arrivals`` fails where a fresh measurement differs from the
committed file by more than 1 ps, or from a block constraint's ring
feedthrough by more than 5 ps. Its first run after the rebuild failed on
the file written from the earlier block, as it should:

.. code-block:: text

   clock_arrivals: MISS slow arrival core_clk_c0_io committed 273.6 measured 284.5
   clock_arrivals: MISS fast arrival core_clk_c0_io committed 164.3 measured 172.6
   ...
   clock_arrivals: 36 values against constraints/rsse_pair_clocks.tcl, tolerance 1.0 ps, 32 misses
   clock_arrivals: ring clock feedthrough of 2 block constraints, tolerance 5.0 ps, 0 misses
   clock_arrivals: FAIL

Flat timing of the harness failed on the same file (the outside arrival
of ``core_clk_c0_io`` 10.9 ps off at SS). The file was written again, the
harness rebuilt from its floorplan, and every check passed:

.. code-block:: text

   clock_arrivals: 36 values against constraints/rsse_pair_clocks.tcl, tolerance 1.0 ps, 0 misses
   clock_arrivals: ring clock feedthrough of 2 block constraints, tolerance 5.0 ps, 0 misses
   check_pins: 61 pin pairs, 0 misses
   flat_timing: func slow: 676 rows compared, 6 untimed on both sides, 0 misses, worst difference -0.90 ps
   flat_timing: shift typical: 64 rows compared, 8 untimed on both sides, 0 misses, worst difference -3.01 ps
   abutment_hold: func fast: 49 inputs, 0 misses, worst hold slack 232.89 ps

The derated ring feedthrough of the rebuilt block is 230, 168 and 131 ps,
within 2 ps of the values that the block's constraints type in. Flat
timing now compares the views' feedthrough arcs with flat timing too, and
``pair-faults`` shows the arrival check failing on a copy of the file with
one arrival moved by 2 ps.
