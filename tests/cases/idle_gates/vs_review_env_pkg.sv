package vs_review_env_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import vs_asm_pkg::*;
  import vs_bench_pkg::*;
  import vs_env_pkg::*;

  class vs_review_env extends vs_env;

    function new(virtual vs_bench_if vif);
      super.new(vif);
    endfunction

    // HELPERS
    task core_reset_pulse();
      @(posedge vif.clk);
      #(1.3);
      vif.rst_n = 1'b0;
      forget_core_state();
      wait_cycles(4);
      #(1.1);
      vif.rst_n = 1'b1;
      wait_cycles(8);
    endtask

    // Words for the DUT only, not for the model: a trial whose outcome is judged by peeks.
    function void feed_unmodelled(int n);
      for (int i = 0; i < n; i++)
        attr_send_q.push_back(make_attr_word());
    endfunction

    task wait_state(int s, int limit, string what);
      for (int i = 0; i < limit; i++) begin
        @(posedge vif.clk);
        if (vs_review_peek_pkg::state == s)
          return;
      end
      fail($sformatf("%s: state %0d not reached in %0d cycles", what, s, limit));
    endtask

    // ERROR THEN A QUICK RESTART
    // p1 writes r2, sets the predicates of vertices 10 to 15 with SGE, and fails on an illegal
    // opcode right after. p2, at the start PC, opens with an IF on those predicates, which a batch
    // starts with all clear. A CTRL write that sets the run bit lands at edge E + k of the fault.
    function vs_program halt_program(int base);
      vs_program p;

      p = new("compare then illegal opcode", base);
      p.in_(0);
      for (int i = 0; i < 6; i++)
        p.mov_const(2, 0);                 // r2 = 0.5, and time for START_PC to be written
      p.set_not_less(0, 9);                // vertices 10 to 15: x >= 9.5
      p.add(alu(6'h3E, 5'd5, ALL, 5'd0, 5'd0, 8'd0, src(SEL_A)));
      return p;
    endfunction

    function vs_program if_first_program(int base);
      vs_program p;

      p = new("IF first", base);
      p.if_begin();
      p.mov_const(2, 16);                  // r2 = 1.0 for vertices whose predicate is set
      p.if_end();
      p.in_(3);
      p.out_reg(2);
      p.finish();
      return p;
    endfunction

    // One trial: returns k, the edge of the CTRL write less the edge of the fault, and what
    // followed: 0 restarted with clear predicates, 1 restarted with predicates set, 2 stayed in
    // HALT with the run bit set, 3 no restart (write lost), 4 written before the fault.
    task halt_trial(vs_program p1, vs_program p2, int delay, output int k, output int outcome,
                    output logic [15:0] pred_seen);
      int id_pc;
      int id_ctrl;
      longint fault_before;
      longint start_before;

      got_q.delete();                      // words of the trial before, not modelled
      got_cycle_q.delete();
      core_reset_pulse();
      attr_vertex_words = 1'b1;
      attr_generated = 0;
      feed_unmodelled(32);
      write_reg(ADDR_START_PC, 32'(p1.base));
      fault_before = vs_review_peek_pkg::last_fault;
      start_before = vs_review_peek_pkg::last_start;
      write_reg(ADDR_CTRL, 32'h1);
      wait_state(2, 200, "halt trial");
      id_pc = post(KIND_WRITE, ADDR_START_PC, 32'(p2.base), EXPECT_OK);
      wait_cycles(delay);
      id_ctrl = post(KIND_WRITE, ADDR_CTRL, 32'h1, EXPECT_OK);
      ring_sync();
      wait_cycles(80);
      k = int'(vs_review_peek_pkg::last_ctrl - vs_review_peek_pkg::last_fault);
      pred_seen = 'x;
      if (vs_review_peek_pkg::last_fault == fault_before)
        fail("halt trial: no fault");
      if (k < 0)
        outcome = 4;
      else if (vs_review_peek_pkg::state == 3 && vs_review_peek_pkg::run_q)
        outcome = 2;
      else if (vs_review_peek_pkg::last_start > vs_review_peek_pkg::last_fault) begin
        // p2 runs no compare, so its predicates stay as its start left them
        pred_seen = vs_review_peek_pkg::pred;
        outcome = pred_seen != 0 ? 1 : 0;
      end else
        outcome = 3;
      got_q.delete();
      got_cycle_q.delete();
      exp_q.delete();
      write_reg(ADDR_CTRL, 32'h0);
    endtask

    task test_halt_restart();
      vs_program p1;
      vs_program p2;
      int k;
      int outcome;
      logic [15:0] pred_seen;
      int stale_delay;
      int hang_delay;
      string names[5] = '{"restarted, predicates clear", "RESTARTED WITH PREDICATES OF THE FAILED BATCH",
                          "STUCK IN HALT WITH THE RUN BIT SET", "no restart (write lost to the error)",
                          "written before the fault"};

      bring_up();
      p1 = halt_program(100);
      p2 = if_first_program(200);
      load_program(p1);
      load_program(p2);
      stale_delay = -1;
      hang_delay = -1;
      for (int delay = 100; delay < 140; delay++) begin
        halt_trial(p1, p2, delay, k, outcome, pred_seen);
        $display("HALT-RESTART delay %0d: CTRL write at fault edge + %0d: %s%s", delay, k,
                 names[outcome], outcome <= 1 ? $sformatf(" (pred %04h)", pred_seen) : "");
        if (outcome == 1 && stale_delay < 0)
          stale_delay = delay;
        if (outcome == 2 && hang_delay < 0)
          hang_delay = delay;
      end

      // The same with the model: the second batch must run as if its predicates were clear.
      if (stale_delay >= 0) begin
        int code;
        int unsigned err_pc;
        int id_ctrl;

        core_reset_pulse();
        attr_vertex_words = 1'b1;
        attr_generated = 0;
        init_registers();
        attr_generated = 0;
        model_batches(p1, p1.base, 1, code, err_pc);
        if (code != 6)
          fail($sformatf("bench: p1 gives error %0d in the model", code));
        model_batches(p2, p2.base, 1, code, err_pc);
        write_reg(ADDR_START_PC, 32'(p1.base));
        write_reg(ADDR_CTRL, 32'h1);
        wait_state(2, 200, "halt checked run");
        void'(post(KIND_WRITE, ADDR_START_PC, 32'(p2.base), EXPECT_OK));
        wait_cycles(stale_delay);
        id_ctrl = post(KIND_WRITE, ADDR_CTRL, 32'h1, EXPECT_OK);
        ring_sync();
        $display("HALT-RESTART checked run: CTRL write at fault edge + %0d",
                 vs_review_peek_pkg::last_ctrl - vs_review_peek_pkg::last_fault);
        wait_outputs(4000, "batch started right after an error");
        write_reg(ADDR_CTRL, 32'h0);
        wait_idle("halt checked run");
      end

      if (hang_delay >= 0) begin
        logic [31:0] data;

        core_reset_pulse();
        attr_vertex_words = 1'b1;
        attr_generated = 0;
        feed_unmodelled(64);
        write_reg(ADDR_START_PC, 32'(p1.base));
        write_reg(ADDR_CTRL, 32'h1);
        wait_state(2, 200, "halt hang run");
        void'(post(KIND_WRITE, ADDR_START_PC, 32'(p2.base), EXPECT_OK));
        wait_cycles(hang_delay);
        void'(post(KIND_WRITE, ADDR_CTRL, 32'h1, EXPECT_OK));
        ring_sync();
        wait_cycles(2000);
        read_reg(ADDR_STATUS, data);
        $display("HALT-RESTART hang run: CTRL write at fault edge + %0d; 2000 cycles later STATUS %08h, state %0d, run %0b, %0d words waiting",
                 vs_review_peek_pkg::last_ctrl - vs_review_peek_pkg::last_fault, data,
                 vs_review_peek_pkg::state, vs_review_peek_pkg::run_q, attr_send_q.size());
        if (vs_review_peek_pkg::state == 3 && vs_review_peek_pkg::run_q)
          fail("run bit set after an error, but the shader never leaves HALT: no batch runs");
        got_q.delete();
        got_cycle_q.delete();
        write_reg(ADDR_CTRL, 32'h0);
      end
      core_reset_pulse();
    endtask

    // THE NEXT BATCH AT EVERY EDGE OF THE DRAIN
    // END with the run bit set and no word: the wait. The words of the next batch are offered from
    // t cycles after the END, for t from 0 to 30, so that the batch starts before, at and after
    // the edge at which the drain counter reaches 16. Each batch's last instruction before END is
    // arithmetic, and its OUT is the first instruction, to catch a stale datapath slot.
    function vs_program drain_program(int base);
      vs_program p;

      p = new("drain edges", base);
      p.in_(0);
      p.out_reg(4);                        // the value the previous batch left
      p.add(alu(OP_MAD, 5'd4, ALL, 5'd0, 5'd4, 8'd17, src(SEL_A), src(SEL_C), src(SEL_B)));
      p.add(alu(OP_DP4, 5'd5, ALL, 5'd4, 5'd0, 8'd18, src(SEL_A), src(SEL_C)));
      p.add(alu(OP_RCP, 5'd4, 4'b0011, 5'd5, 5'd0, 8'd0, src(SEL_A), src(SEL_ZERO), src(SEL_ZERO),
                1'b0, 2'd1));
      p.finish();
      return p;
    endfunction

    task test_drain_edges();
      vs_program p;
      int code;
      int unsigned err_pc;

      bring_up();
      attr_special_percent = 0;
      p = drain_program(300);
      load_program(p);
      p.code[0] = p.code[0];
      // r4 must hold a known value first
      begin
        vs_program q;
        q = new("r4 init", 340);
        q.in_(0);
        q.mov_const(4, 17);
        q.out_reg(4);
        q.finish();
        load_program(q);
        run_program(q, 1);
      end
      model_batches(p, p.base, 1, code, err_pc);
      start(p.base);
      wait_outputs(4000, "drain edges, first batch");
      for (int t = 0; t <= 30; t++) begin
        attr_on_percent = 0;
        model_batches(p, p.base, 1, code, err_pc);
        // the batch before has ended: the wait
        wait_state(1, 4000, "drain edges");
        wait_cycles(t);
        attr_on_percent = 100;
        wait_outputs(4000, $sformatf("drain edges, words from %0d cycles after END", t));
        $display("DRAIN-EDGES t %0d: batch started at the %0dth edge after the last slot of END",
                 t, vs_review_peek_pkg::last_start - vs_review_peek_pkg::last_done);
      end
      attr_on_percent = 100;
      stop(p.name);
      check_status(0, 0, p.name);
      check_batches(p.name);
    endtask

    // CORE RESETS AT EVERY EDGE OF THE DRAIN
    // A batch is stopped by clearing the run bit, and the core reset falls t cycles after its
    // last slot, for t from 0 to 20; in test mode as a pulse shorter than a cycle. The next program
    // must run as after any reset.
    task test_drain_resets();
      vs_program p;
      int code;
      int unsigned err_pc;

      bring_up();
      attr_special_percent = 0;
      p = drain_program(300);
      load_program(p);
      for (int mode = 0; mode < 2; mode++) begin
        vif.test_mode = mode[0];
        for (int t = 0; t <= 20; t++) begin
          int words;
          init_registers();
          words = attr_send_q.size();
          model_batches(p, p.base, 1, code, err_pc);
          start(p.base);
          write_reg(ADDR_CTRL, 32'h0);
          wait_outputs(4000, "drain resets");
          // wait for the last slot: the state leaves RUN
          for (int i = 0; i < 4000 && vs_review_peek_pkg::state == 2; i++)
            @(posedge vif.clk);
          wait_cycles(t);
          #(0.3 * period_ns);
          vif.rst_n = 1'b0;
          forget_core_state();
          if (mode == 0) begin
            wait_cycles(3);
            #(1.1);
          end else
            #(0.3 * period_ns);
          vif.rst_n = 1'b1;
          wait_cycles(8);
          after_core_reset($sformatf("reset %0d cycles after the last slot, test mode %0d", t, mode));
        end
      end
      vif.test_mode = 1'b0;
      init_registers();
      run_program(p, 2);
    endtask

    // RING TRAFFIC WHILE IDLE AND WAITING
    // Store words written and read back with every pipeline gate closed, then the same in the
    // wait, with START_PC and store writes that make the sequencer fetch again.
    task test_idle_ring();
      vs_program p;
      int code;
      int unsigned err_pc;

      bring_up();
      p = drain_program(300);
      load_program(p);
      init_registers();
      wait_cycles(100);
      for (int round = 0; round < 3; round++) begin
        for (int a = 0; a < 64; a++) begin
          send(KIND_WRITE, 14'(SCRATCH_INSTR + a), rng.next(), EXPECT_OK);
          send(KIND_WRITE, 14'(SCRATCH_CONST + a), rng.next(), EXPECT_OK);
          send(KIND_READ, 14'(SCRATCH_INSTR + (a ^ 5)), 32'h0, EXPECT_OK, CHECK_SHADOW);
          send(KIND_READ, 14'(SCRATCH_CONST + (a ^ 3)), 32'h0, EXPECT_OK, CHECK_SHADOW);
          if (a % 16 == 0) begin
            send(KIND_WRITE, ADDR_START_PC, 32'(rng.range(0, 511)), EXPECT_OK);
            send(KIND_WRITE, ADDR_CTRL, 32'h0, EXPECT_OK);
            send(KIND_READ, ADDR_STATUS, 32'h0, EXPECT_OK, CHECK_STATUS);
          end
        end
        ring_sync();
        wait_cycles(40);
      end
      // the wait: run bit set, no word
      attr_on_percent = 0;
      write_reg(ADDR_START_PC, 32'(p.base));
      idle_from = -1;
      write_reg(ADDR_CTRL, 32'h1);
      for (int a = 0; a < 64; a++) begin
        send(KIND_WRITE, 14'(SCRATCH_INSTR + a), rng.next(), EXPECT_OK);
        send(KIND_READ, 14'(SCRATCH_CONST + a), 32'h0, EXPECT_OK, CHECK_SHADOW);
        if (a % 8 == 0)
          send(KIND_WRITE, ADDR_START_PC, 32'(p.base), EXPECT_OK);
      end
      ring_sync();
      model_batches(p, p.base, 2, code, err_pc);
      attr_on_percent = 100;
      wait_outputs(4000, "after ring traffic in the wait");
      stop(p.name);
      check_batches(p.name);
    endtask

    // STALLS AT THE EDGES OF A BATCH
    // Nine OUTs fill the varying FIFO; the sink is held off so that the stall falls on the last
    // OUT slots before END, and the next batch starts with an IN that has to wait for its word.
    task test_stall_edges();
      vs_program p;
      int code;
      int unsigned err_pc;

      bring_up();
      attr_special_percent = 0;
      p = new("stall edges", 300);
      p.in_(0);
      p.add(alu(OP_MAD, 5'd4, ALL, 5'd0, 5'd0, 8'd17, src(SEL_A), src(SEL_C), src(SEL_B)));
      for (int i = 0; i < 9; i++)
        p.out_reg(i % 2 == 0 ? 4 : 0);
      p.finish();
      load_program(p);
      for (int t = 0; t < 24; t++) begin
        vary_on_percent = 0;
        attr_on_percent = 0;
        model_batches(p, p.base, 1, code, err_pc);
        if (t == 0)
          start(p.base);
        attr_on_percent = 100;
        // the varying FIFO fills; hold the sink t cycles longer once the shader stalls
        wait_cycles(200 + t);
        vary_on_percent = 100;
        attr_on_percent = t % 3 == 0 ? 100 : 40;
        wait_outputs(4000, $sformatf("stall edges %0d", t));
      end
      attr_on_percent = 100;
      vary_on_percent = 100;
      stop(p.name);
      check_batches(p.name);
    endtask

    // AN ERROR, A LONG IDLE, THEN THE NEXT BATCH
    // The slots of the failed batch drain in 16 edges, so its last compare's predicates are all
    // written long before the next batch clears them at its start. A drain that stops early leaves
    // the last slots in the pipe, and they finish when the next batch starts: their predicate
    // writes then land after the clear. The locked bench does not see a drain of 1 or of 12.
    task test_halt_idle();
      vs_program p1;
      vs_program p2;
      int code;
      int unsigned err_pc;

      bring_up();
      attr_vertex_words = 1'b1;
      p1 = halt_program(100);
      p2 = if_first_program(200);
      load_program(p1);
      load_program(p2);
      for (int round = 0; round < 3; round++) begin
        model_batches(p1, p1.base, 1, code, err_pc);
        if (code != 6)
          fail($sformatf("bench: p1 gives error %0d in the model", code));
        start(p1.base);
        wait_outputs(4000, "batch with an error");
        wait_idle("after the error");
        check_status(6, err_pc, "after the error");
        wait_cycles(200 + 100 * round);
        model_batches(p2, p2.base, 2, code, err_pc);
        start(p2.base);
        wait_outputs(4000, "IF first after an error and an idle");
        stop(p2.name);
      end
    endtask

    // A STALL ON THE FIRST SLOT OF A BATCH
    // OUT is the first instruction. The sink takes only some of a batch's 16 words, so that the
    // varying FIFO is full when the next batch starts, t cycles into the drain of the one before.
    task test_first_stall();
      vs_program p;
      int code;
      int unsigned err_pc;
      int stalled;

      bring_up();
      attr_special_percent = 0;
      p = new("OUT first", 300);
      p.out_reg(4);
      p.in_(0);
      p.add(alu(OP_MAD, 5'd4, ALL, 5'd0, 5'd4, 8'd17, src(SEL_A), src(SEL_C), src(SEL_B)));
      p.finish();
      load_program(p);
      begin
        vs_program q;
        q = new("r4 init", 340);
        q.in_(0);
        q.mov_const(4, 17);
        q.out_reg(4);
        q.finish();
        load_program(q);
        run_program(q, 1);
      end
      stalled = 0;
      model_batches(p, p.base, 1, code, err_pc);
      start(p.base);
      wait_outputs(4000, "OUT first, first batch");
      for (int t = 0; t <= 24; t++) begin
        longint attr_base;
        longint vary_base;
        longint done_before;
        // the shader waits for a word; batch A, then batch B from t cycles into A's drain
        wait_state(1, 4000, "first stall: wait");
        attr_base = attr_taken;
        vary_base = vary_taken;
        done_before = vs_review_peek_pkg::last_done;
        model_batches(p, p.base, 2, code, err_pc);
        attr_on_percent = 100;
        vary_on_percent = 100;
        for (int i = 0; i < 4000 && (attr_taken < attr_base + 16 || vary_taken < vary_base + 6 + t % 3); i++) begin
          @(posedge vif.clk);
          if (attr_taken >= attr_base + 16)
            attr_on_percent = 0;
          if (vary_taken >= vary_base + 6 + t % 3)
            vary_on_percent = 0;
        end
        attr_on_percent = 0;
        vary_on_percent = 0;
        for (int i = 0; i < 4000 && vs_review_peek_pkg::last_done == done_before; i++)
          @(posedge vif.clk);
        wait_cycles(t);
        attr_on_percent = 100;
        for (int i = 0; i < 4000 && vs_review_peek_pkg::last_start <= vs_review_peek_pkg::last_done; i++)
          @(posedge vif.clk);
        wait_cycles(2);
        if (vs_review_peek_pkg::first_stalled)
          stalled++;
        wait_cycles(20 + t);
        vary_on_percent = 100;
        wait_outputs(4000, $sformatf("OUT first, stall %0d", t));
      end
      $display("FIRST-STALL %0d of 25 batches stalled on their first slot", stalled);
      if (stalled == 0)
        fail("bench: no batch stalled on its first slot");
      attr_on_percent = 100;
      stop(p.name);
      check_batches(p.name);
    endtask

    virtual task run_other_test(string name);
      case (name)
        "halt_restart": test_halt_restart();
        "halt_idle":    test_halt_idle();
        "first_stall":  test_first_stall();
        "drain_edges":  test_drain_edges();
        "drain_resets": test_drain_resets();
        "idle_ring":    test_idle_ring();
        "stall_edges":  test_stall_edges();
        default:        fail($sformatf("unknown test '%s'", name));
      endcase
    endtask
  endclass

endpackage
