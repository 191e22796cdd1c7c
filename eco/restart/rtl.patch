Run control after an error, release 1.2.

Releases 1.0 and 1.1 leave HALT as soon as the run bit reads clear, two edges after the error, while
the failed batch's slots are still in the pipe (doc/design_review.rst, E1 and E2). A run bit set
three to nine edges after the error then starts a batch whose first IF takes the failed batch's
predicates, and one set exactly two edges after it leaves the shader in HALT with the run bit set.
HALT now lasts until the pipe has drained, whatever the run bit, and a run bit set meanwhile starts
the next batch from IDLE once it has.

Apply with patch -p1 to a copy of the 1.0 sources after the patches of release 1.1.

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
