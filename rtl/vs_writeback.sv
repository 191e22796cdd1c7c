// Control pipe of each vertex slot from issue to the register-file and predicate writes.
module vs_writeback
  import vs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,
  input  logic         scan_en,
  input  logic         issue_valid,
  input  logic [3:0]   issue_vertex,
  input  logic         issue_active,
  input  instr_t       issue_instr,
  output logic [3:0]   read_vertex,     // issue register, edge I
  output logic [4:0]   read_ra,
  output logic [4:0]   read_rb,
  output logic         read_a,
  output logic         read_b,
  output logic [3:0]   stream_in,       // IN slot in stage 0 to 3
  output logic [3:0]   stream_out,      // OUT slot in stage 0 to 3
  output logic         constant_load,   // vertex 0 leaves stage 2
  output logic         operand_valid,   // stage 3, edge I+3
  output logic [5:0]   operand_op,
  output logic [1:0]   operand_comp,
  output operand_t     operand_src0,
  output operand_t     operand_src1,
  output operand_t     operand_src2,
  output logic         pred_we,         // stage 14, applied at edge I+15
  output logic [3:0]   pred_vertex,
  output logic [8:0]   write_addr,      // stage 15, written at edge I+16
  output logic [3:0]   write_en,
  output logic         busy             // a slot is in flight, or the pipe is flushing
);

  localparam int FRONT = 4;                              // stages 0 to 3 reach the operand stage
  localparam int PRED_STAGE = FRONT + PRED_LATENCY;      // 14
  localparam int WRITE_STAGE = FRONT + RESULT_LATENCY;   // 15
  localparam int STAGES = WRITE_STAGE + 1;

  logic       advance;
  logic [5:0] op;
  logic       writes;
  logic       compare;
  logic       uses_a;
  logic       uses_b;
  logic       uses_c;
  logic       ra_a;
  logic       ra_b;
  logic       ra_c;
  logic       rb_a;
  logic       rb_b;
  logic       rb_c;

  logic       unused_fields;

  assign advance = ~stall;
  assign op = issue_instr.op;

  // Constant index and branch fields belong to the sequencer
  assign unused_fields = ^{issue_instr.cidx, issue_instr.target, issue_instr.count, issue_instr.unused};

  // OPCODE CLASSES
  always_comb begin
    writes = 1'b0;
    compare = 1'b0;
    uses_a = 1'b0;
    uses_b = 1'b0;
    uses_c = 1'b0;
    case (op)
      OP_MOV, OP_FRC, OP_FLR, OP_RCP, OP_RSQ, OP_EX2, OP_LG2: begin
        writes = 1'b1;
        uses_a = 1'b1;
      end
      OP_MUL, OP_ADD, OP_DP3, OP_DP4, OP_MIN, OP_MAX: begin
        writes = 1'b1;
        uses_a = 1'b1;
        uses_b = 1'b1;
      end
      OP_MAD: begin
        writes = 1'b1;
        uses_a = 1'b1;
        uses_b = 1'b1;
        uses_c = 1'b1;
      end
      OP_SLT, OP_SGE, OP_SEQ, OP_SNE: begin
        writes = 1'b1;
        compare = 1'b1;
        uses_a = 1'b1;
        uses_b = 1'b1;
      end
      OP_IN: begin
        writes = 1'b1;
      end
      OP_OUT: begin
        uses_a = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // REGISTER READS
  assign ra_a = uses_a & (issue_instr.src0.sel == SEL_RA);
  assign ra_b = uses_b & (issue_instr.src1.sel == SEL_RA);
  assign ra_c = uses_c & (issue_instr.src2.sel == SEL_RA);
  assign rb_a = uses_a & (issue_instr.src0.sel == SEL_RB);
  assign rb_b = uses_b & (issue_instr.src1.sel == SEL_RB);
  assign rb_c = uses_c & (issue_instr.src2.sel == SEL_RB);

  // ISSUE REGISTER, edge I
  logic                       read_a_q;
  logic                       read_b_q;
  logic [4:0]                 ra_q;
  logic [4:0]                 rb_q;

  // PIPE REGISTERS, stage s loaded at edge I+s
  logic [STAGES-1:0]          gclk;
  logic [STAGES-1:0][3:0]     vertex;
  logic [STAGES-1:0][4:0]     dst;
  logic [STAGES-1:0][3:0]     write;
  logic [PRED_STAGE:0]        predicate;
  logic [FRONT-1:0]           valid;
  logic [FRONT-1:0][5:0]      front_op;
  logic [FRONT-1:0][1:0]      front_comp;
  operand_t [FRONT-1:0]       front_src0;
  operand_t [FRONT-1:0]       front_src1;
  operand_t [FRONT-1:0]       front_src2;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    vs_clock_gate u_gate (
      .clk(clk),
      .enable(advance & busy),
      .test_enable(scan_en),
      .gclk(gclk[s])
    );
  end

  // SLOTS IN FLIGHT
  // Counts the advancing edges since the last slot issued, and stops at 16, when every stage holds
  // an empty slot. A core reset clears it, so the first 16 edges after a reset flush the registers
  // that have no reset.
  logic [4:0] drain;

  always_ff @(posedge gclk[0] or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
    end else if (issue_valid) begin
      drain <= '0;
    end else if (!drain[4]) begin
      drain <= drain + 5'd1;
    end
  end

  assign busy = issue_valid | ~drain[4];

  always_ff @(posedge gclk[0] or negedge rst_n) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
      write[0] <= '0;
      predicate[0] <= 1'b0;
      read_a_q <= 1'b0;
      read_b_q <= 1'b0;
    end else begin
      valid[0] <= issue_valid;
      write[0] <= issue_instr.wmask & {4{issue_valid & issue_active & writes}};
      predicate[0] <= issue_valid & issue_active & issue_instr.setp & compare;
      read_a_q <= issue_valid & (ra_a | ra_b | ra_c);
      read_b_q <= issue_valid & (rb_a | rb_b | rb_c);
    end
  end

  always_ff @(posedge gclk[0]) begin
    vertex[0] <= issue_vertex;
    dst[0] <= issue_instr.dst;
    ra_q <= issue_instr.ra;
    rb_q <= issue_instr.rb;
    front_op[0] <= issue_instr.op;
    front_comp[0] <= issue_instr.comp;
    front_src0[0] <= issue_instr.src0;
    front_src1[0] <= issue_instr.src1;
    front_src2[0] <= issue_instr.src2;
  end

  // Enables are reset, the rest is data
  for (genvar s = 1; s < STAGES; s++) begin : g_shift
    always_ff @(posedge gclk[s] or negedge rst_n) begin
      if (!rst_n) begin
        write[s] <= '0;
      end else begin
        write[s] <= write[s-1];
      end
    end

    always_ff @(posedge gclk[s]) begin
      vertex[s] <= vertex[s-1];
      dst[s] <= dst[s-1];
    end

    if (s <= PRED_STAGE) begin : g_predicate
      always_ff @(posedge gclk[s] or negedge rst_n) begin
        if (!rst_n) begin
          predicate[s] <= 1'b0;
        end else begin
          predicate[s] <= predicate[s-1];
        end
      end
    end

    // Operand fields ride only as far as the operand stage
    if (s < FRONT) begin : g_front
      always_ff @(posedge gclk[s] or negedge rst_n) begin
        if (!rst_n) begin
          valid[s] <= 1'b0;
        end else begin
          valid[s] <= valid[s-1];
        end
      end

      always_ff @(posedge gclk[s]) begin
        front_op[s] <= front_op[s-1];
        front_comp[s] <= front_comp[s-1];
        front_src0[s] <= front_src0[s-1];
        front_src1[s] <= front_src1[s-1];
        front_src2[s] <= front_src2[s-1];
      end
    end
  end

  // TAPS
  for (genvar s = 0; s < FRONT; s++) begin : g_stream
    assign stream_in[s] = valid[s] & (front_op[s] == OP_IN);
    assign stream_out[s] = valid[s] & (front_op[s] == OP_OUT);
  end

  assign read_vertex = vertex[0];
  assign read_ra = ra_q;
  assign read_rb = rb_q;
  assign read_a = read_a_q;
  assign read_b = read_b_q;

  assign constant_load = valid[2] & (vertex[2] == 4'd0);

  assign operand_valid = valid[3];
  assign operand_op = front_op[3];
  assign operand_comp = front_comp[3];
  assign operand_src0 = front_src0[3];
  assign operand_src1 = front_src1[3];
  assign operand_src2 = front_src2[3];

  // The sequencer applies the write at the next edge, so it is held off while that edge stalls
  assign pred_we = predicate[PRED_STAGE] & advance;
  assign pred_vertex = vertex[PRED_STAGE];

  assign write_addr = {vertex[WRITE_STAGE], dst[WRITE_STAGE]};
  assign write_en = write[WRITE_STAGE];

endmodule
