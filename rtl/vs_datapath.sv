// Vector datapath: four lanes, the dot-product tree, the scalar unit and result select.
module vs_datapath
  import vs_pkg::*;
(
  input  logic         clk,
  input  logic         stall,
  input  logic         busy,     // a slot is in flight
  input  logic         scan_en,
  input  logic [5:0]   op,       // operand registers, edge I+4
  input  logic [1:0]   comp,
  input  logic [127:0] a,
  input  logic [127:0] b,
  input  logic [127:0] c,
  output logic [127:0] result,   // edge I+15
  output logic         pred      // edge I+14
);

  logic advance;

  assign advance = ~stall;

  // OPERATION CLASS
  logic producing;
  logic scalar;
  logic dot;
  logic dp3;

  always_comb begin
    producing = 1'b0;
    scalar = 1'b0;
    dot = 1'b0;
    dp3 = 1'b0;
    case (op)
      OP_MOV, OP_MUL, OP_ADD, OP_MAD, OP_MIN, OP_MAX, OP_SLT, OP_SGE, OP_SEQ, OP_SNE, OP_FRC, OP_FLR: begin
        producing = 1'b1;
      end
      OP_DP3: begin
        producing = 1'b1;
        dot = 1'b1;
        dp3 = 1'b1;
      end
      OP_DP4: begin
        producing = 1'b1;
        dot = 1'b1;
      end
      OP_RCP, OP_RSQ, OP_EX2, OP_LG2: begin
        producing = 1'b1;
        scalar = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // LANES
  logic [31:0] lane_result [4];
  logic [3:0]  lane_compare;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    vs_lane u_lane (
      .clk(clk),
      .stall(stall),
      .busy(busy),
      .scan_en(scan_en),
      .op(op),
      .a(a[32*lane +: 32]),
      .b(b[32*lane +: 32]),
      .c(c[32*lane +: 32]),
      .result(lane_result[lane]),
      .compare_true(lane_compare[lane])
    );
  end

  // SCALAR UNIT
  logic [31:0] scalar_operand;
  logic [31:0] scalar_result;

  always_comb begin
    case (comp)
      2'd0: scalar_operand = a[31:0];
      2'd1: scalar_operand = a[63:32];
      2'd2: scalar_operand = a[95:64];
      default: scalar_operand = a[127:96];
    endcase
  end

  vs_scalar u_scalar (
    .clk(clk),
    .stall(stall),
    .busy(busy),
    .scan_en(scan_en),
    .func(op[1:0]),
    .x(scalar_operand),
    .y(scalar_result)
  );

  // CONTROL PIPE TO EDGE I+9
  logic       gclk_lane_control;
  logic [4:0] valid_pipe;     // bit n is edge I+5+n
  logic [4:0] scalar_pipe;
  logic [4:0] dot_pipe;
  logic [4:0] dp3_pipe;
  logic [4:0][1:0] comp_pipe;

  vs_clock_gate u_gate_lane_control (
    .clk(clk),
    .enable(advance & busy),
    .test_enable(scan_en),
    .gclk(gclk_lane_control)
  );

  always_ff @(posedge gclk_lane_control) begin
    valid_pipe <= {valid_pipe[3:0], producing};
    scalar_pipe <= {scalar_pipe[3:0], scalar};
    dot_pipe <= {dot_pipe[3:0], dot};
    dp3_pipe <= {dp3_pipe[3:0], dp3};
    comp_pipe <= {comp_pipe[3:0], comp};
  end

  // DOT-PRODUCT TREE
  logic [31:0] tree_sum;

  vs_dot_tree u_tree (
    .clk(clk),
    .stall(stall),
    .busy(busy),
    .scan_en(scan_en),
    .valid(valid_pipe[4] & dot_pipe[4]),
    .dp3(dp3_pipe[4]),
    .p0(lane_result[0]),
    .p1(lane_result[1]),
    .p2(lane_result[2]),
    .p3(lane_result[3]),
    .sum(tree_sum)
  );

  // DELAY TO EDGE I+14
  // Lane and scalar results are chosen at edge I+10 and wait there for the tree.
  logic         gclk_result_control;
  logic [4:0]   late_valid;   // bit n is edge I+10+n
  logic [4:0]   late_dot;
  logic [4:0]   late_pred;
  logic [127:0] held_next;

  vs_clock_gate u_gate_result_control (
    .clk(clk),
    .enable(advance & busy),
    .test_enable(scan_en),
    .gclk(gclk_result_control)
  );

  always_ff @(posedge gclk_result_control) begin
    late_valid <= {late_valid[3:0], valid_pipe[4]};
    late_dot <= {late_dot[3:0], dot_pipe[4]};
    late_pred <= {late_pred[3:0], lane_compare[comp_pipe[4]]};
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      held_next[32*lane +: 32] = scalar_pipe[4] ? scalar_result : lane_result[lane];
    end
  end

  for (genvar stage = 0; stage < 5; stage++) begin : g_held
    logic         gclk_held;
    logic         load;
    logic [127:0] value;

    if (stage == 0) begin : g_first
      assign load = valid_pipe[4] & ~dot_pipe[4];

      always_ff @(posedge gclk_held) begin
        value <= held_next;
      end
    end else begin : g_later
      assign load = late_valid[stage-1] & ~late_dot[stage-1];

      always_ff @(posedge gclk_held) begin
        value <= g_held[stage-1].value;
      end
    end

    vs_clock_gate u_gate_held (
      .clk(clk),
      .enable(advance & load),
      .test_enable(scan_en),
      .gclk(gclk_held)
    );
  end

  assign pred = late_pred[4];

  // RESULT REGISTER
  logic gclk_result;

  vs_clock_gate u_gate_result (
    .clk(clk),
    .enable(advance & late_valid[4]),
    .test_enable(scan_en),
    .gclk(gclk_result)
  );

  always_ff @(posedge gclk_result) begin
    result <= late_dot[4] ? {4{tree_sum}} : g_held[4].value;
  end

endmodule
