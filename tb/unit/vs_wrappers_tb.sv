`timescale 1ns/1ps
module vs_wrappers_tb;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  int errors = 0;

  always #5 clk = ~clk;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // CLOCK GATE
  logic gate_enable = 1'b0;
  logic gclk;
  int gated_edges = 0;

  vs_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  always @(posedge gclk) gated_edges++;

  // SYNCHRONIZERS
  logic sync_rst_n = 1'b0;
  logic [1:0] sync_d = 2'b00;
  logic [1:0] sync_q;
  logic pin_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n;

  vs_sync #(.WIDTH(2)) u_sync (
    .clk(clk),
    .rst_n(sync_rst_n),
    .d(sync_d),
    .q(sync_q)
  );

  vs_reset_sync u_reset_sync (
    .clk(clk),
    .rst_pin_n(pin_n),
    .test_mode(test_mode),
    .rst_n(rst_n)
  );

  // SRAMS
  logic rd_en = 1'b0;
  logic wr_en = 1'b0;
  logic [8:0] rd_addr = '0;
  logic [8:0] wr_addr = '0;
  logic [31:0] wr_data = '0;
  logic [31:0] rd_data;
  logic en = 1'b0;
  logic we = 1'b0;
  logic [8:0] addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] wmask = '0;
  logic [63:0] rdata_512;
  logic [63:0] rdata_256;

  vs_sram_2p_512x32 u_2p (
    .clk(clk),
    .scan_en(scan_en),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data)
  );

  vs_sram_1p_512x64 u_1p_512 (
    .clk(clk),
    .scan_en(scan_en),
    .en(en),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .wmask(wmask),
    .rdata(rdata_512)
  );

  vs_sram_1p_256x64 u_1p_256 (
    .clk(clk),
    .scan_en(scan_en),
    .en(en),
    .we(we),
    .addr(addr[7:0]),
    .wdata(wdata),
    .wmask(wmask),
    .rdata(rdata_256)
  );

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  initial begin
    // CLOCK GATE
    repeat (3) step();
    check(gated_edges == 0, "clock gate passed an edge while disabled");
    gate_enable = 1'b1;
    repeat (3) step();
    check(gated_edges == 3, $sformatf("clock gate gave %0d edges, expected 3", gated_edges));
    gate_enable = 1'b0;
    scan_en = 1'b1;
    repeat (2) step();
    check(gated_edges == 5, "test enable did not open the clock gate");
    scan_en = 1'b0;

    // DATA SYNCHRONIZER
    sync_rst_n = 1'b1;
    sync_d = 2'b10;
    step();
    check(sync_q == 2'b00, "synchronizer passed data after one edge");
    step();
    check(sync_q == 2'b10, "synchronizer lost data after two edges");

    // RESET SYNCHRONIZER
    check(rst_n == 1'b0, "reset not asserted with the pin low");
    @(negedge clk);
    pin_n = 1'b1;
    step();
    check(rst_n == 1'b0, "reset released at the first edge");
    step();
    check(rst_n == 1'b1, "reset not released at the second edge");
    #2 pin_n = 1'b0;
    #0.1 check(rst_n == 1'b0, "reset not asserted asynchronously");
    test_mode = 1'b1;
    #1 pin_n = 1'b1;
    #0.1 check(rst_n == 1'b1, "test mode does not pass the pin");
    test_mode = 1'b0;

    // TWO-PORT SRAM
    wr_en = 1'b1;
    for (int i = 0; i < 4; i++) begin
      wr_addr = 9'(i * 37);
      wr_data = 32'hA5000000 + 32'(i);
      step();
    end
    wr_en = 1'b0;
    rd_en = 1'b1;
    rd_addr = 9'(2 * 37);
    step();
    check(rd_data == 32'hA5000002, $sformatf("2P read %h", rd_data));
    rd_en = 1'b0;
    rd_addr = 9'(1 * 37);
    step();
    check(rd_data == 32'hA5000002, "2P output did not hold with rd_en low");
    rd_en = 1'b1;
    scan_en = 1'b1;
    step();
    check(rd_data == 32'hA5000002, "2P read while scan_en was high");
    scan_en = 1'b0;
    step();
    check(rd_data == 32'hA5000001, $sformatf("2P read %h", rd_data));
    rd_en = 1'b0;

    // SINGLE-PORT SRAMS
    en = 1'b1;
    we = 1'b1;
    addr = 9'h0A5;
    wdata = 64'h1111_2222_3333_4444;
    wmask = '1;
    step();
    wdata = 64'hFFFF_FFFF_FFFF_FFFF;
    wmask = 64'h0000_0000_FFFF_0000;
    step();
    we = 1'b0;
    step();
    check(rdata_512 == 64'h1111_2222_FFFF_4444, $sformatf("1P 512 read %h", rdata_512));
    check(rdata_256 == 64'h1111_2222_FFFF_4444, $sformatf("1P 256 read %h", rdata_256));
    we = 1'b1;
    addr = 9'h011;
    step();
    check(rdata_512 == 64'h1111_2222_FFFF_4444, "1P output changed on a write");
    en = 1'b0;
    step();

    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
