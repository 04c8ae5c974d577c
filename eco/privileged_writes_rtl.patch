--- a/rtl/cjt_apb_regs.sv
+++ b/rtl/cjt_apb_regs.sv
@@ -45,6 +45,7 @@
   logic [9:0]  word;
   logic        mapped;
   logic        read_only;
+  logic        unprivileged;
   logic        error;
   logic        access;
   logic        write;
@@ -75,7 +76,8 @@
   assign word = apb_paddr[11:2];
   assign mapped = (apb_paddr[1:0] == 2'd0) && (word <= WORD_MALFORMED);
   assign read_only = (word == WORD_ID) || (word == WORD_REPORTS) || (word == WORD_MALFORMED);
-  assign error = !mapped || (apb_pwrite && read_only);
+  assign unprivileged = !apb_pprot[0];
+  assign error = !mapped || (apb_pwrite && read_only) || (apb_pwrite && unprivileged);
 
   // Hold off transfers only while in reset
   assign apb_pready = !apb_rst;
