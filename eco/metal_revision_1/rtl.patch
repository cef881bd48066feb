--- a/rtl/rsse_pkg.sv
+++ b/rtl/rsse_pkg.sv
@@ -8,7 +8,7 @@
   localparam int META_W = 45;
 
   // Metal revision, wired by tie cells and changed only by a metal-only ECO
-  localparam logic [7:0] METAL_REVISION = 8'h00;
+  localparam logic [7:0] METAL_REVISION = 8'h01;
 
   // Per-block configuration record
   typedef struct packed {
--- a/model/rsse_model.h
+++ b/model/rsse_model.h
@@ -23,7 +23,7 @@
  * ------------------------------------------------------------------------- */
 
 #define RSSE_ID            0x52535345u
-#define RSSE_REVISION      0x00001300u
+#define RSSE_REVISION      0x00001301u
 
 /* ----------------------------------------------------------------------------
  * Types
--- a/tb/rsse_tb.sv
+++ b/tb/rsse_tb.sv
@@ -56,7 +56,7 @@
   localparam logic [8:0] REG_CAPTURE_DATA1 = 9'h026;
 
   localparam logic [31:0] ID_VALUE       = 32'h5253_5345;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_1300;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_1301;
   localparam logic [31:0] CONFIG_RESET   = 32'h0000_0433;
 
   localparam logic [31:0] CTRL_COMMIT  = 32'h1;
--- a/tb/rsse_pair_tb.sv
+++ b/tb/rsse_pair_tb.sv
@@ -62,7 +62,7 @@
   localparam logic [8:0] REG_UNMAPPED      = 9'h0F0;
 
   localparam logic [31:0] ID_VALUE       = 32'h5253_5345;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_1300;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_1301;
   localparam logic [31:0] CONFIG_RESET   = 32'h0000_0433;
 
   localparam logic [31:0] CTRL_COMMIT  = 32'h1;
