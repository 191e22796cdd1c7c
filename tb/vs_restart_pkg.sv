package vs_restart_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import vs_asm_pkg::*;
  import vs_bench_pkg::*;
  import vs_env_pkg::*;

  // GATE REGISTRY
  // Filled at time zero by the probes on the kit's clock-gate cells. Only the sequencer's batch
  // and control gates are timed; the times are in ps.
  localparam int GATE_OTHER   = 0;
  localparam int GATE_BATCH   = 1;
  localparam int GATE_CONTROL = 2;

  int     batch_gates = 0;
  int     control_gates = 0;
  longint batch_opened[$];
  longint control_opened[$];

  function automatic longint to_ps(realtime t);
    return longint'(t * 1000.0);
  endfunction

  function automatic bit has_text(string name, string part);
    for (int i = 0; i + part.len() <= name.len(); i++)
      if (name.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int add_gate(string path);
    if (has_text(path, "u_sequencer.u_gate_batch.")) begin
      batch_gates++;
      return GATE_BATCH;
    end
    if (has_text(path, "u_sequencer.u_gate_control.")) begin
      control_gates++;
      return GATE_CONTROL;
    end
    return GATE_OTHER;
  endfunction

  function automatic void gate_opened(int kind, realtime t);
    if (kind == GATE_BATCH)
      batch_opened.push_back(to_ps(t));
    else if (kind == GATE_CONTROL)
      control_opened.push_back(to_ps(t));
  endfunction

  // TRIAL SETS
  localparam int SET_PLAIN  = 0;
  localparam int SET_STALLS = 1;
  localparam int SET_WAIT   = 2;
  localparam int OFFSETS    = 20;

  // Outcomes of one trial
  localparam int FRESH    = 0;   // restarted, varying words as a fresh batch
  localparam int STALE    = 1;   // restarted, varying words differ from a fresh batch
  localparam int EARLY    = 2;   // restarted before the pipe had drained
  localparam int LOST     = 3;   // no restart, CTRL reads 0
  localparam int STUCK    = 4;   // no restart, run bit set
  localparam int REFAULT  = 5;   // restarted at the failing start PC and failed again in the wait
  localparam int OUTCOMES = 6;

  class vs_restart_env extends vs_env;

    function new(virtual vs_bench_if vif);
      super.new(vif);
    endfunction

    // CORE EDGES
    function longint now_ps();
      return to_ps($realtime);
    endfunction

    // Edge numbers count core clock edges from origin_ps. A ring time maps to the last core edge
    // at or before it and to its phase within that core cycle.
    longint period_ps;
    longint ring_ps;
    longint origin_ps;

    function longint edge_at(longint t);
      return (t - origin_ps) / period_ps;
    endfunction

    function longint phase_at(longint t);
      return (t - origin_ps) % period_ps;
    endfunction

    function longint now_edge();
      return edge_at(now_ps());
    endfunction

    task until_edge(longint e);
      while (now_edge() < e)
        @(posedge vif.clk);
      #1;
    endtask

    // RING TIMING
    // The node takes a flit at a ring edge, and the core serves the request a fixed number of
    // core edges later for each phase of that ring edge, while nothing else is queued. The
    // sequencer's control gate shows the serving edge of a CTRL write while the core is idle.
    longint sampled_at[int];       // request id, time the node took its flit
    int     latency[longint];      // phase, core edges from the flit to the serving edge

    function void ring_sample(logic valid);
      if (valid === 1'b1 && in_is_request)
        sampled_at[in_req.id] = now_ps();
    endfunction

    function bit known_phase(longint t);
      return latency.exists(phase_at(t));
    endfunction

    function longint serve_edge_at(longint t);
      return edge_at(t) + latency[phase_at(t)];
    endfunction

    function bit served_edge(int id, output longint e);
      e = 0;
      if (!sampled_at.exists(id) || !known_phase(sampled_at[id]))
        return 1'b0;
      e = serve_edge_at(sampled_at[id]);
      sampled_at.delete(id);
      return 1'b1;
    endfunction

    // Waits for the next ring edge and a little after it: requests posted now leave at the next
    // ring edge, so a pair posted here is taken at ring edges +2 and +3.
    task at_ring_edge(output longint t);
      @(posedge vif.ring_clk);
      t = now_ps();
      #1;
    endtask

    function bit calibrated_ahead(longint t);
      for (int m = 0; m < 24; m++)
        if (!known_phase(t + m * ring_ps))
          return 1'b0;
      return 1'b1;
    endfunction

    task calibrate();
      int rounds;
      longint t;
      longint first;
      longint w;
      int status_id;
      int ctrl_id;
      logic [1:0] kind;
      logic [31:0] data;

      rounds = 0;
      for (int round = 0; round < 40; round++) begin
        wait_cycles(24 + round % 5);
        at_ring_edge(t);
        control_opened.delete();
        status_id = post(KIND_READ, ADDR_STATUS, 32'h0, EXPECT_OK, CHECK_STATUS);
        ctrl_id = post(KIND_WRITE, ADDR_CTRL, 32'h1, EXPECT_OK);
        ring_wait(status_id, kind, data);
        ring_wait(ctrl_id, kind, data);
        wait_cycles(4);
        if (!sampled_at.exists(ctrl_id)) begin
          problem("calibration: the node never took the CTRL write");
          return;
        end
        t = sampled_at[ctrl_id];
        sampled_at.delete(ctrl_id);
        sampled_at.delete(status_id);
        first = -1;
        foreach (control_opened[i])
          if (first < 0 && control_opened[i] >= t)
            first = control_opened[i];
        if (first < 0 || control_opened[0] < t) begin
          problem($sformatf("calibration: the sequencer's control gate %s",
                            first < 0 ? "never opened for a CTRL write while idle"
                                      : "opened while idle before the CTRL write"));
          return;
        end
        w = edge_at(first) - edge_at(t);
        if (latency.exists(phase_at(t)) && latency[phase_at(t)] != w) begin
          problem($sformatf("calibration: a flit %0d ps into the core cycle was served after %0d and after %0d core edges",
                            phase_at(t), latency[phase_at(t)], w));
          return;
        end
        latency[phase_at(t)] = int'(w);
        write_reg(ADDR_CTRL, 32'h0);
        rounds++;
        if (rounds >= 6 && calibrated_ahead(t))
          break;
      end
      foreach (latency[p])
        $display("RESTART calibration: a CTRL write taken by the node %0d ps after a core edge is served %0d core edges later",
                 p, latency[p]);
      if (!calibrated_ahead(t))
        problem("calibration: not every phase of the ring clock was seen");
      wait_cycles(24);
    endtask

    // PROBLEMS
    // Counted without the cap of fail(), so that a run on a faulty design names every offset.
    function void problem(string message);
      errors++;
      $display("%t ERROR %s", $realtime, message);
    endfunction

    // PROGRAMS
    // The failed batch writes r2, sends two OUTs that stall on a full varying FIFO when the sink
    // holds off, sets the predicates of vertices 10 to 15 with SGE and meets an illegal opcode.
    // The restarted program opens with an IF on those predicates, which a fresh batch has clear.
    localparam int FAIL_BASE  = 100;
    localparam int FRESH_BASE = 200;
    localparam int WAIT_BASE  = 300;
    localparam int FAIL_INDEX = 6;            // instruction of the failed batch that faults
    localparam logic [5:0] ILLEGAL = 6'h3E;

    vs_program failing;
    vs_program fresh;
    vs_program failing_first;

    function void make_programs();
      failing = new("compare then illegal opcode", FAIL_BASE);
      failing.in_(0);
      failing.mov_const(2, 0);
      failing.mov_const(2, 0);
      failing.out_reg(2);
      failing.out_reg(0);
      failing.set_not_less(0, 9);
      failing.add(alu(ILLEGAL, 5'd5, ALL, 5'd0, 5'd0, 8'd0, src(SEL_A)));

      fresh = new("IF first", FRESH_BASE);
      fresh.if_begin();
      fresh.mov_const(2, 16);
      fresh.if_end();
      fresh.in_(3);
      fresh.out_reg(2);
      fresh.finish();

      failing_first = new("illegal opcode first", WAIT_BASE);
      failing_first.add(alu(ILLEGAL, 5'd5, ALL, 5'd0, 5'd0, 8'd0, src(SEL_A)));
    endfunction

    function logic [31:0] error_status(int unsigned pc);
      return {7'b0, 9'(pc), 8'b0, 4'd6, 4'b0001};
    endfunction

    // WORDS
    // The words of a trial go to the model's queue at once and to the port when the trial says.
    logic [127:0] held[$];

    function void hold_words(int n);
      for (int i = 0; i < n; i++) begin
        logic [127:0] word;

        word = make_attr_word();
        model_attr_q.push_back(word);
        held.push_back(word);
      end
    endfunction

    function void release_words();
      while (held.size() > 0)
        attr_send_q.push_back(held.pop_front());
    endfunction

    // Runs the IF-first program on words left by a trial without a restart, so that the next
    // trial starts with an empty attribute FIFO.
    task use_up_words();
      int code;
      int unsigned err_pc;

      release_words();
      if (model_attr_q.size() == 0)
        return;
      attr_on_percent = 100;
      vary_on_percent = 100;
      write_reg(ADDR_START_PC, 32'(FRESH_BASE));
      model_batches(fresh, FRESH_BASE, model_attr_q.size() / 16, code, err_pc);
      write_reg(ADDR_CTRL, 32'h1);
      wait_outputs(4000, "words left by a trial");
      write_reg(ADDR_CTRL, 32'h0);
      wait_idle("words left by a trial");
      wait_cycles(24);
    endtask

    // The restarted batch against the model's fresh batch, vertex by vertex.
    task check_fresh(output logic [15:0] differing);
      logic [127:0] expected[$];
      int unsigned err_pc;
      int code;
      int waited;

      differing = '0;
      code = model.run_batch(FRESH_BASE, model_attr_q, expected, err_pc);
      batch_number++;
      batches_since_reset++;
      if (code != 0)
        problem($sformatf("bench: the IF-first program gives error %0d in the model", code));
      waited = 0;
      while ((exp_q.size() > 0 || got_q.size() < expected.size()) && waited < 4000) begin
        @(posedge vif.clk);
        waited++;
      end
      if (exp_q.size() > 0 || got_q.size() < expected.size()) begin
        problem($sformatf("restarted batch: %0d of %0d varying words after %0d cycles",
                          got_q.size(), expected.size(), waited));
        differing = '1;
        got_q.delete();
        got_cycle_q.delete();
        return;
      end
      foreach (expected[i]) begin
        logic [127:0] got;

        got = got_q.pop_front();
        void'(got_cycle_q.pop_front());
        if (got !== expected[i])
          differing[i % 16] = 1'b1;
      end
    endtask

    // BOOKKEEPING
    bit     covered[3][OFFSETS + 1];
    bit     outcome_at[3][OUTCOMES][OFFSETS + 1];
    string  set_names[3] = '{"plain", "stalls", "wait"};
    string  outcome_names[OUTCOMES] = '{"restarted as a fresh batch",
                                        "restarted with the predicates of the failed batch",
                                        "restarted before the pipe had drained",
                                        "lost to the error",
                                        "stayed in HALT with the run bit set",
                                        "restarted and failed again in the wait"};

    int     stalled_outs = 0;      // trials whose failed batch stalled on a full varying FIFO
    int     late_words = 0;        // trials whose restarted batch had no word before the drain

    function void record(int set, longint k, int outcome);
      if (k >= 1 && k <= OFFSETS) begin
        covered[set][k] = 1'b1;
        outcome_at[set][outcome][k] = 1'b1;
      end
    endfunction

    function int uncovered(int set);
      int n;

      n = 0;
      for (int k = 1; k <= OFFSETS; k++)
        if (!covered[set][k])
          n++;
      return n;
    endfunction

    // STATUS served at edge x of a trial whose error edge is e and whose CTRL write lands at w
    function void check_status_at(longint x, longint e, longint w, logic [31:0] data,
                                  logic [31:0] until_error, int unsigned pc, string what);
      if (x <= e - 1 && data !== until_error)
        problem($sformatf("%s: STATUS served at E%0d reads %08h, expected %08h", what, x - e, data,
                          until_error));
      if (x >= e + 2 && x < w && data !== error_status(pc))
        problem($sformatf("%s: STATUS served at E+%0d, before the CTRL write, reads %08h, expected %08h",
                          what, x - e, data, error_status(pc)));
    endfunction

    // ERROR IN THE MIDDLE OF A BATCH
    // One trial: the failed batch starts from the wait after delay edges, and at the edge at
    // which its compare becomes current the error edge E is 16 edges ahead. A STATUS read and a
    // CTRL write that sets the run bit are then posted at the ring edge whose serving edge gives
    // the offset wanted. With stalls, the varying sink holds off and the restarted batch's words
    // come from words_after edges past the compare.
    task middle_trial(int set, int trial, int delay, int words_after);
      string what;
      int code;
      int unsigned err_pc;
      longint compare_edge;
      longint predicted;
      longint t;
      longint w;
      longint x;
      longint e;
      longint k;
      longint restart;
      longint release_edge;
      int chosen;
      int status_id;
      int ctrl_id;
      logic [1:0] kind;
      logic [31:0] status;
      logic [31:0] ignored;
      logic [31:0] ctrl;
      logic [15:0] differing;
      int outcome;
      bit seen;
      string stalls;

      what = $sformatf("%s trial %0d", set_names[set], trial);

      // the failed batch, in the model and at the port
      write_reg(ADDR_START_PC, 32'(FAIL_BASE));
      hold_words(16);
      model_batches(failing, FAIL_BASE, 1, code, err_pc);
      if (code != 6 || err_pc != FAIL_BASE + FAIL_INDEX)
        problem($sformatf("bench: the failing program gives error %0d at %0d in the model", code,
                          err_pc));
      batch_opened.delete();
      write_reg(ADDR_CTRL, 32'h1);
      wait_cycles(delay);
      release_words();
      hold_words(16);
      if (set == SET_PLAIN)
        release_words();

      // START_PC for the restart, while the failed batch runs
      wait_batch_gate(0, 4000, seen);
      if (!seen) begin
        problem({what, ": the failed batch never started"});
        return;
      end
      write_reg(ADDR_START_PC, 32'(FRESH_BASE));

      // the compare becomes current
      wait_batch_gate(FAIL_INDEX - 1, 8000, seen);
      if (!seen) begin
        problem({what, ": the compare never became current"});
        return;
      end
      compare_edge = edge_at(batch_opened[FAIL_INDEX - 1]);
      predicted = compare_edge + 16;
      at_ring_edge(t);
      chosen = pick_ring_edge(set, t, predicted);

      release_edge = compare_edge + words_after;
      fork
        begin
          if (set != SET_PLAIN) begin
            until_edge(release_edge);
            release_words();
          end
        end
        begin
          repeat (chosen)
            @(posedge vif.ring_clk);
          if (chosen > 0)
            #1;
          status_id = post(KIND_READ, ADDR_STATUS, 32'h0, EXPECT_OK);
          ctrl_id = post(KIND_WRITE, ADDR_CTRL, 32'h1, EXPECT_OK);
          ring_wait(status_id, kind, status);
          ring_wait(ctrl_id, kind, ignored);
        end
      join

      // the error edge and the serving edges
      wait_batch_gate(FAIL_INDEX, 400, seen);
      if (!seen) begin
        problem({what, ": no error after the compare"});
        return;
      end
      e = edge_at(batch_opened[FAIL_INDEX]);
      if (!served_edge(ctrl_id, w) || !served_edge(status_id, x)) begin
        problem({what, ": a request was taken at a phase of the ring clock that was not calibrated"});
        return;
      end
      k = w - e;
      check_status_at(x, e, w, status, 32'h0, FAIL_BASE + FAIL_INDEX, what);

      // stalls of the two OUTs, and where the restarted batch's words came
      stalls = "";
      if (set == SET_STALLS) begin
        longint out_stalls;

        out_stalls = edge_at(batch_opened[FAIL_INDEX - 1]) - edge_at(batch_opened[3]) - 32;
        if (out_stalls > 0)
          stalled_outs++;
        if (release_edge > e + 16)
          late_words++;
        stalls = $sformatf(" (OUTs stalled %0d edges, words from E%s%0d)", out_stalls,
                           release_edge >= e ? "+" : "", release_edge - e);
      end

      // the restart, if any
      wait_batch_gate(FAIL_INDEX + 1, 300 + int'(release_edge > e ? release_edge - e : 0), seen);
      restart = seen ? edge_at(batch_opened[FAIL_INDEX + 1]) : -1;
      read_reg(ADDR_CTRL, ctrl);
      if (seen) begin
        check_fresh(differing);
        outcome = differing != 0 ? STALE : restart <= e + 17 ? EARLY : FRESH;
        if (ctrl !== 32'h1)
          problem($sformatf("%s: CTRL reads %08h after the restart, expected 00000001", what, ctrl));
        $display("RESTART %s%s: CTRL write at E+%0d, STATUS read at E%s%0d: batch started at E+%0d%s",
                 what, stalls, k, x >= e ? "+" : "", x - e, restart - e,
                 differing != 0 ? $sformatf(", vertices %04h differ from a fresh batch", differing)
                                : ", words as a fresh batch");
        if (k <= 1)
          problem($sformatf("%s: a CTRL write served at E+%0d restarted the shader", what, k));
        if (restart <= e + 17)
          problem($sformatf("%s: CTRL write at E+%0d, the batch started at E+%0d, before the pipe had drained",
                            what, k, restart - e));
        if (differing != 0)
          problem($sformatf("%s: CTRL write at E+%0d, the restarted batch's words differ from a fresh batch's for vertices %04h",
                            what, k, differing));
      end else begin
        read_reg(ADDR_STATUS, status);
        outcome = ctrl[0] === 1'b1 ? STUCK : LOST;
        $display("RESTART %s%s: CTRL write at E+%0d, STATUS read at E%s%0d: no batch, CTRL %08h, STATUS %08h",
                 what, stalls, k, x >= e ? "+" : "", x - e, ctrl, status);
        if (ctrl[0] === 1'b1)
          problem($sformatf("%s: CTRL write at E+%0d, the shader stays in HALT with the run bit set (STATUS %08h)",
                            what, k, status));
        else if (k >= 2)
          problem($sformatf("%s: CTRL write at E+%0d was lost", what, k));
        if (k == 1 && (ctrl !== 32'h0 || status !== error_status(FAIL_BASE + FAIL_INDEX)))
          problem($sformatf("%s: after a CTRL write at E+1, CTRL %08h and STATUS %08h, expected 0 and %08h",
                            what, ctrl, status, error_status(FAIL_BASE + FAIL_INDEX)));
      end
      if (k >= 1)
        record(set, k, outcome);

      // back to idle with the pipe drained
      attr_on_percent = 100;
      vary_on_percent = 100;
      vary_gap_percent = 0;
      write_reg(ADDR_CTRL, 32'h0);
      wait_idle(what);
      use_up_words();
      check_batches(what);
      wait_cycles(24);
    endtask

    // Chooses among the next ten ring edges the one after which a STATUS read and a CTRL write
    // are posted, from the serving edge that the calibration gives: first an offset not yet
    // covered, else any from 1 to 20. Returns how many ring edges to wait.
    function int pick_ring_edge(int set, longint t, longint error_edge);
      int best;
      int fallback;
      longint k;
      longint best_k;

      best = -1;
      best_k = OFFSETS + 1;
      fallback = -1;
      for (int m = 0; m < 10; m++) begin
        longint sample;

        sample = t + (m + 3) * ring_ps;
        if (!known_phase(sample))
          continue;
        k = serve_edge_at(sample) - error_edge;
        if (k < 1 || k > OFFSETS)
          continue;
        if (!covered[set][k] && k < best_k) begin
          best = m;
          best_k = k;
        end
        if (fallback < 0 || rng.chance(30))
          fallback = m;
      end
      if (best >= 0)
        return best;
      if (fallback >= 0)
        return fallback;
      return 4;
    endfunction

    task wait_batch_gate(int index, int limit, output bit seen);
      for (int i = 0; i < limit; i++) begin
        if (batch_opened.size() > index) begin
          seen = 1'b1;
          return;
        end
        @(posedge vif.clk);
      end
      seen = batch_opened.size() > index;
    endtask

    // ERROR FOUND IN THE WAIT
    // The shader waits at a start PC whose instruction is illegal, and the first word that
    // arrives lets the wait find the error. The words are released so that the error falls the
    // offset wanted ahead of the CTRL write's serving edge. A START_PC write for the IF-first
    // program goes ahead of the CTRL write when it is served two edges or more after the error;
    // otherwise a STATUS read does, and the restart meets the illegal instruction again.
    int word_to_error = -1;        // core edges from releasing the words to the error

    task wait_trial(int trial, int target);
      string what;
      longint t;
      longint w;
      longint x;
      longint e;
      longint k;
      longint planned;
      longint release_edge;
      longint restart;
      int chosen;
      int guess;
      bit new_pc;
      int first_id;
      int ctrl_id;
      logic [1:0] kind;
      logic [31:0] first_data;
      logic [31:0] ignored;
      logic [31:0] ctrl;
      logic [31:0] status;
      logic [15:0] differing;
      int outcome;
      bit seen;

      what = $sformatf("wait trial %0d", trial);
      write_reg(ADDR_START_PC, 32'(WAIT_BASE));
      write_reg(ADDR_CTRL, 32'h1);
      wait_cycles(30);
      batch_opened.delete();
      hold_words(16);

      // the ring edge, then the release of the words
      guess = word_to_error < 0 ? 4 : word_to_error;
      at_ring_edge(t);
      chosen = -1;
      for (int m = 0; m < 12 && chosen < 0; m++) begin
        longint sample;

        sample = t + (m + 3) * ring_ps;
        if (!known_phase(sample))
          continue;
        planned = serve_edge_at(sample) - target;
        release_edge = planned - guess;
        if (release_edge >= now_edge() + 2)
          chosen = m;
      end
      if (chosen < 0) begin
        problem({what, ": no ring edge fits the offset"});
        return;
      end
      new_pc = known_phase(t + (chosen + 2) * ring_ps)
               && serve_edge_at(t + (chosen + 2) * ring_ps) >= planned + 2;
      fork
        begin
          until_edge(release_edge);
          release_words();
        end
        begin
          repeat (chosen)
            @(posedge vif.ring_clk);
          if (chosen > 0)
            #1;
          if (new_pc)
            first_id = post(KIND_WRITE, ADDR_START_PC, 32'(FRESH_BASE), EXPECT_OK);
          else
            first_id = post(KIND_READ, ADDR_STATUS, 32'h0, EXPECT_OK);
          ctrl_id = post(KIND_WRITE, ADDR_CTRL, 32'h1, EXPECT_OK);
          ring_wait(first_id, kind, first_data);
          ring_wait(ctrl_id, kind, ignored);
        end
      join

      wait_batch_gate(0, 400, seen);
      if (!seen) begin
        problem({what, ": the wait found no error"});
        return;
      end
      e = edge_at(batch_opened[0]);
      if (word_to_error < 0)
        word_to_error = int'(e - release_edge);
      if (!served_edge(ctrl_id, w) || !served_edge(first_id, x)) begin
        problem({what, ": a request was taken at a phase of the ring clock that was not calibrated"});
        return;
      end
      k = w - e;
      if (!new_pc)
        check_status_at(x, e, w, first_data, 32'h1, WAIT_BASE, what);
      else if (x <= e)
        problem({what, ": bench: START_PC written before the error"});

      wait_batch_gate(1, 300, seen);
      restart = seen ? edge_at(batch_opened[1]) : -1;
      wait_cycles(40);
      read_reg(ADDR_CTRL, ctrl);
      read_reg(ADDR_STATUS, status);
      if (seen && new_pc) begin
        check_fresh(differing);
        outcome = differing != 0 ? STALE : FRESH;
        $display("RESTART %s: CTRL write at E+%0d, START_PC at E+%0d: batch started at E+%0d%s", what,
                 k, x - e, restart - e,
                 differing != 0 ? $sformatf(", vertices %04h differ from a fresh batch", differing)
                                : ", words as a fresh batch");
        if (differing != 0)
          problem($sformatf("%s: CTRL write at E+%0d, the restarted batch's words differ from a fresh batch's for vertices %04h",
                            what, k, differing));
      end else if (seen) begin
        outcome = REFAULT;
        $display("RESTART %s: CTRL write at E+%0d, STATUS read at E%s%0d: failed again at E+%0d, CTRL %08h, STATUS %08h",
                 what, k, x >= e ? "+" : "", x - e, restart - e, ctrl, status);
        if (ctrl !== 32'h0 || status !== error_status(WAIT_BASE))
          problem($sformatf("%s: after the second error, CTRL %08h and STATUS %08h, expected 0 and %08h",
                            what, ctrl, status, error_status(WAIT_BASE)));
      end else begin
        outcome = ctrl[0] === 1'b1 ? STUCK : LOST;
        $display("RESTART %s: CTRL write at E+%0d, %s at E%s%0d: no batch, CTRL %08h, STATUS %08h",
                 what, k, new_pc ? "START_PC" : "STATUS read", x >= e ? "+" : "", x - e, ctrl, status);
        if (ctrl[0] === 1'b1)
          problem($sformatf("%s: CTRL write at E+%0d, the shader stays in HALT with the run bit set (STATUS %08h)",
                            what, k, status));
        else if (k >= 2)
          problem($sformatf("%s: CTRL write at E+%0d was lost", what, k));
        if (k == 1 && (ctrl !== 32'h0 || status !== error_status(WAIT_BASE)))
          problem($sformatf("%s: after a CTRL write at E+1, CTRL %08h and STATUS %08h, expected 0 and %08h",
                            what, ctrl, status, error_status(WAIT_BASE)));
      end
      if (seen && k <= 1)
        problem($sformatf("%s: a CTRL write served at E+%0d restarted the shader", what, k));
      if (k >= 1)
        record(SET_WAIT, k, outcome);

      write_reg(ADDR_CTRL, 32'h0);
      wait_idle(what);
      use_up_words();
      check_batches(what);
    endtask

    // TEST
    task test_restart();
      int trial;

      bring_up();
      @(posedge vif.clk);
      origin_ps = now_ps();
      period_ps = longint'(period_ns * 1000.0);
      ring_ps = longint'(ring_period_ns * 1000.0);
      if (batch_gates != 1 || control_gates != 1) begin
        problem($sformatf("probes: %0d batch gates and %0d control gates of the sequencer bound, one of each expected",
                          batch_gates, control_gates));
        return;
      end
      attr_vertex_words = 1'b1;
      attr_special_percent = 0;
      make_programs();
      load_program(failing);
      load_program(fresh);
      load_program(failing_first);
      calibrate();
      if (errors > 0)
        return;

      // no stalls; the start of the failed batch moves by one core edge a trial
      for (trial = 0; trial < 48 && (uncovered(SET_PLAIN) > 0 || trial < 20); trial++)
        middle_trial(SET_PLAIN, trial, 8 + trial % 8, 0);

      // the sink holds off and the restarted batch waits for its words
      for (trial = 0; trial < 64 && (uncovered(SET_STALLS) > 0 || trial < 20); trial++) begin
        int delay;
        int words_after;

        delay = rng.range(8, 30);
        words_after = rng.range(0, 64);
        attr_on_percent = rng.range(40, 90);
        vary_on_percent = rng.range(10, 50);
        vary_gap_percent = 3;
        vary_gap_max = 24;
        middle_trial(SET_STALLS, trial, delay, words_after);
      end

      $display("RESTART stalls: %0d trials stalled on OUT, %0d gave the restarted batch its words after the drain",
               stalled_outs, late_words);
      if (stalled_outs < 5 || late_words < 5)
        problem("bench: too few trials stalled on OUT or starved the restarted batch");

      // the error found in the wait
      for (int k = 1; k <= OFFSETS; k++)
        wait_trial(k - 1, k);
      for (trial = OFFSETS; trial < 30 && uncovered(SET_WAIT) > 0; trial++)
        for (int k = 1; k <= OFFSETS; k++)
          if (!covered[SET_WAIT][k]) begin
            wait_trial(trial, k);
            break;
          end

      for (int set = 0; set < 3; set++) begin
        string missing;

        missing = "";
        for (int k = 1; k <= OFFSETS; k++)
          if (!covered[set][k])
            missing = {missing, $sformatf(" %0d", k)};
        for (int outcome = 0; outcome < OUTCOMES; outcome++) begin
          string offsets;

          offsets = "";
          for (int k = 1; k <= OFFSETS; k++)
            if (outcome_at[set][outcome][k])
              offsets = {offsets, $sformatf(" %0d", k)};
          if (offsets != "")
            $display("RESTART %s, %s at E +%s", set_names[set], outcome_names[outcome], offsets);
        end
        if (missing != "")
          problem($sformatf("%s: no trial served the CTRL write at E +%s", set_names[set], missing));
      end
    endtask

    virtual task run_other_test(string name);
      case (name)
        "restart": test_restart();
        default:   fail($sformatf("unknown test '%s'", name));
      endcase
    endtask
  endclass

endpackage
