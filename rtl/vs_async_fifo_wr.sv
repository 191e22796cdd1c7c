// Write half of an eight-entry asynchronous FIFO, on the writer's clock.
module vs_async_fifo_wr #(
  parameter int WIDTH = 55
) (
  input  logic                   clk,
  input  logic                   rst_n,        // crossing reset in this domain
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       data,
  input  logic [3:0]             rd_gray,      // from the read half, not yet synchronized
  output logic                   full,
  output logic [3:0]             used,         // entries in use as the writer sees them
  output logic [3:0]             wr_gray,
  output logic [7:0][WIDTH-1:0]  storage
);

  logic [3:0] wr_bin;
  logic [3:0] wr_bin_next;
  logic [3:0] rd_gray_sync;

  // READ POINTER CROSSING
  vs_sync #(.WIDTH(4)) u_rd_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(rd_gray),
    .q(rd_gray_sync)
  );

  assign full = wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]};

  // ENTRIES IN USE
  logic [3:0] rd_bin_sync;

  assign rd_bin_sync[3] = rd_gray_sync[3];
  assign rd_bin_sync[2] = ^rd_gray_sync[3:2];
  assign rd_bin_sync[1] = ^rd_gray_sync[3:1];
  assign rd_bin_sync[0] = ^rd_gray_sync[3:0];

  assign used = wr_bin - rd_bin_sync;

  // WRITE POINTER
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // STORAGE
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    vs_clock_gate u_gate (
      .clk(clk),
      .enable(push & (wr_bin[2:0] == 3'(entry))),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= data;
    end

    assign storage[entry] = entry_data;
  end

  // CHECKS
  // Off while the crossing reset or the checked signals are unknown. The crossing reset comes from
  // registers without reset, so after power-up the pointers are unknown until it has cleared them.
  push_when_full : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown({push, full})) !(push && full));

endmodule
