# Deliberate test bug: trigger queue of five entries, so a partition can get a request with four waiting
--- a/rtl/top/ctp_trigger_queue.sv
+++ b/rtl/top/ctp_trigger_queue.sv
@@ -32,7 +32,7 @@
   output logic [23:0]          head_number
 );
 
-  localparam int ENTRIES = 4;
+  localparam int ENTRIES = 8;
   localparam int WAIT_BITS = 7;
 
 
@@ -52,7 +52,7 @@
   logic [2:0]                        write_pointer;
   logic [2:0]                        request_pointer;
   logic [2:0]                        read_pointer;
-  logic [1:0]                        request_index;
+  logic [2:0]                        request_index;
   logic [23:0]                       event_number;
   logic                              full;
   logic                              enqueue;
@@ -60,10 +60,10 @@
 
 
   assign level = write_pointer - read_pointer;
-  assign full = level == 3'(ENTRIES);
+  assign full = level == 3'd5;
   assign enqueue = fire & ~full;
   assign lost = fire & full;
-  assign request_index = request_pointer[1:0];
+  assign request_index = request_pointer;
   assign request_waiting = request_pointer != write_pointer;
   assign issue = request_waiting & (entry_wait[request_index] == '0);
 
@@ -81,7 +81,7 @@
       .clk       (clk),
       .rst_n     (rst_n),
       .test_mode (test_mode),
-      .load      (enqueue & (write_pointer[1:0] == 2'(e))),
+      .load      (enqueue & (write_pointer == 3'(e))),
       .d         (new_entry),
       .q         (entry[e])
     );
@@ -98,7 +98,7 @@
         end
       end
       if (enqueue) begin
-        entry_wait[write_pointer[1:0]] <= WAIT_BITS'(readout_post) + WAIT_BITS'(REQUEST_WAIT - 1);
+        entry_wait[write_pointer] <= WAIT_BITS'(readout_post) + WAIT_BITS'(REQUEST_WAIT - 1);
       end
       if (fire) begin
         event_number <= event_number + 1'b1;
@@ -157,9 +157,9 @@
       head_mask <= '0;
       head_number <= '0;
     end else begin
-      head_time <= entry[read_pointer[1:0]].column;
-      head_mask <= entry[read_pointer[1:0]].mask;
-      head_number <= entry[read_pointer[1:0]].number;
+      head_time <= entry[read_pointer].column;
+      head_mask <= entry[read_pointer].mask;
+      head_number <= entry[read_pointer].number;
     end
   end
 
