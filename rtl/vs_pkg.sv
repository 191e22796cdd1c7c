// Shared instruction format, opcodes and pipeline latencies of the vertex shader.
package vs_pkg;

  // OPCODES
  typedef enum logic [5:0] {
    OP_NOP     = 6'h00,
    OP_MOV     = 6'h01,
    OP_MUL     = 6'h02,
    OP_ADD     = 6'h03,
    OP_MAD     = 6'h04,
    OP_DP3     = 6'h05,
    OP_DP4     = 6'h06,
    OP_MIN     = 6'h07,
    OP_MAX     = 6'h08,
    OP_SLT     = 6'h09,
    OP_SGE     = 6'h0A,
    OP_SEQ     = 6'h0B,
    OP_SNE     = 6'h0C,
    OP_FRC     = 6'h0D,
    OP_FLR     = 6'h0E,
    OP_RCP     = 6'h10,
    OP_RSQ     = 6'h11,
    OP_EX2     = 6'h12,
    OP_LG2     = 6'h13,
    OP_IN      = 6'h18,
    OP_OUT     = 6'h19,
    OP_IF      = 6'h20,
    OP_ELSE    = 6'h21,
    OP_ENDIF   = 6'h22,
    OP_LOOP    = 6'h23,
    OP_BREAK   = 6'h24,
    OP_ENDLOOP = 6'h25,
    OP_END     = 6'h3F
  } opcode_e;

  // OPERAND SOURCES
  localparam logic [1:0] SEL_RA = 2'd0;
  localparam logic [1:0] SEL_RB = 2'd1;
  localparam logic [1:0] SEL_CONST = 2'd2;
  localparam logic [1:0] SEL_ZERO = 2'd3;

  typedef struct packed {
    logic [1:0] sel;
    logic [7:0] swizzle;
    logic       neg;
    logic       abs;
  } operand_t;

  // INSTRUCTION WORD
  typedef struct packed {
    logic [5:0]  op;
    logic [4:0]  dst;
    logic [3:0]  wmask;
    logic        setp;
    logic [1:0]  comp;
    logic [4:0]  ra;
    logic [4:0]  rb;
    logic [7:0]  cidx;
    operand_t    src0;
    operand_t    src1;
    operand_t    src2;
    logic [8:0]  target;
    logic [7:0]  count;
    logic [38:0] unused;
  } instr_t;

  // ERROR CODES
  localparam logic [3:0] ERR_NONE = 4'd0;
  localparam logic [3:0] ERR_MASK_OVERFLOW = 4'd1;
  localparam logic [3:0] ERR_MASK_UNDERFLOW = 4'd2;
  localparam logic [3:0] ERR_LOOP_OVERFLOW = 4'd3;
  localparam logic [3:0] ERR_LOOP_UNDERFLOW = 4'd4;
  localparam logic [3:0] ERR_STREAM_IN_BLOCK = 4'd5;
  localparam logic [3:0] ERR_ILLEGAL_OPCODE = 4'd6;
  localparam logic [3:0] ERR_PC_OVERFLOW = 4'd7;
  localparam logic [3:0] ERR_END_IN_BLOCK = 4'd8;

  // PIPELINE LATENCIES, in advancing edges after the operand registers (edge I+4)
  localparam int PRED_LATENCY = 10;
  localparam int RESULT_LATENCY = 11;

  // SIZES
  localparam int VERTICES = 16;
  localparam int MASK_DEPTH = 8;
  localparam int LOOP_DEPTH = 4;
  localparam logic [31:0] FP_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP_NAN = 32'h7FC0_0000;

endpackage
