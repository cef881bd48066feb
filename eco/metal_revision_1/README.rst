.. ============================================================================
.. README.rst  Metal revision 1, the trial metal-only ECO
.. ============================================================================

====================
Metal revision 1
====================

This ECO sets the METAL field of REVISION from 0x00 to 0x01 on the layout
of release 1.3, so REVISION reads ``0x0000_1301``. It was the trial of the
ECO stage in release 1.3 (run 20) and is not released. Release 1.3.1
(``eco/sync_seen``) carries METAL 0x01 with its own tie swap, so this
trial is retired: ``make signoff`` and CI no longer make it, and it stays
only as the record of the stage's first trial. ``make metal-eco
ECO=metal_revision_1`` still applies it to a copy.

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
