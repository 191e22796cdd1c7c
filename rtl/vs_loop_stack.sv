// Loop stack of the sequencer, four loops with the innermost in entry 0.
module vs_loop_stack
  import vs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        push,
  input  logic        pop,
  input  logic        iterate,        // ENDLOOP jumps back: store the decremented count
  input  logic [8:0]  push_start,
  input  logic [7:0]  push_count,
  input  logic [15:0] push_mask,
  input  logic [3:0]  push_base,      // mask-stack depth at the LOOP
  input  logic [7:0]  iterate_count,
  output logic [2:0]  depth,
  output logic [8:0]  top_start,
  output logic [7:0]  top_count,
  output logic [15:0] top_mask,
  output logic [3:0]  base,           // mask-stack depth of the innermost loop, 0 outside loops
  output logic [3:0]  outer_base      // the same after a pop
);

  typedef struct packed {
    logic [8:0]  start;
    logic [7:0]  count;
    logic [15:0] mask;
    logic [3:0]  base;
  } loop_t;

  loop_t [LOOP_DEPTH-1:0] entry;

  // DEPTH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth <= 3'd0;
    end else if (clear) begin
      depth <= 3'd0;
    end else if (push) begin
      depth <= depth + 3'd1;
    end else if (pop) begin
      depth <= depth - 3'd1;
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push) begin
      entry <= {entry[LOOP_DEPTH-2:0], loop_t'{push_start, push_count, push_mask, push_base}};
    end else if (pop) begin
      entry <= {loop_t'('0), entry[LOOP_DEPTH-1:1]};
    end else if (iterate) begin
      entry[0].count <= iterate_count;
    end
  end

  assign top_start = entry[0].start;
  assign top_count = entry[0].count;
  assign top_mask = entry[0].mask;
  assign base = (depth == 3'd0) ? 4'd0 : entry[0].base;
  assign outer_base = (depth < 3'd2) ? 4'd0 : entry[1].base;

endmodule
