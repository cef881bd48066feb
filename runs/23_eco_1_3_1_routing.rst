.. ============================================================================
.. 23_eco_1_3_1_routing.rst  Layers of the 1.3.1 ECO's wires
.. ============================================================================

================================================
Run 23: keeping the 1.3.1 ECO's wires on M1 to M4
================================================

1. Runs
=======

The SYNC_SEEN connections of release 1.3.1 were routed nine times on the
layout of release 1.3 (``build/flow/final.odb`` of the closing build of
e64ee2e), each time by ``flow/eco_metal.tcl`` run directly with
``THREADS=8`` and the stage's routing comparison afterwards. A run took
about 90 s. Each changed one thing in the routing step, to find a way to
add the ECO's wires without changing a shape on V4 or above, which the
ECO's ``[frozen]`` table holds. The first eight connected the AOI21 of
the next state to ``net1606``, the copy of the registered sync that
reaches the ring node. Its 1.3 wires run on M5 to M7 from x 75 um to
x 143 um.

2. Results
==========

The table below gives the change and what the comparison with the start
found. Every run but the first ended with no router marker.

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - Run
     - Routing step
     - Result
   * - 1
     - detailed route with M1 to M4 as its layer range
     - the router routed anew the 11,361 nets with wire above M4
       (DRT-9675), 61,189 markers after the first pass, extraction
       refused the result. Stopped.
   * - 2
     - global route of the ECO's nets on M2 to M4, detailed route on
       the flow's range
     - 12 touched nets, 0 untouched nets moved, but new shapes on V4 to
       M7. The guides (written once) lay on M1 to M4: the detailed
       router left them, jogging M4 wires through M5 and M6.
   * - 3
     - as 2, the ECO's nets routed first and without timing
     - as 2
   * - 4
     - every other net dont_touch, detailed route to M4
     - as 1: the 11,361 nets were routed anew
   * - 5
     - the router's own layer range M1 to M4 on the ECO's nets
     - 11 nets on M1 to M4. ``net1606`` was routed anew whole (33 of its
       elements removed, 71 added, up to M7), since its own wires lie
       above the range.
   * - 6
     - as 5, ``net1606`` without the range
     - its new branch climbs to M5 at x 143 um and runs on M6 to the
       spare group (22 elements, V4 to M6)
   * - 7
     - as 5, ``net1606`` dont_touch
     - as 5
   * - 8
     - as 6, with obstructions on M5 to M7 over the branch
     - 422 untouched nets moved
   * - 9
     - as 5, the registered sync taken at the output of
       ``u_ring.sync_reg`` (``_2492_``, wires on M1 to M4) by the spare
       buffer of group 34, which drives a declared net to group 38
     - 14 touched nets, 0 of 114,068 untouched nets moved, every changed
       shape on M1 to M4, no open or dead end (the router's wiring
       check)

3. Cause and fix
================

The router keeps the wires of nets that it is not asked to route, but a
layer range given to the whole detailed route makes every net with wire
above it a net to route. A range given to single nets holds them, but
routes anew a net whose own wires lie above it. A tapped net with wires
above M4 therefore cannot take a branch on M1 to M4 in this router. The
stage now gives the range to the ECO's nets alone, through the router's
hook, and keeps the wires of a net that only gains pins. A tapped net
must have its own wires on M1 to M4, and the routing comparison fails on
any changed shape above M4. The registered sync is taken at the sync
register, 10 um from the spare buffer of group 34, and carried 118 um to
group 38 on M1 to M4 by a net of the ECO's own.

The METAL bit's tie swap was added after run 9, so the ECO of 1.3.1
touches 16 nets (``make metal-eco`` of commit be58ccc: 0 of 114,066
untouched nets moved, shapes on M1 V1 M2 V2 M3 V3 M4).

4. Register pairing and the reset tap
=====================================

A whole run of ``signoff/rsse_eco.toml`` on the layout of commit 2193a49
(build folder of the integration, ``-D build`` set to it) passed 29
checks and failed equiv and rtl: the command pairs registers by name,
found no partner for ``u_ring.sync_seen`` (synthesis) and
``spare_38_ring_0`` (layout), and so failed ``u_ring.ring_out[12]``,
which reads the flag. The ECO's synthesized netlist is now given to the
command with that register named after its spare
(``scripts/eco_register_names.py``, from the ``register`` line), and the
rtl check lists ``u_ring.sync_seen`` under ``[[retimed]]``. With those,
``--only rtl`` passed (7 of 7, 3,205 of 66,013 points on random cycles),
and ``--only equiv`` failed on the spare flop alone:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 1396 s
           fail registers: 1 of 21285 registers' next states differ from the synthesised netlist: spare_38_ring_0

The reset tap was the cause. ``net2944``, the buffer of the ring reset
nearest to group 38, had matched the reset on 512 random vectors, but its
cone also holds ``u_cdc.u_commit.req``, ``u_cdc.u_commit.want`` and 16
ring input bits: synthesis folded a term of the commit handshake into the
reset of the shadow registers that the buffer drives. Of the 26 buffers
and gates that carry the reset near the ring node, only three have the
reset synchronizer alone in their cone (``_1438_``, ``net1410``,
``net1412``, all on M1 to M4). The AOI21 now takes ``net1410``
(commit be51d93), 16.6 um from the gate. A simulation of the two netlists
with every register of the same name given the same value, made by hand
outside the project, then found the flop's next state equal over all
2^20 values of its 20 sources, and ``ring_out[12]``'s over 2^20 vectors
of its 36 sources with the 16 address and control bits taken
exhaustively. The stage's rerun touched the same 16 nets and moved no
untouched wire.

5. Not checked
==============

The runs' own parasitics and timing were read only for the kept run. No
trial looked for a tap point of ``net1606`` that the router would reach
on M1 to M4, since the router chooses the point.
