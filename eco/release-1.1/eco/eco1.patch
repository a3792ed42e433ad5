diff --git a/rtl/mcc_cfg.sv b/rtl/mcc_cfg.sv
index 9930b5b..734175a 100644
--- a/rtl/mcc_cfg.sv
+++ b/rtl/mcc_cfg.sv
@@ -21,7 +21,7 @@ module mcc_cfg (
   // Channel 1 wins a same-edge write
   always_ff @(posedge clk) begin
     if (!reset_n_q) begin
-      timeout_q      <= 8'd16;
+      timeout_q      <= 8'd32;
       merge_enable_q <= 8'hff;
     end else if (write_valid[1]) begin
       timeout_q      <= write_data[1][7:0];
@@ -36,7 +36,7 @@ module mcc_cfg (
   // the port register at edge e is then in force from the cycle after edge e+3.
   always_ff @(posedge clk) begin
     if (!reset_n_q) begin
-      timeout      <= 8'd16;
+      timeout      <= 8'd32;
       merge_enable <= 8'hff;
     end else begin
       timeout      <= timeout_q;
diff --git a/tb/mcc_tb.sv b/tb/mcc_tb.sv
index bb7efc1..17b9639 100644
--- a/tb/mcc_tb.sv
+++ b/tb/mcc_tb.sv
@@ -185,8 +185,8 @@ module mcc_tb;
     end
   end
 
-  // The longest quiet spell of a passing test is a gathering timeout of 30
-  // ref_clk periods, about 600 cycles.
+  // The longest quiet spell of a passing test is the default gathering
+  // timeout of 32 ref_clk periods, about 650 cycles.
   localparam longint STALL_LIMIT = 2500;
 
   // Reset flush, done deadlines and the watchdogs
@@ -1062,14 +1062,14 @@ module mcc_tb;
 
     set_l2(10, 10, 100, 0, 0);
 
-    // Defaults after reset: timeout 16, every core merges
+    // Defaults after reset: timeout 32, every core merges
     lone = new_tile();
     pair = new_tile();
     send(0, make_desc(0, lone, 64, 0, 0, 1, 8'h02));
     send(2, make_desc(2, pair, 64, 0, 0, 1, 8'h08));
     send(3, make_desc(3, pair, 64, 0, 0, 1, 8'h04));
     wait_quiet("defaults");
-    expect_timeout_wait(lone, 0, 16, "defaults");
+    expect_timeout_wait(lone, 0, 32, "defaults");
     expect_fetches(pair, 1, "defaults");
 
     // Both channels at one edge: channel 1 wins
@@ -1147,7 +1147,7 @@ module mcc_tb;
       send(2, make_desc(2, pair, 64, 0, 0, 1, 8'h08), env.window_end() + 1);
       send(3, make_desc(3, pair, 64, 9, 0, 1, 8'h04), env.window_end() + 3);
       wait_quiet("defaults after reset");
-      expect_timeout_wait(lone, 0, 16, "defaults after reset");
+      expect_timeout_wait(lone, 0, 32, "defaults after reset");
       expect_fetches(pair, 1, "defaults after reset");
     end
   endtask
@@ -1663,7 +1663,7 @@ module mcc_tb;
   endtask
 
   // rst_n alone: at each offset of a copy, in mid-traffic, then an access right after
-  task automatic after_reset_access(int credits);
+  task automatic after_reset_access(int credits, bit with_packet = 1);
     for (int c = 0; c < CORES; c++) begin
       env.credit_initial[c] = credits;
     end
@@ -1672,7 +1672,11 @@ module mcc_tb;
       send(c, make_desc(c, new_tile(), env.random.range(1, 96), env.random.range(0, 31), c % PHASES, 1, 8'h00),
            env.window_end() + 1);
     end
-    env.injected[0].push_back('{1, 8'd16, 8'hFF, 4'd0, env.window_end() + 1});
+    // The packet writes the reset values, so a reset whose defaults are
+    // checked afterwards goes without it.
+    if (with_packet) begin
+      env.injected[0].push_back('{1, 8'd32, 8'hFF, 4'd0, env.window_end() + 1});
+    end
   endtask
 
   // rst_n while L2 still owes beats of a fetch. The L2 agent drops them, and
@@ -1733,6 +1737,7 @@ module mcc_tb;
 
   task automatic test_reset_core();
     logic [34:0] tile;
+    logic [34:0] lone;
     mcc_copy copy;
     mcc_fetch fetch;
     longint accepted;
@@ -1782,10 +1787,17 @@ module mcc_tb;
       randomize_agents();
       random_traffic(env.random.range(50, 400), 50);
       reset_pulse(trial == 5 ? 9 : 4);
-      after_reset_access(env.random.range(1, 4));
+      after_reset_access(env.random.range(1, 4), trial < 5);
       wait_quiet("reset in mid-traffic");
     end
+
+    // Defaults after rst_n in mid-traffic
+    set_l2(10, 10, 100, 0, 0);
     set_cores(FILL_CREDITS_MAX, 0, 0, 0);
+    lone = new_tile();
+    send(5, make_desc(5, lone, 64, 0, 0, 1, 8'h40));
+    wait_quiet("defaults after rst_n");
+    expect_timeout_wait(lone, 5, 32, "defaults after rst_n");
   endtask
 
   // ref_rst_n alone, in each cycle of the tick transfer and in mid-traffic
@@ -1881,7 +1893,7 @@ module mcc_tb;
         begin
           step(trial % 3 == 1 ? env.random.range(0, 30) : 0);
           reset_pulse(4);
-          after_reset_access(env.random.range(1, FILL_CREDITS_MAX));
+          after_reset_access(env.random.range(1, FILL_CREDITS_MAX), trial < 5);
         end
         begin
           step(trial % 3 == 2 ? env.random.range(0, 3) : 0);
@@ -1899,7 +1911,7 @@ module mcc_tb;
     lone = new_tile();
     send(3, make_desc(3, lone, 64, 0, 0, 1, 8'h10));
     wait_quiet("defaults after both resets");
-    expect_timeout_wait(lone, 3, 16, "defaults after both resets");
+    expect_timeout_wait(lone, 3, 32, "defaults after both resets");
   endtask
 
   // Random traffic with packets, stray beats and pauses of the time base
