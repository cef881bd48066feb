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
       release's netlist: the tie-low cell of bit 0 is opened and its net
       is moved to the tie-high cell of the same bit

The net name in ``connections.txt`` is the one that synthesis gave the bit
in the release's netlist (``u_ring._0447_``). A release built from other
design files names it anew, so the list must be written again for it.
