Idle clock gating, release 1.1.

Release 1.0 lists this as open: "the datapath stage gates follow the held opcode, so about 26 gates
open on each idle cycle after a batch ends on an arithmetic start instruction", and its 56 stall-only
gates open on every idle edge. A drain counter in the write-back pipe gives the pipe's busy signal,
which now also enables the stall-only gates, and the operand stage takes NOP for an empty slot.
The specification's section "Gates at idle from release 1.1" gives the table.

Apply with patch -p1 to a copy of the 1.0 sources.

diff -ruN a/rtl/vs_datapath.sv b/rtl/vs_datapath.sv
--- a/rtl/vs_datapath.sv
+++ b/rtl/vs_datapath.sv
@@ -4,6 +4,7 @@
 (
   input  logic         clk,
   input  logic         stall,
+  input  logic         busy,     // a slot is in flight
   input  logic         scan_en,
   input  logic [5:0]   op,       // operand registers, edge I+4
   input  logic [1:0]   comp,
@@ -59,6 +60,7 @@
     vs_lane u_lane (
       .clk(clk),
       .stall(stall),
+      .busy(busy),
       .scan_en(scan_en),
       .op(op),
       .a(a[32*lane +: 32]),
@@ -85,6 +87,7 @@
   vs_scalar u_scalar (
     .clk(clk),
     .stall(stall),
+    .busy(busy),
     .scan_en(scan_en),
     .func(op[1:0]),
     .x(scalar_operand),
@@ -101,7 +104,7 @@
 
   vs_clock_gate u_gate_lane_control (
     .clk(clk),
-    .enable(advance),
+    .enable(advance & busy),
     .test_enable(scan_en),
     .gclk(gclk_lane_control)
   );
@@ -120,6 +123,7 @@
   vs_dot_tree u_tree (
     .clk(clk),
     .stall(stall),
+    .busy(busy),
     .scan_en(scan_en),
     .valid(valid_pipe[4] & dot_pipe[4]),
     .dp3(dp3_pipe[4]),
@@ -140,7 +144,7 @@
 
   vs_clock_gate u_gate_result_control (
     .clk(clk),
-    .enable(advance),
+    .enable(advance & busy),
     .test_enable(scan_en),
     .gclk(gclk_result_control)
   );
diff -ruN a/rtl/vs_dot_tree.sv b/rtl/vs_dot_tree.sv
--- a/rtl/vs_dot_tree.sv
+++ b/rtl/vs_dot_tree.sv
@@ -2,6 +2,7 @@
 module vs_dot_tree (
   input  logic        clk,
   input  logic        stall,
+  input  logic        busy,    // a slot is in flight
   input  logic        scan_en,
   input  logic        valid,   // DP3 or DP4 products at edge I+9
   input  logic        dp3,
@@ -25,7 +26,7 @@
 
   vs_clock_gate u_gate_control (
     .clk(clk),
-    .enable(advance),
+    .enable(advance & busy),
     .test_enable(scan_en),
     .gclk(gclk_control)
   );
diff -ruN a/rtl/vs_lane.sv b/rtl/vs_lane.sv
--- a/rtl/vs_lane.sv
+++ b/rtl/vs_lane.sv
@@ -4,6 +4,7 @@
 (
   input  logic        clk,
   input  logic        stall,
+  input  logic        busy,       // a slot is in flight
   input  logic        scan_en,
   input  logic [5:0]  op,
   input  logic [31:0] a,
@@ -203,7 +204,7 @@
 
   vs_clock_gate u_gate_e5_control (
     .clk(clk),
-    .enable(advance),
+    .enable(advance & busy),
     .test_enable(scan_en),
     .gclk(gclk_e5_control)
   );
@@ -307,7 +308,7 @@
 
   vs_clock_gate u_gate_e6_control (
     .clk(clk),
-    .enable(advance),
+    .enable(advance & busy),
     .test_enable(scan_en),
     .gclk(gclk_e6_control)
   );
@@ -380,7 +381,7 @@
 
   vs_clock_gate u_gate_e7_control (
     .clk(clk),
-    .enable(advance),
+    .enable(advance & busy),
     .test_enable(scan_en),
     .gclk(gclk_e7_control)
   );
@@ -444,7 +445,7 @@
 
   vs_clock_gate u_gate_e8_control (
     .clk(clk),
-    .enable(advance),
+    .enable(advance & busy),
     .test_enable(scan_en),
     .gclk(gclk_e8_control)
   );
diff -ruN a/rtl/vs_operand.sv b/rtl/vs_operand.sv
--- a/rtl/vs_operand.sv
+++ b/rtl/vs_operand.sv
@@ -4,6 +4,7 @@
 (
   input  logic         clk,
   input  logic         stall,
+  input  logic         busy,            // a slot is in flight
   input  logic         scan_en,
   input  logic         constant_load,   // vertex 0 leaves stage 2
   input  logic [127:0] issue_const,
@@ -88,13 +89,19 @@
   // OPERAND REGISTERS
   vs_clock_gate u_gate_control (
     .clk(clk),
-    .enable(advance),
+    .enable(advance & busy),
     .test_enable(scan_en),
     .gclk(gclk_control)
   );
 
   always_ff @(posedge gclk_control) begin
-    op <= is_in ? OP_MOV : slot_op;
+    if (!slot_valid) begin
+      op <= OP_NOP;
+    end else if (is_in) begin
+      op <= OP_MOV;
+    end else begin
+      op <= slot_op;
+    end
     comp <= slot_comp;
   end
 
@@ -106,7 +113,7 @@
 
     vs_clock_gate u_gate (
       .clk(clk),
-      .enable(advance),
+      .enable(advance & busy),
       .test_enable(scan_en),
       .gclk(gclk)
     );
diff -ruN a/rtl/vs_regfile.sv b/rtl/vs_regfile.sv
--- a/rtl/vs_regfile.sv
+++ b/rtl/vs_regfile.sv
@@ -3,6 +3,7 @@
   input  logic         clk,
   input  logic         rst_n,
   input  logic         stall,
+  input  logic         busy,          // a slot is in flight
   input  logic         scan_en,
   input  logic [3:0]   read_vertex,   // issue register, edge I
   input  logic [4:0]   read_ra,
@@ -32,14 +33,14 @@
   // READ ADDRESS REGISTERS
   vs_clock_gate u_gate_addr_a (
     .clk(clk),
-    .enable(advance),
+    .enable(advance & busy),
     .test_enable(scan_en),
     .gclk(gclk_addr_a)
   );
 
   vs_clock_gate u_gate_addr_b (
     .clk(clk),
-    .enable(advance),
+    .enable(advance & busy),
     .test_enable(scan_en),
     .gclk(gclk_addr_b)
   );
@@ -108,14 +109,14 @@
     // CAPTURE REGISTERS
     vs_clock_gate u_gate_capture_a (
       .clk(clk),
-      .enable(advance),
+      .enable(advance & busy),
       .test_enable(scan_en),
       .gclk(gclk_capture_a)
     );
 
     vs_clock_gate u_gate_capture_b (
       .clk(clk),
-      .enable(advance),
+      .enable(advance & busy),
       .test_enable(scan_en),
       .gclk(gclk_capture_b)
     );
diff -ruN a/rtl/vs_scalar.sv b/rtl/vs_scalar.sv
--- a/rtl/vs_scalar.sv
+++ b/rtl/vs_scalar.sv
@@ -2,6 +2,7 @@
 module vs_scalar (
   input  logic        clk,
   input  logic        stall,
+  input  logic        busy,     // a slot is in flight
   input  logic        scan_en,
   input  logic [1:0]  func,     // op[1:0]: 0 RCP, 1 RSQ, 2 EX2, 3 LG2
   input  logic [31:0] x,
@@ -30,35 +31,35 @@
 
   vs_clock_gate u_reduce_gate (
     .clk(clk),
-    .enable(!stall),
+    .enable(!stall & busy),
     .test_enable(scan_en),
     .gclk(reduce_clk)
   );
 
   vs_clock_gate u_lookup_gate (
     .clk(clk),
-    .enable(!stall),
+    .enable(!stall & busy),
     .test_enable(scan_en),
     .gclk(lookup_clk)
   );
 
   vs_clock_gate u_multiply_gate (
     .clk(clk),
-    .enable(!stall),
+    .enable(!stall & busy),
     .test_enable(scan_en),
     .gclk(multiply_clk)
   );
 
   vs_clock_gate u_sum_gate (
     .clk(clk),
-    .enable(!stall),
+    .enable(!stall & busy),
     .test_enable(scan_en),
     .gclk(sum_clk)
   );
 
   vs_clock_gate u_result_gate (
     .clk(clk),
-    .enable(!stall),
+    .enable(!stall & busy),
     .test_enable(scan_en),
     .gclk(result_clk)
   );
diff -ruN a/rtl/vs_sequencer.sv b/rtl/vs_sequencer.sv
--- a/rtl/vs_sequencer.sv
+++ b/rtl/vs_sequencer.sv
@@ -6,6 +6,7 @@
   input  logic           rst_n,
   input  logic           scan_en,
   input  logic           stall,
+  input  logic           busy,             // a slot is in flight
   input  logic           attr_credit,
   input  logic           pred_we,
   input  logic [3:0]     pred_vertex,
@@ -390,7 +391,7 @@
   // CONTROL REGISTERS
   vs_clock_gate u_gate_control (
     .clk         (clk),
-    .enable      (advance),
+    .enable      (advance & (busy | run | (state != ST_IDLE))),
     .test_enable (scan_en),
     .gclk        (control_clk)
   );
@@ -420,7 +421,7 @@
   // They change only at the last slot of an instruction and at a batch start.
   vs_clock_gate u_gate_batch (
     .clk         (clk),
-    .enable      (advance & (last | (state == ST_WAIT))),
+    .enable      (advance & load),
     .test_enable (scan_en),
     .gclk        (batch_clk)
   );
diff -ruN a/rtl/vs_writeback.sv b/rtl/vs_writeback.sv
--- a/rtl/vs_writeback.sv
+++ b/rtl/vs_writeback.sv
@@ -27,7 +27,8 @@
   output logic         pred_we,         // stage 14, applied at edge I+15
   output logic [3:0]   pred_vertex,
   output logic [8:0]   write_addr,      // stage 15, written at edge I+16
-  output logic [3:0]   write_en
+  output logic [3:0]   write_en,
+  output logic         busy             // a slot is in flight, or the pipe is flushing
 );
 
   localparam int FRONT = 4;                              // stages 0 to 3 reach the operand stage
@@ -127,12 +128,30 @@
   for (genvar s = 0; s < STAGES; s++) begin : g_stage
     vs_clock_gate u_gate (
       .clk(clk),
-      .enable(advance),
+      .enable(advance & busy),
       .test_enable(scan_en),
       .gclk(gclk[s])
     );
   end
 
+  // SLOTS IN FLIGHT
+  // Counts the advancing edges since the last slot issued, and stops at 16, when every stage holds
+  // an empty slot. A core reset clears it, so the first 16 edges after a reset flush the registers
+  // that have no reset.
+  logic [4:0] drain;
+
+  always_ff @(posedge gclk[0] or negedge rst_n) begin
+    if (!rst_n) begin
+      drain <= '0;
+    end else if (issue_valid) begin
+      drain <= '0;
+    end else if (!drain[4]) begin
+      drain <= drain + 5'd1;
+    end
+  end
+
+  assign busy = issue_valid | ~drain[4];
+
   always_ff @(posedge gclk[0] or negedge rst_n) begin
     if (!rst_n) begin
       valid[0] <= 1'b0;
diff -ruN a/rtl/vshader.sv b/rtl/vshader.sv
--- a/rtl/vshader.sv
+++ b/rtl/vshader.sv
@@ -101,6 +101,7 @@
 
   // SEQUENCER
   logic           stall;
+  logic           pipe_busy;
   logic           attr_credit;
   logic           pred_we;
   logic [3:0]     pred_vertex;
@@ -119,6 +120,7 @@
     .rst_n(core_reset_n),
     .scan_en(scan_en),
     .stall(stall),
+    .busy(pipe_busy),
     .attr_credit(attr_credit),
     .pred_we(pred_we),
     .pred_vertex(pred_vertex),
@@ -190,7 +192,8 @@
     .pred_we(pred_we),
     .pred_vertex(pred_vertex),
     .write_addr(write_addr),
-    .write_en(write_en)
+    .write_en(write_en),
+    .busy(pipe_busy)
   );
 
   // REGISTER FILE
@@ -202,6 +205,7 @@
     .clk(clk),
     .rst_n(core_reset_n),
     .stall(stall),
+    .busy(pipe_busy),
     .scan_en(scan_en),
     .read_vertex(read_vertex),
     .read_ra(read_ra),
@@ -229,6 +233,7 @@
   vs_operand u_operand (
     .clk(clk),
     .stall(stall),
+    .busy(pipe_busy),
     .scan_en(scan_en),
     .constant_load(constant_load),
     .issue_const(issue_const),
@@ -255,6 +260,7 @@
   vs_datapath u_datapath (
     .clk(clk),
     .stall(stall),
+    .busy(pipe_busy),
     .scan_en(scan_en),
     .op(op),
     .comp(comp),
