// Smoke test of the whole block: a program loaded over the ring moves attribute words to the varying stream.
`timescale 1ns/1ps
module vs_smoke_tb;
  import vs_pkg::*;

  localparam int BATCHES = 3;
  localparam logic [5:0] NODE_ID = 6'd1;
  localparam logic [7:0] IDENTITY = 8'b11_10_01_00;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #3.75 clk = ~clk;
  always #10 ring_clk = ~ring_clk;

  // DEVICE UNDER TEST
  logic         attr_valid = 1'b0;
  logic [127:0] attr_data = '0;
  logic         attr_ready;
  logic         vary_valid;
  logic [127:0] vary_data;
  logic         vary_ready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic [16:0]  scan_out;

  vshader dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .attr_valid(attr_valid),
    .attr_data(attr_data),
    .attr_ready(attr_ready),
    .vary_valid(vary_valid),
    .vary_data(vary_data),
    .vary_ready(vary_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  int errors = 0;
  int seed = 1;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // RING DRIVER
  // One request at a time: the flit is offered for one ring_clk cycle and the response awaited.
  logic [7:0] tag = 8'd0;

  task automatic ring_access(input bit read, input logic [13:0] addr, input logic [31:0] data,
                             output logic [1:0] kind, output logic [31:0] answer);
    int waited;
    tag++;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {read ? 2'd1 : 2'd0, NODE_ID, tag, 2'b00, addr, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    waited = 0;
    kind = 2'd3;
    answer = '0;
    while (waited < 200) begin
      @(posedge ring_clk);
      #1;
      if (ring_out_valid && ring_out_data[63:62] >= 2'd2 && ring_out_data[55:48] == tag) begin
        kind = ring_out_data[63:62];
        answer = ring_out_data[31:0];
        break;
      end
      waited++;
    end
    check(waited < 200, $sformatf("no response to request at %h", addr));
  endtask

  task automatic ring_write(input logic [13:0] addr, input logic [31:0] data);
    logic [1:0] kind;
    logic [31:0] answer;
    ring_access(1'b0, addr, data, kind, answer);
    check(kind == 2'd2, $sformatf("write to %h answered with kind %0d", addr, kind));
  endtask

  task automatic ring_read(input logic [13:0] addr, output logic [31:0] data);
    logic [1:0] kind;
    ring_access(1'b1, addr, '0, kind, data);
    check(kind == 2'd2, $sformatf("read of %h answered with kind %0d", addr, kind));
  endtask

  logic [31:0] program_words [12];

  task automatic load_instr(input int pc, input instr_t instr);
    logic [127:0] bits;
    bits = instr;
    for (int w = 0; w < 4; w++) begin
      program_words[4 * pc + w] = bits[32*w +: 32];
      ring_write(14'(4 * pc + w), bits[32*w +: 32]);
    end
  endtask

  // STREAMS
  logic [127:0] sent [$];
  int           received = 0;
  bit           streaming = 1'b0;

  function automatic logic [31:0] random_normal();
    logic [31:0] value;
    value = $urandom;
    value[30:23] = 8'($urandom_range(1, 254));
    return value;
  endfunction

  always @(negedge clk) begin
    if (streaming && sent.size() < 16 * BATCHES) begin
      if (!attr_valid || $urandom_range(0, 3) == 0) begin
        attr_valid = $urandom_range(0, 2) != 0;
        attr_data = {random_normal(), random_normal(), random_normal(), random_normal()};
      end
    end else begin
      attr_valid = 1'b0;
    end
    vary_ready = streaming && $urandom_range(0, 2) != 0;
  end

  always @(posedge clk) begin
    if (attr_valid && attr_ready) begin
      sent.push_back(attr_data);
    end
    if (vary_valid && vary_ready) begin
      if (received < sent.size()) begin
        check(vary_data == sent[received], $sformatf("varying word %0d: %h, expected %h",
                                                     received, vary_data, sent[received]));
      end else begin
        check(1'b0, "varying word before its attribute word");
      end
      received++;
    end
  end

  // Unknown values on control outputs after reset
  always @(posedge clk) begin
    if (rst_n && dut.core_reset_n) begin
      check(!$isunknown({attr_ready, vary_valid}), "unknown stream control output");
    end
  end

  // MAIN
  initial begin
    instr_t instr;
    logic [31:0] value;
    int cycles;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    repeat (4) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    check(attr_ready === 1'b1, "attr_ready low after reset");
    check(vary_valid === 1'b0, "vary_valid high after reset");
    check(scan_out === '0, "scan_out driven");

    // IN r3 ; OUT r3 ; END
    instr = '0;
    instr.op = OP_IN;
    instr.dst = 5'd3;
    instr.wmask = 4'hF;
    load_instr(0, instr);
    instr = '0;
    instr.op = OP_OUT;
    instr.ra = 5'd3;
    instr.src0.sel = SEL_RA;
    instr.src0.swizzle = IDENTITY;
    load_instr(1, instr);
    instr = '0;
    instr.op = OP_END;
    load_instr(2, instr);

    for (int w = 0; w < 12; w++) begin
      ring_read(14'(w), value);
      check(value == program_words[w], $sformatf("instruction word %0d read back as %h", w, value));
    end

    ring_write(14'h1001, 32'd0);
    ring_write(14'h1000, 32'd1);
    streaming = 1'b1;

    cycles = 0;
    while (received < 16 * BATCHES && cycles < 5000) begin
      @(posedge clk);
      cycles++;
    end
    check(received == 16 * BATCHES, $sformatf("%0d of %0d varying words", received, 16 * BATCHES));
    repeat (40) @(posedge clk);
    check(!vary_valid, "varying word left over");

    ring_read(14'h1003, value);
    check(value == BATCHES, $sformatf("BATCHES reads %0d", value));
    ring_write(14'h1000, 32'd0);
    ring_read(14'h1002, value);
    check(value[0] == 1'b1 && value[7:4] == 4'd0, $sformatf("STATUS reads %h", value));

    $display("seed %0d: %0d words through in %0d cycles", seed, received, cycles);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
