diff -ruN a/rtl/quad/ctp_link_status.sv b/rtl/quad/ctp_link_status.sv
--- a/rtl/quad/ctp_link_status.sv
+++ b/rtl/quad/ctp_link_status.sv
@@ -19,9 +19,11 @@
 
   localparam int GROUPS = 3;
 
-  // An invalid key sorts above every valid one, and the lateness is offset
-  // binary so that an unsigned compare orders it as a signed value.
-  localparam int KEY_BITS = BIN_BITS + 1;
+  // Hits of one cycle are ranked by the sign of the difference of their
+  // latenesses, which is the difference of their bins. A lateness is taken
+  // against the partition's time base, which is not aligned yet in ALIGN, so
+  // an unsigned compare of two latenesses can wrap between the two hits.
+  localparam int KEY_BITS = BIN_BITS + 1;                 // invalid flag, lateness
 
   logic [BIN_BITS-1:0]                   bin_time_l1;
   logic [BIN_BITS-1:0]                   bin_time_l2;
@@ -34,10 +36,17 @@
   logic [GROUPS-1:0][BIN_BITS-1:0]       group_bin;
   logic [1:0]                            pick;
 
+  // A is valid and no later than B
+  function automatic logic first(input logic [KEY_BITS-1:0] a, input logic [KEY_BITS-1:0] b);
+    logic [BIN_BITS-1:0] difference;
+    difference = b[BIN_BITS-1:0] - a[BIN_BITS-1:0];
+    return ~a[KEY_BITS-1] & (b[KEY_BITS-1] | ~difference[BIN_BITS-1]);
+  endfunction
+
   function automatic logic [1:0] smallest(input logic [KEY_BITS-1:0] a, input logic [KEY_BITS-1:0] b, input logic [KEY_BITS-1:0] c);
-    if ((a <= b) && (a <= c)) begin
+    if (first(a, b) && first(a, c)) begin
       return 2'd0;
-    end else if (b <= c) begin
+    end else if (first(b, c)) begin
       return 2'd1;
     end else begin
       return 2'd2;
@@ -57,7 +66,7 @@
   // GROUPS OF THREE LINKS
   always_comb begin
     for (int k = 0; k < LINKS_PER_QUAD; k++) begin
-      key[k] = {~hit_accepted[k], ~hit_lateness[k][BIN_BITS-1], hit_lateness[k][BIN_BITS-2:0]};
+      key[k] = {~hit_accepted[k], hit_lateness[k]};
     end
     for (int g = 0; g < GROUPS; g++) begin
       group_key[g] = key[3*g + int'(smallest(key[3*g], key[3*g+1], key[3*g+2]))];
@@ -84,7 +93,7 @@
   // The three candidate bins are formed beside the compare to keep the stage short
   always_comb begin
     for (int g = 0; g < GROUPS; g++) begin
-      group_bin[g] = bin_time_l2 - {~group_key_q[g][BIN_BITS-1], group_key_q[g][BIN_BITS-2:0]};
+      group_bin[g] = bin_time_l2 - group_key_q[g][BIN_BITS-1:0];
     end
     pick = smallest(group_key_q[0], group_key_q[1], group_key_q[2]);
   end
diff -ruN a/tb/ctp_top_tb.sv b/tb/ctp_top_tb.sv
--- a/tb/ctp_top_tb.sv
+++ b/tb/ctp_top_tb.sv
@@ -1632,6 +1632,11 @@
                      settings_difference(value, cleared)));
   endfunction
 
+  // Time base, ahead of the partitions' bin time by its stations
+  function automatic bit [15:0] probe_time_base();
+    return dut.u_timebase.time_base[15:0];
+  endfunction
+
 `endif
 
   // TRAFFIC SETTINGS
@@ -3150,6 +3155,107 @@
       requests_across_restart();
     endtask
 
+    // Two hits 20 bins apart on two links of quadrant 2 are the first of ALIGN. They lie on
+    // either side of the bin half the range ahead of the IDLE base, so their latenesses against
+    // that base differ in sign, and the newer one must still set the base. Single hits on link
+    // 30 in RUN then show where it stands.
+    task automatic straddle_case(bit older_high);
+      localparam int GAP = 20;
+      int          older_link = older_high ? 24 : 20;
+      int          newer_link = older_high ? 20 : 24;
+      string       label = $sformatf("straddle, older hit on link %0d", older_link);
+      int          lateness[$] = '{0, D, D + 1, GAP - 1, GAP, GAP + D, GAP + D + 1};
+      int          expected_late = 0;
+      int          row = global_row(30, 12);
+      int          column = global_column(30, 12);
+      longint      ticket;
+      longint      pair_step;
+      longint      step;
+      bus_result_t result;
+      bit [15:0]   older;
+      bit [15:0]   newer;
+      bit [31:0]   status;
+      bit [31:0]   late_count;
+      bit [31:0]   future_count;
+`ifdef BENCH_PROBES
+      bit [15:0]   lead;
+`endif
+
+      // IDLE base known from a single hit
+      start_run(16'd19000, 0, 10);
+`ifdef BENCH_PROBES
+      lead = probe_time_base() - bt16(now_step());
+`endif
+      stop_run();
+
+      // Present the pair two cycles after the edge that accepts run. The model counts hits for
+      // ALIGN from the cycle after that edge and the design from three cycles before it.
+      ticket = post_write(ADDR_CONFIG, {20'd0, shadow[ADDR_CONFIG][11:8], 6'd0, 2'b11}, 4'hF);
+      while (bus_results[ticket].accept_cycle == 0)
+        @(cycle_done);
+      pair_step = now_step() + 1;
+      older = bt16(pair_step) + 16'h8000 - 16'(GAP / 2);
+      newer = older + 16'(GAP);
+      void'(schedule_bin(pair_step, older_link, 25, older));
+      void'(schedule_bin(pair_step, newer_link, 25, newer));
+      wait_result(ticket, result);
+      if (result.aborted || result.resp != RESP_OKAY)
+        fail($sformatf("%s: write of run, response %0d", label, result.resp));
+
+      run_count++;
+      base_time = {16'd0, newer};
+      base_step = pair_step;
+
+      wait_step(pair_step + shadow[ADDR_ALIGN][31:16] + 12);
+      read_register(ADDR_STATUS, status);
+      if (status[1:0] != STATE_RUN)
+        fail($sformatf("%s: STATUS state %0d after alignment, expected RUN", label, status[1:0]));
+      if (model.state() != STATE_RUN)
+        fail($sformatf("%s: model state %0d after alignment", label, model.state()));
+      if (model.bt(now_step()) != bt16(now_step()))
+        fail($sformatf("%s: model BT %h, the newer hit gives %h", label, model.bt(now_step()), bt16(now_step())));
+`ifdef BENCH_PROBES
+      begin
+        bit [15:0] behind = lead - (probe_time_base() - bt16(now_step()));
+        if (behind != 0)
+          fail($sformatf("%s: time base %0d bins behind the newer hit", label, $signed(behind)));
+      end
+`endif
+      bt_valid = 1;
+      run_stable = 1;
+      clear_counters();
+
+      // One hit at a time, then a grid tank at lateness D
+      step = now_step() + 20;
+      foreach (lateness[i]) begin
+        void'(schedule_hit(step, 30, 25, 16'(lateness[i])));
+        if (lateness[i] > D)
+          expected_late++;
+        step += 12;
+      end
+      void'(directed_hit(step, row, column, 16'(D)));
+      directed_active = 1;
+      expect_single(step, row, column, 16'(D));
+      wait_step(step + TRIGGER_BINS + 20);
+
+      read_register(ADDR_LATE, late_count);
+      read_register(ADDR_FUTURE, future_count);
+      if (late_count != expected_late || future_count != 0)
+        fail($sformatf("%s: LATE %0d and FUTURE %0d, the newer hit's base gives %0d and 0", label, late_count,
+                       future_count, expected_late));
+      expect_columns_done(label);
+      checkpoint(label);
+      stop_run();
+    endtask
+
+    task automatic test_straddle();
+      cycle_limit = 20000;
+      bench_start(8);
+      configure(1, 1, 0, 4, 4);
+      straddle_case(0);
+      straddle_case(1);
+    endtask
+
     // STATUS reads IDLE while a queued trigger's request has still to leave the top, and not
     // IDLE soon after the last has left. The reads are judged after the loop, because the
     // life pass of Verilator drops a store that a call follows in a loop body.
@@ -4243,7 +4349,12 @@
           test_delayed();
         end
         "regreset": test_regreset();
-        "align": test_align();
+        "align": begin
+          test_align();
+          fresh_start("straddle");
+          test_straddle();
+        end
+        "straddle": test_straddle();
         // The phase cases follow only the second seed, to keep the runs within their time budget
         "resets": begin
           test_resets();
diff -ruN a/tb/sim.mk b/tb/sim.mk
--- a/tb/sim.mk
+++ b/tb/sim.mk
@@ -14,8 +14,8 @@
   tb/ctp_top_tb.sv
 
 # One run per entry, commas separating its plusargs. Ring also runs the slot sweep, readout the
-# bursts, backpressure the delayed requests and resets with seed 2 the reset phase cases, each
-# after both resets.
+# bursts, backpressure the delayed requests, align the hits that straddle the unaligned base and
+# resets with seed 2 the reset phase cases, each after both resets.
 SIM_RUNS := test=workload test=ring test=wrap test=readout test=backpressure test=regreset test=align \
   test=resets,seed=1 test=resets,seed=2 test=axi test=random,seed=1 test=random,seed=2
 
