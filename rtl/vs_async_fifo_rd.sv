// Read half of an eight-entry asynchronous FIFO, on the reader's clock.
module vs_async_fifo_rd #(
  parameter int WIDTH = 55
) (
  input  logic                   clk,
  input  logic                   rst_n,        // crossing reset in this domain
  input  logic                   advance,      // release the oldest entry
  input  logic [1:0]             offset,       // read the entry this many after the oldest
  input  logic [3:0]             wr_gray,      // from the write half, not yet synchronized
  input  logic [7:0][WIDTH-1:0]  storage,
  output logic [3:0]             rd_gray,
  output logic [3:0]             count,
  output logic [WIDTH-1:0]       data
);

  logic [3:0] rd_bin;
  logic [3:0] rd_bin_next;
  logic [3:0] wr_gray_sync;
  logic [3:0] wr_bin_sync;
  logic [2:0] index;

  // WRITE POINTER CROSSING
  vs_sync #(.WIDTH(4)) u_wr_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(wr_gray),
    .q(wr_gray_sync)
  );

  assign wr_bin_sync[3] = wr_gray_sync[3];
  assign wr_bin_sync[2] = wr_bin_sync[3] ^ wr_gray_sync[2];
  assign wr_bin_sync[1] = wr_bin_sync[2] ^ wr_gray_sync[1];
  assign wr_bin_sync[0] = wr_bin_sync[1] ^ wr_gray_sync[0];

  assign count = wr_bin_sync - rd_bin;

  // READ POINTER
  assign rd_bin_next = rd_bin + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (advance) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // READ DATA
  // An entry is written at the edge that moves wr_gray, two edges of this
  // clock before count shows it, so the storage is stable when it is read.
  assign index = rd_bin[2:0] + {1'b0, offset};
  assign data = storage[index];

  // CHECKS
  // Off while the crossing reset or the checked signals are unknown. The crossing reset comes from
  // registers without reset, so after power-up the pointers are unknown until it has cleared them.
  advance_when_empty : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown({advance, count})) !(advance && count == 4'd0));

endmodule
