.. ============================================================================
.. 01_states.rst  Trellis state count from trial synthesis
.. ============================================================================

==============================
Run 01: trellis state count
==============================

The whole block was synthesized at the slow corner with the project's
synthesis script at each allowed trellis state count, to set ``STATES``
to the value whose size lies nearest the planned 84,000 placed cells.
The counts are synthesized cells, before scan, clock tree and hold
repair.

.. list-table::
   :header-rows: 1

   * - STATES
     - Cells
     - Trellis
     - Slack (ps)
   * - 8
     - 159,380
     - 63,132
     - -202 ideal, before repair
   * - 4
     - 124,073
     - 30,122
     - clock missed by 42 by the layout estimate
   * - 2
     - 112,471
     - 18,811
     - clock missed by 61 by the layout estimate

At 8 states the trellis alone is twice the plan's estimate, and the two
transforms together take 58,000 cells against 42,000 (their six general
multipliers are half of each). ``STATES = 2`` is the count nearest the
planned size, and the only one near the sign-off capacity of about
110,000 synthesized cells on this machine, so it was chosen. The
throughput stays at one symbol per cycle. The cost is SNR margin: the
model gives a 1024-QAM symbol error rate at 38 dB of 2.4e-4 with 8
states and 1.7e-3 with 2 (``make -C model sweep``).

Two later changes brought the block to 101,510 cells at 2 states with
the clock missed by 10 ps by the synthesis estimate: the traceback keeps
the decoded path states instead of the decisions (5,600 cells less), and
the trellis was restructured for timing (14,644 cells).

The runs were made with the project's synthesis script and
``read_rtl -parameter STATES=N`` in a scratch copy, 3 threads each.
Not checked: placement of the 8- and 4-state netlists beyond the first
placement trial in run 03.
