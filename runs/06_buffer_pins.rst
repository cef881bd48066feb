.. ============================================================================
.. 06_buffer_pins.rst  Block buffer pins clear of the M5 straps
.. ============================================================================

==============================================
Run 06: block buffer pins clear of the M5 straps
==============================================

1. Cause
========

The harness's sign-off run of the previous block layout found 24 M4.S.2
markers (M4 tip-to-tip spacing, 40 nm) inside both copies at block
x = 84.73 um, y = 1.8 to 65.9 um. The block's own run had passed, because
the rule deck runs on a random draw of 10 um windows on a die of this size,
and none fell on that edge.

The markers lie on the pin edge of the two east-facing block buffers
(``u_blockbuf.g_buf[0]`` and ``[2]``, fakeram_256x64 mirrored). Their pins
are 24 nm long on M4, and the memory's M4 supply bars start 48 nm in from
the edge, at the pins' height. The pin edge (84.780 um) lay under the VSS
strap of an M5 pair (84.672 to 84.792 um), so the router could not drop
onto the pins from M5 and reached them along M4, ending the wires within
40 nm of the supply bars. The other memories' pin edges lie between strap
pairs. The survivor bank ``g_slot[1]`` has a strap over its pins too, but
its pins are 36 nm long and its bars start 96 nm in, and no marker was
found there.

2. Fix
======

The macro step (``flow/macros.tcl``) moves the block buffer group west,
widening the core clock gap, by the smallest step (0.786 um) that leaves
every M5 strap at least 0.1 um clear of all five buffers' pins. It then
reports, for every macro, whether a strap lies over its pins, and stops
on any memory whose supply bars start within 50 nm of its pins.

.. code-block:: text

   macros: block buffers move 0.786 um west, clear of the M5 straps
   macros: u_blockbuf.g_buf\[0\].u_buffer.u_macro pin edge 83.994, pins 0.024 and supply bars 0.048 in, no M5 strap over its pins
   macros: u_traceback.g_slot\[1\].u_slot.u_bank.u_macro pin edge 181.750, pins 0.036 and supply bars 0.096 in, an M5 strap over its pins

3. Results
==========

The flow was rebuilt from the macro step (commit aae72fd) and the
sign-off command ran on the whole block (``signoff run signoff/rsse.toml
--record``): SIGNOFF PASS, 28 checks passed, none failed. Outside the
command, the kit's rule deck was run on a 10 x 100 um clip of the new GDS
round both buffer pin edges and found no M4.S.2. Its other markers there
lie on the clip's cut edges or in rules that stock blocks break too. This
clip is a development aid and is not a sign-off check.

The table below compares the whole runs before and after.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit dfa103c
     - Commit aae72fd
   * - Setup, func, SS
     - +37.1 ps
     - +28.1 ps
   * - Hold, worst (FF)
     - +6.1 ps
     - +7.9 ps
   * - Placed cells
     - 117,043
     - 117,402
   * - Cell area
     - 17,902 um2
     - 17,840 um2
   * - Power at TT, workload
     - 106.6 mW
     - 106.3 mW
   * - Static drop
     - 0.26%
     - 0.26%
   * - Clock latency and skew, core clock, SS
     - 263.7 ps
     - 264.6 ps, 17.3 ps
   * - Router markers, deck markers beyond stock
     - 0, 0
     - 0, 0

The setup slack lost 9 ps but stays above the bar. The worst path of the
new run lies inside one twiddle multiply of the inverse transform
(stage 5, from a weight register to a partial product register), away
from the block buffers' pins. Whether the move shifted its placement was
not traced, and the loss is taken as the spread between two placements.
Whether the harness's rule check now passes at the buffer edges depends
on its windows, and is recorded in run 07.
