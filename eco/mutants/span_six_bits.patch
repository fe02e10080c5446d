# Deliberate test bug: queued window end six bits wide
--- a/rtl/quad/ctp_readout_scan.sv
+++ b/rtl/quad/ctp_readout_scan.sv
@@ -30,7 +30,7 @@
 
   typedef struct packed {
     logic [15:0] window_start;
-    logic [6:0]  window_end;                                // the window's last bin, low bits
+    logic [5:0]  window_end;                                // the window's last bin, low bits
     logic [8:0]  first;                                     // newest scannable entry at arrival
     logic [9:0]  entries;
     logic        entries_all;
