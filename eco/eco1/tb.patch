ECO 1: reset value of PACE_RATE in the checks, the full rate set by the runs that need it, and the run test=pace_reset.

--- a/tb/dta_tb.sv
+++ b/tb/dta_tb.sv
@@ -938,6 +938,12 @@
     reg_write_value(ADDR_TICK_SHIFT, 32'(value));
   endtask
 
+  // PACE_RATE resets to one report in four cycles, so a run whose reports
+  // must leave at full rate sets it first, as software does
+  task automatic set_pace_rate(int value);
+    reg_write_value(ADDR_PACE_RATE, 32'(value));
+  endtask
+
   task automatic core_reset_pulse(int edges);
     @(tick_done);
     #(DRIVE_DELAY);
@@ -1045,7 +1051,7 @@
     logic [31:0] values [$];
     string names [$];
     addresses = '{ADDR_CTRL, ADDR_FLUSH, ADDR_AGE_LIMIT, ADDR_TICK_SHIFT, ADDR_PACE_RATE, ADDR_PACE_DEPTH};
-    values = '{32'h1, 32'h0, 32'd1024, 32'd10, 32'd256, 32'd16};
+    values = '{32'h1, 32'h0, 32'd1024, 32'd10, 32'd64, 32'd16};
     names = '{"CTRL", "FLUSH", "AGE_LIMIT", "TICK_SHIFT", "PACE_RATE", "PACE_DEPTH"};
     foreach (addresses[n])
       expect_reg(addresses[n], values[n], names[n]);
@@ -1106,6 +1112,7 @@
 
     cycle_limit = 80000;
     power_up(1'b0);
+    set_pace_rate(256);
 
     // resident flows, three at most per set
     while (pool.size() < 2048) begin
@@ -1691,6 +1698,7 @@
     cycle_limit = 400000;
     power_up(1'b0);
     set_tick_shift(6);
+    set_pace_rate(256);
     cause_allowed = CAUSES_WITH_AGING;
     last_seen_exact = 1'b1;
     for (int s = 0; s < SLICES; s++) begin
@@ -2021,6 +2029,7 @@
 
     cycle_limit = 70000;
     power_up(1'b0);
+    set_pace_rate(256);
     for (int s = 0; s < SLICES; s++)
       repeat (8)
         traffic_sets[s].push_back($urandom_range(SETS - 1));
@@ -2111,6 +2120,7 @@
     cycle_limit = 40000;
     power_up(1'b0);
     set_tick_shift(20);
+    set_pace_rate(256);
     model_on = 1'b1;
     last_seen_exact = 1'b1;
 
@@ -2250,7 +2260,7 @@
     expect_reg(16'h000A, 32'h123, "AGE_LIMIT read at 000A");
     reg_write_value(ADDR_AGE_LIMIT, 32'd1024);
     reg_write_value(ADDR_TICK_SHIFT, 32'd10);
-    reg_write_value(ADDR_PACE_RATE, 32'd256);
+    reg_write_value(ADDR_PACE_RATE, 32'd64);
     reg_write_value(ADDR_PACE_DEPTH, 32'd16);
     check_reset_values();
 
@@ -2736,6 +2746,82 @@
     check_time_alignment();
   endtask
 
+  // a table filled with flows_per_set flows in every set, one input for each
+  // slice, then a flush whose reports leave at the reset rate of the bucket
+  task automatic paced_flush(int flows_per_set, string name);
+    longint span;
+    int count;
+    for (int j = 0; j < SETS; j++)
+      for (int w = 0; w < flows_per_set; w++)
+        for (int s = 0; s < SLICES; s++)
+          send(s, flow_event(fresh_key(s, j), random_length()));
+    wait_quiet(40);
+    if (reports_total != 0)
+      fail($sformatf("%s: %0d reports while filling empty ways", name, reports_total));
+
+    flush_all();
+    check_model_done();
+    check_conservation();
+    check_statistics(1'b1, 1'b1, 1'b1);
+    count = report_log.size();
+    if (count != SLICES * SETS * flows_per_set) begin
+      fail($sformatf("%s: %0d reports, %0d flows were sent", name, count, SLICES * SETS * flows_per_set));
+      return;
+    end
+    span = report_cycle_log[count - 1] - report_cycle_log[0] + 1;
+    $display("%s: %0d reports in %0d cycles", name, count, span);
+    $display("FIGURE %s_reports_per_cycle %0.4f", name, real'(count) / real'(span));
+    check_bucket(0, count - 1, 16, 64, name);
+
+    // the queue holds flush reports throughout, so every token is used
+    if (real'(count) < real'(span) * 64.0 / 256.0)
+      fail($sformatf("%s: %0d reports in %0d cycles, the bucket gives one token in four cycles", name, count, span));
+  endtask
+
+  task automatic run_pace_reset();
+    access_t first_read;
+
+    cycle_limit = 80000;
+    cause_allowed = 4'b0100;
+
+    // both resets released in one core cycle, well inside a register cycle,
+    // with a read of PACE_RATE in the first register cycle after them
+    repeat (4) @(reg_tick);
+    @(tick_done);
+    #(DRIVE_DELAY);
+    rst_core_n = 1'b1;
+    rst_reg_n = 1'b1;
+    reg_access(1'b0, ADDR_PACE_RATE, 32'd0, 1'b1, first_read);
+    $display("PACE_RATE reads %0d in the first register cycle after power-up", first_read.rdata);
+    if (!first_read.acked || first_read.rdata !== 32'd64)
+      fail($sformatf("PACE_RATE read in the first cycle after reset: acked %0d value %0d, expected 64",
+                     first_read.acked, first_read.rdata));
+    wait_init();
+    expect_reg(ADDR_STATUS, 32'h1, "STATUS after initialization");
+    check_reset_values();
+
+    // no write to PACE_RATE from here on
+    set_tick_shift(20);
+    model_on = 1'b1;
+    last_seen_exact = 1'b1;
+    paced_flush(3, "pace_power_up");
+
+    // a core reset alone after software has set the full rate, and a read
+    // in the first register cycle after it
+    set_pace_rate(256);
+    @(reg_tick);
+    core_reset_pulse(4);
+    reg_access(1'b0, ADDR_PACE_RATE, 32'd0, 1'b1, first_read);
+    $display("PACE_RATE reads %0d in the first register cycle after a core reset", first_read.rdata);
+    if (!first_read.acked || first_read.rdata !== 32'd64)
+      fail($sformatf("PACE_RATE read in the first cycle after a core reset: acked %0d value %0d, expected 64",
+                     first_read.acked, first_read.rdata));
+    wait_init();
+    check_reset_values();
+    set_tick_shift(20);
+    paced_flush(2, "pace_core_reset");
+  endtask
+
   initial begin
     rst_core_n = 1'b0;
     rst_reg_n = 1'b0;
@@ -2788,6 +2874,7 @@
       "reset_core": run_reset_core();
       "reset_reg": run_reset_reg();
       "reset_both": run_reset_both();
+      "pace_reset": run_pace_reset();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -11,3 +11,4 @@
 +test=reset_reg +seed=5 +verilator+rand+reset+2 +verilator+seed+5
 +test=reset_both +seed=7 +verilator+rand+reset+2 +verilator+seed+7
 +test=packet_full
++test=pace_reset
