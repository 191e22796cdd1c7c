`timescale 1ns/1ps

`ifndef DUT
`define DUT vs_review_tb.dut
`endif

package vs_review_peek_pkg;
  longint edge_count = 0;     // core edges since time zero
  int     state;              // sequencer state before the edge: 0 idle, 1 wait, 2 run, 3 halt
  bit     ctrl_write;         // a CTRL write is served at this edge
  bit     fault;              // an error is registered at this edge
  bit     run_q;
  logic [15:0] pred;
  bit     busy;               // 1.1 only: the pipe is busy; 1.0 reads 1
  longint last_fault = -1;    // edge of the last fault
  longint last_ctrl = -1;     // edge of the last CTRL write
  longint last_start = -1;    // edge of the last batch start
  longint last_done = -1;     // edge of the last slot of an END
  bit     first_stalled;      // the first slot of the last batch was stalled
endpackage

module vs_review_tb;

  import vs_review_env_pkg::vs_review_env;

  logic         clk;
  logic         ring_clk;
  logic         attr_valid;
  logic [127:0] attr_data;
  logic         attr_ready;
  logic         vary_valid;
  logic [127:0] vary_data;
  logic         vary_ready;
  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic [16:0]  scan_out;

  vs_bench_if bus (
    .clk      (clk),
    .ring_clk (ring_clk)
  );

  logic rst_n;
  logic ring_rst_n;

  always @(posedge bus.rst_n or negedge bus.rst_n)
    rst_n = bus.rst_n;

  always @(posedge bus.ring_rst_n or negedge bus.ring_rst_n)
    ring_rst_n = bus.ring_rst_n;

  vshader dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .attr_valid     (attr_valid),
    .attr_data      (attr_data),
    .attr_ready     (attr_ready),
    .vary_valid     (vary_valid),
    .vary_data      (vary_data),
    .vary_ready     (vary_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (bus.scan_en),
    .test_mode      (bus.test_mode),
    .scan_in        (17'b0),
    .scan_out       (scan_out)
  );

  // PEEKS, sampled before the design's registers move at each core edge
  always @(posedge clk) begin
    vs_review_peek_pkg::edge_count++;
    vs_review_peek_pkg::state = int'(`DUT.u_sequencer.state);
    vs_review_peek_pkg::ctrl_write = `DUT.u_ring.u_handler.ctrl_write;
    vs_review_peek_pkg::fault = `DUT.u_sequencer.fault && !`DUT.stall;
    vs_review_peek_pkg::run_q = `DUT.u_ring.u_handler.run_q;
    vs_review_peek_pkg::pred = `DUT.u_sequencer.pred;
`ifdef REVIEW_V11
    vs_review_peek_pkg::busy = `DUT.pipe_busy;
`else
    vs_review_peek_pkg::busy = 1'b1;
`endif
    if (vs_review_peek_pkg::fault)
      vs_review_peek_pkg::last_fault = vs_review_peek_pkg::edge_count;
    if (vs_review_peek_pkg::ctrl_write)
      vs_review_peek_pkg::last_ctrl = vs_review_peek_pkg::edge_count;
    if (vs_review_peek_pkg::edge_count == vs_review_peek_pkg::last_start + 1)
      vs_review_peek_pkg::first_stalled = `DUT.stall;
    if (`DUT.u_sequencer.batch_done)
      vs_review_peek_pkg::last_done = vs_review_peek_pkg::edge_count;
    if (`DUT.u_sequencer.start && !`DUT.stall)
      vs_review_peek_pkg::last_start = vs_review_peek_pkg::edge_count;
  end

  real period_ns;

  initial begin
    period_ns = 7.5;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (clk || bus.clock_hold !== 1'b1)
        clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(1.37);
    forever begin
      #10.0;
      ring_clk = ~ring_clk;
    end
  end

  vs_review_env env;

  initial begin
    attr_valid = 1'b0;
    attr_data = '0;
    vary_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    env = new(bus);
    env.run();
  end

  always @(negedge bus.rst_n)
    if (env != null) begin
      env.core_reset_event = 1'b1;
      env.idle_from = 0;
    end

  always @(negedge bus.ring_rst_n)
    if (env != null)
      env.ring_reset_asserted();

  always @(posedge clk)
    if (env != null) begin
      env.core_edge(bus.rst_n, attr_valid, attr_ready, vary_valid, vary_data, vary_ready, scan_out);
      attr_valid <= env.next_attr_valid;
      attr_data <= env.next_attr_data;
      vary_ready <= env.next_vary_ready;
    end

  always @(negedge clk)
    if (env != null)
      env.enable_edge();

  always @(posedge ring_clk)
    if (env != null) begin
      env.ring_edge(bus.ring_rst_n, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
      ring_in_valid <= env.next_ring_valid;
      ring_in_data <= env.next_ring_data;
    end

endmodule
