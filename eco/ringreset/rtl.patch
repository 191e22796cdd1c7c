Ring requests during a core reset, release 1.3 (doc/design_review.rst, G1).

The node follows the core's synchronized reset through a two-flop synchronizer on ring_clk. While it
sees the core in reset it refuses every request to it in the request's own slot, and it marks every
entry of the request FIFO, which the core answers with an error and does not perform. The same
change as l2/ring.patch makes in the derivative's ring units. The reset synchronizers keep the
bypass of 1.2: the ECO keeps its gates, whose crossings pass, and the derivative's kit mux, which
answered a consensus term that the derivative's own synthesis built, led the synthesis of this copy
to another multiplier structure, which the equivalence check of the routed netlist against it could
not decide.

Apply with patch -p1 to a copy of the 1.0 sources after the patches of releases 1.1 and 1.2.

diff -ruN a/rtl/vs_ring.sv b/rtl/vs_ring.sv
--- a/rtl/vs_ring.sv
+++ b/rtl/vs_ring.sv
@@ -33,6 +33,11 @@
   logic              crossing_pin_n;
   logic              ring_crossing_rst_n;
   logic              core_crossing_rst_n;
+  logic              core_running;
+  logic              core_down;
+  logic [7:0]        request_void;
+  logic [2:0]        request_wr_index;
+  logic [2:0]        request_rd_index;
   logic              request_push;
   logic [54:0]       request_in;
   logic              request_full;
@@ -73,10 +78,26 @@
     .rst_n(core_crossing_rst_n)
   );
 
+  // CORE RESET ON THE RING SIDE
+  // The ring side follows the core's synchronized reset, so with the core clock stopped it sees the
+  // reset until the core has left it. The synchronizer has no reset of its own: cleared with the
+  // crossing, it would show the core in reset for two ring_clk edges after both resets end and
+  // refuse the first request. In test mode the core takes its reset from the pin, and the node
+  // follows no core reset, so that the pin drives no synchronizer's data input while shifting.
+  vs_sync u_core_reset_view (
+    .clk(ring_clk),
+    .rst_n(1'b1),
+    .d(rst_n | test_mode),
+    .q(core_running)
+  );
+
+  assign core_down = ~core_running;
+
   // RING NODE
   vs_ring_node #(.NODE_ID(NODE_ID)) u_node (
     .ring_clk(ring_clk),
     .ring_rst_n(ring_rst_n),
+    .core_down(core_down),
     .ring_in_valid(ring_in_valid),
     .ring_in_data(ring_in_data),
     .ring_out_valid(ring_out_valid),
@@ -116,6 +137,27 @@
     .data(request_out)
   );
 
+  // REFUSED REQUESTS
+  // Every request still in the FIFO when the ring side sees a core reset is marked, and the core
+  // answers a marked request with an error. The marks change only while the core is in reset, or
+  // for an entry that the core has not yet seen, as the FIFO words do.
+  assign request_wr_index[2] = ^request_wr_gray[3:2];
+  assign request_wr_index[1] = ^request_wr_gray[3:1];
+  assign request_wr_index[0] = ^request_wr_gray[3:0];
+  assign request_rd_index[2] = ^request_rd_gray[3:2];
+  assign request_rd_index[1] = ^request_rd_gray[3:1];
+  assign request_rd_index[0] = ^request_rd_gray[3:0];
+
+  always_ff @(posedge ring_clk or negedge ring_crossing_rst_n) begin
+    if (!ring_crossing_rst_n) begin
+      request_void <= '1;
+    end else if (core_down) begin
+      request_void <= '1;
+    end else if (request_push) begin
+      request_void[request_wr_index] <= 1'b0;
+    end
+  end
+
   // RESPONSE CROSSING
   vs_async_fifo_wr #(.WIDTH(55)) u_response_wr (
     .clk(clk),
@@ -149,6 +191,7 @@
     .crossing_rst_n(core_crossing_rst_n),
     .request_count(request_count),
     .request_data(request_out),
+    .request_void(request_void[request_rd_index]),
     .request_pop(request_pop),
     .response_used(response_used),
     .response_push(response_push),
diff -ruN a/rtl/vs_ring_handler.sv b/rtl/vs_ring_handler.sv
--- a/rtl/vs_ring_handler.sv
+++ b/rtl/vs_ring_handler.sv
@@ -7,6 +7,7 @@
   input  logic        crossing_rst_n,   // crossing reset in this domain
   input  logic [3:0]  request_count,
   input  logic [54:0] request_data,     // read, tag, addr, data
+  input  logic        request_void,     // refused by the ring side during a core reset
   output logic        request_pop,
   input  logic [3:0]  response_used,
   output logic        response_push,
@@ -33,6 +34,7 @@
   logic        store_space;
   logic        register_space;
   logic        legal;
+  logic        live;
   logic        accepted;
   logic        serve;
   logic        store_read;
@@ -62,7 +64,9 @@
   assign legal = store_space | (register_space & (read | ~addr[1]));
 
   // Stores only while the shader is idle, nothing while the core is in reset
-  assign accepted = rst_n & legal & (idle | ~store_space);
+  // or that the ring side refused because it waited through a core reset
+  assign live = rst_n & ~request_void;
+  assign accepted = live & legal & (idle | ~store_space);
 
   // SERVICE
   // Every request leaves the FIFO when it is served. A store read is answered when its data
@@ -132,7 +136,7 @@
 
   // CONTROL REGISTERS
   // The CTRL write is decoded without idle, so that run never depends on it.
-  assign ctrl_write = serve & rst_n & ~read & register_space & (addr[1:0] == 2'd0);
+  assign ctrl_write = serve & live & ~read & register_space & (addr[1:0] == 2'd0);
 
   // An END in the cycle of a CTRL write sees the written run bit.
   assign run = ctrl_write ? wdata[0] : run_q;
diff -ruN a/rtl/vs_ring_node.sv b/rtl/vs_ring_node.sv
--- a/rtl/vs_ring_node.sv
+++ b/rtl/vs_ring_node.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic        ring_clk,
   input  logic        ring_rst_n,
+  input  logic        core_down,        // the core is in reset, as the ring side sees it
   input  logic        ring_in_valid,
   input  logic [63:0] ring_in_data,
   output logic        ring_out_valid,
@@ -29,12 +30,13 @@
   logic [63:0] response_flit;
 
   // INCOMING FLIT
+  // A request that finds the FIFO full or the core in reset is refused in its own slot.
   assign ours = ring_in_valid & ~ring_in_data[63] & (ring_in_data[61:56] == NODE_ID);
-  assign refuse = ours & request_full;
-  assign slot_free = ~ring_in_valid | (ours & ~request_full);
+  assign refuse = ours & (request_full | core_down);
+  assign slot_free = ~ring_in_valid | (ours & ~refuse);
 
   // The FIFO write pointer is not on this reset, so the push is gated by it.
-  assign request_push = ours & ~request_full & ring_rst_n;
+  assign request_push = ours & ~refuse & ring_rst_n;
   assign request_data = {ring_in_data[62], ring_in_data[55:48], ring_in_data[45:0]};
 
   assign refusal_flit = {KIND_ERROR, NODE_ID, ring_in_data[55:48], 2'b00, ring_in_data[45:32], 32'd0};
