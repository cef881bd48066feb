.. ============================================================================
.. README.rst  Metal revision 1, the trial metal-only ECO
.. ============================================================================

====================
Metal revision 1
====================

This ECO sets the METAL field of REVISION from 0x00 to 0x01 on the layout
of release 1.3, so REVISION reads ``0x0000_1301``. It is the trial of the
ECO stage and is not released. It changes no file of the design. ``make
metal-eco ECO=metal_revision_1`` applies it to a copy, and the
specification (section 17.3) describes the stage.

The ECO consists of the files below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Content
   * - ``rtl.patch``
     - ``METAL_REVISION`` of ``rsse_pkg`` to 8'h01, the model's
       ``RSSE_REVISION`` and the value that both testbenches expect of
       REVISION to ``0x0000_1301``
   * - ``connections.txt``
     - the pin connections, written from the patched RTL and the
       release's netlist: the two ties of bit 0 swap nets, so the tie-high
       cell drives the bit and the tie-low cell keeps the open net

The net names in ``connections.txt`` are those that synthesis gave in the
release's netlist (``u_ring._0447_`` for the bit). A release built from
other design files names them anew, so the list must be written again
for it.
