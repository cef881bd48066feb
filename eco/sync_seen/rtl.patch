--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -218,7 +218,7 @@
      - [0] COMMIT_PENDING, [1] ARMED, [2] CAPTURE_BUSY, [3] CAPTURE_VALID,
        [4] WINDOW_BUSY, [5] ACTIVE_BANK, [6] CORE_IN_RESET;
        sticky, write 1 to clear: [8] ERROR, [9] OVERRUN, [10] FRAMING,
-       [11] RESET_DROP
+       [11] RESET_DROP, [12] SYNC_SEEN
    * - 0x003
      - CONFIG
      - R/W
@@ -233,7 +233,7 @@
    * - 0x007
      - REVISION
      - R
-     - 0x0000_1300
+     - 0x0000_1301
      - [7:0] METAL, [15:8] BASE; bits 31:16 read as zero
    * - 0x008 to 0x011
      - UW0 to UW9
@@ -270,9 +270,9 @@
 REVISION tells which mask set a copy was made from, and is the same in
 every copy of a column. BASE is the all-layer revision, 0x13 from release
 1.3, and changes only with a release of all layers. METAL is the metal
-revision, 0 at release 1.3, and changes only by a metal-only ECO, which
-rewires tie cells and leaves the base layers as they are. Release 1.2 and
-earlier read zero at 0x007. Writes to REVISION are ignored and do not set
+revision, 0 at release 1.3 and 1 at release 1.3.1. It changes only by a
+metal-only ECO, which rewires tie cells and spare cells and leaves the
+base layers as they are. Release 1.2 and earlier read zero at 0x007. Writes to REVISION are ignored and do not set
 ERROR. The METAL value of a layout is the wiring of its tie cells, which
 the project's structure check compares with the RTL (Feltre-RSSE block
 specification, section 7.7).
@@ -326,7 +326,10 @@
 
 OVERRUN sets when a block finds no free buffer and is dropped. FRAMING
 sets for a missing or early ``smp_first`` (section 4.1 of the
-specification).
+specification). SYNC_SEEN sets in every ring cycle in which the copy's
+registered ``sync_in`` is high, so the host can tell which copies of a
+column a block sync has reached. It was added by release 1.3.1 and is
+cleared by the ring reset, not by the core reset.
 
 5. Resets
 =========
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -719,16 +719,23 @@
   outside a reset, but pulses closer together than one handshake (about
   6 ring cycles) are merged into one report. A sticky flag sets 4 to 5
   ring cycles after its core pulse.
+* SYNC_SEEN (STATUS bit 12) is set at every ring edge at which the
+  registered ``sync_in`` is high. A STATUS read in the word that enters
+  with the pulse, or in the next word, still shows the old value, and the
+  word after that shows it set. Like the other sticky flags it is
+  cleared by a write of 1 and stays set when that write acts at a setting
+  edge. A ring reset clears it and a core reset keeps it.
 
 7.7 Revision
 ------------
 
-REVISION (0x007) reads ``0x0000_1300`` at release 1.3. BASE (bits 15:8)
-is a constant of ``rsse_ring`` and changes only with a release of all
-layers. METAL (bits 7:0) is named once, as ``METAL_REVISION`` in
-``rsse_pkg``, so an ECO's patch changes one value. The C model holds the
-same word as ``RSSE_REVISION``, and ``make -C model check`` compares it
-with the RTL.
+REVISION (0x007) reads ``0x0000_1301`` at release 1.3.1, the metal-only
+ECO that adds SYNC_SEEN, and read ``0x0000_1300`` at release 1.3. BASE
+(bits 15:8) is a constant of ``rsse_ring`` and changes only with a
+release of all layers. METAL (bits 7:0) is named once, as
+``METAL_REVISION`` in ``rsse_pkg``, so an ECO's patch changes one value.
+The C model holds the same word as ``RSSE_REVISION``, and
+``make -C model check`` compares it with the RTL.
 
 METAL comes from the wrapper ``rsse_metal_revision`` in the ring node.
 Every bit has a tie-high and a tie-low cell (``TIEHIx1_ASAP7_75t_L`` and
--- a/model/rsse_model.h
+++ b/model/rsse_model.h
@@ -23,7 +23,22 @@
  * ------------------------------------------------------------------------- */
 
 #define RSSE_ID            0x52535345u
-#define RSSE_REVISION      0x00001300u
+#define RSSE_REVISION      0x00001301u
+
+/* STATUS fields */
+#define RSSE_STATUS_COMMIT_PENDING  0x00000001u
+#define RSSE_STATUS_ARMED           0x00000002u
+#define RSSE_STATUS_CAPTURE_BUSY    0x00000004u
+#define RSSE_STATUS_CAPTURE_VALID   0x00000008u
+#define RSSE_STATUS_WINDOW_BUSY     0x00000010u
+#define RSSE_STATUS_ACTIVE_BANK     0x00000020u
+#define RSSE_STATUS_CORE_IN_RESET   0x00000040u
+#define RSSE_STATUS_ERROR           0x00000100u
+#define RSSE_STATUS_OVERRUN         0x00000200u
+#define RSSE_STATUS_FRAMING         0x00000400u
+#define RSSE_STATUS_RESET_DROP      0x00000800u
+#define RSSE_STATUS_SYNC_SEEN       0x00001000u
+#define RSSE_STATUS_STICKY          0x00001F00u
 
 /* ----------------------------------------------------------------------------
  * Types
--- a/rtl/rsse_pkg.sv
+++ b/rtl/rsse_pkg.sv
@@ -8,7 +8,7 @@
   localparam int META_W = 45;
 
   // Metal revision, wired by tie cells and changed only by a metal-only ECO
-  localparam logic [7:0] METAL_REVISION = 8'h00;
+  localparam logic [7:0] METAL_REVISION = 8'h01;
 
   // Per-block configuration record
   typedef struct packed {
--- a/rtl/rsse_ring.sv
+++ b/rtl/rsse_ring.sv
@@ -112,11 +112,13 @@
   logic         overrun_flag;
   logic         framing_flag;
   logic         reset_drop_flag;
+  logic         sync_seen;
   logic         sync_reg;
 
   logic [31:0] status;
 
-  assign status = {20'd0,
+  assign status = {19'd0,
+                   sync_seen,
                    reset_drop_flag,
                    framing_flag,
                    overrun_flag,
@@ -281,6 +283,7 @@
       overrun_flag    <= 1'b0;
       framing_flag    <= 1'b0;
       reset_drop_flag <= 1'b0;
+      sync_seen       <= 1'b0;
     end else begin
       if (core_in_reset | cmd_disarm | commit_accepted | armed_fire) begin
         armed <= 1'b0;
@@ -317,6 +320,12 @@
       end else if (status_write & in_data[11]) begin
         reset_drop_flag <= 1'b0;
       end
+
+      if (sync_reg) begin
+        sync_seen <= 1'b1;
+      end else if (status_write & in_data[12]) begin
+        sync_seen <= 1'b0;
+      end
     end
   end
 
--- a/tb/rsse_pair_tb.sv
+++ b/tb/rsse_pair_tb.sv
@@ -62,7 +62,7 @@
   localparam logic [8:0] REG_UNMAPPED      = 9'h0F0;
 
   localparam logic [31:0] ID_VALUE       = 32'h5253_5345;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_1300;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_1301;
   localparam logic [31:0] CONFIG_RESET   = 32'h0000_0433;
 
   localparam logic [31:0] CTRL_COMMIT  = 32'h1;
@@ -77,10 +77,11 @@
   localparam int ST_CORE_IN_RESET = 6;
   localparam int ST_FRAMING       = 10;
 
-  localparam logic [31:0] STICKY_BITS     = 32'h0000_0F00;
+  localparam logic [31:0] STICKY_BITS     = 32'h0000_1F00;
   localparam logic [31:0] FLAG_ERROR      = 32'h0000_0100;
   localparam logic [31:0] FLAG_FRAMING    = 32'h0000_0400;
   localparam logic [31:0] FLAG_RESET_DROP = 32'h0000_0800;
+  localparam logic [31:0] FLAG_SYNC_SEEN  = 32'h0000_1000;
 
   // STATUS without ACTIVE_BANK and the reserved bits
   localparam logic [31:0] STATUS_MASK     = 32'h0000_0F5F;
@@ -1106,7 +1107,10 @@
     if (reply !== {word[47:46], 1'b0, 4'd1, word[40:0]})
       error($sformatf("word for the fourth copy left as %h", reply));
 
-    // Done and invalid words pass unchanged
+    for (int copy = 0; copy < COPIES; copy++)
+      expect_status(copy, FLAG_SYNC_SEEN, 32'd0, "SYNC_SEEN before the sync pulse");
+
+    // Done and invalid words pass unchanged, the invalid one with the sync pulse
     word = {1'b1, 1'b1, 1'b1, 4'd0, REG_CONFIG, 32'h0000_0111};
     ring_push(word, 1'b0, ticket);
     ring_reply(ticket, reply);
@@ -1120,6 +1124,16 @@
     expect_register(0, REG_CONFIG, 32'h0000_0532, "CONFIG of the south copy after passing words");
     expect_register(1, REG_CONFIG, 32'h0000_0261, "CONFIG of the north copy after passing words");
 
+    // One sync pulse sets SYNC_SEEN in both copies, and each copy clears its own
+    for (int copy = 0; copy < COPIES; copy++)
+      expect_status(copy, FLAG_SYNC_SEEN, FLAG_SYNC_SEEN, "SYNC_SEEN after one sync pulse");
+    reg_write(0, REG_STATUS, FLAG_SYNC_SEEN);
+    expect_status(0, FLAG_SYNC_SEEN, 32'd0, "SYNC_SEEN of the south copy after its write of 1");
+    expect_status(1, FLAG_SYNC_SEEN, FLAG_SYNC_SEEN, "SYNC_SEEN of the north copy after the south copy's write of 1");
+    ring_push(ring_word(0, 1'b0, REG_STATUS, 32'd0), 1'b1, ticket);
+    ring_reply(ticket, reply);
+    expect_status(0, FLAG_SYNC_SEEN, FLAG_SYNC_SEEN, "SYNC_SEEN of the south copy after a second pulse");
+
     // A ring reset clears both nodes and the ring words
     ring_drain();
     ring_rst_n = 1'b0;
@@ -1130,6 +1144,7 @@
       expect_register(copy, REG_CONFIG, CONFIG_RESET, "CONFIG after a ring reset");
       expect_register(copy, REG_TAP3, 32'd0, "TAP3 after a ring reset");
       expect_register(copy, REG_REVISION, REVISION_VALUE, "REVISION after a ring reset");
+      expect_status(copy, FLAG_SYNC_SEEN, 32'd0, "SYNC_SEEN after a ring reset");
     end
     ring_drain();
   endtask
--- a/tb/rsse_tb.sv
+++ b/tb/rsse_tb.sv
@@ -56,7 +56,7 @@
   localparam logic [8:0] REG_CAPTURE_DATA1 = 9'h026;
 
   localparam logic [31:0] ID_VALUE       = 32'h5253_5345;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_1300;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_1301;
   localparam logic [31:0] CONFIG_RESET   = 32'h0000_0433;
 
   localparam logic [31:0] CTRL_COMMIT  = 32'h1;
@@ -75,8 +75,10 @@
   localparam int ST_OVERRUN       = 9;
   localparam int ST_FRAMING       = 10;
   localparam int ST_RESET_DROP    = 11;
+  localparam int ST_SYNC_SEEN     = 12;
 
-  localparam logic [31:0] STICKY_BITS = 32'h0000_0F00;
+  localparam logic [31:0] STICKY_BITS    = 32'h0000_1F00;
+  localparam logic [31:0] FLAG_SYNC_SEEN = 32'h0000_1000;
 
   // Pause patterns of a fed block
   localparam int PAUSE_NONE    = 0;
@@ -151,6 +153,10 @@
   // ==========================================================================
 
   string       test_name = "workload";
+
+  // Cases of the sync_seen test, in the order in which they run without
+  // +case=NAME
+  string       sync_cases[6] = '{"reset_value", "set", "clear", "same_cycle", "core_reset", "ring_reset"};
   realtime     core_period = 0.851;
   realtime     core_high;
   realtime     core_low;
@@ -2309,7 +2315,7 @@
     expect_status(32'h0000_0103, 32'h0, "DISARM");
     for (int k = 0; k < 8; k++)
       ring_push(ring_word(1'b0, REG_STATUS, 32'd0), 1'b1, ticket);
-    expect_status(32'h0000_0103, 32'h0, "sync pulses while not armed");
+    expect_status(32'h0000_1103, 32'h0000_1000, "sync pulses while not armed");
     reg_write(REG_CONTROL, CTRL_ARM);
     ring_push(ring_word(1'b0, REG_STATUS, 32'd0), 1'b1, ticket);
     repeat (SYNC_LATENCY)
@@ -2339,6 +2345,153 @@
     for (int r = 0; r < 16; r++)
       expect_register(writable[r], shadow[r], "kept over the core reset");
     expect_register(REG_ID, ID_VALUE, "ID");
+
+    foreach (sync_cases[k])
+      sync_case(sync_cases[k]);
+  endtask
+
+  // ==========================================================================
+  // Test: sync_seen and revision
+  // ==========================================================================
+
+  task automatic expect_sync_seen(bit value, string what);
+    expect_status(FLAG_SYNC_SEEN, value ? FLAG_SYNC_SEEN : 32'h0, what);
+  endtask
+
+  // STATUS read in three words, the first with sync_in high. The first two
+  // still show the value before the pulse, because SYNC_SEEN follows the
+  // registered sync_in, and the third shows the flag set.
+  task automatic sync_pulse(bit previous, string what);
+    int ticket[3];
+    logic [47:0] reply[3];
+    ring_drain();
+    ring_push(ring_word(1'b0, REG_STATUS, 32'd0), 1'b1, ticket[0]);
+    ring_push(ring_word(1'b0, REG_STATUS, 32'd0), 1'b0, ticket[1]);
+    ring_push(ring_word(1'b0, REG_STATUS, 32'd0), 1'b0, ticket[2]);
+    for (int k = 0; k < 3; k++)
+      ring_reply(ticket[k], reply[k]);
+    for (int k = 0; k < 2; k++)
+      if (reply[k][ST_SYNC_SEEN] !== previous)
+        error($sformatf("%s: word %0d of the sync pulse reads STATUS %08h, SYNC_SEEN %b expected",
+                        what, k, reply[k][31:0], previous));
+    if (reply[2][ST_SYNC_SEEN] !== 1'b1)
+      error($sformatf("%s: STATUS %08h two words after the sync pulse, SYNC_SEEN not set", what, reply[2][31:0]));
+  endtask
+
+  // Three words from the pulse: `gap` idle reads after the word with
+  // sync_in high, a write of 1 to SYNC_SEEN, then a STATUS read
+  task automatic sync_then_clear(int gap, output logic [31:0] status);
+    int ticket;
+    logic [47:0] reply;
+    ring_drain();
+    ring_push(ring_word(1'b0, REG_STATUS, 32'd0), 1'b1, ticket);
+    for (int k = 0; k < gap; k++)
+      ring_push(ring_word(1'b0, REG_STATUS, 32'd0), 1'b0, ticket);
+    ring_push(ring_word(1'b1, REG_STATUS, FLAG_SYNC_SEEN), 1'b0, ticket);
+    ring_push(ring_word(1'b0, REG_STATUS, 32'd0), 1'b0, ticket);
+    ring_reply(ticket, reply);
+    status = reply[31:0];
+  endtask
+
+  task automatic sync_case(string name);
+    logic [31:0] status;
+    logic [47:0] reply;
+    int ticket;
+    string what;
+    what = {"sync_seen ", name};
+    note({"case ", what});
+    ring_drain();
+    reg_write(REG_STATUS, FLAG_SYNC_SEEN);
+
+    if (name == "reset_value") begin
+      expect_sync_seen(1'b0, {what, ": after power-up or the previous case"});
+      ring_idle(20);
+      expect_sync_seen(1'b0, {what, ": 20 ring cycles without sync_in"});
+    end else if (name == "set") begin
+      sync_pulse(1'b0, what);
+      ring_idle(20);
+      expect_sync_seen(1'b1, {what, ": 20 ring cycles after the pulse"});
+      sync_pulse(1'b1, {what, ": second pulse"});
+    end else if (name == "clear") begin
+      sync_pulse(1'b0, what);
+      reg_write(REG_STATUS, ~FLAG_SYNC_SEEN);
+      expect_sync_seen(1'b1, {what, ": write of 1 to every other bit"});
+      reg_write(REG_COEF_DATA0, FLAG_SYNC_SEEN);
+      ring_push(ring_word(1'b0, REG_STATUS, FLAG_SYNC_SEEN), 1'b0, ticket);
+      ring_push({1'b1, 1'b1, 1'b0, 4'd1, REG_STATUS, FLAG_SYNC_SEEN}, 1'b0, ticket);
+      ring_push({1'b1, 1'b1, 1'b1, 4'd0, REG_STATUS, FLAG_SYNC_SEEN}, 1'b0, ticket);
+      expect_sync_seen(1'b1, {what, ": bit 12 in a read, a write elsewhere and words for no copy"});
+      reg_write(REG_STATUS, FLAG_SYNC_SEEN);
+      expect_sync_seen(1'b0, {what, ": write of 1 to bit 12"});
+      ring_idle(10);
+      expect_sync_seen(1'b0, {what, ": 10 ring cycles after the clear"});
+    end else if (name == "same_cycle") begin
+      sync_then_clear(0, status);
+      if (!status[ST_SYNC_SEEN])
+        error($sformatf("%s: clear in the cycle of the registered sync, from clear, STATUS %08h", what, status));
+      sync_then_clear(0, status);
+      if (!status[ST_SYNC_SEEN])
+        error($sformatf("%s: clear in the cycle of the registered sync, from set, STATUS %08h", what, status));
+      sync_then_clear(1, status);
+      if (status[ST_SYNC_SEEN])
+        error($sformatf("%s: clear one cycle after the registered sync left STATUS %08h", what, status));
+    end else if (name == "core_reset") begin
+      sync_pulse(1'b0, what);
+      ring_drain();
+      reset_assert(1'b1, 1'b0);
+      repeat (6)
+        @(posedge ring_clk);
+      expect_status(FLAG_SYNC_SEEN | 32'h0000_0040, FLAG_SYNC_SEEN | 32'h0000_0040, {what, ": core in reset"});
+      reg_write(REG_STATUS, FLAG_SYNC_SEEN);
+      expect_sync_seen(1'b0, {what, ": cleared with the core in reset"});
+      sync_pulse(1'b0, {what, ": pulse with the core in reset"});
+      reset_release(1'b1, 1'b0, RESET_LONG, 3.3);
+      repeat (ACCEPT_EDGE)
+        @(posedge ring_clk);
+      expect_status(FLAG_SYNC_SEEN | 32'h0000_0040, FLAG_SYNC_SEEN, {what, ": after the core reset"});
+      clear_sticky();
+    end else if (name == "ring_reset") begin
+      sync_pulse(1'b0, what);
+      ring_drain();
+      reset_assert(1'b0, 1'b1);
+      for (int k = 0; k < 12; k++)
+        ring_push(ring_word(1'b0, REG_STATUS, 32'd0), k % 3 == 0, ticket);
+      ring_drain();
+      reset_release(1'b0, 1'b1, RESET_LONG, 2.7);
+      ring_first_access(ring_word(1'b1, REG_TAP1, 32'h0000_0101), 1'b1,
+                        ring_word(1'b0, REG_STATUS, 32'd0), reply);
+      if (reply[ST_SYNC_SEEN] !== 1'b0)
+        error($sformatf("%s: first STATUS read after the ring reset is %08h", what, reply[31:0]));
+      active_bank = 1'b0;
+      expect_sync_seen(1'b0, {what, ": after the ring reset"});
+      sync_pulse(1'b0, {what, ": first pulse after the ring reset"});
+    end else begin
+      error($sformatf("unknown case %s", name));
+    end
+
+    reg_write(REG_STATUS, FLAG_SYNC_SEEN);
+    ring_drain();
+  endtask
+
+  task automatic test_sync_seen();
+    string name;
+    power_up(RESET_LONG);
+    if ($value$plusargs("case=%s", name)) begin
+      sync_case(name);
+    end else begin
+      foreach (sync_cases[k])
+        sync_case(sync_cases[k]);
+    end
+  endtask
+
+  task automatic test_revision();
+    power_up(RESET_LONG);
+    expect_register(REG_REVISION, REVISION_VALUE, "REVISION");
+    reg_write(REG_REVISION, 32'hFFFF_FFFF);
+    expect_register(REG_REVISION, REVISION_VALUE, "REVISION after a write");
+    reg_write(REG_REVISION, 32'h0);
+    expect_register(REG_REVISION, REVISION_VALUE, "REVISION after a write of zero");
+    expect_status(32'h0000_0100, 32'h0, "writes to REVISION");
   endtask
 
   // ==========================================================================
@@ -2474,6 +2627,10 @@
       test_cases();
     else if (test_name == "ring")
       test_ring();
+    else if (test_name == "sync_seen")
+      test_sync_seen();
+    else if (test_name == "revision")
+      test_revision();
     else if (test_name == "xcheck")
       test_xcheck();
     else
--- a/tests/unit/ring/rsse_ring_tb.sv
+++ b/tests/unit/ring/rsse_ring_tb.sv
@@ -44,7 +44,10 @@
   localparam logic [31:0] S_OVERRUN        = 32'h200;
   localparam logic [31:0] S_FRAMING        = 32'h400;
   localparam logic [31:0] S_RESET_DROP     = 32'h800;
-  localparam logic [31:0] S_STICKY         = 32'hF00;
+  localparam logic [31:0] S_SYNC_SEEN      = 32'h1000;
+  localparam logic [31:0] S_STICKY         = 32'h1F00;
+
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_1301;
 
   // ---------------------------------------------------------------------------
   // Clocks and pins
@@ -433,11 +436,11 @@
     for (int copy = 0; copy < 2; copy++) begin
       wr(copy, A_TAP3, 32'h0123_0321);
       wr(copy, A_UW0, 32'h5A5A_A5A5);
-      expect_reg(copy, A_REVISION, 32'h0000_1300, "REVISION");
+      expect_reg(copy, A_REVISION, REVISION_VALUE, "REVISION");
       wr(copy, A_REVISION, 32'hFFFF_FFFF);
-      expect_reg(copy, A_REVISION, 32'h0000_1300, "REVISION ignores writes");
+      expect_reg(copy, A_REVISION, REVISION_VALUE, "REVISION ignores writes");
       wr(copy, A_REVISION, 32'h0000_0000);
-      expect_reg(copy, A_REVISION, 32'h0000_1300, "REVISION ignores writes");
+      expect_reg(copy, A_REVISION, REVISION_VALUE, "REVISION ignores writes");
       expect_reg(copy, A_TAP3, 32'h0123_0321, "TAP3 beside REVISION");
       expect_reg(copy, A_UW0, 32'h5A5A_A5A5, "UW0 beside REVISION");
       expect_reg(copy, 9'h023, 32'h0, "0x023 still unmapped");
@@ -932,6 +935,92 @@
     end
   endtask
 
+  // SYNC_SEEN in both copies. sync_in reaches copy 1 one ring cycle after
+  // copy 0, so a word for copy 1 sent in the same cycle meets it at the same
+  // offset as a word for copy 0.
+  task automatic sync_then_write(input int copy, input int gap, input logic [31:0] data);
+    sync_in = 1'b1;
+    ring_in = '0;
+    tick();
+    sync_in = 1'b0;
+    tick(gap);
+    ring_in = ring_word(1'b1, 1'b0, 4'(copy), A_STATUS, data);
+    tick();
+    ring_in = '0;
+    tick(2);
+  endtask
+
+  task automatic expect_sticky(input int copy, input logic [31:0] expected, input string what);
+    logic [31:0] value;
+    status(copy, value);
+    check((value & S_STICKY) == expected, $sformatf("%s: copy %0d STATUS %08h, sticky flags %08h expected",
+                                                    what, copy, value, expected));
+  endtask
+
+  task automatic test_sync_seen();
+    logic [31:0] value;
+
+    for (int copy = 0; copy < 2; copy++) begin
+      wr(copy, A_STATUS, S_SYNC_SEEN);
+      expect_sticky(copy, 32'h0, "SYNC_SEEN clear before the pulse");
+    end
+
+    // One pulse sets both copies, each a cycle after its registered sync_in
+    sync_in = 1'b1;
+    tick();
+    sync_in = 1'b0;
+    check(u_copy0.u_ring.sync_reg && !u_copy0.u_ring.sync_seen && !u_copy1.u_ring.sync_seen,
+          "SYNC_SEEN still clear at the edge that registers sync_in");
+    tick();
+    check(u_copy0.u_ring.sync_seen && !u_copy1.u_ring.sync_seen, "copy 0 sets SYNC_SEEN one edge after sync_reg");
+    tick();
+    check(u_copy1.u_ring.sync_seen, "copy 1 sets SYNC_SEEN one edge later");
+    tick(10);
+    for (int copy = 0; copy < 2; copy++) begin
+      expect_sticky(copy, S_SYNC_SEEN, "SYNC_SEEN alone after the pulse");
+    end
+
+    // Write 1 to clear, in each copy alone
+    for (int copy = 0; copy < 2; copy++) begin
+      wr(copy, A_STATUS, ~S_SYNC_SEEN);
+      expect_sticky(copy, S_SYNC_SEEN, "write of 1 to the other bits keeps SYNC_SEEN");
+    end
+    wr(0, A_STATUS, S_SYNC_SEEN);
+    expect_sticky(0, 32'h0, "write of 1 clears SYNC_SEEN of copy 0");
+    expect_sticky(1, S_SYNC_SEEN, "copy 1 keeps SYNC_SEEN");
+    wr(1, A_STATUS, S_SYNC_SEEN);
+    expect_sticky(1, 32'h0, "write of 1 clears SYNC_SEEN of copy 1");
+
+    // A set and a clear in the same cycle leave it set, a clear a cycle later wins
+    for (int copy = 0; copy < 2; copy++) begin
+      sync_then_write(copy, 0, S_SYNC_SEEN);
+      status(copy, value);
+      check((value & S_SYNC_SEEN) != 0, $sformatf("copy %0d: clear in the cycle of the registered sync", copy));
+      sync_then_write(copy, 1, S_SYNC_SEEN);
+      status(copy, value);
+      check((value & S_SYNC_SEEN) == 0, $sformatf("copy %0d: clear a cycle after the registered sync", copy));
+    end
+
+    // A core reset keeps it, a ring reset clears it
+    sync_in = 1'b1;
+    tick();
+    sync_in = 1'b0;
+    tick(3);
+    pulse_resets(1'b0, 1'b1, 1'b1, reset_cycles, 2.0);
+    for (int copy = 0; copy < 2; copy++) begin
+      status(copy, value);
+      check((value & S_SYNC_SEEN) != 0, $sformatf("copy %0d: core reset keeps SYNC_SEEN", copy));
+    end
+    pulse_resets(1'b1, 1'b0, 1'b0, reset_cycles, 2.0);
+    for (int copy = 0; copy < 2; copy++) begin
+      status(copy, value);
+      check((value & S_SYNC_SEEN) == 0, $sformatf("copy %0d: ring reset clears SYNC_SEEN", copy));
+    end
+    for (int copy = 0; copy < 2; copy++) begin
+      clear_sticky(copy);
+    end
+  endtask
+
   // First accepting cycle after each reset: the word that acts at the
   // fourth ring edge after the pin rises is taken, the one before is not.
   task automatic test_first_cycle();
@@ -1141,6 +1230,7 @@
     test_armed_same_edge();
     test_back_to_back();
     test_armed_core_reset();
+    test_sync_seen();
     u_copy0.u_core.commit_delay = 20;
     test_capture();
     test_flags();
