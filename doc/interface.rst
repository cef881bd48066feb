.. ============================================================================
.. interface.rst  Ports, ring registers and ordering rules
.. ============================================================================

==========================
Feltre-RSSE interface
==========================

1. Ports
========

The block has 187 signal pins. The table lists them by interface.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``smp_valid``
     - in
     - 1
     - west
     - core
     - sample strobe, no backpressure
   * - ``smp_first``
     - in
     - 1
     - west
     - core
     - symbol 0 of a block
   * - ``smp_i``, ``smp_q``
     - in
     - 12 + 12
     - west
     - core
     - sample, signed
   * - ``core_rst_n``
     - in
     - 1
     - west
     - async
     - core reset, active low
   * - ``dec_valid``
     - out
     - 1
     - east
     - core
     - decision strobe
   * - ``dec_first``
     - out
     - 1
     - east
     - core
     - decision of symbol 0 of a block
   * - ``dec_tag``
     - out
     - 2
     - east
     - core
     - block number modulo 4
   * - ``dec_symbol``
     - out
     - 10
     - east
     - core
     - ``{u[4:0], v[4:0]}``
   * - ``dec_zi``, ``dec_zq``
     - out
     - 12 + 12
     - east
     - core
     - cancelled sample, saturated
   * - ``core_clk``, ``core_clk_out``
     - in, out
     - 1, 1
     - south, north
     - 
     - core clock and its feedthrough
   * - ``ring_clk``, ``ring_clk_out``
     - in, out
     - 1, 1
     - south, north
     - 
     - ring clock and its feedthrough
   * - ``ring_rst_n``, ``ring_rst_n_out``
     - in, out
     - 1, 1
     - south, north
     - async
     - ring reset and its feedthrough
   * - ``ring_in``, ``ring_out``
     - in, out
     - 48, 48
     - south, north
     - ring
     - ring word, registered once in each copy
   * - ``sync_in``, ``sync_out``
     - in, out
     - 1, 1
     - south, north
     - ring
     - block sync, registered once in each copy
   * - ``scan_en``, ``scan_en_out``
     - in, out
     - 1, 1
     - south, north
     - 
     - scan enable and its feedthrough
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - south, north
     - 
     - scan chains

The feedthroughs are combinational (buffers only). ``scan_out`` is zero
in the RTL and carries the chain ends after scan insertion.

1.1 Decision outputs
--------------------

A decision is on ``dec_*`` in every core cycle in which ``dec_valid`` is
high. ``dec_first`` is high only together with ``dec_valid``. The egress
loads ``dec_tag``, ``dec_symbol``, ``dec_zi`` and ``dec_zq`` only in a cycle
in which it takes an output, so between decisions they keep the values of
the last one. The outputs in a cycle with ``dec_valid`` low are listed
below, with their values after the first core edge of a core reset.

.. list-table::
   :header-rows: 1

   * - Output
     - With ``dec_valid`` low
     - At the first core edge of a core reset
   * - ``dec_first``
     - low
     - low
   * - ``dec_tag``
     - as in the cycle before
     - 0
   * - ``dec_symbol``, ``dec_zi``, ``dec_zq``
     - as in the cycle before
     - may take an output that the reset drops

The first core edge of a core reset is the fourth rising edge of
``core_clk`` with ``core_rst_n`` low. ``dec_valid``, ``dec_first`` and
``dec_tag`` are cleared there, while ``dec_symbol``, ``dec_zi`` and
``dec_zq`` have no reset and can still load the output that the egress
takes at that edge, which never appears with ``dec_valid``. From then until
the first decision after the release, ``dec_tag`` is 0 and the other three
keep the value that they hold after that edge. After power-up they are
undefined until the first decision.

2. Ring word
============

The ring word has 48 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47
     - valid
   * - 46
     - write
   * - 45
     - done
   * - 44:41
     - hop count
   * - 40:32
     - word address
   * - 31:0
     - data

Each copy registers ``ring_in`` once per ``ring_clk`` cycle onto
``ring_out``. A valid word whose done bit is clear and whose hop count is
zero is acted on by this copy. A write stores its data and a read
replaces the data with the register's value, and both leave with done
set. A valid word whose done bit is clear and whose hop count is not zero
leaves with the hop count one lower. Every other word leaves unchanged.
Unmapped addresses read as zero and ignore writes, and are answered with
done set. While the ring domain is in reset, ``ring_out`` and
``sync_out`` are zero.

3. Registers
============

The registers are in the ring domain. Reset values apply at ring reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - R
     - 0x52535345
     - identification
   * - 0x001
     - CONTROL
     - W
     - 0
     - [0] COMMIT, [1] ARM, [2] CAPTURE, [3] DISARM; reads as zero
   * - 0x002
     - STATUS
     - R, W1C
     - 0
     - [0] COMMIT_PENDING, [1] ARMED, [2] CAPTURE_BUSY, [3] CAPTURE_VALID,
       [4] WINDOW_BUSY, [5] ACTIVE_BANK, [6] CORE_IN_RESET;
       sticky, write 1 to clear: [8] ERROR, [9] OVERRUN, [10] FRAMING,
       [11] RESET_DROP
   * - 0x003
     - CONFIG
     - R/W
     - 0x0000_0433
     - [1:0] QAM code, [6:4] GRID exponent, [11:8] GAIN (a written value
       above 9 is stored as 9); other bits read as zero
   * - 0x004 to 0x006
     - TAP1 to TAP3
     - R/W
     - 0
     - [9:0] I, [25:16] Q; other bits read as zero
   * - 0x007
     - REVISION
     - R
     - 0x0000_1400
     - [7:0] METAL, [15:8] BASE; bits 31:16 read as zero
   * - 0x008 to 0x011
     - UW0 to UW9
     - R/W
     - 0
     - bits ``32w + 31`` to ``32w`` of the 320-bit UW, symbol ``k`` in
       bits ``10k + 9`` to ``10k`` as ``{u[4:0], v[4:0]}``, like
       ``dec_symbol``
   * - 0x020, 0x021
     - COEF_DATA0, COEF_DATA1
     - R/W
     - 0
     - staging word bits 31:0 and 63:32
   * - 0x022
     - COEF_ADDR
     - W
     - 
     - [7:0] word address; the write sends the staging word to the
       shadow coefficient bank
   * - 0x024
     - CAPTURE_ADDR
     - W
     - 
     - [7:0] word address; the write fetches the capture word
   * - 0x025, 0x026
     - CAPTURE_DATA0, CAPTURE_DATA1
     - R
     - 0
     - fetched capture word bits 31:0 and 63:32

CONFIG, TAP1 to TAP3 and UW0 to UW9 are the shadow configuration. The
core applies them at a commit, together with the shadow coefficient bank.

REVISION tells which mask set a copy was made from, and is the same in
every copy of a column. BASE is the all-layer revision (0x14 in release
1.4) and changes only with a release of all layers. METAL is the metal
revision (0 in release 1.4) and changes only by a metal-only ECO, which
rewires tie cells and leaves the base layers as they are. Release 1.2 and
earlier read zero at 0x007. Writes to REVISION are ignored and do not set
ERROR. The METAL value of a layout is the wiring of its tie cells, which
the project's structure check compares with the RTL (Feltre-RSSE block
specification, section 7.7).

4. Transfers and their ordering
===============================

4.1 Window transfers
--------------------

A write to COEF_ADDR or CAPTURE_ADDR starts a four-phase handshake into
the core domain and sets WINDOW_BUSY until it completes. While
WINDOW_BUSY is set, a write to COEF_DATA0, COEF_DATA1, COEF_ADDR or
CAPTURE_ADDR and a read of CAPTURE_DATA0 or CAPTURE_DATA1 are dropped
(the read returns zero) and set ERROR. A CAPTURE_ADDR write while
CAPTURE_BUSY is set is dropped and sets ERROR, because the capture bank
then belongs to the capture.

4.2 Commit
----------

A write of COMMIT sets COMMIT_PENDING. A write of ARM sets ARMED, and the
next ``sync_in`` pulse then clears ARMED and sets COMMIT_PENDING. DISARM
clears ARMED. COMMIT while ARMED commits at once and clears ARMED.
COMMIT, ARM, or a write of CONFIG, TAP1 to TAP3, UW0 to UW9 or COEF_ADDR
while COMMIT_PENDING is set is dropped and sets ERROR. COEF_DATA0 and
COEF_DATA1 are still written. A window transfer in progress when
COMMIT_PENDING is set completes first, and only then is the commit
request raised into the core, so an accepted coefficient write always
lands in the bank that the commit makes active.

The core takes the frozen shadow configuration at the next block boundary
of the prefilter after the request arrives, swaps the coefficient banks,
toggles ACTIVE_BANK and acknowledges. COMMIT_PENDING clears when the
acknowledge returns. The block whose first bin meets the new coefficients
is the first block filtered, decided, traced and cancelled with the new
configuration, and every earlier block keeps the old one.

4.3 Capture
-----------

A write of CAPTURE sets CAPTURE_BUSY and clears CAPTURE_VALID. The core
writes the forward-transform output of the next complete block into the
capture bank, and CAPTURE_BUSY then clears and CAPTURE_VALID sets.
CAPTURE while CAPTURE_BUSY is set is dropped and sets ERROR. A ring reset
cuts a capture in progress: the core stops writing the block, and the
next CAPTURE writes a whole later block, as above.

4.4 Flags
---------

OVERRUN sets when a block finds no free buffer and is dropped. FRAMING
sets for a missing or early ``smp_first`` (section 4.1 of the
specification).

5. Resets
=========

``core_rst_n`` and ``ring_rst_n`` are asynchronous at the pins and act
synchronously in each domain after a three-flop synchronizer. Both clocks
must run during a reset. The minimum length of either reset is 8 ring
clock cycles (80 ns).

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``core_rst_n``
     - the core data path, slots, buffers, flows in flight, the core end
       of every crossing and the ring end of every handshake (a cut
       transfer sets RESET_DROP)
     - ring registers, shadow configuration, active configuration and
       bank select
   * - ``ring_rst_n``
     - ring registers, shadow configuration, active configuration and
       bank select (to the reset values), both ends of every crossing
     - the core data path

While ``core_rst_n`` is in effect, STATUS shows CORE_IN_RESET, the
ingress accepts no samples and the ring drops COEF_ADDR, CAPTURE_ADDR,
COMMIT, ARM and CAPTURE with ERROR. A window transfer, commit or capture
whose acknowledge returns at the ring edge at which a core reset cuts it
either completes or is cut with RESET_DROP. While ``ring_rst_n`` is in
effect the node answers nothing.
