// Shifts random bits through every scan chain of the netlist and checks each flop and scan output.
`timescale 1ns/1ps
module vs_scan_flush_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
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
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  vshader dut (.*);

  // CHAINS
  `include "scan_chains.svh"

  bit history [CHAINS][$];                     // bits shifted in, oldest first
  int shifts = 0;
  int flop_errors [CHAINS];
  int port_errors [CHAINS];
  int reported = 0;

  function automatic void note(string text);
    if (reported < 20) begin
      $display("%s", text);
    end
    reported++;
  endfunction

  // After s shifts, flop p of a chain holds the bit shifted in at s-1-p.
  function automatic void check_flop(int chain, int position, logic value);
    bit expected = history[chain][shifts - 1 - position];
    if (value !== expected) begin
      flop_errors[chain]++;
      note($sformatf("chain %0d flop %0d holds %b, expected %b", chain, position, value, expected));
    end
  endfunction

  // scan_out shows the last flop, so the bit shifted in LENGTH shifts earlier.
  task automatic check_ports();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shifts >= LENGTH[chain] && scan_out[chain] !== history[chain][shifts - LENGTH[chain]]) begin
        port_errors[chain]++;
        note($sformatf("scan_out[%0d] is %b after %0d shifts, expected %b", chain, scan_out[chain], shifts,
                       history[chain][shifts - LENGTH[chain]]));
      end
    end
  endtask

  // Both clocks shift once, the ring clock 20 ns behind the core clock.
  task automatic shift_once();
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit value = 1'($urandom);
      scan_in[chain] = value;
      history[chain].push_back(value);
    end
    #10 clk = 1'b1;
    #10 clk = 1'b0;
    ring_clk = 1'b1;
    #10 ring_clk = 1'b0;
    #10;
    shifts++;
  endtask

  // SEQUENCE
  initial begin
    int passed = 0;
    #40;
    // Four fills, so that two flops swapped in the chain list differ in at least one of them with a
    // chance of 15 in 16.
    repeat (4) begin
      repeat (LONGEST) begin
        check_ports();
        shift_once();
      end
      check_flops();
    end
    check_ports();

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d %-8s %4d flops: %0d flop and %0d scan_out mismatches", chain,
               ON_RING[chain] ? "ring_clk" : "clk", LENGTH[chain], flop_errors[chain], port_errors[chain]);
      if (flop_errors[chain] == 0 && port_errors[chain] == 0) begin
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, CHAINS - passed);
    if (passed != CHAINS) begin
      $error("scan flush failed on %0d chains", CHAINS - passed);
    end
    $finish;
  end

endmodule
