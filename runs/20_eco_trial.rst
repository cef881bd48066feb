.. ============================================================================
.. 20_eco_trial.rst  Trial metal-only ECO on the layout of release 1.3
.. ============================================================================

=========================================
Run 20: trial metal-only ECO, METAL 0x01
=========================================

1. Run
======

The layout of release 1.3 was built from an export of commit 511895d
(``make synth`` and ``make gds`` with ``THREADS=4``, in a build folder
outside the checkout). The trial ECO ``eco/metal_revision_1`` was then
made on it by ``make metal-eco`` with the stage of commit 7024b6a, and
judged by ``make metal-eco-selftest`` and by three subsets of ``signoff
run signoff/rsse_eco.toml``: ``--only frozen``, ``--only
frozen,equiv,rtl`` and ``--only design,bench``, each with ``-D build=``
set to that folder and ``-j 4``. The ECO moves METAL bit 0 of
REVISION from its tie-low to its tie-high cell, so REVISION reads
``0x0000_1301`` in place of ``0x0000_1300``.

A fresh ``make metal-eco`` on the same start took 135 s of wall time,
split as below. In the layout session the incremental global route took
1.3 s and its end 3.1 s, and the detailed route 2.3 s.

========================================  ==========
Step                                      Wall time
========================================  ==========
Copy and patch of the design              1 s
Synthesis of the copy                     19 s
Base check against the digest             3 s
Layout session, outputs and extraction    23 s
GDS                                       60 s
Revision check and routing comparison     30 s
========================================  ==========

2. Result
=========

The stage's own report of the trial (``routing_changes.txt``) gives:

.. code-block:: text

   Touched nets: 2
     u_ring._0447_                    rerouted  -11    +16    M1 V1 M2 V2 M3 V3 M4
     u_ring.u_metal_revision._05_     rerouted  -0     +0
   Untouched nets whose wires moved: 0 of 114075
   Special nets changed: 0 of 2
   Layers whose shapes changed: M1 V1 M2 V2 M3 V3 M4
   compare_routing: PASS 2 touched nets, 0 untouched nets moved, layers M1 V1 M2 V2 M3 V3 M4

The bit's net joins the tie-high cell and the read multiplexer's cell
(``u_ring._2181_``) with 16 wires and vias, all within 0.5 um of the two
ties. The tie-low cell takes the tie-high cell's former open net, which
joins one pin and has no wire. The check of the revision wiring gave
``check_revision: PASS 16 ties, METAL 0x01`` against the patched
``METAL_REVISION``, and the router left no marker.

The verdict lines of the sign-off subsets were these:

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 161 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  rtl          7 of 7 items passed, 811 s
   PASS  design       14 of 14 items passed, 33 s
   PASS  bench        16 of 16 items passed, 69 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1

The frozen check found the base layers, ports, pins, pin order and
outline unchanged and no change on V4 and the layers above. Equivalence
proved the ECO's netlist equal to the patched copy's synthesis, with
``scan_en`` at 0. The rtl check compared it with the patched RTL, with
3,207 of 66,014 points resting on 20,000 random cycles and not proved.
The bench ran the copy's testbench, which expects ``0x0000_1301``, on the
copy's RTL. The layout session's own timing, on the parasitics that the
stage extracts and with the constraints read at each corner's role, is
listed below against the final stage of the start.

==========================  ==========  ==========
Figure                      Start       After ECO
==========================  ==========  ==========
Setup slack, SS             +33.31 ps   +33.31 ps
Hold slack, SS              +30.32 ps   +30.32 ps
Hold slack, FF              +10.01 ps   +10.01 ps
Router markers              0           0
Placed instances            221,061     221,061
==========================  ==========  ==========

3. What decided the stage
=========================

On the first layout with the revision ties (commit e354fb3) the tie-high
cells stood about 60 um from their tie-low partners (59 um for bit 0),
because nothing draws a tie whose output is open towards its partner. Bit 0's net then ran up to M7, and
the stage's report listed 13 changed layers. Limiting the global route to
M2 to M4 for the ECO did not keep the detailed router there (it still
took M5 and M6), so the placement stage now puts the open tie beside its
partner (commit b235d56). On that layout the ECO changed M1, V1 and M2,
and on the layout of 511895d, where the two ties stand two rows apart,
M1 to M4. The ECO's configuration holds V4 and every layer above.

Leaving the tie-low output open, as the first patch list did, left a cell
with no net. The frozen check then counted one removed cell
(``cells_removed=1``) while its base-layer item passed, on the layout of
e354fb3, and the ECO's goal of no removed cell would fail in the whole
run. The two ties now swap nets, and the figure is 0.

The floorplan stage keeps the ties and their nets dont_touch, and the
first connection on the database stopped with ODB-0370. The stage
releases dont_touch on each cell and net that it edits and sets it again
afterwards.

The router moved no untouched wire in any run: the stand-in change on
the layout of release 1.2 (the two inputs of one NAND2 cell swapped, 2
nets, 0 moved, M1 to M3), and the trial on the layouts of e354fb3,
b235d56 and 511895d. The hold method for untouched wires (held nets made
special in a session of their own) was therefore not built. The stage
fails if an untouched wire moves.

4. Checks seen to fail
======================

``make metal-eco-selftest`` moved ``_3453_`` (INVx1) by one site in a
copy of the start DEF. The digest refused it:

.. code-block:: text

   base_digest: FAIL .../selftest/eco/moved.def differs from .../selftest/eco/base_layers.txt in 1 entries
   base_digest: differing entries by kind: row 1
     row at y 102.330 um: committed 313 instances, hash c71dcb1121f5b10b91579cde; rebuilt 313 instances, hash 661e3757f85c570b9798283e

The same target ran the routing comparison with an empty list of
touched nets, which it refused with ``compare_routing: FAIL 1 untouched
nets moved``. The sign-off command's rebuilt check passed on the
committed digest and failed on a copy with one row hash changed
(``views/rsse_base_layers.txt: differs from
build/flow/rsse_base_layers.txt``).

5. Not run
==========

The whole sign-off run of ``signoff/rsse_eco.toml`` was not made here,
so the trial has no verdict yet, and the checks outside the subsets above
(among them gatesim, timing, routing, DRC and LVS of the ECO's layout)
have not judged it. Its record check has no row of
``rsse_eco`` in ``runs/signoff.csv`` until a run with ``--record``. The
ECO's GDS was written but not checked by the rule deck or LVS. CI was
not run in a clean clone. The flow gave a byte-equal ``final.def`` at
``THREADS=2`` and ``THREADS=4`` (layout of e354fb3), and two other builds
of the design files of 511895d on this machine, of unknown thread count,
gave the same ``final.def`` and passed the committed digest. A build at
CI's own thread count was not compared.

In one of five runs of the stage on the layout of release 1.2, the layout
session stopped at ``read_spef -corner`` (STA-0102, "there is no slow")
after the libraries had loaded with other warnings than in the passing
runs. The same script then passed unchanged in every later run (4 more on
1.2 and 7 on the layouts of 1.3). The cause is not known, and a rerun is
the remedy.
