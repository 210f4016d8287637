Release 1.2 RTL change: CONTROL.CLEAR_COUNTERS (bit 3) clears all sixteen
counters in the cycle that serves the write, and ID reads revision 2.
Applied with patch -p1 by make to a copy of rtl/ (eco/eco.mk); rtl/ holds
release 1.1, whose cell layers the metal-only ECO keeps.

--- a/rtl/llx_ctrl.sv
+++ b/rtl/llx_ctrl.sv
@@ -92,6 +92,7 @@
   logic [31:0]              read_value;
   logic                     write_strobe;
   logic [COUNTERS-1:0]      counter_clear;
+  logic                     clear_counters;
 
   // descriptors
   logic                     desc_valid_q;
@@ -154,8 +155,12 @@
   assign write_strobe = access_q & access_write_q;
 
   // decode counter clears
+  // A CONTROL write with CLEAR_COUNTERS (bit 3) clears every counter in the
+  // cycle that serves it; the bit itself is not stored.
+  assign clear_counters = write_strobe && access_word_q == REG_CONTROL[11:2] && access_data_q[3];
+
   for (genvar k = 0; k < COUNTERS; k++) begin : g_clear
-    assign counter_clear[k] = write_strobe && access_word_q == COUNTER_WORD + 10'(k);
+    assign counter_clear[k] = clear_counters || (write_strobe && access_word_q == COUNTER_WORD + 10'(k));
   end
 
   // write control registers
--- a/rtl/llx_pkg.sv
+++ b/rtl/llx_pkg.sv
@@ -76,7 +76,7 @@
   localparam logic [11:0] REG_ACK_DELAY = 12'h018;
   localparam logic [11:0] REG_COUNTER_BASE = 12'h040;
   localparam logic [11:0] REG_STREAM_BASE = 12'h100;
-  localparam logic [31:0] ID_VALUE = 32'h4C4C_5801;
+  localparam logic [31:0] ID_VALUE = 32'h4C4C_5802;
   localparam int COUNTERS = 16;
 
   // event counter indices
