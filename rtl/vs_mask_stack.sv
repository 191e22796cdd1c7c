// Mask stack of the sequencer, eight active masks with the newest in entry 0.
module vs_mask_stack
  import vs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        push,
  input  logic        pop,
  input  logic        cut,          // BREAK: clear vertices in the innermost loop's entries
  input  logic [15:0] push_mask,
  input  logic [15:0] cut_mask,
  input  logic [3:0]  cut_count,    // entries pushed inside the innermost loop, counted from the top
  output logic [3:0]  depth,
  output logic [15:0] top
);

  logic [MASK_DEPTH-1:0][15:0] entry;

  // DEPTH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth <= 4'd0;
    end else if (clear) begin
      depth <= 4'd0;
    end else if (push) begin
      depth <= depth + 4'd1;
    end else if (pop) begin
      depth <= depth - 4'd1;
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push) begin
      entry <= {entry[MASK_DEPTH-2:0], push_mask};
    end else if (pop) begin
      entry <= {16'd0, entry[MASK_DEPTH-1:1]};
    end else if (cut) begin
      for (int i = 0; i < MASK_DEPTH; i++) begin
        if (i < cut_count) begin
          entry[i] <= entry[i] & ~cut_mask;
        end
      end
    end
  end

  assign top = entry[0];

endmodule
