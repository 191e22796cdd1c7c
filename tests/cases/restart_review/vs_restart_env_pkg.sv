package vs_restart_env_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import vs_asm_pkg::*;
  import vs_bench_pkg::*;
  import vs_env_pkg::*;

  class vs_restart_env extends vs_env;

    vs_program fail_prog;       // a compare for vertices 10 to 15, then an illegal opcode
    vs_program if_prog;         // opens with an IF on the predicates
    vs_program bad_prog;        // a single illegal opcode
    vs_program end_prog;        // a compare before END
    vs_program mov_prog;        // MOV r2 from c16 first, for store changes
    vs_program out_fail_prog;   // nine OUTs, then an illegal opcode
    vs_program out_first_prog;  // OUT first
    vs_program in_first_prog;   // IN first

    int trials;
    int failed_trials;
    int long_halts;             // trials whose HALT did not end as the specification gives
    longint fault_before;
    longint start_before;
    int stale_before;

    function new(virtual vs_bench_if vif);
      super.new(vif);
    endfunction

    // PROGRAMS
    function void make_programs();
      fail_prog = new("compare then illegal opcode", 100);
      fail_prog.in_(0);
      for (int i = 0; i < 6; i++)
        fail_prog.mov_const(2, 0);
      fail_prog.set_not_less(0, 9);                // vertices 10 to 15: x >= 9.5
      fail_prog.add(alu(6'h3E, 5'd5, ALL, 5'd0, 5'd0, 8'd0, src(SEL_A)));

      bad_prog = new("illegal opcode first", 150);
      bad_prog.add(alu(6'h3E, 5'd5, ALL, 5'd0, 5'd0, 8'd0, src(SEL_A)));

      if_prog = new("IF first", 200);
      if_prog.if_begin();
      if_prog.mov_const(2, 16);
      if_prog.if_end();
      if_prog.in_(3);
      if_prog.out_reg(2);
      if_prog.finish();

      mov_prog = new("MOV from c16 first", 220);
      mov_prog.mov_const(2, 16);
      mov_prog.in_(3);
      mov_prog.out_reg(2);
      mov_prog.finish();

      end_prog = new("compare before END", 250);
      end_prog.in_(0);
      end_prog.mov_const(2, 1);
      end_prog.set_not_less(0, 9);
      end_prog.out_reg(2);
      end_prog.finish();

      out_fail_prog = new("OUTs then illegal opcode", 300);
      out_fail_prog.in_(0);
      out_fail_prog.mov_const(4, 17);
      for (int i = 0; i < 9; i++)
        out_fail_prog.out_reg(i % 2 == 0 ? 4 : 0);
      out_fail_prog.add(alu(6'h3E, 5'd5, ALL, 5'd0, 5'd0, 8'd0, src(SEL_A)));

      out_first_prog = new("OUT first", 330);
      out_first_prog.out_reg(4);
      out_first_prog.in_(0);
      out_first_prog.out_reg(0);
      out_first_prog.finish();

      in_first_prog = new("IN first", 350);
      in_first_prog.in_(3);
      in_first_prog.out_reg(3);
      in_first_prog.finish();
    endfunction

    task setup();
      bring_up();
      make_programs();
      load_program(fail_prog);
      load_program(bad_prog);
      load_program(if_prog);
      load_program(mov_prog);
      load_program(end_prog);
      load_program(out_fail_prog);
      load_program(out_first_prog);
      load_program(in_first_prog);
      attr_special_percent = 0;
      attr_vertex_words = 1'b1;
    endtask

    // HELPERS
    // A test-mode pulse is shorter than a cycle; otherwise the pin is held over three edges.
    task core_reset(bit pulse);
      @(posedge vif.clk);
      #(0.3 * period_ns);
      vif.rst_n = 1'b0;
      forget_core_state();
      if (pulse) begin
        #(0.3 * period_ns);
      end else begin
        wait_cycles(3);
        #(1.1);
      end
      vif.rst_n = 1'b1;
      wait_cycles(8);
    endtask

    task fresh();
      vif.test_mode = 1'b0;
      ring_sync();
      core_reset(1'b0);
      attr_vertex_words = 1'b1;
      attr_generated = 0;
      attr_on_percent = 100;
      vary_on_percent = 100;
      vary_gap_percent = 0;
      fault_before = vs_restart_peek_pkg::fault_count;
      start_before = vs_restart_peek_pkg::last_start;
      stale_before = vs_restart_peek_pkg::stale_starts;
      trial_failed = 1'b0;
      trials++;
    endtask

    task wait_state(int s, int limit, string what);
      for (int i = 0; i < limit; i++) begin
        @(posedge vif.clk);
        if (vs_restart_peek_pkg::state == s)
          return;
      end
      fail($sformatf("%s: state %0d not reached in %0d cycles", what, s, limit));
    endtask

    // Returns once more errors than count have been seen
    task wait_fault(longint count, int limit, string what);
      for (int i = 0; i < limit; i++) begin
        if (vs_restart_peek_pkg::fault_count > count)
          return;
        @(posedge vif.clk);
      end
      fail($sformatf("%s: no error in %0d cycles", what, limit));
    endtask

    // Words for the next batch, queued for the port and for the model alike
    function void prefeed(int n);
      logic [127:0] word;

      for (int i = 0; i < n; i++) begin
        word = make_attr_word();
        model_attr_q.push_back(word);
        attr_send_q.push_back(word);
      end
    endfunction

    // Words for the port only: the batch that takes them fails before any of its slots issue
    function void feed_unmodelled(int n);
      for (int i = 0; i < n; i++)
        attr_send_q.push_back(make_attr_word());
    endfunction

    // Runs one batch of p in the model and returns its words, without queuing them for the
    // scoreboard. Words already queued by prefeed are used first.
    function int model_words(vs_program p, ref logic [127:0] words[$], output int unsigned err_pc);
      words.delete();
      while (model_attr_q.size() < p.in_count * 16)
        prefeed(1);
      return model.run_batch(p.base, model_attr_q, words, err_pc);
    endfunction

    // Waits for n varying words and compares them, returning the number of differences
    task collect(logic [127:0] expected[$], int limit, output int wrong, output int missing);
      int waited;

      wrong = 0;
      waited = 0;
      while (got_q.size() < expected.size() && waited < limit) begin
        @(posedge vif.clk);
        waited++;
      end
      missing = expected.size() - got_q.size();
      if (missing < 0)
        missing = 0;
      foreach (expected[i])
        if (got_q.size() > 0) begin
          if (got_q.pop_front() !== expected[i])
            wrong++;
          void'(got_cycle_q.pop_front());
        end
    endtask

    // One failure per trial, so that a sweep on a faulty design still prints its whole table
    bit trial_failed;

    function void trial_fail(string what);
      if (trial_failed) begin
        $display("  and %s", what);
        return;
      end
      trial_failed = 1'b1;
      failed_trials++;
      fail(what);
    endfunction

    // A HALT that ends at another edge than the specification's is counted, and fails the test once
    function void halt_miss(string what);
      long_halts++;
      $display("  HALT MISS %s", what);
    endfunction

    // Each fault since the trial began must have left HALT at the first advancing edge with the
    // pipe no longer busy.
    function string halt_text(longint fault, longint expected_exit);
      string drained;

      drained = vs_restart_peek_pkg::first_idle_edge < 0 ? "pipe not drained since"
              : $sformatf("first edge with the pipe drained E+%0d",
                          vs_restart_peek_pkg::first_idle_edge - fault);
      return $sformatf("error at edge E, HALT left at E%s%0d (%s, expected E+%0d)",
                       vs_restart_peek_pkg::last_exit >= fault ? "+" : "",
                       vs_restart_peek_pkg::last_exit - fault, drained, expected_exit - fault);
    endfunction

    // HALT exits of the errors of this trial, each relative to its own error
    function string exits_text(longint first_fault);
      string text;

      text = $sformatf("error E at edge %0d", first_fault);
      for (int i = int'(fault_before); i < vs_restart_peek_pkg::fault_edges.size(); i++) begin
        text = {text, $sformatf(", error at E+%0d", vs_restart_peek_pkg::fault_edges[i] - first_fault)};
        if (i < vs_restart_peek_pkg::exit_edges.size())
          text = {text, $sformatf(" left HALT %0d edges later", vs_restart_peek_pkg::exit_edges[i]
                                                              - vs_restart_peek_pkg::fault_edges[i])};
        else
          text = {text, " still in HALT"};
      end
      return text;
    endfunction

    // The first error of a trial leaves HALT first[0] edges after it, every later one first[1]
    function void check_exits(string line, int offsets[2]);
      for (int i = int'(fault_before); i < vs_restart_peek_pkg::fault_edges.size(); i++)
        if (i >= vs_restart_peek_pkg::exit_edges.size()
            || vs_restart_peek_pkg::exit_edges[i] - vs_restart_peek_pkg::fault_edges[i]
               != offsets[i == int'(fault_before) ? 0 : 1])
          halt_miss(line);
    endfunction

    // OUTCOME AFTER THE CTRL WRITE
    // k >= 2: the written run bit holds, the next batch starts after HALT and runs as the model has
    // it. k <= 1: the write is lost, CTRL reads 0 and STATUS keeps the error.
    task judge_restart(string name, int delay, longint fault, longint expected_exit, int code,
                       int unsigned err_pc, vs_program next, int next_pc, int prior_words);
      longint k;
      logic [127:0] words[$];
      int unsigned next_err;
      int next_code;
      int wrong;
      int missing;
      logic [31:0] data;
      string line;

      k = vs_restart_peek_pkg::last_ctrl - fault;
      line = $sformatf("%s delay %0d: CTRL write at E%s%0d, %s", name, delay, k < 0 ? "" : "+", k,
                       halt_text(fault, expected_exit));
      if (vs_restart_peek_pkg::last_exit != expected_exit)
        halt_miss(line);
      if (k >= 2) begin
        next_code = model_words(next, words, next_err);
        collect(words, 3000, wrong, missing);
        if (vs_restart_peek_pkg::last_start <= fault) begin
          $display("%s: NO BATCH STARTED (state %0d, run %0b)", line, vs_restart_peek_pkg::state,
                   vs_restart_peek_pkg::run_q);
          trial_fail({line, ": run bit kept, but no batch started"});
        end else begin
          $display("%s: batch started at E+%0d, %0d of %0d words wrong, %0d missing", line,
                   vs_restart_peek_pkg::last_start - fault, wrong, words.size(), missing);
          if (vs_restart_peek_pkg::stale_starts != stale_before)
            trial_fail({line, ": a batch started with a compare of the failed batch in the pipe"});
          if (vs_restart_peek_pkg::last_start <= vs_restart_peek_pkg::last_exit)
            trial_fail({line, ": batch started before HALT ended"});
          if (wrong > 0 || missing > 0)
            trial_fail({line, ": next batch differs from the model"});
        end
        write_reg(ADDR_CTRL, 32'h0);
        wait_cycles(40);
        expect_reg(ADDR_BATCHES, 32'(next_code == 0 ? 1 : 0), {line, ": BATCHES"});
      end else begin
        wait_cycles(100);
        $display("%s: %s", line, vs_restart_peek_pkg::last_start > fault ? "BATCH STARTED"
                                                                         : "no batch, write lost");
        if (vs_restart_peek_pkg::last_start > fault)
          trial_fail({line, ": a batch started although the write was lost"});
        if (k >= 0)
          expect_reg(ADDR_CTRL, 32'h0, {line, ": CTRL after a lost write"});
        check_status(code, err_pc, line);
      end
      if (got_q.size() > 0) begin
        trial_fail($sformatf("%s: %0d varying words left over", line, got_q.size()));
        got_q.delete();
        got_cycle_q.delete();
      end
    endtask

    // MID-BATCH ERROR
    task trial_mid(int delay, bit ring_burst);
      int code;
      int unsigned err_pc;
      logic [127:0] words[$];
      longint fault;
      int id[$];
      logic [1:0] kind;
      logic [31:0] data;
      vs_program next;
      logic [31:0] patched;

      fresh();
      code = model_words(fail_prog, words, err_pc);
      if (code != 6 || words.size() != 0)
        fail($sformatf("bench: %s gives error %0d and %0d words in the model", fail_prog.name,
                       code, words.size()));
      prefeed(16);
      idle_from = -1;
      write_reg(ADDR_START_PC, 32'(fail_prog.base));
      write_reg(ADDR_CTRL, 32'h1);
      wait_state(2, 400, "mid-batch error");
      next = ring_burst ? mov_prog : if_prog;
      void'(post(KIND_WRITE, ADDR_START_PC, 32'(next.base), EXPECT_OK));
      wait_cycles(delay);
      if (ring_burst) begin
        // the cidx field of MOV r2 (bits 99:92) goes from 16 to 48, and c16.x changes
        patched = mov_prog.code[0][127:96];
        patched[3:0] = 4'h3;
        void'(post(KIND_WRITE, 14'(mov_prog.base * 4 + 3), patched, EXPECT_EITHER));
        void'(post(KIND_READ, 14'(mov_prog.base * 4 + 3), 32'h0, EXPECT_EITHER, CHECK_SHADOW));
        id.push_back(post(KIND_READ, ADDR_STATUS, 32'h0, EXPECT_OK));
        void'(post(KIND_WRITE, 14'('h800 + 16 * 4), f32(7.25), EXPECT_EITHER));
        void'(post(KIND_READ, 14'('h800 + 16 * 4), 32'h0, EXPECT_EITHER, CHECK_SHADOW));
        id.push_back(post(KIND_READ, ADDR_BATCHES, 32'h0, EXPECT_OK));
        void'(post(KIND_WRITE, ADDR_START_PC, 32'(next.base), EXPECT_OK));
        id.push_back(post(KIND_READ, ADDR_CTRL, 32'h0, EXPECT_OK));
        void'(post(KIND_WRITE, 14'('h800 + 16 * 4 + 1), f32(-3.5), EXPECT_EITHER));
        void'(post(KIND_READ, ADDR_START_PC, 32'h0, EXPECT_OK, CHECK_PC));
      end
      void'(post(KIND_WRITE, ADDR_CTRL, 32'h1, EXPECT_OK));
      ring_sync();
      wait_cycles(40);
      if (vs_restart_peek_pkg::fault_count == fault_before) begin
        trial_fail($sformatf("mid delay %0d: no error", delay));
        return;
      end
      fault = vs_restart_peek_pkg::last_fault;
      if (ring_burst) begin
        ring_wait(id[1], kind, data);
        if (data !== 32'h0)
          trial_fail($sformatf("ring delay %0d: BATCHES %0d after a failed first batch", delay, data));
        ring_wait(id[0], kind, data);
        ring_wait(id[2], kind, data);
      end
      judge_restart(ring_burst ? "ring" : "mid", delay, fault, fault + 17, 6, err_pc, next,
                    next.base, 0);
      // the stores back as the trials found them
      if (ring_burst) begin
        load_program(mov_prog);
        load_constant(16, splat4(32'h3F80_0000));
        ring_sync();
      end
    endtask

    task test_restart_mid();
      setup();
      for (int delay = 96; delay < 150; delay++)
        trial_mid(delay, 1'b0);
      summary("restart_mid");
    endtask

    task test_halt_ring();
      setup();
      for (int delay = 80; delay < 150; delay += 2)
        trial_mid(delay, 1'b1);
      $display("RING %0d store accesses and %0d STATUS reads served in HALT", vs_restart_peek_pkg::halt_stores,
               vs_restart_peek_pkg::halt_status_reads);
      if (vs_restart_peek_pkg::halt_stores == 0 || vs_restart_peek_pkg::halt_status_reads == 0)
        fail("bench: no store access or STATUS read fell in HALT");
      if (vs_restart_peek_pkg::halt_refusals > 0)
        fail($sformatf("%0d store accesses refused in HALT", vs_restart_peek_pkg::halt_refusals));
      if (vs_restart_peek_pkg::halt_status > 0)
        fail($sformatf("%0d STATUS reads in HALT without idle or the error (first at edge %0d)",
                       vs_restart_peek_pkg::halt_status, vs_restart_peek_pkg::halt_status_edge));
      summary("halt_ring");
    endtask

    // ERROR FOUND IN THE WAIT, PIPE DRAINED
    // The first instruction is illegal. A second CTRL write that sets the run bit follows the first
    // by delay cycles; if it holds, the same error is found again after the next wait.
    task trial_wait_drained(int delay);
      longint first_fault;
      longint k;
      int faults;
      string line;

      fresh();
      feed_unmodelled(1);
      write_reg(ADDR_START_PC, 32'(bad_prog.base));
      idle_from = -1;
      void'(post(KIND_WRITE, ADDR_CTRL, 32'h1, EXPECT_OK));
      wait_cycles(delay);
      void'(post(KIND_WRITE, ADDR_CTRL, 32'h1, EXPECT_OK));
      ring_sync();
      wait_cycles(100);
      faults = int'(vs_restart_peek_pkg::fault_count - fault_before);
      if (faults == 0) begin
        trial_fail($sformatf("wait_drained delay %0d: no error", delay));
        return;
      end
      first_fault = vs_restart_peek_pkg::fault_edges[fault_before];
      k = vs_restart_peek_pkg::last_ctrl - first_fault;
      line = $sformatf("wait_drained delay %0d: second CTRL write at E%s%0d, %0d errors, %s, state %0d, run %0b",
                       delay, k >= 0 ? "+" : "", k, faults, exits_text(first_fault),
                       vs_restart_peek_pkg::state, vs_restart_peek_pkg::run_q);
      $display("%s", line);
      check_exits(line, '{1, 1});
      if (vs_restart_peek_pkg::state != 0 || vs_restart_peek_pkg::run_q)
        trial_fail({line, ": not idle with the run bit clear"});
      if (k >= 2 && faults != 2)
        trial_fail({line, ": run bit set after the error, but the wait did not find it again"});
      if (k < 2 && faults != 1)
        trial_fail({line, ": a write lost to the error started a batch"});
      check_status(6, bad_prog.base, line);
      write_reg(ADDR_CTRL, 32'h0);
    endtask

    task test_wait_drained();
      setup();
      for (int delay = 0; delay < 40; delay++)
        trial_wait_drained(delay);
      summary("wait_drained");
    endtask

    // ERROR FOUND IN THE WAIT, PIPE STILL DRAINING
    // END with the run bit set and no word: the wait, with START_PC already on the illegal opcode.
    // The next batch's words come t cycles after END, so that the error is found before, at and
    // after the drain's end. Then START_PC and CTRL restart with the IF program.
    task trial_wait_draining(int t);
      int code;
      int unsigned err_pc;
      logic [127:0] words[$];
      int wrong;
      int missing;
      longint done_before;
      longint done_edge;
      longint fault;
      longint expected_exit;
      string line;

      fresh();
      code = model_words(end_prog, words, err_pc);
      idle_from = -1;
      done_before = vs_restart_peek_pkg::last_done;
      write_reg(ADDR_START_PC, 32'(end_prog.base));
      write_reg(ADDR_CTRL, 32'h1);
      wait_state(2, 400, "wait draining");
      write_reg(ADDR_START_PC, 32'(bad_prog.base));
      for (int i = 0; i < 400 && vs_restart_peek_pkg::last_done == done_before; i++)
        @(posedge vif.clk);
      done_edge = vs_restart_peek_pkg::last_done;
      wait_cycles(t);
      prefeed(16);
      wait_fault(fault_before, 200, "wait draining");
      fault = vs_restart_peek_pkg::last_fault;
      wait_cycles(30);
      expected_exit = fault + 1 > done_edge + 17 ? fault + 1 : done_edge + 17;
      line = $sformatf("wait_draining t %0d: END's last slot at E%0d, %s", t, done_edge - fault,
                       halt_text(fault, expected_exit));
      $display("%s", line);
      if (vs_restart_peek_pkg::last_exit != expected_exit)
        halt_miss(line);
      collect(words, 2000, wrong, missing);
      if (wrong > 0 || missing > 0)
        trial_fail({line, ": the batch before the error differs from the model"});
      check_status(6, bad_prog.base, line);
      write_reg(ADDR_START_PC, 32'(if_prog.base));
      write_reg(ADDR_CTRL, 32'h1);
      code = model_words(if_prog, words, err_pc);
      collect(words, 2000, wrong, missing);
      if (wrong > 0 || missing > 0)
        trial_fail({line, ": the batch after the error differs from the model"});
      write_reg(ADDR_CTRL, 32'h0);
      wait_cycles(40);
      expect_reg(ADDR_BATCHES, 32'd2, {line, ": BATCHES"});
    endtask

    task test_wait_draining();
      setup();
      for (int t = 0; t <= 24; t++)
        trial_wait_draining(t);
      summary("wait_draining");
    endtask

    // END WITH A BAD TARGET
    // START_PC moves to the illegal opcode during the batch and the next words are there, so END
    // finds the error. A second CTRL write lands at E+k; if it holds, the wait finds it again.
    task trial_end_target(int delay);
      int code;
      int unsigned err_pc;
      logic [127:0] words[$];
      int wrong;
      int missing;
      int faults;
      longint first_fault;
      longint k;
      string line;

      fresh();
      code = model_words(end_prog, words, err_pc);
      feed_unmodelled(16);
      idle_from = -1;
      write_reg(ADDR_START_PC, 32'(end_prog.base));
      write_reg(ADDR_CTRL, 32'h1);
      wait_state(2, 400, "END target");
      void'(post(KIND_WRITE, ADDR_START_PC, 32'(bad_prog.base), EXPECT_OK));
      wait_cycles(delay);
      void'(post(KIND_WRITE, ADDR_CTRL, 32'h1, EXPECT_OK));
      ring_sync();
      wait_fault(fault_before, 300, "END target");
      wait_cycles(150);
      first_fault = vs_restart_peek_pkg::fault_edges[fault_before];
      k = vs_restart_peek_pkg::last_ctrl - first_fault;
      faults = int'(vs_restart_peek_pkg::fault_count - fault_before);
      line = $sformatf("end_target delay %0d: END's last slot at E%s%0d, CTRL write at E%s%0d, %0d errors, %s, state %0d, run %0b",
                       delay, vs_restart_peek_pkg::last_done >= first_fault ? "+" : "",
                       vs_restart_peek_pkg::last_done - first_fault, k >= 0 ? "+" : "", k, faults,
                       exits_text(first_fault), vs_restart_peek_pkg::state, vs_restart_peek_pkg::run_q);
      $display("%s", line);
      check_exits(line, '{17, 1});
      if (vs_restart_peek_pkg::last_done != first_fault)
        trial_fail({line, ": the error was not found at END"});
      if (k >= 2 && faults != 2)
        trial_fail({line, ": run bit set after the error, but the wait did not find it again"});
      if (k < 2 && faults != 1)
        trial_fail({line, ": a write lost to the error started a batch"});
      if (vs_restart_peek_pkg::state != 0 || vs_restart_peek_pkg::run_q)
        trial_fail({line, ": not idle with the run bit clear"});
      collect(words, 2000, wrong, missing);
      if (wrong > 0 || missing > 0)
        trial_fail({line, ": the batch before the error differs from the model"});
      write_reg(ADDR_CTRL, 32'h0);
      wait_cycles(20);
      expect_reg(ADDR_BATCHES, 32'd1, {line, ": BATCHES"});
    endtask

    task test_end_target();
      setup();
      for (int delay = 40; delay < 100; delay++)
        trial_end_target(delay);
      summary("end_target");
    endtask

    // STALLS AROUND THE ERROR AND THE RESTART
    // Nine OUTs against a slow sink, then the illegal opcode: the error is often found while the
    // last OUT stalls. The restart opens with OUT (FIFO still full) or with IN (no word yet).
    task trial_stall(int t);
      int code;
      int unsigned err_pc;
      logic [127:0] words[$];
      logic [127:0] next_words[$];
      int wrong;
      int missing;
      longint fault;
      longint stalled_before;
      int sink;
      vs_program next;
      string line;

      fresh();
      stalled_before = vs_restart_peek_pkg::stalled_faults;
      vary_on_percent = 10 + 7 * (t % 5);
      code = model_words(out_fail_prog, words, err_pc);
      idle_from = -1;
      write_reg(ADDR_START_PC, 32'(out_fail_prog.base));
      write_reg(ADDR_CTRL, 32'h1);
      wait_state(2, 400, "stall");
      next = t % 2 == 0 ? out_first_prog : in_first_prog;
      write_reg(ADDR_START_PC, 32'(next.base));
      wait_fault(fault_before, 6000, "stall");
      fault = vs_restart_peek_pkg::last_fault;
      // the restart: the run bit from t cycles after the error, and the sink held off or the
      // words for IN kept back until t cycles after that
      sink = vary_on_percent;
      if (next == in_first_prog)
        attr_on_percent = 0;
      else
        vary_on_percent = 0;
      wait_cycles(t);
      write_reg(ADDR_CTRL, 32'h1);
      wait_cycles(t);
      prefeed(16);
      code = model_words(next, next_words, err_pc);
      attr_on_percent = 100;
      vary_on_percent = sink;
      line = $sformatf("stall t %0d (%s, sink %0d%%): error found after %0d stalled cycles, %s", t,
                       next.name, vary_on_percent, vs_restart_peek_pkg::stalled_faults - stalled_before,
                       halt_text(fault, fault + 17));
      if (vs_restart_peek_pkg::last_exit != fault + 17)
        halt_miss(line);
      foreach (next_words[i])
        words.push_back(next_words[i]);
      collect(words, 8000, wrong, missing);
      $display("%s, next batch at E+%0d%s", line, vs_restart_peek_pkg::last_start - fault,
               vs_restart_peek_pkg::first_stalled ? ", its first slot stalled" : "");
      if (wrong > 0 || missing > 0)
        trial_fail($sformatf("%s: %0d words wrong, %0d missing", line, wrong, missing));
      if (vs_restart_peek_pkg::stale_starts != stale_before)
        trial_fail({line, ": a batch started with a compare in the pipe"});
      write_reg(ADDR_CTRL, 32'h0);
      wait_cycles(40);
    endtask

    task test_halt_stalls();
      setup();
      for (int t = 0; t <= 24; t++)
        trial_stall(t);
      if (vs_restart_peek_pkg::halt_stalls > 0)
        fail($sformatf("%0d stalled edges in HALT", vs_restart_peek_pkg::halt_stalls));
      summary("halt_stalls");
    endtask

    // RESETS DURING HALT
    // A core reset (pin held three edges, or a test-mode pulse shorter than a cycle) or a ring
    // reset t cycles after the error. After it the registers read as after any reset, or the
    // shader goes on, and the IF program then runs with clear predicates.
    task trial_reset(int t, int mode);
      int code;
      int unsigned err_pc;
      logic [127:0] words[$];
      int wrong;
      int missing;
      longint fault;
      string line;

      fresh();
      code = model_words(fail_prog, words, err_pc);
      prefeed(16);
      idle_from = -1;
      write_reg(ADDR_START_PC, 32'(fail_prog.base));
      write_reg(ADDR_CTRL, 32'h1);
      wait_state(2, 400, "reset");
      write_reg(ADDR_START_PC, 32'(if_prog.base));
      wait_fault(fault_before, 400, "reset");
      fault = vs_restart_peek_pkg::last_fault;
      line = $sformatf("reset t %0d, %s", t, mode == 0 ? "core pin" : mode == 1 ? "core test-mode pulse" : "ring");
      if (mode < 2) begin
        vif.test_mode = mode[0];
        wait_cycles(t);
        core_reset(mode == 1);
        after_core_reset(line);
        vif.test_mode = 1'b0;
        // the attribute FIFO was emptied: words again, and the registers the IF program reads
        prefeed(16);
        write_reg(ADDR_START_PC, 32'(fail_prog.base));
        write_reg(ADDR_CTRL, 32'h1);
        wait_fault(fault_before + 1, 400, {line, ", second error"});
        code = model_words(fail_prog, words, err_pc);
        prefeed(16);
        fault = vs_restart_peek_pkg::last_fault;
        write_reg(ADDR_START_PC, 32'(if_prog.base));
      end else begin
        wait_cycles(t);
        @(posedge vif.ring_clk);
        #(3.1);
        vif.ring_rst_n = 1'b0;
        repeat (3)
          @(posedge vif.ring_clk);
        #(2.3);
        vif.ring_rst_n = 1'b1;
        repeat (3)
          @(posedge vif.ring_clk);
      end
      wait_cycles(30);
      if (vs_restart_peek_pkg::last_exit != fault + 17)
        halt_miss({line, ": ", halt_text(fault, fault + 17)});
      write_reg(ADDR_CTRL, 32'h1);
      code = model_words(if_prog, words, err_pc);
      collect(words, 2000, wrong, missing);
      $display("%s: %s, next batch %0d words wrong, %0d missing", line, halt_text(fault, fault + 17),
               wrong, missing);
      if (wrong > 0 || missing > 0)
        trial_fail({line, ": the IF program differs from the model"});
      if (vs_restart_peek_pkg::stale_starts != stale_before)
        trial_fail({line, ": a batch started with a compare in the pipe"});
      write_reg(ADDR_CTRL, 32'h0);
      wait_cycles(40);
    endtask

    task test_halt_resets();
      setup();
      for (int mode = 0; mode < 3; mode++)
        for (int t = 0; t <= 20; t += 2)
          trial_reset(t, mode);
      summary("halt_resets");
    endtask

    // STATUS AROUND THE ERROR
    // STATUS is read at every ring cycle from before the error to after it. A read served at edge
    // n returns the register values before that edge, as a CTRL write served at edge n takes effect
    // at it. The specification's edges are taken in that sense: idle from E, the error from E+1.
    task trial_status(int delay);
      int code;
      int unsigned err_pc;
      logic [127:0] words[$];
      int first;
      longint fault;
      longint n;
      logic [31:0] data;
      string line;

      fresh();
      code = model_words(fail_prog, words, err_pc);
      idle_from = -1;
      write_reg(ADDR_START_PC, 32'(fail_prog.base));
      write_reg(ADDR_CTRL, 32'h1);
      wait_state(2, 400, "status edges");
      wait_cycles(delay);
      first = vs_restart_peek_pkg::status_edges.size();
      for (int i = 0; i < 12; i++) begin
        void'(post(KIND_READ, ADDR_STATUS, 32'h0, EXPECT_OK));
        @(posedge vif.ring_clk);
      end
      ring_sync();
      wait_cycles(30);
      fault = vs_restart_peek_pkg::fault_edges[fault_before];
      line = $sformatf("status delay %0d:", delay);
      for (int i = first; i < vs_restart_peek_pkg::status_edges.size(); i++) begin
        n = vs_restart_peek_pkg::status_edges[i] - fault;
        data = vs_restart_peek_pkg::status_words[i];
        if (n < -3 || n > 4)
          continue;
        line = {line, $sformatf(" E%s%0d idle %0b code %0d;", n >= 0 ? "+" : "", n, data[0], data[7:4])};
        if (n >= 0 && data[0] && data[7:4] != 4'(code))
          trial_fail($sformatf("status delay %0d: STATUS read served at E+%0d reads idle with error %0d, not the error %0d",
                               delay, n, data[7:4], code));
        if (n >= 0 && n <= 1 && data[0])
          trial_fail($sformatf("status delay %0d: STATUS read served at E+%0d reads idle, the specification has it busy up to E+1",
                               delay, n));
        if (n >= 2 && !data[0])
          trial_fail($sformatf("status delay %0d: STATUS read served at E+%0d reads busy, the specification has it idle from E+2",
                               delay, n));
      end
      $display("%s", line);
    endtask

    task test_status_edges();
      setup();
      for (int delay = 110; delay < 122; delay++)
        trial_status(delay);
      summary("status_edges");
    endtask

    function void summary(string name);
      $display("%s: %0d trials, %0d failed, %0d with HALT not left as specified, %0d starts with a compare in the pipe",
               name, trials, failed_trials, long_halts, vs_restart_peek_pkg::stale_starts);
      if (long_halts > 0)
        fail($sformatf("%s: %0d trials left HALT at another edge than the specification gives", name,
                       long_halts));
    endfunction

    virtual task run_other_test(string name);
      case (name)
        "restart_mid":   test_restart_mid();
        "halt_ring":     test_halt_ring();
        "wait_drained":  test_wait_drained();
        "wait_draining": test_wait_draining();
        "end_target":    test_end_target();
        "halt_stalls":   test_halt_stalls();
        "halt_resets":   test_halt_resets();
        "status_edges":  test_status_edges();
        default:         fail($sformatf("unknown test '%s'", name));
      endcase
    endtask
  endclass

endpackage
