`timescale 1ns/1ps

`ifndef DUT
`define DUT vs_restart_tb.dut
`endif

package vs_restart_peek_pkg;
  longint edge_count = 0;         // core edges since time zero
  int     state;                  // sequencer state before the edge: 0 idle, 1 wait, 2 run, 3 halt
  bit     busy;
  bit     run_q;
  logic [15:0] pred;
  longint fault_count = 0;
  longint stalled_faults = 0;     // cycles in which an error waited on a stalled last slot
  longint last_fault = -1;        // edge of the last fault
  longint fault_edges[$];         // every fault, and the edge at which each HALT ended
  longint exit_edges[$];
  longint last_ctrl = -1;         // edge of the last CTRL write
  bit     last_ctrl_run;
  longint last_start = -1;        // edge of the last batch start
  longint last_done = -1;         // edge of the last slot of an END
  longint last_exit = -1;         // edge at which HALT last gave way to IDLE
  longint first_idle_edge = -1;   // first edge after the last fault with the pipe no longer busy
  bit     first_stalled;          // the first slot of the last batch was stalled

  // Violations, each counted with its first edge
  int     stale_starts = 0;       // a batch start with a compare's predicate still in the pipe
  longint stale_edge = -1;
  int     halt_stalls = 0;        // a stalled edge in HALT
  int     halt_refusals = 0;      // a store access refused in HALT
  int     halt_status = 0;        // STATUS read in HALT without the idle bit or the error
  longint halt_status_edge = -1;
  int     halt_stores = 0;        // store accesses served in HALT
  int     halt_status_reads = 0;
  longint status_edges[$];        // every STATUS read served, and the word it returned
  logic [31:0] status_words[$];
endpackage

module vs_restart_tb;

  import vs_restart_env_pkg::vs_restart_env;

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
  logic        advance;
  logic        serve;
  logic        store_space;
  logic        status_read;
  logic [31:0] status_data;

  always @(posedge clk) begin
    vs_restart_peek_pkg::edge_count++;
    advance = !`DUT.stall;
    vs_restart_peek_pkg::state = int'(`DUT.u_sequencer.state);
    vs_restart_peek_pkg::busy = `DUT.pipe_busy;
    vs_restart_peek_pkg::run_q = `DUT.u_ring.u_handler.run_q;
    vs_restart_peek_pkg::pred = `DUT.u_sequencer.pred;

    // run control
    if (`DUT.u_sequencer.fault && !advance)
      vs_restart_peek_pkg::stalled_faults++;
    if (`DUT.u_sequencer.fault && advance) begin
      vs_restart_peek_pkg::fault_count++;
      vs_restart_peek_pkg::last_fault = vs_restart_peek_pkg::edge_count;
      vs_restart_peek_pkg::fault_edges.push_back(vs_restart_peek_pkg::edge_count);
      vs_restart_peek_pkg::first_idle_edge = -1;
    end
    if (vs_restart_peek_pkg::last_fault >= 0 && vs_restart_peek_pkg::first_idle_edge < 0
        && vs_restart_peek_pkg::edge_count > vs_restart_peek_pkg::last_fault
        && advance && !vs_restart_peek_pkg::busy)
      vs_restart_peek_pkg::first_idle_edge = vs_restart_peek_pkg::edge_count;
    if (`DUT.u_ring.u_handler.ctrl_write) begin
      vs_restart_peek_pkg::last_ctrl = vs_restart_peek_pkg::edge_count;
      vs_restart_peek_pkg::last_ctrl_run = `DUT.u_ring.u_handler.wdata[0];
    end
    if (vs_restart_peek_pkg::edge_count == vs_restart_peek_pkg::last_start + 1)
      vs_restart_peek_pkg::first_stalled = `DUT.stall;
    if (`DUT.u_sequencer.batch_done)
      vs_restart_peek_pkg::last_done = vs_restart_peek_pkg::edge_count;
    if (vs_restart_peek_pkg::state == 3 && `DUT.u_sequencer.state_next == 2'd0 && advance) begin
      vs_restart_peek_pkg::last_exit = vs_restart_peek_pkg::edge_count;
      vs_restart_peek_pkg::exit_edges.push_back(vs_restart_peek_pkg::edge_count);
    end

    // A compare's predicate still in stages 0 to 13 is written after the start clears the set
    if (`DUT.u_sequencer.start && advance) begin
      vs_restart_peek_pkg::last_start = vs_restart_peek_pkg::edge_count;
      if (`DUT.u_writeback.predicate[13:0] != 0) begin
        vs_restart_peek_pkg::stale_starts++;
        if (vs_restart_peek_pkg::stale_edge < 0)
          vs_restart_peek_pkg::stale_edge = vs_restart_peek_pkg::edge_count;
      end
    end

    // HALT as the host sees it
    if (vs_restart_peek_pkg::state == 3 && `DUT.stall)
      vs_restart_peek_pkg::halt_stalls++;
    serve = `DUT.u_ring.u_handler.serve;
    store_space = `DUT.u_ring.u_handler.store_space;
    status_read = serve && `DUT.u_ring.u_handler.read && `DUT.u_ring.u_handler.register_space
                  && `DUT.u_ring.u_handler.addr[1:0] == 2'd2;
    status_data = `DUT.u_ring.u_handler.register_rdata;
    if (vs_restart_peek_pkg::state == 3 && serve && store_space) begin
      vs_restart_peek_pkg::halt_stores++;
      if (!`DUT.u_ring.u_handler.accepted)
        vs_restart_peek_pkg::halt_refusals++;
    end
    if (status_read) begin
      vs_restart_peek_pkg::status_edges.push_back(vs_restart_peek_pkg::edge_count);
      vs_restart_peek_pkg::status_words.push_back(status_data);
    end
    if (vs_restart_peek_pkg::state == 3 && status_read) begin
      vs_restart_peek_pkg::halt_status_reads++;
      if (!status_data[0] || (vs_restart_peek_pkg::edge_count >= vs_restart_peek_pkg::last_fault + 2
                              && vs_restart_peek_pkg::last_ctrl < vs_restart_peek_pkg::last_fault
                              && status_data[7:4] == 4'd0)) begin
        vs_restart_peek_pkg::halt_status++;
        if (vs_restart_peek_pkg::halt_status_edge < 0)
          vs_restart_peek_pkg::halt_status_edge = vs_restart_peek_pkg::edge_count;
      end
    end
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

  vs_restart_env env;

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
