.. ============================================================================
.. README.rst  Table of layout and synthesis runs
.. ============================================================================

==================
Feltre-RSSE runs
==================

1. Table
========

Every run that decided something is listed below, newest last. Setup
figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derate and
25 ps uncertainty. Hold is before any hold repair unless the stage is
after the clock tree. DRC is the router's count and is not applicable
before detailed routing. The record of each run is the file named in the
first column.

.. list-table::
   :header-rows: 1

   * - Record
     - Run
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``01_states.rst``
     - whole block, STATES = 8
     - synthesis
     - -202 (ideal)
     - -73.3
     - 
     - 
     - 
     - 159,380 cells
   * - ``01_states.rst``
     - whole block, STATES = 4
     - synthesis
     - missed by 42 (estimate)
     - 
     - 
     - 
     - 
     - 124,073 cells
   * - ``01_states.rst``
     - whole block, STATES = 2
     - synthesis
     - missed by 61 (estimate)
     - -91.5
     - 
     - 
     - 
     - 112,471 cells
   * - ``02_trellis_loop.rst``
     - trellis alone, STATES = 8, LVT
     - placement
     - +25.8
     - 
     - 
     - 
     - 
     - 72,997 cells
   * - ``02_trellis_loop.rst``
     - trellis alone, STATES = 2, LVT
     - placement
     - +27.6
     - 
     - 
     - 
     - 
     - 16,903 cells
   * - ``03_first_placement.rst``
     - STATES = 8, stock grid
     - placement
     - -329
     - -159.6
     - -90
     - 0
     - n/a
     - 38,408
   * - ``03_first_placement.rst``
     - STATES = 8, traceback fence
     - placement
     - -461
     - 
     - -175
     - 
     - n/a
     - 38,742
   * - ``03_first_placement.rst``
     - STATES = 8, M5 straps at 2.7 um
     - placement
     - -199
     - -98.5
     - -138
     - 
     - n/a
     - 38,369
   * - ``03_first_placement.rst``
     - STATES = 2, chosen grid
     - placement
     - -133
     - -18.0
     - -93
     - 0
     - n/a
     - 29,898
   * - ``04_clock_tree_and_route.rst``
     - STATES = 2, placement with setup repair
     - placement
     - +29.9
     - 0.0
     - -92.0
     - 0
     - n/a
     - 30,677
   * - ``04_clock_tree_and_route.rst``
     - inverse 128-word line facing west
     - detailed route
     - 
     - 
     - 
     - 0
     - 365
     - 
   * - ``04_clock_tree_and_route.rst``
     - lines facing east, inverse line under the forward line's straps
     - final, extracted (commit 8eabccb)
     - +26.9
     - 0.0
     - +0.7 (FF)
     - 0
     - 0
     - 30,645
   * - ``05_signoff.rst``
     - sign-off run of commit 8eabccb
     - sign-off
     - +37.1 (func)
     - 
     - -54.5 (shift, SS)
     - 
     - 0
     - 30,645
   * - ``05_signoff.rst``
     - sign-off run of commit dfa103c, ECO in both modes
     - sign-off
     - +37.1 (func)
     - 0.0
     - +6.1 (FF)
     - 
     - 0
     - 30,774
   * - ``06_buffer_pins.rst``
     - block buffers clear of the M5 straps, commit aae72fd
     - sign-off
     - +28.1 (func)
     - 0.0
     - +7.9 (FF)
     - 
     - 0
     - 30,712
   * - ``07_harness.rst``
     - block rebuilt after the capture fix, commit a6de9cc
     - sign-off
     - +40.0 (func)
     - 0.0
     - +8.4 (FF)
     - 
     - 0
     - 30,716
   * - ``07_harness.rst``
     - harness, first whole run, commit 488a7f9
     - sign-off
     - +75.0 (func)
     - 0.0
     - +31.5 (FF)
     - 
     - 0
     - 
   * - ``07_harness.rst``
     - harness, whole run, commit ee6ba33
     - sign-off
     - +132.5 (func)
     - 0.0
     - +39.9 (FF)
     - 
     - 0
     - 
   * - ``08_column.rst``
     - column of four from the views, commit 947fdf9
     - static timing
     - +109.5 (func)
     - 0.0
     - +8.2 (FF)
     - 
     - 
     - 
   * - ``09_side_pins_and_arrivals.rst``
     - ring budget from the routed feedthrough, M7 clear of the side pins, commit 4872bf6
     - route
     - +32.5 (func)
     - 0.0
     - +8.4 (FF)
     - 
     - 0
     - 
   * - ``10_rule_deck_draws.rst``
     - rule deck on eleven further draws of the block and seven of the harness
     - sign-off, drc
     - 
     - 
     - 
     - 
     - 0
     - 
   * - ``11_closing.rst``
     - block, closing run from a clean checkout, commit dba77f5
     - sign-off
     - +40.5 (func)
     - 0.0
     - +8.1 (FF)
     - 
     - 0
     - 30,952
   * - ``11_closing.rst``
     - harness, closing run, commit dba77f5
     - sign-off
     - +126.3 (func)
     - 0.0
     - +38.3 (FF)
     - 
     - 0
     - 
   * - ``12_rule_deck_tiles.rst``
     - two more harness draws; the project's rule deck check over the whole block and over the harness windows that no draw covered (since withdrawn)
     - sign-off, drc; own check (withdrawn)
     - 
     - 
     - 
     - 
     - 0
     - 
   * - ``13_cells_power_hold.rst``
     - release 1.0 read again: cells, area and power by unit and kind, hold buffers by cause
     - sign-off run of dba77f5, read
     - 
     - 
     - 
     - 
     - 
     - 117,408 cells
   * - ``14_placement_by_data_flow.rst``
     - inverse transform fenced in the west, not taken into the flow
     - placement
     - +29.7
     - 0.0
     - 
     - 0
     - 
     - 
   * - ``15_hold_at_cause.rst``
     - block, memories clocked ahead, scan stitched by leaf, ring tree delayed, commit 1d1fb0b
     - sign-off
     - +39.7 (func)
     - 0.0
     - +8.4 (FF)
     - 
     - 0
     - 109,639 cells
   * - ``15_hold_at_cause.rst``
     - block, ring feedthrough typed again, commit caea322
     - sign-off
     - +26.6 (func)
     - 0.0
     - +8.4 (FF)
     - 
     - 0
     - 109,291 cells
   * - ``16_logic_and_memory_clock.rst``
     - block, twiddle tables per stage and traceback clock gates, commit 09894c9
     - synthesis
     - met, +12 (estimate)
     - 
     - 
     - 
     - 
     - 95,259 cells
   * - ``16_logic_and_memory_clock.rst``
     - block, same, groups placement, slack, power, clocks, ir of the sign-off command
     - sign-off, in part
     - +26.8 (func)
     - 0.0
     - +8.6 (FF)
     - 
     - 
     - 104,063 cells
   * - ``16_logic_and_memory_clock.rst``
     - block, memories clocked 120 ps ahead, commit 70d6695
     - final stage of the flow
     - +33.0
     - 0.0
     - 
     - 
     - 0
     - 104,146 cells
   * - ``16_logic_and_memory_clock.rst``
     - block, one gate for the fetch queue, commit 1d86893
     - final stage of the flow
     - +25.5
     - 0.0
     - 
     - 0
     - 0
     - 103,923 cells
   * - ``17_closing_1_1.rst``
     - closing runs of release 1.1, clean checkout of 37ba040
     - sign-off, both levels
     - +37.9 (func)
     - 0.0
     - +8.6 (FF)
     - 
     - 0
     - 103,923 cells
   * - ``18_clock_window.rst``
     - block, 1.1 RTL, memories 45 ps before the latest register, port
       delay cells
     - final stage of the flow
     - +29.1
     - 0.0
     - +8.9
     - 
     - 0
     - 103,397 cells
   * - ``18_clock_window.rst``
     - block, own memory gates, 40 ps
     - final stage of the flow
     - +33.9
     - 0.0
     - +9.1
     - 
     - 0
     - 105,071 cells
   * - ``18_clock_window.rst``
     - block, port cells ahead of setup repair, 35 ps
     - final stage of the flow
     - +36.1
     - 0.0
     - +9.4
     - 
     - 0
     - 104,033 cells
   * - ``18_clock_window.rst``
     - block, 25 ps, commit c7c3783
     - final stage of the flow
     - +33.7
     - 0.0
     - +9.1
     - 
     - 0
     - 104,419 cells
   * - ``19_closing_1_2.rst``
     - closing runs of release 1.2, clean checkout of 80c8678
     - sign-off, both levels
     - +41.6 (func)
     - 0.0
     - +8.7 (FF)
     - 
     - 0
     - 104,419 cells
   * - ``20_eco_trial.rst``
     - metal-only ECO trial, METAL 0x00 to 0x01 on the 1.3 layout
     - ECO stage
     - +33.3
     - 0.0
     - +10.0 (FF)
     - 
     - 0
     - 221,061 instances, 0 added
   * - ``21_ring_input_hold.rst``
     - block, each corner at its own ring input delay, 1.3 netlist
     - sign-off slack
     - +41.2
     - 0.0
     - +9.5 (FF)
     - 
     - 0
     - 2,440 hold buffers
   * - ``22_closing_1_3.rst``
     - closing runs of release 1.3, clean checkout of e64ee2e
     - sign-off, both levels and the trial ECO
     - +41.7 (func)
     - 0.0
     - +9.6 (FF)
     - 
     - 0
     - 104,458 cells
   * - ``23_eco_1_3_1_routing.rst``
     - routing of the 1.3.1 ECO on the 1.3 layout, nine trials, and its
       reset tap
     - ECO stage
     - +33.3
     - 0.0
     - +10.0 (FF)
     - 
     - 0
     - 221,061 instances, 0 added
   * - ``24_closing_1_3_1.rst``
     - closing runs of release 1.3.1, clean clone at 5cd86de
     - sign-off, 1.3, the 1.3.1 ECO and both harnesses
     - +41.7 (func)
     - 0.0
     - +9.6 (FF)
     - 
     - 0
     - 104,458 cells, 6 spares used
   * - ``25_prefilter_bias.rst``
     - block with the prefilter's bias tables, first whole run (commit
       e7eb058, design, bench and gatesim in ERROR on the parse of the
       RTL)
     - sign-off
     - +44.4 (func)
     - 0.0
     - +9.4 (FF)
     - 
     - 0
     - 106,237 cells
   * - ``26_closing_1_4.rst``
     - closing runs of release 1.4, clean clone of 467e31c (the first, of
       fc23fcd, failed on 13 bench runs)
     - sign-off, both levels and the column
     - +44.4 (func)
     - 0.0
     - +9.4 (FF)
     - 
     - 0
     - 106,237 cells
   * - ``27_harness_patches.rst``
     - abutment patches of the harness, closing runs of 2cdc18a in a clean
       clone (both levels SIGNOFF PASS)
     - sign-off, both levels and the column
     - +44.4 (func); harness +128.1
     - 0.0
     - +9.4 (FF); harness +37.2 (FF)
     - 
     - 0
     - 106,237 cells
