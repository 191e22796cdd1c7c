`timescale 1ns/1ps

module vs_ringreset_tb;

  import vs_ringreset_pkg::vs_ringreset_env;

  // PORTS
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

  // RESET PINS
  // The resets are copied at each of their edges. Verilator settles logic that reads only
  // signals written through a virtual interface once, at time zero, so without the copy the
  // crossing reset, which ORs both pins, never fell.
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

  // CLOCKS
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

  // The ring clock starts off the core clock's grid so that edges of the two never coincide.
  initial begin
    ring_clk = 1'b0;
    #(1.37);
    forever begin
      #10.0;
      ring_clk = ~ring_clk;
    end
  end

  // BENCH
  vs_ringreset_env env;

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
      env.attr_watch(bus.rst_n, attr_valid, attr_ready);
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
      env.ring_watch(ring_in_valid);
      env.response_watch(ring_out_valid, ring_out_data);
      env.ring_edge(bus.ring_rst_n, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
      ring_in_valid <= env.next_ring_valid;
      ring_in_data <= env.next_ring_data;
    end

endmodule
