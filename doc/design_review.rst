.. ============================================================================
.. design_review.rst  Review findings and the tests that cover them
.. ============================================================================

=========================
Feltre-RSSE design review
=========================

1. Findings
===========

The plan was reviewed before design work against the requirements alone,
by working concrete cases through it. A second review of the plan added
the cases R1 to R4. Every finding below was shown with a failing case,
and every one is fixed in the specification. The table gives each case,
its severity, the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - D1
     - critical
     - A synchronous reset with ``smp_valid`` low leaves the valid clock
       gates closed, so transform counters keep their power-up X.
     - Every clock gate in front of a register with a reset includes its
       domain's reset in its enable.
     - Four-state run from all-X (``xcheck``), bench run ``resets_min``
   * - D2
     - major
     - A commit swaps banks one block before the record of the block in
       the buffer is taken, so one block is decided with the wrong
       configuration.
     - The record is taken at the prefilter in the swap cycle and follows
       the block through the inverse transform in a two-entry queue.
     - Bench run ``commit``
   * - D3
     - major
     - A slot latches the next block's record while the last 64
       decisions of its block are still in traceback.
     - Two records per slot, selected by the block parity that travels
       with every trellis step.
     - Bench run ``commit``
   * - D4
     - major
     - An 8-cycle pause after a block's first word lets a slot read
       word 1 before it is written.
     - A slot steps only when its next word is written, and otherwise
       skips its turn.
     - Bench run ``pauses`` (8, 64 and 2,000 cycles)
   * - D5
     - major
     - A tap written during the commit window can be captured torn, and
       coefficient words written while pending land in either bank.
     - COMMIT_PENDING freezes the shadow registers and bank, writes are
       dropped with ERROR, and the core samples only after the request
       arrives.
     - Bench run ``commit`` (offsets 1 to 50), crossing check
   * - D6
     - major
     - A core reset released just before a ring edge leaves a handshake
       half done, and every later shadow write is dropped as busy.
     - Every reset has a synchronizer in every domain it clears, and
       clears both ends of every crossing.
     - Bench runs ``core_reset`` and ``resets_min`` (release phase swept)
   * - D7
     - major
     - A sign-extended input loses so much to nine rounding stages that
       SNR is capped near 34 dB.
     - Input at the top of the word with four fraction bits, nominal
       gain and grid shift from a model sweep.
     - Model sweep (specification section 3)
   * - D8
     - critical
     - A three-level compare tree in RVT overruns the four-stage loop at
       SS by about 40%.
     - Older ISI terms formed during the compare, one level of all-pairs
       comparators, loop in LVT.
     - Trial synthesis of the trellis at SS (runs/)
   * - D9
     - major
     - Stacked survivor banks do not fit under the notch band, and a
       quarter turn lays M4 pins across M4 tracks.
     - Survivor banks in one row along the south edge as two facing pairs
       with 25 um channels, no quarter turns.
     - Macro placement and global route (runs/), floorplan check
   * - D10
     - major
     - Reversal storage, ACS and SRAM hold buffers are missing from the
       cell budget, so the outline is too small.
     - Decisions alone reversed, samples re-read, outline set from the
       placed and repaired design.
     - Synthesis with cells per module, placement (runs/)
   * - D11
     - major
     - The next copy's ring clock arrives later by the feedthrough delay,
       so hold fails across the abutment at FF.
     - ``ring_in`` and ``sync_in`` carry a minimum input delay of minus
       the routed feedthrough delay with its late derate, less 15 ps.
     - Flat hold in the pair at FF and SS
   * - D12
     - major
     - Views written with a driving cell on the clock port fold 19 to
       35 ps into every arc.
     - Clock ports buffered at the pin, views written without a driving
       cell, one corner per session.
     - Flat-versus-view comparison in the pair
   * - R1
     - critical
     - Gating a waiting slot's clock destroys its state, because the four
       slots share the loop registers.
     - The loop stays clocked while any slot holds a block, and a skipped
       turn carries the state through a hold input on the final select.
     - Bench run ``pauses``, trellis unit test with skipped turns
   * - R2
     - major
     - An early ``smp_first`` has no defined recovery in the transforms.
     - The ingress completes the short frame with the following samples,
       marks it bad and drops input until the next ``smp_first``. The
       blocks are dropped at the buffers.
     - Bench run ``framing``
   * - R3
     - major
     - A core reset alone clears the taps and bank select while the ring
       still reports the committed configuration.
     - Active configuration and bank select are reset by the ring reset
       alone.
     - Bench run ``core_reset``
   * - R4
     - major
     - An armed commit can overtake a coefficient write accepted in the
       same ring cycle as the ``sync_in`` pulse.
     - COMMIT_PENDING sets at once, and the commit request is raised only
       after the window handshake in progress completes.
     - Bench run ``commit``, ring unit test

2. Changes of release 1.1
=========================

Release 1.1 changes the RTL of release 1.0 (the design files of commit
dba77f5) in two places, each to cut cells or power at the same function.
The table says how each change is covered. ``make equiv-1.0`` synthesises
the RTL of 1.0 and an intermediate RTL (the present RTL with the
traceback's read data register clocked in every cycle, as in 1.0) with the
project's synthesis script, and runs three equivalence jobs: the RTL of
1.0 against its netlist (as the project's equiv target proves a netlist),
the netlist of 1.0 against the intermediate's, register by register with
library clock gates taken as enables, and the intermediate's netlist
against the present one, register by register, which must differ, with
every point that it lists a read data register bit. On the RTL of
70d6695 the first two were EQUIVALENT and the third listed exactly the
416 read data register bits as the points that differ. On the RTL of
1d86893, which clocks the fetch queue from one gate, the first two were
EQUIVALENT again and the third listed one point, a read data register
bit. The intermediate RTL differs from the present one in that
register's clock alone. The present netlist
is proved against the present RTL by the sign-off command's equiv and rtl
checks.

.. list-table::
   :header-rows: 1
   :widths: 20 30 12 38

   * - Change
     - Why
     - Registers
     - Covered by
   * - Each transform stage's twiddle table holds only the entries that
       its index reaches (parameter SHIFT, index read with its low SHIFT
       bits as zero).
     - The table was built whole (882 cells) in each of 12 stages, 10,584
       cells, though a stage of span 256 >> s reads 256 >> s entries.
     - kept, same values
     - Proof against the RTL of 1.0 (``make equiv-1.0``, job ``step``)
   * - Traceback: clock gates on the even-step hold, the fetch queue (one
       gate for both entries, so that the queue stays one array on one
       clock) and the path store, each with its load condition as enable.
     - Traceback registers drew 4.60 mW at TT on the workload, 1.48 uW a
       register against 0.61 in the gated transforms (run 13).
     - kept, same values
     - Proof against the RTL of 1.0 (``make equiv-1.0``, job ``step``)
   * - Traceback: clock gate on the read data register, open in the cycle
       after a bank read.
     - The 224-bit register of each slot loaded in every cycle.
     - kept, values differ between reads
     - Not proved equal to 1.0: the job ``gated`` on the RTL of 70d6695
       listed its 416 bits as the only points that differ. Covered by the locked bench, the
       traceback unit test (33 runs) and the sign-off command's mutants;
       the register is read only two cycles after a read (``fetch_d2``,
       ``trace_d2``), and the bank's output changes only after a read.

3. Own checks against the requirements
======================================

Each limit that the project's own checks apply was set against the
specification and the block's requirements. The table lists every check
that judged less than they state. Every gap but one is fixed, each with a
self-test case that the check before the fix passed and the fixed check
fails. The layers of the routed wires are left to the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 14 22 20 22 22

   * - Check
     - Judges
     - Specified
     - Gap
     - Fix
   * - Clock report (``make clock-report``)
     - Insertion delay over every sink, and from commit 100e30c the skew
       over the registers alone
     - Skew within 60 ps over flops and SRAM clock pins alike
       (specification, section 8.2)
     - The 20 SRAM clock pins were not judged. The 1.1 layout passed at
       24.9 ps with 171.1 ps over every sink at SS.
     - Fixed in commit 520f409: skew over every register and SRAM clock
       pin of each clock. Case ``clock_memory_ahead`` fails it. On the
       1.1 layout it now fails at SS, TT and FF.
   * - Scan shift (``make scan-shift``)
     - Eight chains, lockup latches, shift lengths, and every scan flop
       in a chain
     - Full scan on eight chains (specification, section 9.1)
     - A flop or latch without scan passed.
     - Fixed in commit a0e4b60: every flop and latch must be a scan flop
       or a chained lockup latch. Case ``scan_unscanned`` fails it. The
       1.1 layout passes.
   * - Final gate (``make gate``)
     - Setup and hold slack of each corner that the final report holds,
       and router markers
     - Setup at SS, and hold also at FF
     - A report without the fast or the slow corner passed.
     - Fixed in commit a0e4b60: both corners must report setup and hold.
       Case ``slow_only.log`` fails it. The 1.1 layout passes.
   * - Final gate (``make gate``)
     - Negative slack and router markers only
     - CI also fails on an unconstrained endpoint, a constraint that
       matches nothing, an illegal macro, an unconnected supply and an
       unrouted net
     - No own check counted the first, second, fourth or fifth. Macros
       were judged on the placed layout alone, by the floorplan check.
     - Fixed in commit f8a24f6: the final stage counts each from the
       layout tools' own reports (the timing engine's endpoint check in
       the mode of each corner, the warnings of reading the constraints,
       the placement check, the supply pins of every instance and the
       wires of every signal net), and the gate fails on a count that the
       pending list does not hold. Cases ``unconstrained.log``,
       ``unmatched.log``, ``illegal_macro.log``, ``unconnected_supply.log``
       and ``unrouted.log`` fail it and pass the gate of 1.2. On a copy of
       a routed layout of the 1.2 design files with one memory moved onto
       another, one supply pin left open, three nets stripped of their
       wires and the constraints given an unknown port and twelve outputs
       without a delay, the final stage counted one illegal macro, one
       open supply pin, three unrouted nets, two warnings of constraints
       that match nothing and 19 unconstrained endpoints (run 21). The
       seven unconstrained endpoints of the 1.3 layout are listed in the
       pending list.
   * - Final gate (``make gate``)
     - Any negative slack when the pending list has a row for slack
     - Each miss stands in the pending list with its figure
     - A worse figure than the listed one passed.
     - Fixed in commit f8a24f6: a row of the gate's own key holds the
       worst figure accepted, and the gate fails on a worse figure, on a
       row without a figure and on a row whose item is met. Cases
       ``worse_hold.log`` and ``more_unconstrained.log`` fail it against
       the rows of ``pending_hold`` and ``pending_unconstrained``.
   * - Floorplan check (``make check-floorplan``)
     - Utilization of the placed layout against 72% (the flow's
       ``placed_utilization``)
     - Starting utilization of 62% (specification, section 13.1)
     - The starting utilization was not judged.
     - Fixed in commit e354fb3: the synthesized cells and memories over
       the L, within 2 points of the flow's ``target_utilization``. One
       point is about 450 um2, some 3,000 cells, and the outline stays
       fixed while the RTL changes after freeze. Case ``macros_only.v``
       (28.7%) fails it. The netlist of 1.3 gives 60.7%.
   * - Floorplan check (``make check-floorplan``)
     - Layers of the settings and of the wires in the placed DEF, which
       holds the supply straps alone
     - Signals on M1 to M7 (specification, section 13.5)
     - The routed signal wires are not read.
     - Not fixed: the sign-off command's routing check judges the layers
       of the routed wires in every whole run, so the project does not
       check them again.
   * - Four-state reset run (``tools/xcheck.sh``, and the control group's
       ``tb_xcheck`` in ``tests/unit/ctrl``)
     - No unknown ``dec_valid``, ``dec_first``, ``dec_tag``, ``ring_out``
       or ``sync_out`` after reset, and the control group's control
       outputs
     - A short four-state run with no control output unknown after
       reset, which must pass for sign-off
     - No make target called either, so neither CI nor ``make signoff``
       ran them.
     - Fixed in commits e6d9754 and cfba114: ``make xcheck`` runs both,
       and CI and ``make signoff`` run it. ``make xcheck-selftest`` runs
       the block with ``tests/cases/xcheck/rsse_egress_unreset.sv``, in
       which ``dec_valid`` stays unknown after reset, and the control
       group with the ring reset left out, and both fail. Both runs pass
       on commit cfba114.

The following were read in full: ``scripts/clock_report.tcl``,
``scan_shift.py``, ``vt_share.py``, ``ci_gate.py``,
``check_floorplan.py`` and ``flat_timing.tcl``, the targets of
``scripts/checks.mk``, ``flow/handoff.mk``, ``flow/pair/pair.mk`` and
``flow/column/column.mk``, ``tools/equiv.mk``, ``.ci/run``, the check
targets of the Makefile, the cases under ``tests/cases/checks`` and
``tests/cases/gate``, and ``tests/unit/ctrl/run.sh`` and ``tb_xcheck.sv``.
The limits and verdicts alone were read in ``check_pins.py``,
``clock_arrivals.py``, ``abutment_hold.tcl``, ``column_timing.tcl``,
``column_compare.tcl``, ``check_views.py``, ``handoff_manifest.py`` and
``scan_capture.py``, and none of them showed a gap. The bodies of the
other unit testbenches, the scan testbenches in ``tests/scan``, and the
report, picture and view scripts were not read. The sign-off command and
``signoff/`` are outside this table, because their limits are locked.

Equivalence holds ``scan_en`` low and leaves out the scan outputs, which
the RTL has no counterpart of. The scan shift and capture tests cover the
scan path, so this is not listed as a gap. The SRAM figures of the clock
report at SS and FF rest on the memories' typical view and are estimates.

4. Changes of release 1.2
=========================

Release 1.2 changes the RTL of release 1.1 (the design files of commit
37ba040) in one place, to let the clock tree clock the transforms' delay
memories inside the core clock's skew window. ``make equiv-1.1``
synthesises the RTL of 1.1 with the project's synthesis script and runs
three equivalence jobs: the RTL of 1.1 against its netlist, the netlist
of 1.1 against the present netlist, register by register with library
clock gates taken as enables and the memory gates allowed as copies of
their stage's gate, and the present RTL against its netlist. On the RTL
of 0dddad4 all three were EQUIVALENT (184 s). Its self-test, a copy of
the present RTL with one memory gate's enable tied high, was caught, with
that memory's two clock pins as the only points that differ. The copies
are taken to power up as their stage's gate, which holds after the first
low phase of the clock.

.. list-table::
   :header-rows: 1
   :widths: 20 30 12 38

   * - Change
     - Failing case of 1.1
     - Registers
     - Covered by
   * - Each transform delay memory on a clock gate of its own, with its
       stage's enable and ``scan_en``, on the stage's free clock
       (commit 0dddad4).
     - The memories hung behind their stages' gates, whose nets arrive at
       213 to 231 ps at SS, so the tree clocked them at 271 to 321 ps,
       later than the registers that launch into them, and their inputs
       held all 305 memory hold buffers of the 1.1 layout (run 16).
     - kept, same values
     - Proof against the RTL of 1.1 (``make equiv-1.1``), the transforms'
       unit test (24 runs) and the locked bench.

5. Changes of release 1.3
=========================

Release 1.3 adds a metal-programmable revision, spare cells and a
metal-only ECO stage, and takes the open items of 1.2 that the base
layers fix. The plan of these provisions was reviewed once against the
requirements, by working cases at limits, errors and mode changes through
it. The five findings below were each shown with a failing case and are
fixed in the specification, section 17.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - E1
     - major
     - A spare flop with scan enable tied stops the shift, one added after
       stitching is in no chain, and one stitched has no RTL register, so
       the scan capture test fails on it.
     - Spare flops are scan flops in the chains, D tied, SE, SI and QN on
       the chain. The scan capture test expects their tied value and
       counts them.
     - ``make scan-shift``, ``make scan-capture`` (252 spares) and the
       ``capture_spare`` case of its self-test
   * - E2
     - major
     - Spares chosen by area give the control group, a core clock unit,
       only ring clock flops, so a control fix finds no flop within
       reach. The kit has no multiplexer cell that the design uses.
     - A spare flop of every register's own clock within 30 um, measured
       per clock. AO22 with an inverter stands in for a multiplexer.
     - ``make spare-distance`` and its self-test
   * - E3
     - major
     - The ECO's start is a rebuild, so ``[frozen]`` base_layers compares
       the patched rebuild with the same rebuild and passes even if the
       base moved after a tool update. Wires of untouched nets are not
       compared.
     - A committed digest of the released base layers with the tool
       versions, compared before the patch. Changed layers and moved
       untouched nets are reported, and a moved untouched wire fails the
       stage.
     - ``make metal-eco-selftest`` (one instance moved by a site is
       stopped), run 20
   * - E4
     - major
     - Leaving the gate's counts to the whole run lets CI pass on an
       unconnected supply or an unrouted net.
     - The final stage reports the five counts from the layout tools' own
       reports, and the gate fails on any that ``signoff/pending`` does
       not hold at its figure.
     - ``make gate-selftest``, one case for each count
   * - E5
     - major
     - A trial whose metal revision is set by the configuration does not
       go the way that every real ECO must.
     - The trial is a patch of the RTL, model and bench in ``eco/``,
       resynthesised, with its own configuration that includes the
       block's limits.
     - Run 20, and the whole run of ``signoff/rsse_eco.toml`` in
       ``make signoff``

The table below gives each change of 1.3, its failing case in 1.2 and
the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Change
     - Failing case of 1.2
     - Covered by
   * - Read-only REVISION at 0x007. METAL [7:0] comes from a tie-high and
       a tie-low cell for each bit, the unused one left open, and BASE
       [15:8] is 0x13. Synthesis keeps both cells, and the floorplan
       marks them and their nets dont_touch.
     - 0x007 reads zero like any unmapped address, so software cannot
       tell one metal revision from another, and a constant METAL value
       would be folded into the read multiplexer, leaving no cell for an
       ECO to rewire.
     - Bench run ``ring``, the harness's run ``ring`` and the ring unit
       test (0x006, 0x007, 0x008, 0x023, writes ignored), six sign-off
       faults, ``make check-revision`` and its self-test,
       ``make -C model check``
   * - The open tie of each revision bit is placed beside the tie that
       drives the bit, after global placement.
     - On the first layout with the ties, each open tie stood 58 to
       67 um from its bit, so an ECO of one bit needed a wire that long.
     - Run 20 (the trial's bit net is rerouted on M1 to M4)
   * - 63 spare groups on a 30 um grid over the L, each with two scan
       flops of each clock, eleven gates and a tie cell, created FIXED at
       the scan step, flops on the ungated trees.
     - 1.2 has no spare cell, so any fix needs new base layers.
     - ``make spare-distance`` (worst 20.6 um on the core clock, 17.8 um
       on the ring clock), ``make clock-report``, ``make scan-capture``
   * - Spares are FIXED and dont_touch, and held to the list written when
       they were made.
     - Repair, legalization and fill may move, resize or remove any cell
       that they can.
     - The moved, resized and removed cases of the spare-distance
       self-test
   * - Digest of the base layers in ``views/rsse_base_layers.txt``, held
       by the command's rebuilt check and compared by the ECO stage
       before any pin moves.
     - Nothing compares a rebuild with the released base.
     - ``make metal-eco-selftest``, the rebuilt check of every whole run
   * - ``make metal-eco`` patches a copy of the design, resynthesises it,
       applies the patch list, reroutes only the touched nets, and fails
       on any moved untouched wire. Its configuration has the block's
       limits, ``[frozen]`` and goals.
     - The ``10_eco`` stage is timing repair. It reroutes whatever it
       touches and compares no wire, so a METAL change needed a new
       release of all layers.
     - Run 20 (0 of 114,075 untouched nets moved), the whole run of the
       ECO's configuration in ``make signoff``, and the frozen check in CI
   * - Each corner reads the constraints at its own role, in a mode of its
       own, in the tree, route, ECO and final stages.
     - Hold repair at FF met the ring inputs' minimum input delay of SS
       (-238 ps against -142 ps), so 195 to 196 port delay cells carried
       about 100 ps more than sign-off needs.
     - Run 21 (74 port cells, 7.6 against 20.0 um2), the sign-off slack
       check
   * - The timing ECO puts a delay cell before each end short of the hold
       margin on extracted wires.
     - The first layout at FF's own input delay held +4.99 ps at a block
       buffer input, where the estimate gave 48.9 ps of wire against
       23.7 ps extracted.
     - Run 21
   * - The final stage counts unconstrained endpoints, constraints that
       match nothing, illegal macros, open supply pins and unrouted nets,
       and the gate fails on an unlisted count or a worse figure than the
       listed one.
     - The 1.2 gate passed each of the five count cases, and passed any
       slack once a slack row stood in ``signoff/pending``.
     - ``make gate-selftest`` (17 cases)
   * - The floorplan check judges the starting utilization against 62%
       within 2 points.
     - Only the placed utilization was judged.
     - ``make floorplan-selftest`` (a netlist of the memories alone,
       28.7%)
   * - ``make xcheck`` runs the four-state reset runs of the block and the
       control group in CI and ``make signoff``.
     - No target ran them.
     - ``make xcheck-selftest`` (an egress without reset on
       ``dec_valid``, and the control group's bad run)

6. Changes of release 1.3.1
===========================

Release 1.3.1 is the first functional metal-only ECO on the base layers of
1.3. Its plan was reviewed once against the requirements, by working cases
in ordinary operation, at limits, errors and mode changes through it and
against the budgets. Five faults were shown with a failing case, and all
five are fixed in the plan, one by dropping a planned change (a framing
rule).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - F1
     - major
     - Every spare flop has SE, SI and CLK on the scan enable, its chain
       and its clock, and its QN drives the next chain element, so a rule
       that calls a spare used when any input leaves the tie net or its
       output is loaded calls all 252 spare flops used. SDFHx1 gives QN
       only.
     - A flop is used when its D leaves its group's tie net or its QN
       gains a load beyond its chain successor, a gate when an input
       leaves the tie net or its output gains a load. This is read from
       the layout and held equal to the ECO's list. The ECO's logic takes
       the QN polarity.
     - ``make spare-distance-eco`` on the ECO layout, with the cases of a
       used flop counted as free and of a consumed spare missing from the
       list
   * - F2
     - critical
     - Sending the ingress to NEXT after a bad block reports one slip
       twice, since an early first starts the true block and the next
       sample has no first. The model's framing case gives three pulses
       for two faults.
     - The framing change is dropped, and the rule of 1.3 stands. A bench
       case counts as evidence of a change only if it fails on 1.3's RTL
       and passes on the patched RTL.
     - ``make eco-evidence``, whose record is part of the ECO's run
       record
   * - F3
     - major
     - A wrong-pin ECO made to fail the sign-off command's equiv and rtl
       checks is a test of the command, and a failing proof there can run
       past an hour in CI.
     - The bad input is built at run time from the ECO netlist with one
       pin moved and run through the project's own equivalence target
       only. The trial ECO leaves CI.
     - ``make equiv-eco-selftest``, which caught the moved pin on the
       trial's netlist. On 1.3.1 the project's equivalence gives no
       answer on the ECO netlist itself, so the self-test is left out of
       CI and the item stays open (``signoff/pending`` of commit 3a65895). The sign-off
       command's equiv check of 1.3.1 pairs the spare flop by the ECO's
       register line.
   * - F4
     - major
     - The stage deletes every wire of a net that gains a pin. SYNC_SEEN
       taps nets such as the registered sync, which runs on M5 to M7, so
       1.3 shapes on V4 and above are lost. Old loads of a tapped net get
       new wiring that a list of new paths leaves out.
     - A net that only gains pins keeps its wires, the ECO's nets are held
       to M1 to M4, and the registered sync is taken at its register's
       output, whose wires lie on M1 to M4. Every path through every
       touched net is timed.
     - The routing comparison with its layer bound, and ``make
       metal-eco-paths`` at SS and FF in both modes
   * - F5
     - major
     - The stage copies the block's design files but not the harness's,
       so a harness of two 1.3.1 copies reads 1.3's RTL and fails the
       levels check. 1.3.1 views written into ``views/`` break the
       rebuilt check of 1.3.
     - The harness's design file is copied and patched too. The 1.3.1
       harness has its own configuration with the harness limits and the
       ECO's views, GDS and block run. The 1.3.1 views stand in
       ``eco/sync_seen/views`` under the ECO configuration's rebuilt
       check, and the column is timed from them.
     - The whole run of ``signoff/rsse_pair_eco.toml`` and the column
       timing from the 1.3.1 views

The change itself is listed below with the failing case that it answers
and the test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Change
     - Failing case of 1.3
     - Test or run
   * - STATUS[12] SYNC_SEEN, set by the registered sync, cleared by a
       write of 1 and by the ring reset, kept through a core reset, made
       from spare group 38 and the spare buffer of group 34
     - An ARMED commit that never fires cannot be told from a sync line
       that never reaches the copy.
     - ``make eco-evidence`` (6 of 6 cases fail on 1.3's RTL and pass on
       the patched RTL), the equiv and rtl checks and the whole run of
       ``signoff/rsse_eco.toml`` (run 24: 29 checks passed, equiv left 88
       trellis bits undecided and stands in ``signoff/pending`` of commit 3a65895)
   * - METAL_REVISION 0x01
     - REVISION does not tell 1.3.1 from 1.3.
     - ``make check-revision`` on the ECO layout, the REVISION cases of
       both benches

7. Changes of release 1.4
=========================

Release 1.4 repairs one defect of the arithmetic of 1.3 on all layers. It
is listed below with its failing case, the fix and the tests that cover
it. The function is otherwise that of 1.3, and the metal-only ECO of 1.3.1
is not carried into it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - G1
     - critical
     - On a clean channel at the nominal settings (1024-QAM, ``G = 4``,
       ``E = 3``, unit coefficients, zero or minimum-phase taps) symbol 0
       of nearly every block is decided wrong. The transforms' round-half-up
       bias reaches ``y16`` of sample 0 as +8.96 LSB (1.12 grid steps),
       and the RTL is bit-exact with the model, so no comparison with the
       model shows it.
     - The prefilter takes the transforms' expected rounding error off
       every bin before the coefficient and at its own rounding
       (specification, section 3.4). Every stage still rounds half up.
     - Clean-channel check of ``make -C model check`` at 2, 4 and 8
       states, which fails at each without the tables; bench run
       ``clean``, which compares every data decision with the symbol sent
       and fails on the RTL of 1.3; offset columns of the model sweep
       (specification, section 3.13)

