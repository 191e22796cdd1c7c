Run control after an error, release 1.2.

Releases 1.0 and 1.1 leave HALT as soon as the run bit reads clear, two edges after the error, while
the failed batch's slots are still in the pipe (doc/design_review.rst, E1 and E2). A run bit set
three to nine edges after the error then starts a batch whose first IF takes the failed batch's
predicates, and one set exactly two edges after it leaves the shader in HALT with the run bit set.
HALT now lasts until the pipe has drained, whatever the run bit, and a run bit set meanwhile starts
the next batch from IDLE once it has. STATUS also reads busy in the cycle that reports the error,
where it read idle with the old code (doc/design_review.rst, F1).

Apply with patch -p1 to a copy of the 1.0 sources after the patches of release 1.1.

diff -ruN a/rtl/vs_ring_handler.sv b/rtl/vs_ring_handler.sv
--- a/rtl/vs_ring_handler.sv
+++ b/rtl/vs_ring_handler.sv
@@ -115,11 +115,13 @@
   assign refetch = write & (store_space | addr[0]);
 
   // RESPONSE
+  // STATUS reads busy in the cycle in which the sequencer reports an error, so that the first read
+  // that shows idle after the error also shows its code and PC.
   always_comb begin
     case (addr[1:0])
       2'd0: register_rdata = {31'd0, run_q};
       2'd1: register_rdata = {23'd0, start_pc};
-      2'd2: register_rdata = {7'd0, error_pc_q, 8'd0, error_code_q, 3'd0, idle};
+      2'd2: register_rdata = {7'd0, error_pc_q, 8'd0, error_code_q, 3'd0, idle & ~error_valid};
       default: register_rdata = batches;
     endcase
   end
diff -ruN a/rtl/vs_sequencer.sv b/rtl/vs_sequencer.sv
--- a/rtl/vs_sequencer.sv
+++ b/rtl/vs_sequencer.sv
@@ -38,7 +38,7 @@
     ST_IDLE = 2'd0,
     ST_WAIT = 2'd1,   // first instruction of a batch fetched or on its way, no attribute word yet
     ST_RUN  = 2'd2,
-    ST_HALT = 2'd3    // stopped by an error until the run bit falls
+    ST_HALT = 2'd3    // stopped by an error until the pipe has drained
   } state_e;
 
   logic           advance;
@@ -359,7 +359,7 @@
       end
       ST_HALT: begin
         slot_next = 4'd0;
-        if (!run) begin
+        if (!busy) begin
           state_next = ST_IDLE;
         end
       end
