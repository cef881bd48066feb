.. ============================================================================
.. release_1.3.1.rst  Release note of Feltre-RSSE 1.3.1
.. ============================================================================

===========================
Feltre-RSSE release 1.3.1
===========================

1. Release
==========

Release 1.3.1 of ``rsse`` is a metal-only ECO on the base layers of
release 1.3 (commit bf52c64, design files of e64ee2e). It adds the sticky
flag SYNC_SEEN at STATUS[12] and sets the METAL field of REVISION to
0x01, so REVISION reads ``0x0000_1301``. Every cell of the base layers
stands where 1.3 put it: the change is made from spare cells of the 1.3
layout and the revision ties, and only wires and vias on M1 to M4 change.
The design files of 1.3 are unchanged, so make still rebuilds the 1.3
database, and the change lives in ``eco/sync_seen`` as a patch of the
design files and a list of pin connections that ``make metal-eco``
applies. Its closing runs were made from the design files of commit 5cd86de
(section 5).

Release 1.3.1 is not signed off, and release 1.3 stays the current
release. In the closing runs the ECO's configuration ``rsse_eco`` passed
29 checks, among them frozen (base layers, ports, pins, pin order and
outline held), rtl, slack, LVS and DRC, and ended in ERROR on its equiv
check, which proved the new logic and every register but 88 bits of two
trellis registers, left undecided against the ECO's resynthesized
netlist. That item now stands in ``signoff/pending``, so the next whole
run will end in SIGNOFF OPEN, and no release run was made. The harness of
two 1.3.1 copies (``rsse_pair_eco``) passed 26 checks in its whole run
(setup +129.6 ps at SS, hold +35.9 ps at FF, 205.9 mW, drop 1.49%,
mutants 93.3% and 80%), with its parasitics check open on the ``tool:``
row that the harness of 1.3 also has, and failed its levels check only
because the block run that it reads is not a pass.

2. Change
=========

SYNC_SEEN is set in every ring cycle in which the copy's registered
``sync_in`` is high, cleared by a write of 1 and by the ring reset, and
kept through a core reset. A set and a clear in one cycle leave it set,
as for the other sticky flags. A block sync passes through every copy of
the column, so the flag tells an ARMED commit that never fired from a
sync line that never reached the copy. The framing change once planned
beside it was dropped, because after an early first the true block has
already started, and the ingress's wait after a bad block is right (design
review, section 6, F2).

The patch (``eco/sync_seen/rtl.patch``) changes, in a copy only, the ring
node's RTL and ``METAL_REVISION``, the C model, both testbenches and the
ring unit test, and the specification and interface for the copy. The
next release on all layers takes the patch into the design files.

The layout change uses six spare cells and the two ties of METAL bit 0
(specification, section 17.4). The table below lists the spares consumed
per group, from ``eco/sync_seen/spares_consumed.txt``, which ``make
eco-spares`` derives from the ECO's layout.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Group
     - Consumed
     - Left in the group
   * - 34
     - BUFx4 (carries the registered sync 118 um to group 38)
     - NAND2, NOR2, two INVx2, XOR2, AO22, AOI21, AOI22, OAI21, OAI22,
       two flops of each clock
   * - 38
     - ring clock flop 0 (holds SYNC_SEEN), AO22, AOI21, OAI21, one INVx2
     - NAND2, NOR2, one INVx2, XOR2, AOI22, OAI22, BUFx4, two core clock
       flops, one ring clock flop

The other 61 groups are untouched, so 1,002 of the 1,008 spare cells are
left, among them 62 buffers and 125 ring clock flops. On the ECO's layout
every register lies within 20.6 um (core clock) and 17.8 um (ring clock)
of an unused spare flop of its clock, and within 21.2 and 19.1 um of a
group with gates left (``make spare-distance-eco``).

3. Layout change
================

``make metal-eco`` touched 16 nets: eleven of the release's and five that
the ECO declares. The sign-off command counts 15 of them rerouted, since
the open net of the METAL bit's tie-low cell has no wire. The table below
gives the stage's routing comparison (``routing_changes.txt``), with the
wire and via elements removed and added.

.. list-table::
   :header-rows: 1
   :widths: 30 14 10 10 36

   * - Net
     - Kind
     - Removed
     - Added
     - Layers
   * - ``eco_sync_reg_n``
     - declared
     - 0
     - 80
     - M1 to M4
   * - ``eco_read_bit12``, ``eco_read_bit12_n``
     - declared
     - 0
     - 28, 3
     - M1 to M4, M1 to M2
   * - ``eco_sync_seen_hold``, ``eco_sync_seen_next``
     - declared
     - 0
     - 3, 5
     - M1 to M2, M1 to M3
   * - ``_2492_`` (registered sync), ``net1410`` (ring reset),
       ``net9732`` (``in_data[12]``), ``u_ring._0843_`` (STATUS read
       select), ``u_ring._0867_`` (STATUS write),
       ``scan_spare_38_ring_0_QN``
     - tapped, wires kept
     - 1, 0, 0, 1, 0, 7
     - 7, 6, 18, 16, 22, 17
     - M1 to M4
   * - ``u_ring._1250_``, ``spare_34_tie_net``, ``spare_38_tie_net``,
       ``u_ring._0447_`` (METAL bit 0)
     - lost a pin, routed again
     - 7, 17, 66, 11
     - 42, 12, 50, 16
     - M1 to M4
   * - ``u_ring.u_metal_revision._05_``
     - open tie net
     - 0
     - 0
     - none

No wire of the other 114,066 nets moved, no special net changed, and the
components, pins and vias are as released. Shapes changed on M1, V1, M2,
V2, M3, V3 and M4 only, so seven masks change and V4 to M9 are reused.
The router left no marker, and its wiring check found no open or dead
end. Keeping V4 and above took the router's per-net layer range and a tap
of the registered sync at its own register, because its copy at the ring
node runs on M5 to M7 (run 23).

4. Targets
==========

The targets of the block, measured again on the ECO's layout by the whole
run of ``signoff/rsse_eco.toml`` and the project's own checks in the
closing runs (run 24), against release 1.3. Power is at TT on the
workload, and logic power is the command's ``power_mw`` less its
``macro_power_mw``, with the memories' estimate unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - Figure
     - Target
     - 1.3.1
     - 1.3 (same closing build)
   * - Cells added, removed, resized, moved
     - 0
     - 0, 0, 0, 0, met
     - 
   * - Nets rerouted
     - at most the ECO's own figure (15)
     - 15, met
     - 
   * - Setup at SS, func
     - >= +20 ps
     - +41.7 ps, met
     - +41.7 ps
   * - Hold, every corner and mode
     - >= +8 ps
     - +9.6 ps (FF), +16.3 ps (TT), +29.6 ps (SS), met
     - +9.6 ps (FF)
   * - Logic power at TT
     - within 0.1 mW of 28.22 mW
     - 28.217 mW (+0.0002 mW), met
     - 28.217 mW
   * - Static IR drop
     - <= 1%
     - 0.26% (1.85 mV), met
     - 0.26%
   * - Placed cells
     - <= 108,000
     - 104,458, of which 1,002 unused spares, met
     - 104,458
   * - Wire
     - 
     - 533,849 um, 999,020 vias
     - 533,621 um, 998,897 vias
   * - Router and rule deck markers
     - 0
     - 0, met
     - 0
   * - Mutants killed, all and control
     - no survivor outside the listed misses
     - 93.3%, 90% (the four listed survivors of 1.3)
     - 93.3%, 90%
   * - Coverage, lines and branches
     - 
     - 99.87%, 99.86% (740 of 741 branches)
     - 99.87%, 99.86%
   * - Spare flop of the register's clock and group within reach
     - <= 30 um, unused spares only
     - flop 20.6 um (core), 17.8 um (ring); group 21.2 and 19.1 um, met
     - 20.6, 17.8; 21.2, 19.2 um
   * - Scan on the routed netlist
     - every register as the RTL, unused spare flops tied
     - shift through 8 chains; capture of 21,451 flops in 32 patterns
       untimed and 4 on the layout's delays at FF, 0 differing, met
     - 4 patterns
   * - Evidence of the change
     - each case fails on 1.3's RTL and passes on 1.3.1's
     - 6 of 6 cases, met
     - 
   * - METAL field of REVISION in the wiring
     - 0x01
     - 0x01, met
     - 0x00

The slack of every path through every pin of every touched net, old loads
included, is listed by ``make metal-eco-paths`` on the parasitics of the
ECO's whole run. The worst figures are below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - Corner
     - Check
     - Worst slack
     - Path
   * - SS, func
     - setup
     - +3,453.9 ps
     - ``ring_in[42]`` through the STATUS read select ``u_ring._0843_``
       to ``u_ring.ring_out[8]`` (an old load)
   * - SS, func
     - hold
     - +49.8 ps
     - ``spare_38_ring_0/QN`` to its chain successor's scan input
   * - FF, func
     - setup
     - +4,259.2 ps
     - as at SS
   * - FF, func
     - hold
     - +18.6 ps
     - ``ring_in[12]`` through the AO22 and AOI21 to
       ``spare_38_ring_0/D``

Shift mode gives the same figures, since the functional constraints leave
the scan enable free. Every pin of the touched nets but the tie nets and
the METAL bit (110 pins, untimed as constants) lies on a timed path. The
ring clock's period is 10 ns, which is why the new paths keep several
nanoseconds of setup slack.

5. Figures and reproducing
==========================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone built
1.3 and its checks (``rsse`` SIGNOFF PASS, 30 checks), made the ECO and
its own checks, and stopped after 106 minutes at the ECO's whole run. The
remaining steps were run by hand in the same clone, in the order of
``make signoff`` (run 24). The ECO stage itself takes about two minutes
(synthesis of the copy, digest check, the route of 16 nets and the
routing comparison), and its GDS one more.

The column of four, timed from the 1.3.1 views (``make
column-timing-eco``), keeps the figures of 1.3 at every corner: hold
+5.07 ps at FF on copy 3's ``dec_first`` and setup +113.78 ps at SS in
functional mode, +761.03 ps in shift mode. The harness checks of 1.3.1
gave 61 pin pairs without a miss, flat timing within -1.05 ps (func) and
-9.97 ps (shift) of the views, and abutment hold of +144.84 ps at FF and
+353.98 ps at SS (1.3: +357.18 ps), the SS figure now on ``ring_in[12]``
into the spare flop.

The abstract of the 1.3.1 block (``eco/sync_seen/views/rsse.lef``) equals
that of 1.3 byte for byte. It is written with obstructions that close M1
to M7 whole beyond 2 um of the edge, so wires and vias inside the block
do not show in it, and the frozen check holds the pins, which the ECO
does not touch. The timing
models differ from 1.3's in 283 to 309 of 1,156 tables per corner, by
less than 2 ps except in the arcs below (``make eco-views-compare``). The
column and harness figures above are taken with them.

==========================================  ==========  ==========
Arc                                         SS          FF
==========================================  ==========  ==========
``ring_in[12]`` setup constraint, rise      +47.05 ps   +18.28 ps
``ring_in[12]`` hold constraint, rise       +41.73 ps   +21.88 ps
``ring_in[12]`` setup constraint, fall      +37.74 ps   +17.74 ps
``sync_out`` clock to output                +10.8 to    +5.4 to
                                            +14.0 ps    +6.1 ps
==========================================  ==========  ==========

6. Open items
=============

The items below stay open in this release. They match
``signoff/pending`` and the README, section 5, and add to those of
release 1.3 that are not closed here.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Reason
   * - Own equivalence of the ECO (``signoff/pending``)
     - ``make equiv-eco`` ends without an answer on the 1.3.1 netlist:
       the hints of the ECO's synthesis no longer match the layout's
       gates, and those of the release's synthesis describe the old RTL.
       It is left out of CI and runs last in ``make signoff``. Its
       self-test (a moved pin must fail) caught the moved pin only on the
       retired trial. The sign-off command's equiv check stands in.
   * - Register pairing
     - The command pairs registers by name, so the ECO's synthesized
       netlist names ``u_ring.sync_seen`` after its spare flop. The rtl
       check lists the register as retimed, so the next states of the
       flag and of ``ring_out[12]`` rest there on random cycles; the equiv
       check proves them against the resynthesized RTL.
   * - Harness parasitics (``signoff/pending``)
     - As in 1.3, the seam nets carry no wire. Tried again in the closing
       runs of 1.3.1, for the harness of 1.3.1 and that of 1.3.
   * - Mutants of the new logic
     - The command's draw of mutants holds none in the SYNC_SEEN logic.
       Ten mutants of that logic made by hand on a copy (not committed)
       were all killed by the bench's ``sync_seen`` and ``ring`` tests.
   * - Scan of the new paths
     - The capture patterns were not checked for a STATUS write or read,
       so the clear and the read bit rest on equivalence and the bench.
       Timed capture ran at FF only. A spare flop whose SE, SI or clock
       an ECO moved would still count as free.
   * - Unit test against 1.3
     - The ring unit test reads ``u_ring.sync_seen`` by name and cannot
       be built on 1.3's RTL, so only the top bench gives the evidence.
       The model's new STATUS field names are not compared with the RTL.
   * - ECO patch lists
     - The pin list names the release's synthesized nets and holds for
       1.3's base layers alone. A net that carries a signal may also
       carry terms that synthesis folded in (run 23), so each tap must be
       traced to its sources.
   * - Items of release 1.3
     - Unconstrained endpoints (7, listed), memory inputs beyond the
       window, hold margin, ring feedthrough and shift-mode view
       pessimism, rule deck coverage, listed mutants, typical-only memory
       views, equivalence scope and stuck-at coverage stand as in the
       release note of 1.3, section 6. Its item on the scan capture's
       off-chain case is closed: the case now fails on its own cause.
