// Leading-zero count of a power-of-two word by a binary tree.
module vs_lzc #(
  parameter int LEVELS = 7
) (
  input  logic [2**LEVELS-1:0] value,
  output logic [LEVELS-1:0]    count,
  output logic                 zero
);

  localparam int SIZE = 2 ** LEVELS;

  // Node n of level k covers 2^k bits counted from the top, starting at bit n * 2^k.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES = SIZE >> level;

    logic [NODES-1:0]  node_zero;
    logic [LEVELS-1:0] node_count [NODES];

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 0) begin : g_leaf
        assign node_zero[node] = ~value[SIZE-1-node];
        assign node_count[node] = '0;
      end else begin : g_pair
        logic upper_zero;

        assign upper_zero = g_level[level-1].node_zero[2*node];
        assign node_zero[node] = upper_zero & g_level[level-1].node_zero[2*node+1];
        assign node_count[node] = upper_zero ? (g_level[level-1].node_count[2*node+1] | LEVELS'(1 << (level - 1)))
                                             : g_level[level-1].node_count[2*node];
      end
    end
  end

  assign count = g_level[LEVELS].node_count[0];
  assign zero = g_level[LEVELS].node_zero[0];

endmodule
