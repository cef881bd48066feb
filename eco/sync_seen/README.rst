.. ============================================================================
.. README.rst  Release 1.3.1, STATUS SYNC_SEEN by a metal-only ECO
.. ============================================================================

===========================
Release 1.3.1 (SYNC_SEEN)
===========================

This ECO adds the sticky flag SYNC_SEEN at STATUS[12] and sets the METAL
field of REVISION to 0x01, so REVISION reads ``0x0000_1301``. It is made
on the layout of release 1.3 from spare cells alone, changes wires on M1
to M4 only, and changes no file of the design. ``make metal-eco`` applies
it to a copy. The specification (sections 17.3 and 17.4) describes the
stage and the logic.

SYNC_SEEN is set in every ring cycle in which the copy's registered
``sync_in`` is high, cleared by writing 1 to it and by the ring reset,
and kept through a core reset. A block sync passes through every copy of
the column, so the flag tells an ARMED commit that never fired from a
sync line that never reached the copy.

The ECO consists of the files below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Content
   * - ``rtl.patch``
     - the register in ``rsse_ring``, ``METAL_REVISION`` of 8'h01, the C
       model, both testbenches and the ring unit test with the SYNC_SEEN
       cases, and the specification and interface for the copy
   * - ``connections.txt``
     - the pin connections on the release's netlist, its declared nets
       and the RTL register of the used spare flop
   * - ``spares_consumed.txt``
     - the spares that the layout uses and those left in each group,
       generated from the ECO's layout

The net names in ``connections.txt`` are those that synthesis gave in the
release's netlist (``u_ring._0867_`` for the STATUS write, for example).
A release built from other design files names them anew, so the list
must be written again for it. The next release on all layers takes the
patch into ``rtl/`` and the other design files, and its synthesis then
gives the flag an ordinary register.
