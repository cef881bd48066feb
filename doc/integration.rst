.. ============================================================================
.. integration.rst  Notes for the chip integrator
.. ============================================================================

=============================
Feltre-RSSE integration notes
=============================

1. Column
=========

The modem carries four copies of ``rsse``, one per carrier and
polarization of the 2+0 cross-polar link. They stand in one column in the
same orientation, copy 0 at the south end, and are joined only by
abutment, with no channel between them. The notch in the northeast
quarter of each copy holds that carrier's front-end capture block.

Every signal that the copies share enters a copy on its south edge and
leaves it on its north edge, where it meets the next copy's south pins.
The shared signals are listed below. The chip drives the south pins of
copy 0 and takes the north pins of copy 3.

===================  ====================  =================================
South (in)           North (out)           Inside each copy
===================  ====================  =================================
``core_clk``         ``core_clk_out``      repeater chain beside the pins
``ring_clk``         ``ring_clk_out``      repeater chain beside the pins
``ring_rst_n``       ``ring_rst_n_out``    repeater chain beside the pins
``scan_en``          ``scan_en_out``       repeater chain beside the pins
``ring_in[47:0]``    ``ring_out[47:0]``    one ring-clock register
``sync_in``          ``sync_out``          one ring-clock register
``scan_in[7:0]``     ``scan_out[7:0]``     the copy's eight scan chains
===================  ====================  =================================

The chip returns ``ring_out`` of copy 3 to the ring host. The clock,
reset and scan enable outputs of copy 3 drive nothing and may be left
open. The ports of each copy alone are on its west edge (``smp_*`` and
``core_rst_n``) and on its east edge below the notch (``dec_*``).

2. Clocks along the column
==========================

2.1 Latency
-----------

Copy ``k`` receives its clocks through the feedthroughs of the ``k``
copies below it. The clock at its registers therefore arrives after the
chip's own latency to copy 0, plus ``k`` feedthrough delays, plus the
copy's insertion delay, which is at most 380 ps from the ``core_clk``
pin with at most 60 ps of skew inside the copy. The top balances its own
registers on the sample and decision paths of each copy against that
copy's latency, taken from the Liberty views.

The feedthrough delays of ``core_clk`` and ``ring_clk`` are arcs of the
Liberty views, from the clock pin to its ``*_out`` pin. The routed
feedthroughs into the next copy's clock pin are listed below, from flat
timing of the two-copy harness (``make pair-arrivals``, which writes them
with each copy's mean clock arrival into
``constraints/rsse_pair_clocks.tcl``). They are taken without derates, on
the harness built on the views of release 1.4 (commit 9de8366), run 26.

==========  ==============  ==============  ==============  ==============
Corner      ``core_clk``    ``core_clk``    ``ring_clk``    ``ring_clk``
            rise (ps)       fall (ps)       rise (ps)       fall (ps)
==========  ==============  ==============  ==============  ==============
SS          208.6           228.4           211.3           231.0
TT          151.9           159.8           153.8           161.7
FF          119.0           121.7           120.2           123.2
==========  ==============  ==============  ==============  ==============

Across the column of four, copy 3's clocks lag copy 0's by three
feedthroughs, 626 ps of rising edge at SS for ``core_clk``. The falling
edge is slower than the rising one in each copy, so the high phase of
``core_clk`` grows by about 20 ps per copy at SS.

2.2 Abutment timing
-------------------

The ring and the block sync are registered once in every copy, so each
abutment is a register-to-register path from one copy to the next on the
ring clock. The receiving copy's clock is later by the sending copy's
feedthrough, which helps setup and hurts hold. Each copy therefore
constrains ``ring_in`` and ``sync_in`` with a minimum input delay of
minus the routed ring clock feedthrough with its 5% late derate (223,
163 and 127 ps at SS, TT and FF, measured on release 1.1), less another
15 ps for the drift of a rebuild, and meets hold inside itself against
that. ``make check-arrivals`` fails once a rebuilt block's derated
feedthrough is more than 5 ps from those values. The top adds no buffers
on these nets, which are joined by abutment alone. The scan chains end in
lockup latches for the same reason, and their shift timing leaves 40% of
the 10 ns period on either side of the abutment.

On the views of release 1.4 (commit 9de8366), run 26, the derated
feedthrough is 221.9, 161.5 and 126.2 ps (222, 162 and 127 ps rounded
up), within the bound and below the values that the constraints hold, so
the whole 15 ps allowance is left (227.4, 165.1 and 128.8 ps in 1.3,
run 22). The hold across the abutment in flat timing of the harness is
+140.7 ps at FF in functional mode (run 26), worst at ``ring_in[46]`` of
the upper copy. The layout flow repairs hold at FF against FF's own
minimum input delay (-142 ps).

2.3 Seam nets
-------------

The 61 nets between two copies (``ring_*``, ``sync_*``, ``scan_*``,
``scan_en``, ``ring_rst_n`` and the two clocks) join a north pin of one
copy to the south pin of the next that it touches. Each pin is an M5 wire
of 24 nm, 0.192 um long, on the same track as its partner. The top's
netlist must hold each as a net between the two pins, so that the timing
run joins the copies' arcs across the seam, and the top adds no buffer on
these nets. Its extraction finds no metal of its own on them unless it
draws some: the two-copy harness draws a patch on each, an M5 wire of the
pins' width from the middle of one pin to the middle of the other, which
with its end extension stays inside the two pins. The harness's
extraction then gives each seam net that metal, and the sign-off
command's parasitics check passes there. The load on each seam net is
otherwise the receiving pin's capacitance from the Liberty view, and the
driving copy's output arc carries the wire inside that copy up to its
pin. A top that draws no patch must treat these nets as routed.

2.4 Timing of the column of four
--------------------------------

The column of four is timed from the block's abstract and Liberty views
alone (``make column-timing``), with each seam's 61 pins joined by
abutment and no wire, and copy 0 driven by ``BUFx2_ASAP7_75t_R``. The
results below come from the views of release 1.4 (commit 9de8366), run
26. Release 1.3's figures (run 22) stand in brackets. Every ring, sync
and scan seam met setup and hold in both modes at SS, TT and FF.

=========  ===========  ==========  ===========  ==========
Corner     func setup   func hold   shift setup  shift hold
=========  ===========  ==========  ===========  ==========
SS         +111.6 ps    +30.9 ps    +708.5 ps    +30.9 ps
           (+113.8)     (+26.5)     (+761.0)     (+26.5)
TT         +193.3 ps    +16.9 ps    +780.6 ps    +16.9 ps
           (+191.8)     (+13.8)     (+809.1)     (+13.8)
FF         +233.0 ps    +7.7 ps     +815.7 ps    +7.7 ps
           (+230.3)     (+5.1)      (+831.1)     (+5.1)
=========  ===========  ==========  ===========  ==========

The worst hold slack of the column, the same in both modes, is +7.7 ps
at FF and +30.9 ps at SS, on a pin that was not traced on 1.4. In 1.3 the
worst hold lay on the decision outputs of copy 3 against the top's
registers, on ``c3_dec_first`` (copy 0 +25.4 ps at FF, traced in
functional mode), and these outputs lost about 7 ps of hold per copy at
FF. Copy ``k`` launches them on a clock that has passed ``k`` feedthroughs
under the 5% early derate, while the top's clock for that copy is taken at
the copy's mean arrival, so the top must keep that much margin or balance
its registers per copy against the early arrival. The worst ring hold
across a seam is +139.9 ps at FF and +341.0 ps at SS (+144.0 and
+355.1 ps in 1.3). The fall from 1.3 was not traced. The clock latency of
each copy from the column's clock ports at SS, with no derate, is listed
below. The earliest pins are the memories' clock pins, which are clocked
inside the 60 ps skew window (specification, section 8.2).

=======  =======================  =======================
Copy     ``core_clk`` sinks       ``ring_clk`` registers
=======  =======================  =======================
0        201 to 266 ps            221 to 245 ps
1        406 to 476 ps            430 to 458 ps
2        611 to 685 ps            639 to 670 ps
3        817 to 895 ps            848 to 882 ps
=======  =======================  =======================

The ``core_clk`` feedthrough falls about 20 ps later than it rises, so
over three copies the high phase of the clock grows by 58.4 ps at SS
(6.9% of the period). At copy 3's registers the low phase is 362.1 ps,
against at most 57.9 ps that any sequential cell of the kit needs at a
40 ps clock slew (``ICGx2_ASAP7_75t_R``), and the memories' views give a
minimum period of 157 ps only, half of which was taken as their pulse
width (an estimate). The scan chains shift through the four copies with at
least +4,747 ps of setup and +4,903 ps of hold on every seam link at SS.

Seam 1 of the column is the abutment of the two-copy harness. On the
views of release 1.4 and the harness built on them (commit 2cdc18a, run
27, ``make column-compare``), its slack agrees with flat timing of the
harness, which reads each copy's own netlist and parasitics, within -0.18
to +3.82 ps at every corner and in both modes, and stays up to 3.3 ps
below the harness's abutment hold, which credits the shared clock up to
its split inside the lower copy where the views credit it only up to
that copy's clock pin. The column's clock latencies are shorter than the
harness's, whose copy 0 is fed through its own port buffers, by 12.2 to
14.7 ps at FF and 19.7 to 25.9 ps at SS.

Flat timing of the harness agrees with the same harness timed on the
views within 1.04 ps in functional mode. In shift mode the two differ by
up to 14.15 ps, beyond the 10 ps of section 4, and the sign-off's pending
list holds that miss as ``flat_timing_shift``. The views are pessimistic
by 3 to 14 ps on the setup of the scan inputs and outputs of chains 0, 3
and 4, worst on ``scan_out[4]`` of copy 0 into copy 1 at SS, a path with
4.9 ns of slack. On ``scan_in[4]`` of copy 0 at SS (13.06 ps,
``make flat-path``, run 27), 6.93 ps come from the views being written
with scan enable free, so that the scan flop's setup is the worse of its
two scan enable conditions; 4.28 ps from the harness's input buffer, which
on the views drives the copy's pin as one lumped capacitance, without the
resistance of the copy's wire behind it; and 1.85 ps from the model's
setup arc of the pin. On the path from ``scan_out[4]`` of copy 0 into
copy 1, scan enable makes no difference, and the shares of the output arc
and the setup arc were not separated.

3. Pins
=======

Pins follow the rules below, so that copies abut without routing between
them.

* Each south pin and its north partner share one x coordinate, one layer
  (M5) and one width, so abutting pins touch.
* South and north pins lie in the west half of the box, because the
  north edge of the east half is the notch.
* West and east pins are on M6. The decision pins lie on the east edge
  below the notch.
* No pin sits on the two inner edges of the notch.
* The supply pins are the M7 straps across the whole L.

The pin groups are listed below with their places in the first outline
of 312.12 x 194.94 um. The coordinates move if the outline frozen with
the RTL differs, but the rules do not.

======  =====  =====  =================================  =========================
Edge    Layer  Pins   Ports                              Place
======  =====  =====  =================================  =========================
South   M5     61     ring, sync, scan, ``ring_rst_n``,  x from 3.0 um at 0.72 um
                      ``ring_clk``, ``core_clk``         pitch, ``core_clk`` at the
                                                         macro gap nearest the
                                                         centroid
North   M5     61     their ``*_out`` partners           the same x as the partner
West    M6     27     ``smp_*``, ``core_rst_n``          from y 117.5 um at
                                                         1.08 um pitch
East    M6     38     ``dec_*``                          from y 56 um at 1.00 um
                                                         pitch
======  =====  =====  =================================  =========================

4. Hand-off views
=================

The block is handed over as the views below, all made from the routed
and extracted macro by the Makefile.

=============  ===============================================================
View           Content
=============  ===============================================================
GDS            full layout, merged with the kit's cell layouts
LEF            abstract with the L outline, pins, M1 to M7 obstructions and
               the M7 supply pins
Liberty        timing models at SS, TT and FF, from routed parasitics
Netlist        the routed Verilog netlist, scan included
SPEF           parasitics of the routed macro
SDC            the block's functional and scan shift constraints
=============  ===============================================================

Each Liberty view is written in a session of its own, with one corner
loaded, because a session with several corners gives the fast view the
slow corner's clock to output and hides hold misses at the top. The
views are written from constraints that put no driving cell on the clock
ports, because a driving cell folds its delay into every arc (19 to
35 ps, finding D12 of the design review). The views carry the port
timing, the clock latency from each clock pin and the feedthrough arcs.
Port timing and clock latency in the views must agree with flat timing
of the routed macro within 10 ps. That agreement and the coincidence of
abutting pins are checked in the two-copy harness ``rsse_pair``, where
``u_copy1`` is placed directly on ``u_copy0`` (north of it) in the same
orientation, and timed with the block's 5% early and late derates. The
views are written under those derates too. With no derate in the pair's
session, a scratch probe read the views 74 ps pessimistic against flat
timing on one functional path (``ring_in[46]`` of copy 1 at SS, run 27),
so a top times the views with the block's derates. The SRAM macros have typical-only timing views, so every
arc through an SRAM is an estimate, derated by 10% in the block's
constraints.

5. Power grid
=============

The block's grid runs from M1 and M2 rails through M5 and M6 straps to
M7 straps, 0.544 um wide at a 10.8 um pitch, which run north to south
over the whole L and are its supply pins (VDD and VSS). M8 and M9 belong
to the chip grid, which joins the M7 straps from above. The block has no
signal or supply shape on M8 or M9.

Static IR drop is at most 3% per rail and is shared between the levels,
as listed below. The harness models the chip grid with M8 and M9 straps
fed at points along the M9 straps under each bump pad.

================  =====  =========
Level             Share  At 0.63 V
================  =====  =========
Block (M1 to M7)  1%     6.3 mV
Chip grid         2%     12.6 mV
================  =====  =========

The 16 SRAM macros of a copy count 28 mW in power and IR (2 mW for each
single-port macro and 1 mW for each two-port macro).

The chip grid that the harness models, and that the top should provide,
has M8 straps at a 10.8 um pitch and M9 straps at an 8 um pitch, joined
with cuts at a 0.114 um pitch, and bumps of 16 um in a checkerboard at a
25 um step, so that each rail's bumps are 50 um apart along both axes.
Each bump feeds its net at every M9 strap of that net under its pad. The
power of one copy and the drop of that grid over two copies are listed in
section 5.1.

5.1 Power and drop
------------------

The power of one copy at TT on the testbench's workload (a continuous
stream at one symbol per cycle) is listed below, from the whole sign-off
run of release 1.4 (design files of commit fc23fcd, run 26), with release
1.3's (commit e64ee2e, run 22) beside it. The memories' power is
what their Liberty and the planning figures above give, so it is an
estimate, and glitch power is left out because the activity comes from a
simulation without cell delays.

========================  ========  ========
Group                     1.4       1.3
========================  ========  ========
Memories (estimate)       74.7 mW   74.7 mW
Registers                 15.3 mW   15.1 mW
Combinational cells       7.8 mW    7.4 mW
Clock network             5.7 mW    5.7 mW
Total                     103.4 mW  102.9 mW
========================  ========  ========

The spare cells take 0.32 mW of the total, almost all of it in the clock
pins of their flops (``make spare-power`` on the layout of release 1.4,
run 27, an estimate at the timing engine's default activity). Leakage at TT is 2.3 mW of the total. The block's own static
drop is 0.26% (1.85 mV, the same as in 1.3), with its M7 straps held at
the supply. The drop over two copies, with the chip grid above, is 1.50%
(whole sign-off run of the harness of release 1.4, run 26), within the
chip grid's 2% share.

6. Reset and bring-up
=====================

6.1 Sequence
------------

A copy is brought up in the order below. Every ring access addresses the
copy by its hop count (section 7).

1. Start ``core_clk`` and ``ring_clk``. Both must run during a reset.
2. Hold ``ring_rst_n`` and every copy's ``core_rst_n`` low for at least
   8 ring cycles (80 ns), then release them. ``ring_rst_n`` is shared by
   the column, and ``core_rst_n`` belongs to each copy.
3. Send the first ring word no earlier than the 4th ``ring_clk`` edge
   after ``ring_rst_n`` rises, counted at the copy (5th if the rise meets
   a synchronizer's setup window), and read ID (0x52535345) from each
   copy, which also checks the ring. CORE_IN_RESET in STATUS reads clear
   once that copy's core accepts ring transfers.
4. Write the shadow configuration (CONFIG, TAP1 to TAP3, UW0 to UW9).
5. Load the 256 words of the shadow coefficient bank. Each word is a
   write of COEF_DATA0, COEF_DATA1 and COEF_ADDR, and the next word waits
   until WINDOW_BUSY in STATUS is clear, or for 9 ring cycles after the
   address write without polling. A bank then takes 2,816 ring cycles
   (28.2 us), and the four copies can be loaded side by side.
6. Commit, by a write of COMMIT to CONTROL.
7. Start the sample stream, one UW first and then the blocks marked by
   ``smp_first``. Samples are accepted from the 4th ``core_clk`` edge
   after ``core_rst_n`` rises. COMMIT_PENDING in STATUS clears and
   ACTIVE_BANK toggles once the first block's first bin reaches the
   prefilter, and the host waits for that before its next write of the
   shadow configuration or COEF_ADDR, or its next commit.

The coefficient banks hold no defined contents after power-up, so the
first commit must come before the first block. The block whose first bin
meets the new coefficients is the first one filtered and decided with the
new configuration.

6.2 Later changes
-----------------

A new configuration is written and committed in the same way while
samples flow. Writes of the shadow configuration or COEF_ADDR and commits
are dropped with ERROR while COMMIT_PENDING is set, so the host waits for
it to clear first. To commit several copies together, the host writes ARM
to each and then sends one ``sync_in`` pulse. The pulse is registered
once in every copy, so each copy sees it one ring cycle after the copy
below, and each commits at its own next block boundary. A write of the
shadow configuration or COEF_ADDR that reaches a copy in the cycle of its
pulse, or one cycle later, is still part of the commit, and one that
reaches it later is dropped with ERROR. Since a ring word and the pulse
both move up one copy per ring cycle, a write sent with the pulse keeps
that relation at every copy.

6.3 Resets in operation
-----------------------

A core reset of one copy stops its data path and drops its flows in
flight, and keeps its configuration and bank select. It also cuts a
pending or armed commit, a capture and any open window transfer of that
copy and sets RESET_DROP in STATUS. ACTIVE_BANK then shows whether a cut
commit took effect, and the host repeats what was cut. A ring reset
clears the configuration of every copy in the column back to the reset
values, so a ring reset is followed by steps 4 to 6 for every copy. What
each reset clears and keeps is given in the Feltre-RSSE interface
document, section 5.

7. Ring addressing
==================

The ring runs up the column from copy 0 to copy 3, and every copy
decrements the hop count of a word that it passes on. A word sent with
hop count ``h`` is therefore acted on by copy ``h``, as listed below.

=====  ========================  =========
Copy   Place in the column       Hop count
=====  ========================  =========
0      south end, fed by the     0
       chip
1      on copy 0                 1
2      on copy 1                 2
3      north end, returns the    3
       ring to the chip
=====  ========================  =========

Every copy registers the word once, so every word comes back four ring
cycles (40 ns) after it is sent, with done set by the copy that acted on
it and, for a read, the register's value in its data. A word that comes
back with done clear addressed no copy. The host may send a word in every
ring cycle. The ring word and the register map are given in the
Feltre-RSSE interface document, sections 2 and 3.

8. Scan through the column
==========================

The eight scan chains of each copy run from ``scan_in[i]`` on its south
edge to ``scan_out[i]`` on its north edge, so the column has eight chains
through four copies, each four times as long as a copy's. In the layout of
release 1.4 (views of commit 9de8366, run 26) each chain of a copy holds
2,695 or 2,696 elements, 21,563 in all, of which 252 are the spare flops
of section 10, 126 on each clock. The column's chains therefore hold
10,780 or 10,784 elements. In release 1.3 (commit 25bc581) each chain of
a copy held 2,682 or 2,683, and in releases 1.1 and 1.2 (commits 37ba040
and 80c8678) 2,651. Chain 0 starts with 737 flops on
``ring_clk`` (611 registers and the 126 spare flops of that clock) and has
a lockup latch where it changes to ``core_clk``, and every chain ends on a
lockup latch (``DLLx1_ASAP7_75t_L``) that holds its last bit for the low
half of the shift clock, because the next copy's clock arrives one
feedthrough later. The chain order, element by element, is written by the
layout flow to ``scan_chains.txt`` beside the routed database. The flops
have an inverting output only, so a bit inverts at every flop.

In shift mode both clocks run at 100 MHz and ``scan_en`` is high in every
copy. The tester changes ``scan_en`` only while both clocks are stopped,
at least one shift period (10 ns) from any clock edge, and neither the
block's constraints nor the column's time it against the clocks. With a
minimum input delay of zero against the clock edge instead, the column
run missed hold on ``scan_en`` by up to 32.5 ps at copy 3 at SS (run 08),
because ``scan_en`` reaches each copy through early feedthrough arcs while
the clock comes through late ones. The scan inputs of copy 0 take 40% of
the shift period for setup at the tester and a minimum input delay of
zero, and the scan outputs of copy 3 the same.

9. Drawing over the block
=========================

The block uses M1 to M7 for its own wiring and supply, and its supply
pins are the M7 straps. The top may draw only M8 and M9 over the block,
and must join the M7 supply straps from M8 with cuts at a pitch that
meets V7 spacing. In a strip 0.428 um wide along the west and east edges,
over the side pins, the block has no M7 wire, so the top reaches each side
pin from M7 by a V6 cut onto the M6 pin end and an M7 wire along the edge.
The south and north pins on M5 are joined by abutment and need no wire.
The notch, the northeast quarter of the box, holds no shape of the block
in its GDS and no pin on its two inner edges, and is free for the
front-end capture block. LEF has no outline but a box, so the abstract is
the box of the L, with the notch covered by obstructions on every layer.
The top must therefore let the front-end block overlap the abstract's box
in the notch, and may draw there what that block needs.


10. Metal-only ECOs
===================

A change after tape-out is made as a metal-only ECO on the routed layout
of the release, so that the four copies keep their base layers and only
the upper masks are made again. The design files of the release stay as
they are, and make rebuilds the release's layout from them. An ECO is a
folder ``eco/NAME`` with a patch of the design files, a list of pin
connections and a README. ``make metal-eco ECO=NAME`` makes it, and the
sign-off command judges the result with the ECO's own configuration,
``signoff/rsse_eco.toml``, which includes the block's limits. The
specification (section 17.3) gives the steps and bounds of the stage.

The stage, its make rules (``flow/eco_metal.mk``, ``flow/eco_pair.mk``,
``flow/eco_evidence.mk``) and the ECOs in ``eco/`` were made on the base
layers of release 1.3 and name nets of its netlist. Release 1.4 has new
base layers, so they run at commit 3a65895 and are not part of the build
of 1.4. An ECO on 1.4 includes the rules again and writes its pin list
against the 1.4 netlist.

The base layers carry 63 groups of spare cells, one near each node of a
30 um grid over the L, moved to free rows beside the memories where a node
falls on one. Each group holds two scan flops on ``core_clk`` and two on
``ring_clk``, a NAND2, NOR2, XOR2, AO22 with an inverter for a
multiplexer, AOI21, AOI22, OAI21, OAI22, an inverter and a buffer, with
their inputs on the group's own tie-low cell and their outputs open. Every
register lies within 30 um of a spare flop of its own clock and of a
group (specification, section 17.1). An ECO that uses a gate moves its
inputs off the tie, and one that frees an input ties it again.

10.1 Writing an ECO
-------------------

The patch (``rtl.patch``, for ``patch -p1``) changes the RTL, the C model
and the testbenches as the new function needs. It is applied to a copy of
the design in the build folder, never to the project's own files, and the
copy is synthesized again. That netlist is the reference of the ECO's
equivalence check, and its testbench runs on the ECO's netlist.

No tool derives the layout change from the new RTL. The pin connections
(``connections.txt``) are written by hand from the patched RTL and the
release's netlist, one pin a line, and each pin is moved to the net named
after it (``-`` leaves the pin open). A net that the ECO adds is declared
on a line ``net NAME``, and a spare flop that becomes an RTL register is
named on a line ``register INSTANCE NAME``. Release 1.3.1, for example,
takes the registered sync into spare group 38 by the spare buffer of
group 34 and swaps the nets of the two ties of METAL bit 0:

.. code-block:: text

   net eco_sync_reg_n
   register spare_38_ring_0 u_ring.sync_seen
   spare_34_buffer/A                                  _2492_
   spare_34_buffer/Y                                  eco_sync_reg_n
   u_ring.u_metal_revision.g_bit[0].g_tie.u_low/L     u_ring.u_metal_revision._05_
   u_ring.u_metal_revision.g_bit[0].g_tie.u_high/H    u_ring._0447_

Names are those of the release's netlist, without escapes. The net names
that synthesis makes up change whenever other design files are
synthesized, so a list holds only for the release that it was written
for. A cell whose only pin is left open has no net at all, which the
sign-off command's frozen check counts as a removed cell, so such a pin
is moved to an open net instead, as the tie-low cell above is. A net to
be tapped must have its own wires on M1 to M4 (section 10.2), so the
tap is taken where the net runs low, at its driver if need be.

10.2 Routing and checks
-----------------------

Before the patch, the stage holds the rebuilt layout to the digest of the
release's base layers in ``views/rsse_base_layers.txt``. A rebuild that
differs in any instance, place or orientation, or that was made by other
versions of the synthesis and layout tools, stops the stage, which prints
the masters and rows that differ. The digest is renewed only at a release
(``make base-layers-view``), and the sign-off command's rebuilt check
holds every whole run of the block to it.

The stage then declares the ECO's nets and moves the listed pins on the
routed database. A net that loses a pin, and a declared net, loses its
wires and is routed again. A net that only gains pins keeps its wires,
and the router adds the new branch. The ECO's nets are held to M1 to M4
by the router's own per-net layer range, which routes anew any net whose
wires lie above it, so a tapped net with wires on M5 or above cannot be
used (run 23). Every other wire stays where it is. The stage fails on a
router marker, on an open or dead end of wire, on a metal revision other
than the patched RTL's, on any moved wire of a net that the list does not
touch, and on any changed shape above M4. Its report
(``build/eco/NAME/routing_changes.txt``) names the touched nets and the
layers whose shapes changed, and ``make metal-eco-paths`` lists the
setup and hold slack of every path through every pin of every touched
net, old loads included. At commit 3a65895 ``make signoff`` makes release
1.3.1 after the block's own checks, runs the ECO's configuration, and
runs a harness of two 1.3.1 copies with ``signoff/rsse_pair_eco.toml``.

The spares that an ECO uses are read from its layout and listed per group
with those left (``make eco-spares``, ``eco/NAME/spares_consumed.txt``).
The spare-distance check of the ECO's layout counts only unused spares.
The views of the ECO's block are written to ``eco/NAME/views``, and the
release's ``views/`` stay as they were.

10.3 Reach
----------

An ECO changes only wires and vias, and its configuration lists the
layers that must stay as released. What lies in its reach is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Reach
   * - Logic
     - Only cells that the layout already holds: the revision ties and
       the spare groups, whose gates and flops stand near every register
       (specification, section 17.1). A change that needs another cell,
       size or threshold flavour changes the base layers.
   * - Metal revision
     - Each METAL bit of REVISION changes by one net between the two
       ties of its pair, which stand side by side (specification,
       section 7.7).
   * - Clock tree
     - No clock buffer can be added, sized or moved. The spare flops are
       already on the ungated trees, so a spare flop used by an ECO
       changes no load of the tree. A new clock gate is out of reach.
   * - Scan chains
     - The spare flops are in the chains, with D on the tie, so an ECO
       that uses one moves D alone and the chains keep their order and
       length. A change of the order needs a new scan shift run and a new
       chain file for the tester.
   * - Ports, pins, outline, grid
     - Held by the frozen check (ports, pins, pin order and outline). The
       power grid is never touched.
