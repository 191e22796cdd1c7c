package vs_asm_pkg;

  // OPCODES
  localparam logic [5:0] OP_NOP     = 6'h00;
  localparam logic [5:0] OP_MOV     = 6'h01;
  localparam logic [5:0] OP_MUL     = 6'h02;
  localparam logic [5:0] OP_ADD     = 6'h03;
  localparam logic [5:0] OP_MAD     = 6'h04;
  localparam logic [5:0] OP_DP3     = 6'h05;
  localparam logic [5:0] OP_DP4     = 6'h06;
  localparam logic [5:0] OP_MIN     = 6'h07;
  localparam logic [5:0] OP_MAX     = 6'h08;
  localparam logic [5:0] OP_SLT     = 6'h09;
  localparam logic [5:0] OP_SGE     = 6'h0A;
  localparam logic [5:0] OP_SEQ     = 6'h0B;
  localparam logic [5:0] OP_SNE     = 6'h0C;
  localparam logic [5:0] OP_FRC     = 6'h0D;
  localparam logic [5:0] OP_FLR     = 6'h0E;
  localparam logic [5:0] OP_RCP     = 6'h10;
  localparam logic [5:0] OP_RSQ     = 6'h11;
  localparam logic [5:0] OP_EX2     = 6'h12;
  localparam logic [5:0] OP_LG2     = 6'h13;
  localparam logic [5:0] OP_IN      = 6'h18;
  localparam logic [5:0] OP_OUT     = 6'h19;
  localparam logic [5:0] OP_IF      = 6'h20;
  localparam logic [5:0] OP_ELSE    = 6'h21;
  localparam logic [5:0] OP_ENDIF   = 6'h22;
  localparam logic [5:0] OP_LOOP    = 6'h23;
  localparam logic [5:0] OP_BREAK   = 6'h24;
  localparam logic [5:0] OP_ENDLOOP = 6'h25;
  localparam logic [5:0] OP_END     = 6'h3F;

  // ARITHMETIC OPCODES FOR RANDOM CODE
  localparam logic [5:0] ALU_OPS[18] = '{OP_MOV, OP_MUL, OP_ADD, OP_MAD, OP_DP3, OP_DP4, OP_MIN,
                                         OP_MAX, OP_SLT, OP_SGE, OP_SEQ, OP_SNE, OP_FRC, OP_FLR,
                                         OP_RCP, OP_RSQ, OP_EX2, OP_LG2};

  // OPERANDS
  localparam logic [1:0] SEL_A    = 2'd0;   // register ra, read port 0
  localparam logic [1:0] SEL_B    = 2'd1;   // register rb, read port 1
  localparam logic [1:0] SEL_C    = 2'd2;   // constant cidx
  localparam logic [1:0] SEL_ZERO = 2'd3;
  localparam logic [7:0] XYZW     = 8'b11_10_01_00;
  localparam logic [3:0] ALL      = 4'b1111;

  function automatic logic [7:0] swizzle(int x, int y, int z, int w);
    return {2'(w), 2'(z), 2'(y), 2'(x)};
  endfunction

  function automatic logic [7:0] splat(int k);
    return swizzle(k, k, k, k);
  endfunction

  function automatic logic [11:0] src(logic [1:0] sel, logic [7:0] swz = XYZW, bit neg = 1'b0,
                                      bit absolute = 1'b0);
    return {sel, swz, neg, absolute};
  endfunction

  // ENCODING
  function automatic logic [127:0] encode(logic [5:0] op, logic [4:0] dst, logic [3:0] wmask,
                                          bit setp, logic [1:0] comp, logic [4:0] ra,
                                          logic [4:0] rb, logic [7:0] cidx, logic [11:0] src0,
                                          logic [11:0] src1, logic [11:0] src2,
                                          logic [8:0] target, logic [7:0] count);
    logic [127:0] word;

    word = '0;
    word[127:122] = op;
    word[121:117] = dst;
    word[116:113] = wmask;
    word[112] = setp;
    word[111:110] = comp;
    word[109:105] = ra;
    word[104:100] = rb;
    word[99:92] = cidx;
    word[91:80] = src0;
    word[79:68] = src1;
    word[67:56] = src2;
    word[55:47] = target;
    word[46:39] = count;
    return word;
  endfunction

  function automatic logic [127:0] alu(logic [5:0] op, logic [4:0] dst, logic [3:0] wmask,
                                       logic [4:0] ra, logic [4:0] rb, logic [7:0] cidx,
                                       logic [11:0] src0, logic [11:0] src1 = src(SEL_ZERO),
                                       logic [11:0] src2 = src(SEL_ZERO), bit setp = 1'b0,
                                       logic [1:0] comp = 2'd0);
    return encode(op, dst, wmask, setp, comp, ra, rb, cidx, src0, src1, src2, 9'd0, 8'd0);
  endfunction

  function automatic logic [127:0] control(logic [5:0] op, int target = 0, int count = 0);
    return encode(op, 5'd0, 4'd0, 1'b0, 2'd0, 5'd0, 5'd0, 8'd0, src(SEL_ZERO), src(SEL_ZERO),
                  src(SEL_ZERO), 9'(target), 8'(count));
  endfunction

  // PROGRAM
  // Control helpers fill in the targets as the program grows. A target that names "the next
  // matching point" stays open on the innermost IF or LOOP until its ELSE, ENDIF or ENDLOOP
  // is placed.
  class vs_program;
    logic [127:0] code[$];
    int base;
    int in_count;                  // IN instructions, 16 attribute words each
    int out_pc[$];                 // PC of every OUT, in program order
    string name;

    local bit frame_is_loop[$];
    local int open_pc[$];          // instructions waiting for the next matching point
    local int open_frame[$];
    local int exit_pc[$];          // LOOP instructions waiting for their ENDLOOP
    local int exit_frame[$];
    local int frame_count;
    local int frame_id[$];

    function new(string name, int base = 0);
      this.name = name;
      this.base = base;
      in_count = 0;
      frame_count = 0;
    endfunction

    function int pc();
      return base + code.size();
    endfunction

    function int size();
      return code.size();
    endfunction

    function int emit(logic [127:0] word);
      int at;

      at = pc();
      code.push_back(word);
      if (word[127:122] == OP_IN)
        in_count++;
      if (word[127:122] == OP_OUT)
        out_pc.push_back(at);
      return at;
    endfunction

    function void add(logic [127:0] word);
      void'(emit(word));
    endfunction

    function void patch(int at, int target);
      code[at - base][55:47] = 9'(target);
    endfunction

    // STREAMS
    function void in_(int dst, logic [3:0] wmask = ALL);
      add(alu(OP_IN, 5'(dst), wmask, 5'd0, 5'd0, 8'd0, src(SEL_ZERO)));
    endfunction

    function void out_reg(int r, logic [7:0] swz = XYZW, bit neg = 1'b0, bit absolute = 1'b0);
      add(alu(OP_OUT, 5'd0, 4'd0, 5'(r), 5'd0, 8'd0, src(SEL_A, swz, neg, absolute)));
    endfunction

    function void out_const(int k, logic [7:0] swz = XYZW, bit neg = 1'b0, bit absolute = 1'b0);
      add(alu(OP_OUT, 5'd0, 4'd0, 5'd0, 5'd0, 8'(k), src(SEL_C, swz, neg, absolute)));
    endfunction

    // COMMON ARITHMETIC
    function void mov_const(int dst, int k, logic [3:0] wmask = ALL);
      add(alu(OP_MOV, 5'(dst), wmask, 5'd0, 5'd0, 8'(k), src(SEL_C)));
    endfunction

    function void mov_reg(int dst, int r, logic [3:0] wmask = ALL);
      add(alu(OP_MOV, 5'(dst), wmask, 5'(r), 5'd0, 8'd0, src(SEL_A)));
    endfunction

    function void clear(int dst);
      add(alu(OP_MOV, 5'(dst), ALL, 5'd0, 5'd0, 8'd0, src(SEL_ZERO)));
    endfunction

    // Counts a pass of every active vertex: dst.component += c[one_const].x
    function void count_pass(int dst, int component, int one_const);
      add(alu(OP_ADD, 5'(dst), 4'(1 << component), 5'(dst), 5'd0, 8'(one_const), src(SEL_A),
              src(SEL_C, splat(0))));
    endfunction

    // Sets the predicate of every active vertex to r[comp] < c[k][comp]
    function void set_less(int r, int k, int comp = 0, int scratch = 31);
      add(alu(OP_SLT, 5'(scratch), ALL, 5'(r), 5'd0, 8'(k), src(SEL_A), src(SEL_C), src(SEL_ZERO),
              1'b1, 2'(comp)));
    endfunction

    function void set_not_less(int r, int k, int comp = 0, int scratch = 31);
      add(alu(OP_SGE, 5'(scratch), ALL, 5'(r), 5'd0, 8'(k), src(SEL_A), src(SEL_C), src(SEL_ZERO),
              1'b1, 2'(comp)));
    endfunction

    // CONTROL FLOW
    local function void open_frame_push(bit is_loop);
      frame_is_loop.push_back(is_loop);
      frame_id.push_back(frame_count);
      frame_count++;
    endfunction

    local function void wait_next_point(int at);
      if (frame_id.size() == 0) begin
        patch(at, at + 1);
        return;
      end
      open_pc.push_back(at);
      open_frame.push_back(frame_id[$]);
    endfunction

    local function void close_next_point(int target);
      int frame;

      frame = frame_id[$];
      for (int i = open_pc.size() - 1; i >= 0; i--)
        if (open_frame[i] == frame) begin
          patch(open_pc[i], target);
          open_pc.delete(i);
          open_frame.delete(i);
        end
    endfunction

    function void if_begin();
      int at;

      at = emit(control(OP_IF));
      open_frame_push(1'b0);
      wait_next_point(at);
    endfunction

    function void else_begin();
      int at;

      at = emit(control(OP_ELSE));
      close_next_point(at);
      wait_next_point(at);
    endfunction

    function void if_end();
      int at;

      at = emit(control(OP_ENDIF));
      close_next_point(at);
      void'(frame_is_loop.pop_back());
      void'(frame_id.pop_back());
      wait_next_point(at);
    endfunction

    function void loop_begin(int count);
      int at;

      at = emit(control(OP_LOOP, 0, count));
      open_frame_push(1'b1);
      exit_pc.push_back(at);
      exit_frame.push_back(frame_id[$]);
    endfunction

    function void break_here();
      int at;

      at = emit(control(OP_BREAK));
      wait_next_point(at);
    endfunction

    function void loop_end();
      int at;
      int frame;

      at = emit(control(OP_ENDLOOP));
      close_next_point(at);
      frame = frame_id[$];
      for (int i = exit_pc.size() - 1; i >= 0; i--)
        if (exit_frame[i] == frame) begin
          patch(exit_pc[i], at + 1);
          exit_pc.delete(i);
          exit_frame.delete(i);
        end
      void'(frame_is_loop.pop_back());
      void'(frame_id.pop_back());
    endfunction

    function int if_depth();
      int n;

      n = 0;
      foreach (frame_is_loop[i])
        if (!frame_is_loop[i])
          n++;
      return n;
    endfunction

    function int loop_depth();
      return frame_id.size() - if_depth();
    endfunction

    function void finish();
      add(control(OP_END));
    endfunction

  endclass

endpackage
