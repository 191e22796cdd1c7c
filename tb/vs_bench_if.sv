interface vs_bench_if (input logic clk, input logic ring_clk);
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic test_mode;
  logic clock_hold;               // holds clk low
endinterface
