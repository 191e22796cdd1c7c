The ring unit test for release 1.3, as l2/ring.patch adapts it for the derivative: requests that
arrive while the ring side sees the core in reset are refused in their slot, and requests marked in
the FIFO are answered with an error and not performed.

Apply with patch -p1 after rtl.patch.

diff -ruN a/tb/unit/vs_ring_tb.sv b/tb/unit/vs_ring_tb.sv
--- a/tb/unit/vs_ring_tb.sv
+++ b/tb/unit/vs_ring_tb.sv
@@ -210,13 +210,25 @@
   always @(posedge clk) begin
     if (rst_n && !rst_n_before && dut.u_handler.request_pop) begin
       first_cycle_serves++;
-      if (dut.u_handler.response_data[54] && dut.u_handler.legal && idle) begin
+      if (dut.u_handler.response_data[54] && dut.u_handler.legal && idle && !dut.u_handler.request_void) begin
         fail("request served in the first cycle after the core reset was refused");
       end
     end
     rst_n_before = rst_n;
   end
 
+  // MARKED REQUESTS
+  int marked_serves = 0;
+
+  always @(posedge clk) begin
+    if (dut.u_handler.request_pop && dut.u_handler.request_void) begin
+      marked_serves++;
+      if (!dut.u_handler.response_data[54] || store_we || dut.u_handler.ctrl_write) begin
+        fail("request marked during a core reset was performed or answered OK");
+      end
+    end
+  end
+
   // RING DRIVER
   slot_t    drive_q [$];
   request_t requests [int];
@@ -637,8 +649,10 @@
     end
   endtask
 
+  // Requests that arrive while the ring side sees the core in reset are refused in their slot.
   task automatic test_core_reset(input int rounds);
     errors_allowed = 1'b1;
+    refusals_allowed = 1'b1;
     random_traffic = 1'b1;
     for (int i = 0; i < rounds; i++) begin
       @(posedge ring_clk);
@@ -653,20 +667,33 @@
     random_traffic = 1'b0;
     drain("core reset alone");
     errors_allowed = 1'b0;
+    refusals_allowed = 1'b0;
   endtask
 
+  // With the core clock stopped, five writes wait in the crossing when the core reset comes, and
+  // three more arrive during it. The five are marked and served with an error in the first core
+  // cycles after the reset, the three are refused at once, and none is performed.
   task automatic test_first_core_cycle();
     int earlier;
+    int ids [$];
+    slot_t slot;
     errors_allowed = 1'b1;
+    refusals_allowed = 1'b1;
     earlier = first_cycle_serves;
     for (int i = 0; i < 6; i++) begin
+      ids.delete();
       @(negedge clk);
-      rst_pin_n = 1'b0;
-      repeat (3) @(negedge clk);
       core_clock_on = 1'b0;
-      repeat (2) @(posedge ring_clk);
-      for (int j = 0; j < 5; j++) begin
-        drive_q.push_back(request_slot(1'b0, 14'(2000 + 8 * i + j), 32'h6600_0000 | 32'(8 * i + j)));
+      for (int j = 0; j < 8; j++) begin
+        slot = request_slot(1'b0, 14'(2000 + 8 * i + j), 32'h6600_0000 | 32'(8 * i + j));
+        ids.push_back(slot.id);
+        drive_q.push_back(slot);
+        if (j == 4) begin
+          repeat (8) @(posedge ring_clk);
+          #(0.5 + 3.1 * i);
+          rst_pin_n = 1'b0;
+          repeat (4) @(posedge ring_clk);
+        end
       end
       repeat (8) @(posedge ring_clk);
       core_clock_on = 1'b1;
@@ -674,12 +701,19 @@
       #(0.5 + 1.1 * i);
       rst_pin_n = 1'b1;
       drain("first core cycle");
+      foreach (ids[j]) begin
+        checks++;
+        if (!answers.exists(ids[j]) || answers[ids[j]] !== 1'b0) begin
+          fail($sformatf("write %0d sent before or during the core reset was not refused", ids[j]));
+        end
+      end
     end
     checks++;
     if (first_cycle_serves - earlier < 6) begin
       fail($sformatf("only %0d requests served in the first cycle after a core reset", first_cycle_serves - earlier));
     end
     errors_allowed = 1'b0;
+    refusals_allowed = 1'b0;
   endtask
 
   task automatic test_ring_reset(input int rounds);
@@ -732,6 +766,7 @@
   task automatic test_both_resets(input int rounds);
     int order;
     errors_allowed = 1'b1;
+    refusals_allowed = 1'b1;
     random_traffic = 1'b1;
     for (int i = 0; i < rounds; i++) begin
       order = i % 3;
@@ -770,6 +805,7 @@
     random_traffic = 1'b0;
     drain("both resets");
     errors_allowed = 1'b0;
+    refusals_allowed = 1'b0;
   endtask
 
   task automatic test_random(input int cycles);
@@ -810,6 +846,10 @@
     test_random(400);
 
     checks++;
+    if (marked_serves < 30) begin
+      fail($sformatf("only %0d marked requests served", marked_serves));
+    end
+    checks++;
     if (answered < 500) begin
       fail($sformatf("only %0d responses checked", answered));
     end
