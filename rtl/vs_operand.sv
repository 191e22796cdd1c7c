// Operand stage: source select, swizzle and modifiers into the datapath's operand registers.
module vs_operand
  import vs_pkg::*;
(
  input  logic         clk,
  input  logic         stall,
  input  logic         busy,            // a slot is in flight
  input  logic         scan_en,
  input  logic         constant_load,   // vertex 0 leaves stage 2
  input  logic [127:0] issue_const,
  input  logic         slot_valid,      // stage 3, edge I+3
  input  logic [5:0]   slot_op,
  input  logic [1:0]   slot_comp,
  input  operand_t     slot_src0,
  input  operand_t     slot_src1,
  input  operand_t     slot_src2,
  input  logic [127:0] data_a,          // capture registers, edge I+3
  input  logic [127:0] data_b,
  input  logic [127:0] attr_word,       // attribute FIFO head
  output logic         attr_pop,
  output logic         vary_push,
  output logic [127:0] vary_word,
  output logic [5:0]   op,              // operand registers, edge I+4
  output logic [1:0]   comp,
  output logic [127:0] a,
  output logic [127:0] b,
  output logic [127:0] c
);

  logic         advance;
  logic         is_in;
  logic         is_out;
  logic         gclk_constant;
  logic         gclk_control;
  logic [127:0] constant;   // broadcast register
  logic [127:0] shaped_a;
  logic [127:0] shaped_b;
  logic [127:0] shaped_c;
  logic [127:0] next_a;

  assign advance = ~stall;
  assign is_in = slot_op == OP_IN;
  assign is_out = slot_op == OP_OUT;

  // CONSTANT BROADCAST
  // Loaded as vertex 0 moves to stage 3. The sequencer then offers vertex 3 of the same
  // instruction, whose constant stays on issue_const for all sixteen slots.
  vs_clock_gate u_gate_constant (
    .clk(clk),
    .enable(advance & constant_load),
    .test_enable(scan_en),
    .gclk(gclk_constant)
  );

  always_ff @(posedge gclk_constant) begin
    constant <= issue_const;
  end

  // SOURCE SELECT, SWIZZLE, ABS THEN NEG
  function automatic logic [127:0] shape(operand_t field, logic [127:0] reg_a, logic [127:0] reg_b,
                                         logic [127:0] broadcast);
    logic [127:0] source;
    logic [127:0] result;
    case (field.sel)
      SEL_RA: source = reg_a;
      SEL_RB: source = reg_b;
      SEL_CONST: source = broadcast;
      default: source = '0;
    endcase
    for (int k = 0; k < 4; k++) begin
      result[32*k +: 32] = source[32*field.swizzle[2*k +: 2] +: 32];
      result[32*k + 31] = (result[32*k + 31] & ~field.abs) ^ field.neg;
    end
    return result;
  endfunction

  assign shaped_a = shape(slot_src0, data_a, data_b, constant);
  assign shaped_b = shape(slot_src1, data_a, data_b, constant);
  assign shaped_c = shape(slot_src2, data_a, data_b, constant);

  // IN takes the attribute word unchanged as operand a
  assign next_a = is_in ? attr_word : shaped_a;

  // STREAMS
  assign attr_pop = advance & slot_valid & is_in;
  assign vary_push = advance & slot_valid & is_out;
  assign vary_word = shaped_a;

  // OPERAND REGISTERS
  vs_clock_gate u_gate_control (
    .clk(clk),
    .enable(advance & busy),
    .test_enable(scan_en),
    .gclk(gclk_control)
  );

  always_ff @(posedge gclk_control) begin
    if (!slot_valid) begin
      op <= OP_NOP;
    end else if (is_in) begin
      op <= OP_MOV;
    end else begin
      op <= slot_op;
    end
    comp <= slot_comp;
  end

  for (genvar k = 0; k < 4; k++) begin : g_component
    logic        gclk;
    logic [31:0] a_k;
    logic [31:0] b_k;
    logic [31:0] c_k;

    vs_clock_gate u_gate (
      .clk(clk),
      .enable(advance & busy),
      .test_enable(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      a_k <= next_a[32*k +: 32];
      b_k <= shaped_b[32*k +: 32];
      c_k <= shaped_c[32*k +: 32];
    end

    assign a[32*k +: 32] = a_k;
    assign b[32*k +: 32] = b_k;
    assign c[32*k +: 32] = c_k;
  end

endmodule
