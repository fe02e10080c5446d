# Deliberate test bug: scan starts at the entry the next write takes
--- a/rtl/quad/ctp_readout_scan.sv
+++ b/rtl/quad/ctp_readout_scan.sv
@@ -104,7 +104,7 @@
   // trigger queue's depth keeps at most four waiting here, and a fifth would be dropped.
   assign arriving.window_start = rdo_req_start;
   assign arriving.window_end = rdo_req_end[6:0];
-  assign arriving.first = next_index - run_gap[8:0] - 9'd1;
+  assign arriving.first = next_index - run_gap[8:0];
   assign arriving.entries = run_entries;
   assign arriving.entries_all = (run_entries + run_gap) == 10'(ENTRIES);
 
