# Deliberate test bug: queued window span one bin short
--- a/rtl/quad/ctp_readout_scan.sv
+++ b/rtl/quad/ctp_readout_scan.sv
@@ -190,7 +190,7 @@
       remaining_all <= head.entries_all;
       room <= head_room;
       window_start <= head.window_start;
-      window_span <= head.window_end - head.window_start[6:0];
+      window_span <= head.window_end - head.window_start[6:0] - 7'd1;
       issue_done <= 1'b0;
       issue_overwritten <= 1'b0;
     end else begin
