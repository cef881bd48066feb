.. ============================================================================
.. 04_clock_tree_and_route.rst  Clock trees, routing and the first GDS
.. ============================================================================

===============================================
Run 04: clock trees, routing and the first GDS
===============================================

The placed block of run 03, now with setup repair at placement (20 ps in
hand), was taken through the clock trees, global and detailed routing, the
ECO stage and the final stage to GDS. Four decisions came out of it.

Placement after repair met setup with +29.9 ps (ideal clocks, SS, derated),
which closes the target of the trial netlist (no worse than -43 ps).

1. Roots at the centroid
========================

The tree builder starts at the driver of the clock net. Moving its root
buffer to the L's centroid after the tree was built broke the balance
(register skew 73 ps by the own clock report). A root buffer placed at the
centroid before the tree takes every load of the clock pin, so the tree
grows from there, and the pin drives one trunk to it.

2. Memory clock pins
====================

With the memory clock pins set aside during tree building and then hung
directly on the nearest leaf, each memory pin loaded its leaf like fifty
flops. Memories arrived 30 to 90 ps after their leaf's registers, and those
registers were late too. Each memory pin now has its own buffer beside it,
driven from the net one level above a leaf whose registers arrive nearest
the mean, within 40 um of the pin. The figures below are from
``scripts/clock_report.tcl`` at the slow corner on placement estimates
(``7_cts.def``), without derates.

.. list-table::
   :header-rows: 1

   * - Memory clock pins
     - Registers (ps)
     - Memories (ps)
     - Skew, all sinks (ps)
     - Insertion, worst (ps)
   * - on the nearest leaf
     - 301.2 to 353.0
     - 328.1 to 391.8
     - 90.6
     - 391.8
   * - own buffer above a chosen leaf
     - 300.9 to 328.3
     - 326.2 to 341.7
     - 40.8
     - 341.7

3. Delay-line orientation and place
===================================

The first detailed route left 365 markers, all at the west pin edge of
the inverse transform's 128-word delay line. That memory's M4 supply bars
start 48 nm from its pin edge, and the same memory facing east in the
forward transform routed clean. The 128-word line of each transform now
stands west with its pins facing east. That left five end-of-line markers
on M5 at two pin pairs, 0.2 um below a pair of M6 straps. Rerouting those
four nets alone, with and without vias kept in the pins, left the same
five. The inverse line was moved north by 1.7 um so that it has the
forward line's place under the M6 straps, and the route closed.

.. list-table::
   :header-rows: 1

   * - Inverse delay lines
     - Router markers
   * - 128-word line facing west
     - 365 (M4 spacing and shorts)
   * - 128-word line facing east
     - 5 (M5 end of line)
   * - and in the forward line's place under the M6 straps
     - 0

4. Result
=========

The figures below are from the final stage (``flow/final.tcl``, SPEF from
the kit's extraction rules read at both corners) at commit 8eabccb.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Overflow
     - Router markers
   * - placement, ideal clocks
     - +29.9 (SS)
     - -92.0 (before repair)
     - 0
     - n/a
   * - clock trees, after repair
     - +29.4
     - +10.0
     - n/a
     - n/a
   * - global route, after repair
     - +21.9
     - +10.0
     - 0
     - n/a
   * - routed and extracted
     - +26.9 (SS)
     - +5.7 (SS), +0.7 (FF)
     - 0
     - 0

The ECO stage found nothing to repair on this run, since hold at the fast
corner was positive. A hold of +0.7 ps leaves none of the 4 to 6 ps that
flat timing of the pair can lose inside a copy. The GDS was merged by
KLayout with the memories left as empty abstracts, as the kit ships them.
