// Sequencer: run control, active mask, predicates, stacks and the choice of the next instruction.
module vs_sequencer
  import vs_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           stall,
  input  logic           busy,             // a slot is in flight
  input  logic           attr_credit,
  input  logic           pred_we,
  input  logic [3:0]     pred_vertex,
  input  logic           pred_value,
  output logic           issue_valid,
  output logic [3:0]     issue_vertex,
  output logic           issue_active,
  output instr_t         issue_instr,
  output logic [127:0]   issue_const,
  output logic           next_valid,
  output logic           next_is_in,
  output logic           next_is_out,
  input  logic           run,
  input  logic [8:0]     start_pc,
  input  logic           refetch,
  input  logic           store_req,
  input  logic           store_we,
  input  logic [13:0]    store_addr,
  input  logic [31:0]    store_wdata,
  output logic [31:0]    store_rdata,
  output logic           idle,
  output logic           error_valid,
  output logic [3:0]     error_code,
  output logic [8:0]     error_pc,
  output logic           batch_done
);

  typedef enum logic [1:0] {
    ST_IDLE = 2'd0,
    ST_WAIT = 2'd1,   // first instruction of a batch fetched or on its way, no attribute word yet
    ST_RUN  = 2'd2,
    ST_HALT = 2'd3    // stopped by an error until the pipe has drained
  } state_e;

  logic           advance;
  state_e         state;
  state_e         state_next;
  logic [3:0]     slot;
  logic [3:0]     slot_next;
  logic           last;             // vertex 15 of the current instruction is offered
  logic           load;             // the current instruction register takes the chosen one
  logic           start;            // a batch starts at this edge
  logic           fault;            // the chosen instruction fails its checks
  logic           stale;            // the start PC changed after the target was read
  logic           disturbed;
  logic           fetched;

  logic [127:39]  cur_instr;
  logic [127:0]   cur_const;
  logic [8:0]     cur_pc;
  instr_t         current;
  logic [5:0]     fall_op;
  logic [7:0]     fall_count;
  logic [5:0]     target_op;
  logic [7:0]     target_count;
  logic [127:39]  fall_instr;
  logic [127:0]   fall_const;
  logic [127:39]  target_instr;
  logic [127:0]   target_const;
  logic [8:0]     fall_pc;
  logic [8:0]     target_pc;
  logic [8:0]     target_pc_q;

  logic           cur_if;
  logic           cur_else;
  logic           cur_endif;
  logic           cur_loop;
  logic           cur_break;
  logic           cur_endloop;
  logic           cur_end;
  logic           has_target;

  logic [15:0]    mask;
  logic [15:0]    pred;
  logic [15:0]    taken;            // active vertices with the predicate set
  logic [15:0]    branch_mask;      // the mask after the current instruction
  logic           take_target;
  logic           use_target;
  logic           mask_live;
  logic [7:0]     count_left;

  logic [3:0]     mask_depth;
  logic [15:0]    mask_top;
  logic [2:0]     loop_depth;
  logic [8:0]     loop_start;
  logic [7:0]     loop_count;
  logic [15:0]    loop_mask;
  logic [3:0]     loop_base;
  logic [3:0]     outer_base;

  logic           restart;
  logic [3:0]     depth_after;
  logic [2:0]     fall_loops;
  logic [3:0]     fall_base;
  logic [3:0]     target_depth;
  logic [2:0]     target_loops;
  logic [3:0]     target_base;
  logic           fall_full;
  logic           target_full;
  logic           pc_overflow;
  logic [3:0]     fall_code;
  logic [3:0]     target_code;
  logic [3:0]     chosen_code;
  logic [8:0]     chosen_pc;
  logic           next_in;
  logic           next_out;

  logic           control_clk;
  logic           batch_clk;
  logic           current_clk;

  assign advance = ~stall;

  // CURRENT INSTRUCTION
  assign current = {cur_instr, 39'd0};

  assign cur_if = current.op == OP_IF;
  assign cur_else = current.op == OP_ELSE;
  assign cur_endif = current.op == OP_ENDIF;
  assign cur_loop = current.op == OP_LOOP;
  assign cur_break = current.op == OP_BREAK;
  assign cur_endloop = current.op == OP_ENDLOOP;
  assign cur_end = current.op == OP_END;
  assign has_target = cur_if | cur_else | cur_endif | cur_loop | cur_break | cur_endloop
                    | cur_end;

  // CANDIDATES
  assign fall_op = fall_instr[127:122];
  assign fall_count = fall_instr[46:39];
  assign target_op = target_instr[127:122];
  assign target_count = target_instr[46:39];

  // PREFETCH
  // While waiting for the first attribute word only the target, the start PC, is fetched.
  assign fall_pc = cur_pc + 9'd1;

  always_comb begin
    if (state == ST_WAIT || cur_end) begin
      target_pc = start_pc;
    end else if (cur_endloop) begin
      target_pc = loop_start;
    end else begin
      target_pc = current.target;
    end
  end

  vs_prefetch u_prefetch (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .stall        (stall),
    .fetch_fall   (state == ST_RUN),
    .fetch_target ((state == ST_RUN && has_target) || state == ST_WAIT),
    .slot         (slot),
    .fall_pc      (fall_pc),
    .target_pc    (target_pc),
    .store_req    (store_req),
    .store_we     (store_we),
    .store_addr   (store_addr),
    .store_wdata  (store_wdata),
    .store_rdata  (store_rdata),
    .fall_instr   (fall_instr),
    .fall_const   (fall_const),
    .target_instr (target_instr),
    .target_const (target_const),
    .target_pc_q  (target_pc_q)
  );

  // CHOICE
  // Made in the cycle vertex 15 issues. A predicate written at that edge is not seen, so the
  // pipeline writes the last vertex's predicate of a compare one cycle ahead of it.
  assign taken = mask & pred;
  assign count_left = loop_count - 8'd1;

  always_comb begin
    branch_mask = mask;
    take_target = 1'b0;
    case (current.op)
      OP_IF: begin
        branch_mask = taken;
        take_target = ~|taken;
      end
      OP_ELSE: begin
        branch_mask = mask_top & ~mask;
        take_target = ~|(mask_top & ~mask);
      end
      OP_ENDIF: begin
        branch_mask = mask_top;
        take_target = ~|mask_top;
      end
      OP_LOOP: begin
        take_target = (current.count == 8'd0) | ~|mask;
      end
      OP_BREAK: begin
        branch_mask = mask & ~pred;
        take_target = ~|(mask & ~pred);
      end
      OP_ENDLOOP: begin
        take_target = (count_left != 8'd0) & |mask;
        branch_mask = take_target ? mask : loop_mask;
      end
      OP_END: begin
        branch_mask = '1;
        take_target = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign mask_live = |branch_mask;
  assign use_target = (state == ST_WAIT) | take_target;

  // STACKS AFTER THE CURRENT INSTRUCTION
  // A batch start, from END or from the wait, leaves both stacks empty.
  assign restart = (state == ST_WAIT) | cur_end;

  always_comb begin
    if (cur_if) begin
      depth_after = mask_depth + 4'd1;
    end else if (cur_endif) begin
      depth_after = mask_depth - 4'd1;
    end else begin
      depth_after = mask_depth;
    end
  end

  always_comb begin
    if (cur_loop) begin
      fall_loops = loop_depth + 3'd1;
      fall_base = mask_depth;
    end else if (cur_endloop) begin
      fall_loops = loop_depth - 3'd1;
      fall_base = outer_base;
    end else begin
      fall_loops = loop_depth;
      fall_base = loop_base;
    end
  end

  assign target_depth = restart ? 4'd0 : depth_after;
  assign target_loops = restart ? 3'd0 : loop_depth;
  assign target_base = restart ? 4'd0 : loop_base;

  // CANDIDATE CHECKS
  // Every check but LOOP overflow uses registers only. LOOP overflow needs to know whether the
  // LOOP will push, so it waits for the new mask.
  function automatic logic [3:0] check(input logic [5:0] op, input logic [3:0] depth,
                                       input logic [2:0] loops, input logic [3:0] base);
    logic open;
    open = (depth != 4'd0) | (loops != 3'd0);
    case (op)
      OP_NOP, OP_MOV, OP_MUL, OP_ADD, OP_MAD, OP_DP3, OP_DP4, OP_MIN, OP_MAX, OP_SLT, OP_SGE,
      OP_SEQ, OP_SNE, OP_FRC, OP_FLR, OP_RCP, OP_RSQ, OP_EX2, OP_LG2, OP_LOOP: check = ERR_NONE;
      OP_IN, OP_OUT: check = open ? ERR_STREAM_IN_BLOCK : ERR_NONE;
      OP_IF: check = (depth == 4'(MASK_DEPTH)) ? ERR_MASK_OVERFLOW : ERR_NONE;
      OP_ELSE, OP_ENDIF: check = (depth == base) ? ERR_MASK_UNDERFLOW : ERR_NONE;
      OP_BREAK: check = (loops == 3'd0) ? ERR_LOOP_UNDERFLOW : ERR_NONE;
      OP_ENDLOOP: check = ((loops == 3'd0) | (depth != base)) ? ERR_LOOP_UNDERFLOW : ERR_NONE;
      OP_END: check = open ? ERR_END_IN_BLOCK : ERR_NONE;
      default: check = ERR_ILLEGAL_OPCODE;
    endcase
  endfunction

  assign fall_full = (fall_op == OP_LOOP) & (fall_count != 8'd0) & (fall_loops == 3'(LOOP_DEPTH));
  assign target_full = (target_op == OP_LOOP) & (target_count != 8'd0)
                     & (target_loops == 3'(LOOP_DEPTH));
  assign pc_overflow = cur_pc == 9'd511;

  always_comb begin
    if (pc_overflow) begin
      fall_code = ERR_PC_OVERFLOW;
    end else if (fall_full & mask_live) begin
      fall_code = ERR_LOOP_OVERFLOW;
    end else begin
      fall_code = check(fall_op, depth_after, fall_loops, fall_base);
    end
  end

  always_comb begin
    if (target_full & mask_live) begin
      target_code = ERR_LOOP_OVERFLOW;
    end else begin
      target_code = check(target_op, target_depth, target_loops, target_base);
    end
  end

  // A PC past 511 is reported as the PC of the instruction that would fall through to it.
  assign chosen_code = use_target ? target_code : fall_code;
  assign chosen_pc = use_target ? target_pc_q : (pc_overflow ? cur_pc : fall_pc);

  // RUN CONTROL
  assign last = (state == ST_RUN) & (slot == 4'd15);
  assign disturbed = store_req | refetch;
  assign fetched = slot >= 4'd5;

  always_comb begin
    state_next = state;
    slot_next = slot + 4'd1;
    load = 1'b0;
    start = 1'b0;
    fault = 1'b0;
    case (state)
      ST_IDLE: begin
        slot_next = 4'd0;
        if (run) begin
          state_next = ST_WAIT;
        end
      end
      ST_WAIT: begin
        if (!run) begin
          state_next = ST_IDLE;
        end else if (refetch) begin
          slot_next = 4'd0;
        end else if (store_req) begin
          // A store read takes the store ports for one cycle and changes neither capture register
          // that the start uses, so only a read step that it blocked is repeated, and the batch
          // does not start in that cycle.
          if (slot == 4'd1 || slot == 4'd3 || slot == 4'd15) begin
            slot_next = slot;
          end
        end else if (fetched && attr_credit) begin
          load = 1'b1;
          slot_next = 4'd0;
          if (target_code != ERR_NONE) begin
            state_next = ST_HALT;
            fault = 1'b1;
          end else begin
            state_next = ST_RUN;
            start = 1'b1;
          end
        end else if (slot == 4'd15) begin
          slot_next = 4'd15;
        end
      end
      ST_RUN: begin
        if (slot == 4'd15) begin
          load = 1'b1;
          if (cur_end) begin
            if (!run) begin
              state_next = ST_IDLE;
            end else if (!attr_credit || disturbed || stale) begin
              // A target read before a START_PC write is fetched again in the wait.
              state_next = ST_WAIT;
              slot_next = (disturbed || stale) ? 4'd0 : 4'd15;
            end else if (target_code != ERR_NONE) begin
              state_next = ST_HALT;
              fault = 1'b1;
            end else begin
              start = 1'b1;
            end
          end else if (chosen_code != ERR_NONE) begin
            state_next = ST_HALT;
            fault = 1'b1;
          end
        end
      end
      ST_HALT: begin
        slot_next = 4'd0;
        if (!busy) begin
          state_next = ST_IDLE;
        end
      end
      default: begin
        state_next = ST_IDLE;
      end
    endcase
  end

  // NEXT SLOT
  assign next_valid = state_next == ST_RUN;

  always_comb begin
    if (!load) begin
      next_in = current.op == OP_IN;
      next_out = current.op == OP_OUT;
    end else if (use_target) begin
      next_in = target_op == OP_IN;
      next_out = target_op == OP_OUT;
    end else begin
      next_in = fall_op == OP_IN;
      next_out = fall_op == OP_OUT;
    end
  end

  assign next_is_in = next_valid & next_in;
  assign next_is_out = next_valid & next_out;

  // CONTROL REGISTERS
  vs_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (advance & (busy | run | (state != ST_IDLE))),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      slot <= 4'd0;
    end else begin
      state <= state_next;
      slot <= slot_next;
    end
  end

  // PREDICATES
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      pred <= '0;
    end else if (start) begin
      pred <= '0;
    end else if (pred_we) begin
      pred[pred_vertex] <= pred_value;
    end
  end

  // MASK AND STACKS
  // They change only at the last slot of an instruction and at a batch start.
  vs_clock_gate u_gate_batch (
    .clk         (clk),
    .enable      (advance & load),
    .test_enable (scan_en),
    .gclk        (batch_clk)
  );

  always_ff @(posedge batch_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '1;
    end else if (state == ST_WAIT) begin
      mask <= '1;
    end else begin
      mask <= branch_mask;
    end
  end

  vs_mask_stack u_mask_stack (
    .clk       (batch_clk),
    .rst_n     (rst_n),
    .clear     (start),
    .push      (last & cur_if),
    .pop       (last & cur_endif),
    .cut       (last & cur_break),
    .push_mask (mask),
    .cut_mask  (taken),
    .cut_count (mask_depth - loop_base),
    .depth     (mask_depth),
    .top       (mask_top)
  );

  vs_loop_stack u_loop_stack (
    .clk           (batch_clk),
    .rst_n         (rst_n),
    .clear         (start),
    .push          (last & cur_loop & ~take_target),
    .pop           (last & cur_endloop & ~take_target),
    .iterate       (last & cur_endloop & take_target),
    .push_start    (fall_pc),
    .push_count    (current.count),
    .push_mask     (mask),
    .push_base     (mask_depth),
    .iterate_count (count_left),
    .depth         (loop_depth),
    .top_start     (loop_start),
    .top_count     (loop_count),
    .top_mask      (loop_mask),
    .base          (loop_base),
    .outer_base    (outer_base)
  );

  // CURRENT INSTRUCTION REGISTER
  vs_clock_gate u_gate_current (
    .clk         (clk),
    .enable      (advance & load),
    .test_enable (scan_en),
    .gclk        (current_clk)
  );

  always_ff @(posedge current_clk) begin
    cur_instr <= use_target ? target_instr : fall_instr;
    cur_const <= use_target ? target_const : fall_const;
    cur_pc <= use_target ? target_pc_q : fall_pc;
  end

  // STATUS
  // A START_PC write during END's slots can come after its target was read. The flag sends
  // the batch start through the wait, which fetches the start PC again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= 1'b0;
    end else if (advance & load) begin
      stale <= 1'b0;
    end else if (refetch) begin
      stale <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_code <= ERR_NONE;
      error_pc <= 9'd0;
    end else begin
      error_valid <= advance & fault;
      if (advance & fault) begin
        error_code <= chosen_code;
        error_pc <= chosen_pc;
      end
    end
  end

  // ISSUE
  assign issue_valid = state == ST_RUN;
  assign issue_vertex = slot;
  assign issue_active = mask[slot];
  assign issue_instr = current;
  assign issue_const = cur_const;
  assign idle = state != ST_RUN;
  assign batch_done = advance & last & cur_end;

endmodule
