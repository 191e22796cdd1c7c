package vs_ringreset_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import vs_asm_pkg::*;
  import vs_bench_pkg::*;
  import vs_env_pkg::*;

  // RING REQUESTS DURING A CORE RESET
  class vs_ringreset_env extends vs_env;

    function new(virtual vs_bench_if vif);
      super.new(vif);
    endfunction

    virtual task run_other_test(string name);
      case (name)
        "jointreset": test_joint_reset();
        "corereset": test_core_reset();
        "order":     test_order();
        "waitreads": test_wait_reads();
        "shortread": test_short_read();
        "ringpulse": test_ring_pulse();
        default:    fail($sformatf("unknown test '%s'", name));
      endcase
    endtask

    // The program that both cases run after their resets: a LOOP of count 0 jumps over its body
    // to a second IN, and r5 keeps what init_registers wrote.
    function vs_program loop_program();
      vs_program p;

      p = new("IN after an empty loop", 100);
      p.in_(0);
      p.loop_begin(0);
      p.add(alu(OP_ADD, 5'd5, ALL, 5'd0, 5'd0, 8'd16, src(SEL_A), src(SEL_C)));
      p.loop_end();
      p.in_(1);
      p.out_reg(1);
      p.out_reg(0);
      p.out_reg(5);
      p.finish();
      return p;
    endfunction

    // FIRST ATTRIBUTE WORD
    // A batch of attribute words is offered from the end of each core reset on, so that the first
    // word moves at the first edge at which the port can take it, the fourth after rst_n rises.
    // The edges are counted here because the environment's count restarts only at an edge that
    // samples rst_n low, which a reset with the core clock stopped never gives.
    int release_edges = 0;       // clk edges since rst_n rose, 0 in reset
    int first_word_edge = 0;

    // Called at every clk edge before core_edge, with the values that the block samples.
    function void attr_watch(logic rst_n, logic attr_valid, logic attr_ready);
      if (!rst_n)
        release_edges = 0;
      else if (core_reset_event)
        release_edges = 1;
      else if (release_edges < 1_000_000)
        release_edges++;
      if (release_edges > 0 && first_word_edge == 0 && attr_valid === 1'b1 && attr_ready === 1'b1)
        first_word_edge = release_edges;
    endfunction

    function void offer_batch();
      first_word_edge = 0;
      for (int w = 0; w < 16; w++) begin
        logic [127:0] word;

        word = make_attr_word();
        model_attr_q.push_back(word);
        attr_send_q.push_back(word);
      end
    endfunction

    // RING SLOTS
    // Ring edges are counted from time zero. While watching, each request gets the edge at which
    // the node took it and the edge at which its response was seen at ring_out, one edge after the
    // node loaded it, so a refusal in the request's own slot is seen one edge after the request.
    // Both edges also get the number of clk edges before them.
    int ring_count = 0;
    bit watching = 1'b0;
    int taken_edge[int];
    int answer_edge[int];
    longint taken_cycle[int];
    longint answer_cycle[int];
    longint edge_cycle = 0;      // clk edges before the last ring edge

    // Called at every ring_clk edge before the ring agent, with the flit that the node samples.
    function void ring_watch(logic ring_in_valid);
      ring_count++;
      if (watching) begin
        foreach (taken_edge[id])
          if (!answer_edge.exists(id) && done.exists(id)) begin
            answer_edge[id] = ring_count - 1;
            answer_cycle[id] = edge_cycle;
          end
        if (ring_in_valid === 1'b1 && in_is_request) begin
          taken_edge[in_req.id] = ring_count;
          taken_cycle[in_req.id] = cycle;
        end
      end
      edge_cycle = cycle;
    endfunction

    function void watch_start();
      taken_edge.delete();
      answer_edge.delete();
      taken_cycle.delete();
      answer_cycle.delete();
      watching = 1'b1;
    endfunction

    function bit refused_at_once(int id);
      return taken_edge.exists(id) && answer_edge.exists(id) && done_kind.exists(id)
             && answer_edge[id] == taken_edge[id] + 1 && done_kind[id] == KIND_ERROR;
    endfunction

    task wait_answered(string what, int ids[$]);
      int waited;

      waited = 0;
      foreach (ids[i])
        while (!answer_edge.exists(ids[i])) begin
          @(posedge vif.ring_clk);
          waited++;
          if (waited == 400) begin
            fail($sformatf("%s: request %0d not answered after %0d ring cycles", what, i, waited));
            return;
          end
        end
    endtask

    function string answer_text(int id);
      string answer;

      if (!taken_edge.exists(id))
        return "never taken";
      if (!answer_edge.exists(id) || !done_kind.exists(id))
        return "not answered";
      answer = done_kind[id] == KIND_ERROR ? "an error" : "a response";
      return $sformatf("answered with %s at edge +%0d", answer, answer_edge[id] - taken_edge[id]);
    endfunction

    // Every request in ids must be refused in its own slot. Reports the first few and a count.
    function void expect_refused(string what, int ids[$], int from_edge, string since);
      int wrong;

      wrong = 0;
      foreach (ids[i])
        if (!refused_at_once(ids[i])) begin
          if (wrong < 3)
            fail($sformatf("%s: request %0d taken at ring edge %0d after %s, %s, expected an error in its own slot",
                           what, i, taken_edge.exists(ids[i]) ? taken_edge[ids[i]] - from_edge : -1,
                           since, answer_text(ids[i])));
          wrong++;
        end
      if (wrong > 0)
        fail($sformatf("%s: %0d of %0d requests not refused in their own slot", what, wrong,
                       ids.size()));
    endfunction

    // SCRATCH WORDS
    // Store words that the reset cases write. Each holds a known value first, so that a write that
    // was answered with an error but performed shows when the word is read back.
    int scratch_next = 0;
    logic [13:0] touched[$];

    task prime_scratch();
      for (int a = 0; a < 256; a++) begin
        send(KIND_WRITE, 14'(SCRATCH_INSTR + a), rng.next(), EXPECT_OK);
        send(KIND_WRITE, 14'(SCRATCH_CONST + a), rng.next(), EXPECT_OK);
      end
      ring_sync();
    endtask

    function logic [13:0] scratch(bit constant);
      logic [13:0] addr;

      addr = 14'((constant ? SCRATCH_CONST : SCRATCH_INSTR) + scratch_next % 256);
      scratch_next++;
      touched.push_back(addr);
      return addr;
    endfunction

    task read_back();
      foreach (touched[i])
        send(KIND_READ, touched[i], 32'h0, EXPECT_OK, CHECK_SHADOW);
      ring_sync();
      touched.delete();
    endtask

    // A request of each kind that a host may send during a core reset, in turn: writes of START_PC,
    // CTRL with the run bit and a word of each store while idle, and reads.
    function int post_mixed(int i, int outcome);
      case (i % 8)
        0: return post(KIND_WRITE, ADDR_START_PC, 32'(60 + i), outcome);
        1: return post(KIND_READ, ADDR_STATUS, 32'h0, outcome);
        2: return post(KIND_WRITE, scratch(1'b0), rng.next(), outcome);
        3: return post(KIND_WRITE, ADDR_CTRL, 32'h1, outcome);
        4: return post(KIND_WRITE, scratch(1'b1), rng.next(), outcome);
        5: return post(KIND_READ, ADDR_BATCHES, 32'h0, outcome);
        6: return post(KIND_READ, 14'(SCRATCH_INSTR + scratch_next % 256), 32'h0, outcome);
        default: return post(KIND_WRITE, scratch(1'b0), rng.next(), outcome);
      endcase
    endfunction

    // THE END OF A CORE RESET
    // A request goes out in every ring slot while the core leaves reset. A stopped core clock
    // starts before rst_n rises, or after it with pin_first. The core leaves reset at the second
    // clk edge after both, and the node's view of the reset ends at the second ring_clk edge after
    // that, so the node must refuse every request that it takes up to that edge and serve those
    // from the third on. The first attribute word must move at the fourth clk edge after rst_n
    // rises.
    task end_core_reset(string what, bit stopped, bit pin_first, real phase);
      int stream[$];
      bit is_read[$];
      int left;
      int first_slot;
      int last_slot;
      int refused;

      offer_batch();
      for (int i = 0; i < 20; i++) begin
        is_read.push_back(i % 2 == 0);
        if (i % 2 == 0)
          stream.push_back(post(KIND_READ, ADDR_STATUS, 32'h0, EXPECT_EITHER, CHECK_STATUS));
        else
          stream.push_back(post(KIND_WRITE, scratch(i % 4 == 3), rng.next(), EXPECT_EITHER));
      end
      repeat (4)
        @(posedge vif.ring_clk);
      if (stopped && pin_first) begin
        at_phase(1'b1, phase * ring_period_ns);
        vif.rst_n = 1'b1;
        repeat (2)
          @(posedge vif.ring_clk);
        vif.clock_hold = 1'b0;
      end else begin
        if (stopped) begin
          vif.clock_hold = 1'b0;
          wait_cycles(12);
        end
        at_phase(1'b0, phase * period_ns);
        vif.rst_n = 1'b1;
      end
      repeat (2)
        @(posedge vif.clk);
      left = ring_count;
      ring_sync();

      first_slot = 1000;
      last_slot = -1000;
      refused = 0;
      foreach (stream[i]) begin
        int id;
        int slot;

        id = stream[i];
        if (!taken_edge.exists(id) || !done_kind.exists(id)) begin
          fail($sformatf("%s: request %0d of the release stream %s", what, i, answer_text(id)));
          continue;
        end
        slot = taken_edge[id] - left;
        first_slot = slot < first_slot ? slot : first_slot;
        last_slot = slot > last_slot ? slot : last_slot;
        if (slot <= 2) begin
          if (!refused_at_once(id))
            fail($sformatf("%s: %s taken at ring edge %0d after the core left reset, %s, expected an error in its own slot",
                           what, is_read[i] ? "STATUS read" : "store write", slot, answer_text(id)));
          refused++;
        end else if (done_kind[id] != KIND_OK) begin
          fail($sformatf("%s: %s taken at ring edge %0d after the core left reset, %s, expected to be served",
                         what, is_read[i] ? "STATUS read" : "store write", slot, answer_text(id)));
        end else if (is_read[i] && done_data[id] !== 32'h1) begin
          fail($sformatf("%s: STATUS read taken at ring edge %0d after the core left reset reads %08h, expected 00000001",
                         what, slot, done_data[id]));
        end
      end
      if (first_slot > 0 || last_slot < 4)
        fail($sformatf("bench: %s: the release stream covers ring edges %0d to %0d after the core left reset, not 0 to 4",
                       what, first_slot, last_slot));
      if (first_word_edge != 4)
        fail($sformatf("%s: first attribute word taken at clk edge %0d after rst_n rose, expected the fourth",
                       what, first_word_edge));
      $display("%s: %0d requests refused up to the second ring edge after the core left reset, served from edge 3 to %0d, first attribute word at clk edge %0d",
               what, refused, last_slot, first_word_edge);
    endtask

    // BOTH RESETS TOGETHER
    // Both resets are asserted and the ring reset released while the core clock is stopped, or
    // in round 3 while it runs. The crossing pointers stand at a request count that is not a
    // multiple of eight beforehand. The core is in reset, so the node must refuse every request at
    // once in its own slot, from the third ring edge after its reset on, which carries the first
    // request of round 0, and take none into the crossing. Once the core leaves reset none of
    // their writes may show, and the crossing must be empty: with the core clock stopped again it
    // takes exactly eight of twelve requests.
    task test_joint_reset();
      vs_program p;
      longint cleared;

      bring_up();
      p = loop_program();
      load_program(p);
      prime_scratch();
      cleared = 0;
      for (int round = 0; round < 4; round++) begin
        string what;
        bit stopped;
        int place;
        int refused;
        int released;
        int ids[$];
        logic [31:0] data;

        stopped = round < 3;
        what = $sformatf("joint reset %0d", round);
        if (!stopped)
          what = {what, ", clock running"};
        place = (3 + 2 * round) % 8;
        while ((responses - refusals - cleared) % 8 != place)
          read_reg(ADDR_STATUS, data);
        ring_sync();
        cleared = responses - refusals;
        if (stopped) begin
          vif.clock_hold = 1'b1;
          repeat (3)
            @(posedge vif.ring_clk);
        end
        at_phase(1'b1, 3.1 + 5.0 * round);
        vif.rst_n = 1'b0;
        vif.ring_rst_n = 1'b0;
        forget_core_state();
        void'(forget_ring_requests());
        repeat (2)
          @(posedge vif.ring_clk);
        watch_start();

        // the first request at the node's first flit, or a few edges later
        if (round == 0)
          for (int i = 0; i < 12; i++)
            ids.push_back(post_mixed(i, EXPECT_ERROR));
        #(4.3);
        vif.ring_rst_n = 1'b1;
        released = ring_count;
        if (round != 0) begin
          repeat (round + 2)
            @(posedge vif.ring_clk);
          for (int i = 0; i < 12; i++)
            ids.push_back(post_mixed(i, EXPECT_ERROR));
        end
        repeat (30)
          @(posedge vif.ring_clk);
        if (foreground_pending != 0)
          fail($sformatf("%s: %0d requests not answered during the core reset", what,
                         foreground_pending));
        if (round == 0 && (!taken_edge.exists(ids[0]) || taken_edge[ids[0]] - released != 3))
          fail($sformatf("%s: first request taken at ring edge %0d after the ring reset, expected the third",
                         what, taken_edge.exists(ids[0]) ? taken_edge[ids[0]] - released : -1));
        expect_refused(what, ids, released, "the ring reset");
        refused = 0;
        foreach (ids[i])
          refused += refused_at_once(ids[i]);
        $display("%s: first request taken at ring edge %0d after the ring reset, %0d of 12 refused in their own slot",
                 what, taken_edge.exists(ids[0]) ? taken_edge[ids[0]] - released : -1, refused);

        end_core_reset(what, stopped, round == 1, 0.15 + 0.3 * (round % 3));
        watching = 1'b0;
        after_core_reset(what);
        read_back();

        refused = refusals;
        vif.clock_hold = 1'b1;
        repeat (3)
          @(posedge vif.ring_clk);
        for (int i = 0; i < 12; i++)
          if (i % 3 == 1)
            void'(post(KIND_WRITE, scratch(1'b0), rng.next(), EXPECT_EITHER));
          else
            void'(post(KIND_READ, ADDR_STATUS, 32'h0, EXPECT_EITHER, CHECK_STATUS));
        repeat (30)
          @(posedge vif.ring_clk);
        refused = refusals - refused;
        vif.clock_hold = 1'b0;
        ring_sync();
        if (refused != 4)
          fail($sformatf("%s: after the reset the request FIFO took %0d of 12 requests with the core clock stopped, expected 8",
                         what, 12 - refused));
        read_back();
        init_registers();
        run_program(p, 1);
      end

      // The core leaves reset while the ring reset holds, and the ring reset ends just after it.
      // The node's first flit then comes at the third ring edge after the core left reset, when
      // its view of the core reset has just ended, so it must be served.
      begin
        string what;
        int released;
        int ids[$];

        what = "joint reset, core released first";
        at_phase(1'b1, 7.7);
        vif.rst_n = 1'b0;
        vif.ring_rst_n = 1'b0;
        forget_core_state();
        void'(forget_ring_requests());
        offer_batch();
        repeat (4)
          @(posedge vif.ring_clk);
        at_phase(1'b0, 0.35 * period_ns);
        vif.rst_n = 1'b1;
        repeat (2)
          @(posedge vif.clk);
        watch_start();
        for (int i = 0; i < 6; i++)
          if (i % 2 == 0)
            ids.push_back(post(KIND_READ, ADDR_STATUS, 32'h0, EXPECT_OK, CHECK_STATUS));
          else
            ids.push_back(post(KIND_WRITE, scratch(i == 3), rng.next(), EXPECT_OK));
        // Ring and core edges come no closer than 0.12 ns, so no ring edge falls in this delay.
        #(0.05);
        vif.ring_rst_n = 1'b1;
        released = ring_count;
        ring_sync();
        watching = 1'b0;

        if (!taken_edge.exists(ids[0]) || taken_edge[ids[0]] - released != 3)
          fail($sformatf("%s: first request taken at ring edge %0d after both resets, expected the third",
                         what, taken_edge.exists(ids[0]) ? taken_edge[ids[0]] - released : -1));
        foreach (ids[i])
          if (!done_kind.exists(ids[i]) || done_kind[ids[i]] != KIND_OK)
            fail($sformatf("%s: request %0d taken at ring edge %0d after both resets, %s, expected to be served",
                           what, i, taken_edge.exists(ids[i]) ? taken_edge[ids[i]] - released : -1,
                           answer_text(ids[i])));
          else if (i % 2 == 0 && done_data[ids[i]] !== 32'h1)
            fail($sformatf("%s: STATUS read %0d reads %08h, expected 00000001", what, i,
                           done_data[ids[i]]));
        if (first_word_edge != 4)
          fail($sformatf("%s: first attribute word taken at clk edge %0d after rst_n rose, expected the fourth",
                         what, first_word_edge));
        $display("%s: first request taken at ring edge %0d after both resets, first attribute word at clk edge %0d",
                 what, taken_edge.exists(ids[0]) ? taken_edge[ids[0]] - released : -1, first_word_edge);
        after_core_reset(what);
        read_back();
        init_registers();
        run_program(p, 1);
      end
    endtask

    // A CORE RESET ALONE
    // Responses are held in the response FIFO by foreign flits in every free slot. Requests then
    // wait in the crossing, with the core clock stopped or running, and rst_n falls with ring_clk
    // running. Requests that arrive from the third ring edge after the fall must be refused in
    // their own slot, and those that waited, or came at the first two edges, answered with an
    // error in request order once the core serves them. With the clock stopped none can be
    // served before it runs again. The held responses must leave as normal during the reset. No
    // write answered with an error may show afterwards.
    task core_reset_round(string what, bit stopped, bit pin_first, bit late, real fall_phase,
                          real release_phase);
      int queued[$];
      int waiting[$];
      int arriving[$];
      int fall;
      int after_fall;
      int refused;
      logic [13:0] word;

      watch_start();
      ring_other_percent = 100;
      word = scratch(1'b0);
      queued.push_back(post(KIND_WRITE, word, 32'hA5A5_0000 + 32'(scratch_next), EXPECT_OK));
      queued.push_back(post(KIND_READ, word, 32'h0, EXPECT_OK, CHECK_SHADOW));
      queued.push_back(post(KIND_READ, ADDR_STATUS, 32'h0, EXPECT_OK, CHECK_STATUS));
      queued.push_back(post(KIND_WRITE, ADDR_START_PC, 32'h0AB, EXPECT_OK));
      queued.push_back(post(KIND_READ, ADDR_START_PC, 32'h0, EXPECT_OK));
      queued.push_back(post(KIND_READ, scratch(1'b1), 32'h0, EXPECT_OK, CHECK_SHADOW));
      queued.push_back(post(KIND_READ, ADDR_BATCHES, 32'h0, EXPECT_OK));
      repeat (40)
        @(posedge vif.ring_clk);

      // requests waiting in the crossing, then the reset
      if (stopped) begin
        vif.clock_hold = 1'b1;
        repeat (3)
          @(posedge vif.ring_clk);
      end
      waiting.push_back(post(KIND_WRITE, ADDR_CTRL, 32'h1, stopped ? EXPECT_ERROR : EXPECT_EITHER));
      waiting.push_back(post(KIND_WRITE, ADDR_START_PC, 32'h155, stopped ? EXPECT_ERROR : EXPECT_EITHER));
      waiting.push_back(post(KIND_WRITE, scratch(1'b0), rng.next(), stopped ? EXPECT_ERROR : EXPECT_EITHER));
      while (ring_send_q.size() > 0)
        @(posedge vif.ring_clk);
      #(1.0);
      if (!late)
        for (int i = 0; i < 8; i++)
          arriving.push_back(post_mixed(i, EXPECT_ERROR));
      at_phase(1'b1, fall_phase * ring_period_ns);
      vif.rst_n = 1'b0;
      fall = ring_count;
      forget_core_state();
      if (late) begin
        repeat (2)
          @(posedge vif.ring_clk);
        for (int i = 0; i < 8; i++)
          arriving.push_back(post_mixed(i, EXPECT_ERROR));
      end
      // the bench records the last refusal three edges after the last request leaves the queue
      while (ring_send_q.size() > 0)
        @(posedge vif.ring_clk);
      repeat (4)
        @(posedge vif.ring_clk);
      ring_other_percent = 0;

      // the held responses leave while the core is in reset
      wait_answered(what, queued);
      after_fall = 0;
      foreach (queued[i])
        if (answer_edge.exists(queued[i]) && answer_edge[queued[i]] > fall)
          after_fall++;
      if (done_data.exists(queued[4]) && done_data[queued[4]] !== 32'h0AB)
        fail($sformatf("%s: START_PC reads %08h before the reset, expected 000000AB", what,
                       done_data[queued[4]]));
      if (after_fall == 0)
        fail($sformatf("bench: %s: no held response left after rst_n fell", what));
      if (ring_count - fall < 4)
        fail($sformatf("bench: %s: rst_n low for only %0d ring edges", what, ring_count - fall));

      foreach (waiting[i])
        if (!taken_edge.exists(waiting[i]) || taken_edge[waiting[i]] > fall)
          fail($sformatf("bench: %s: waiting request %0d taken after rst_n fell", what, i));
      if (stopped)
        foreach (waiting[i])
          if (done.exists(waiting[i]))
            fail($sformatf("%s: waiting request %0d %s while the core clock was stopped",
                           what, i, answer_text(waiting[i])));
      foreach (arriving[i]) begin
        int at;

        at = taken_edge.exists(arriving[i]) ? taken_edge[arriving[i]] - fall : -1;
        if (at < 1)
          fail($sformatf("bench: %s: request %0d taken at ring edge %0d after the fall", what, i, at));
        else if (at >= 3 && !refused_at_once(arriving[i]))
          fail($sformatf("%s: request %0d taken at ring edge %0d after rst_n fell, %s, expected an error in its own slot",
                         what, i, at, answer_text(arriving[i])));
      end
      refused = 0;
      foreach (arriving[i])
        refused += refused_at_once(arriving[i]);
      $display("%s: %0d held responses left after the fall, requests arriving from ring edge %0d after it, %0d of 8 refused in their own slot",
               what, after_fall, taken_edge.exists(arriving[0]) ? taken_edge[arriving[0]] - fall : -1,
               refused);

      end_core_reset(what, stopped, pin_first, release_phase);
      watching = 1'b0;
      after_core_reset(what);
      read_back();

      // A batch takes the words offered at the release, so that a CTRL write served before the
      // next fall starts no batch on them.
      init_registers();
    endtask

    task test_core_reset();
      vs_program p;

      bring_up();
      p = loop_program();
      load_program(p);
      prime_scratch();
      core_reset_round("core reset, clock stopped, started in reset", 1'b1, 1'b0, 1'b0, 0.12, 0.4);
      core_reset_round("core reset, clock stopped, started after rst_n", 1'b1, 1'b1, 1'b1, 0.55, 0.3);
      core_reset_round("core reset, clock stopped, late arrivals", 1'b1, 1'b0, 1'b1, 0.81, 0.75);
      core_reset_round("core reset, clock stopped, started after rst_n at another phase", 1'b1,
                       1'b1, 1'b0, 0.33, 0.9);
      core_reset_round("core reset, clock running", 1'b0, 1'b0, 1'b0, 0.27, 0.2);
      core_reset_round("core reset, clock running, late arrivals", 1'b0, 1'b0, 1'b1, 0.68, 0.65);
      run_program(p, 1);
    endtask

    // RESPONSE ORDER
    // Each request of a round, with the response that the interface gives it.
    typedef struct {
      int id;
      logic [7:0] tag;
      string name;
      logic [1:0] kind;
      logic [31:0] data;
    } answer_t;

    localparam int ORDER_KINDS = 12;

    answer_t round_q[$];
    logic [31:0] start_pc_now;
    int order_word = 0;

    function string kind_text(logic [1:0] kind);
      return kind == KIND_OK ? "a response" : kind == KIND_ERROR ? "an error" : "no answer";
    endfunction

    function answer_t queue(string name, logic [1:0] kind, logic [13:0] addr, logic [31:0] data,
                            logic [1:0] answer_kind, logic [31:0] answer_data);
      answer_t a;
      int check;

      check = kind == KIND_READ && is_store(addr) ? CHECK_SHADOW : CHECK_NONE;
      a.id = post(kind, addr, data, answer_kind == KIND_OK ? EXPECT_OK : EXPECT_ERROR, check);
      a.tag = ring_send_q[$].tag;
      a.name = name;
      a.kind = answer_kind;
      a.data = answer_data;
      return a;
    endfunction

    // Reads take the upper half of the scratch words and writes the lower, so that no read of a
    // round meets a write of it.
    function answer_t queue_store_read(bit constant, string name);
      logic [13:0] addr;

      addr = 14'((constant ? SCRATCH_CONST : SCRATCH_INSTR) + 128 + rng.range(0, 127));
      if (!shadow.exists(int'(addr)))
        fail($sformatf("bench: store word %04h has no known value", addr));
      return queue($sformatf("%s of %04h", name, addr), KIND_READ, addr, 32'h0, KIND_OK,
                   shadow[int'(addr)]);
    endfunction

    function answer_t queue_store_write(bit constant);
      logic [13:0] addr;
      string store;

      addr = 14'((constant ? SCRATCH_CONST : SCRATCH_INSTR) + order_word % 128);
      order_word++;
      touched.push_back(addr);
      store = "instruction";
      if (constant)
        store = "constant";
      return queue($sformatf("%s-store write of %04h", store, addr), KIND_WRITE, addr, rng.next(),
                   KIND_OK, 32'h0);
    endfunction

    function answer_t queue_kind(int k);
      logic [31:0] value;
      logic [13:0] addr;

      value = rng.next();
      addr = rng.chance(50) ? 14'(rng.range('h0C00, 'h0FFF)) : 14'(rng.range('h1004, 'h3FFF));
      case (k)
        0: return queue_store_write(1'b0);
        1: return queue_store_write(1'b1);
        2: return queue("START_PC read", KIND_READ, ADDR_START_PC, 32'h0, KIND_OK, start_pc_now);
        3: begin
          start_pc_now = value & 32'h1FF;
          return queue($sformatf("START_PC write of %08h", value), KIND_WRITE, ADDR_START_PC, value,
                       KIND_OK, 32'h0);
        end
        4: return queue("STATUS read", KIND_READ, ADDR_STATUS, 32'h0, KIND_OK, 32'h1);
        5: return queue("CTRL read", KIND_READ, ADDR_CTRL, 32'h0, KIND_OK, 32'h0);
        6: return queue($sformatf("read of unmapped %04h", addr), KIND_READ, addr, 32'h0,
                        KIND_ERROR, 32'h0);
        7: return queue($sformatf("write of unmapped %04h", addr), KIND_WRITE, addr, value,
                        KIND_ERROR, 32'h0);
        8: return queue_store_read(rng.chance(50), "second store read");
        9: return queue("BATCHES read", KIND_READ, ADDR_BATCHES, 32'h0, KIND_OK,
                        32'(batches_since_reset));
        10: return queue("STATUS write", KIND_WRITE, ADDR_STATUS, value, KIND_ERROR, 32'h0);
        default: return queue("CTRL write of 0", KIND_WRITE, ADDR_CTRL, 32'h0, KIND_OK, 32'h0);
      endcase
    endfunction

    // Stops the core clock, low, with the ring idle. The caller then queues the round.
    task order_hold(bit stopped);
      ring_sync();
      round_q.delete();
      if (stopped) begin
        vif.clock_hold = 1'b1;
        repeat (3)
          @(posedge vif.ring_clk);
      end
      watch_start();
    endtask

    // Restarts the core clock and checks that the round went out in consecutive slots, waited
    // while the clock was stopped, and was answered in request order with the interface's kinds
    // and data.
    task order_check(string what, bit stopped);
      int first;
      int late;

      while (ring_send_q.size() > 0)
        @(posedge vif.ring_clk);
      if (stopped) begin
        repeat (8)
          @(posedge vif.ring_clk);
        foreach (round_q[i])
          if (done.exists(round_q[i].id))
            fail($sformatf("%s: %s (tag %02h) %s while the core clock was stopped, expected it to wait in the request FIFO",
                           what, round_q[i].name, round_q[i].tag, answer_text(round_q[i].id)));
        at_phase(1'b1, 3.3);
        vif.clock_hold = 1'b0;
      end
      ring_sync();
      @(posedge vif.ring_clk);
      watching = 1'b0;

      first = taken_edge.exists(round_q[0].id) ? taken_edge[round_q[0].id] : -1;
      foreach (round_q[i])
        if (!taken_edge.exists(round_q[i].id) || taken_edge[round_q[i].id] != first + i)
          fail($sformatf("bench: %s: request %0d not taken in slot %0d of the round", what, i, i));

      late = 0;
      foreach (round_q[i]) begin
        answer_t a;

        a = round_q[i];
        if (!answer_edge.exists(a.id) || !done_kind.exists(a.id)) begin
          fail($sformatf("%s: %s (tag %02h) %s", what, a.name, a.tag, answer_text(a.id)));
          continue;
        end
        if (i > 0 && answer_edge.exists(round_q[i - 1].id)
            && answer_edge[a.id] < answer_edge[round_q[i - 1].id]) begin
          fail($sformatf("%s: the %s (tag %02h) was answered at ring edge +%0d, before the %s (tag %02h) queued ahead of it, answered at +%0d",
                         what, a.name, a.tag, answer_edge[a.id] - first, round_q[i - 1].name,
                         round_q[i - 1].tag, answer_edge[round_q[i - 1].id] - first));
          late++;
        end
        if (done_kind[a.id] != a.kind || done_data[a.id] !== a.data)
          fail($sformatf("%s: the %s (tag %02h) got %s with data %08h, expected %s with %08h",
                         what, a.name, a.tag, kind_text(done_kind[a.id]), done_data[a.id],
                         kind_text(a.kind), a.kind == KIND_OK ? a.data : 32'h0));
      end
      if (late == 0)
        $display("%s: %0d responses in request order, from ring edge +%0d to +%0d", what,
                 round_q.size(), answer_edge[round_q[0].id] - first,
                 answer_edge[round_q[round_q.size() - 1].id] - first);
    endtask

    task test_order();
      string front[2];
      string article[2];
      int kinds[$];

      bring_up();
      prime_scratch();
      start_pc_now = 32'h0AB;
      write_reg(ADDR_START_PC, start_pc_now);
      write_reg(14'h0005, 32'h5A5A_0005);

      // an instruction-store read of 0005 and a write of 004D to 0006 behind it
      order_hold(1'b1);
      round_q.push_back(queue("instruction-store read of 0005", KIND_READ, 14'h0005, 32'h0,
                              KIND_OK, 32'h5A5A_0005));
      round_q.push_back(queue("instruction-store write of 0006", KIND_WRITE, 14'h0006, 32'h4D,
                              KIND_OK, 32'h0));
      order_check("order, write behind a read of 0005", 1'b1);

      // each kind behind a read of either store with the core clock stopped, then running
      front = '{"instruction-store read", "constant-store read"};
      article = '{"an", "a"};
      for (int round = 0; round < 3; round++)
        for (int k = 0; k < ORDER_KINDS; k++) begin
          bit stopped;
          bit constant;
          string clock;

          stopped = round < 2;
          constant = 1'((k + round) % 2);
          clock = "stopped";
          if (!stopped)
            clock = "running";
          order_hold(stopped);
          round_q.push_back(queue_store_read(constant, front[constant]));
          round_q.push_back(queue_kind(k));
          order_check($sformatf("order, %s behind %s %s, clock %s", round_q[1].name,
                                article[constant], front[constant], clock), stopped);
        end

      // seven behind one, a full request FIFO
      kinds = '{0, 3, 2, 5, 6, 1, 8};
      order_hold(1'b1);
      round_q.push_back(queue_store_read(1'b0, front[0]));
      foreach (kinds[i])
        round_q.push_back(queue_kind(kinds[i]));
      order_check("order, seven requests behind an instruction-store read", 1'b1);
      kinds = '{2, 4, 7, 9, 10, 11, 8};
      order_hold(1'b1);
      round_q.push_back(queue_store_read(1'b1, front[1]));
      foreach (kinds[i])
        round_q.push_back(queue_kind(kinds[i]));
      order_check("order, seven requests behind a constant-store read", 1'b1);

      // every accepted write happened
      expect_reg(14'h0006, 32'h4D, "order: instruction-store word 0006");
      expect_reg(ADDR_START_PC, start_pc_now, "order: START_PC after the rounds");
      read_back();
      init_registers();
    endtask

    // STORE READS IN THE WAIT
    // The CTRL write that sets the run bit goes out at the same phase of the clocks' common 60 ns
    // period in every run, so without reads the start repeats to the cycle. A ring read can take a
    // single-port store in a cycle that the prefetch wants. The prefetch uses four cycles and the
    // reads come at most every 8/3 cycles, so two cycles may be lost there and one where the
    // start is decided.
    localparam int WAIT_MARGIN = 3;
    localparam int WAIT_READ_SLOTS = 800;     // 2133 clk cycles
    localparam int WAIT_IN_CYCLES = 16;       // IN of 16 vertices before the first OUT issues

    function vs_program wait_program();
      vs_program p;

      p = new("store reads in the wait", 200);
      p.in_(1);
      p.out_reg(1);
      p.finish();
      return p;
    endfunction

    // The instruction reads cycle through the program's own words, the constant reads through
    // every loaded constant from c0, which the first instruction broadcasts.
    function logic [13:0] wait_read_address(vs_program p, bit constant, int n);
      if (constant)
        return 14'('h800 + n % 512);
      return 14'(p.base * 4 + n % (4 * p.size()));
    endfunction

    // Runs one batch of p with its first attribute word already in the FIFO, reading a store in
    // every spacing-th slot from the one after the CTRL write, and gives the clk cycles from that
    // write's ring edge to the first varying word. A read answered well before the batch starts,
    // or taken after it has ended, must be served.
    task wait_start(vs_program p, string what, int store, int spacing, output longint latency);
      int code;
      int unsigned err_pc;
      int first;
      int ctrl;
      int reads[$];
      logic [127:0] held[$];
      longint start_word;
      longint last_word;
      int served;
      int wrong;

      latency = -1;
      ring_sync();
      wait_cycles(20);
      first = batch_number;
      model_batches(p, p.base, 1, code, err_pc);
      if (attr_send_q.size() != 16)
        fail($sformatf("bench: %s: %0d attribute words queued, expected 16", what,
                       attr_send_q.size()));
      while (attr_send_q.size() > 1)
        held.push_front(attr_send_q.pop_back());
      while (attr_send_q.size() > 0)
        @(posedge vif.clk);
      wait_cycles(10);
      write_reg(ADDR_START_PC, 32'(p.base));

      watch_start();
      do
        @(negedge vif.ring_clk);
      while (ring_count % 3 != 0);
      idle_from = -1;
      ctrl = post(KIND_WRITE, ADDR_CTRL, 32'h1, EXPECT_OK);
      foreach (held[i])
        attr_send_q.push_back(held[i]);
      last_word = -1;
      fork
        begin
          wait_outputs(20000, what);
          last_word = cycle;
        end
        for (int slot = 0; slot < WAIT_READ_SLOTS; slot++) begin
          @(negedge vif.ring_clk);
          if (store > 0 && slot % spacing == 0) begin
            logic [13:0] addr;

            if (foreground_pending >= 64) begin
              fail($sformatf("%s: %0d reads not answered", what, foreground_pending));
              break;
            end
            addr = wait_read_address(p, store == 2, reads.size());
            if (!shadow.exists(int'(addr)))
              fail($sformatf("bench: store word %04h has no known value", addr));
            reads.push_back(post(KIND_READ, addr, 32'h0, EXPECT_EITHER, CHECK_SHADOW));
          end
        end
      join
      ring_sync();
      @(posedge vif.ring_clk);
      watching = 1'b0;
      if (!mark_cycle.exists(first) || !taken_cycle.exists(ctrl) || last_word < 0) begin
        fail($sformatf("bench: %s: no start measured", what));
        return;
      end
      start_word = mark_cycle[first];
      latency = start_word - taken_cycle[ctrl];

      foreach (reads[i])
        if (!taken_edge.exists(reads[i]) || taken_edge[reads[i]] != taken_edge[ctrl] + 1 + i * spacing) begin
          fail($sformatf("bench: %s: read %0d not taken in slot %0d after the CTRL write", what, i,
                         1 + i * spacing));
          break;
        end

      // Once IN has issued for 16 vertices OUT issues, and its first word reaches the port
      // at least five edges later.
      served = 0;
      wrong = 0;
      foreach (reads[i]) begin
        int id;

        id = reads[i];
        if (!done_kind.exists(id) || !answer_cycle.exists(id)) begin
          fail($sformatf("%s: read %0d not answered", what, i));
          continue;
        end
        if (done_kind[id] == KIND_OK)
          served++;
        else if (answer_cycle[id] < start_word - WAIT_IN_CYCLES - 8 || taken_cycle[id] > last_word + 24) begin
          if (wrong < 3)
            fail($sformatf("%s: read %0d taken at clk cycle %0d answered with an error at %0d, while the shader waited (first varying word at %0d, last at %0d)",
                           what, i, taken_cycle[id], answer_cycle[id], start_word, last_word));
          wrong++;
        end
      end
      if (wrong > 0)
        fail($sformatf("%s: %0d reads in the wait answered with an error", what, wrong));
      $display("%s: first varying word %0d clk cycles after the CTRL write was taken, %0d of %0d reads served, %0d refused while the batch ran",
               what, latency, served, reads.size(), reads.size() - served);
      stop(p.name);
      check_batches(p.name);
    endtask

    task test_wait_reads();
      vs_program p;
      string stores[3];
      longint quiet;
      longint latency;

      bring_up();
      p = wait_program();
      load_program(p);
      stores = '{"", "instruction-store", "constant-store"};

      wait_start(p, "waitreads, no reads", 0, 1, quiet);
      if (quiet < 0 || quiet > 400) begin
        fail($sformatf("bench: waitreads: the batch started %0d clk cycles after the run bit without reads",
                       quiet));
        return;
      end
      for (int store = 1; store <= 2; store++)
        for (int spacing = 1; spacing <= 2; spacing++) begin
          string what;

          what = $sformatf("waitreads, %s reads in every slot", stores[store]);
          if (spacing == 2)
            what = $sformatf("waitreads, %s reads in every second slot", stores[store]);
          wait_start(p, what, store, spacing, latency);
          if (latency > quiet + WAIT_MARGIN)
            fail($sformatf("%s: first varying word %0d clk cycles after the CTRL write, expected at most %0d (%0d without reads, plus %0d)",
                           what, latency, quiet + WAIT_MARGIN, quiet, WAIT_MARGIN));
        end
      wait_start(p, "waitreads, instruction-store reads in every third slot", 1, 3, latency);
      if (latency > quiet + WAIT_MARGIN)
        fail($sformatf("waitreads, instruction-store reads in every third slot: first varying word %0d clk cycles after the CTRL write, expected at most %0d (%0d without reads, plus %0d)",
                       latency, quiet + WAIT_MARGIN, quiet, WAIT_MARGIN));
      wait_start(p, "waitreads, no reads again", 0, 1, latency);
      if (latency < quiet - WAIT_MARGIN || latency > quiet + WAIT_MARGIN)
        fail($sformatf("bench: waitreads: without reads the start moved from %0d to %0d clk cycles",
                       quiet, latency));
    endtask

    // SHORT CORE RESET PULSES
    // Two store reads go out in consecutive slots while the shader waits for its first attribute
    // word, and an rst_n pulse of 2.6 ns starts at 0.5 ns steps over the 60 ns from the ring edge
    // that takes the first read. The core takes its reset at the second clk edge after the fall, so
    // the sweep crosses the edges at which the core serves each read. Every read must be answered
    // once, with the word at its address or with an error.
    localparam int SHORT_STEPS = 120;
    localparam real SHORT_STEP_NS = 0.5;
    localparam real SHORT_PULSE_NS = 2.6;
    // The pulse starts 0.1 ns after the step grid, so that neither of its edges meets a clock edge.
    localparam real SHORT_OFFSET_NS = 0.1;

    int short_normal[2];       // by read position in the step
    int short_errors[2];
    int short_wrong[2];
    real short_wrong_from[2];  // pulse starts of the wrong answers
    real short_wrong_to[2];

    // Every store word outside the program carries its own address in bits 13:0, so that a word
    // read from another address shows.
    task fill_stores(vs_program p);
      for (int a = 0; a < 'h0C00; a++) begin
        logic [31:0] word;

        if (a / 4 >= p.base && a / 4 < p.base + p.size())
          continue;
        word = rng.next();
        word[13:0] = 14'(a);
        send(KIND_WRITE, 14'(a), word, EXPECT_OK);
      end
      ring_sync();
    endtask

    // Constant reads start at 0818, c6.x.
    function logic [13:0] short_address(bit constant, int step);
      if (constant)
        return 14'('h0800 + ('h018 + 5 * step) % 'h0400);
      return 14'(('h0A0 + 7 * step) % 'h0800);
    endfunction

    task short_read_step(vs_program p, bit constant_first, int step);
      string what;
      string store[2];
      real delay;
      int taken;
      int ids[$];
      logic [13:0] addrs[2];

      store = '{"instruction-store", "constant-store"};
      delay = SHORT_STEP_NS * step;
      what = $sformatf("shortread, %s read first, rst_n low %0.1f ns from %0.1f ns after the first read was taken",
                       store[constant_first], SHORT_PULSE_NS, SHORT_OFFSET_NS + delay);
      addrs[0] = short_address(constant_first, step);
      addrs[1] = short_address(!constant_first, step);

      // the shader waits with the run bit set
      start(p.base);
      repeat (6)
        @(posedge vif.ring_clk);

      // both reads at one phase of the clocks' common 60 ns period
      do
        @(negedge vif.ring_clk);
      while (ring_count % 3 != 0);
      watch_start();
      foreach (addrs[i]) begin
        if (!shadow.exists(int'(addrs[i])))
          fail($sformatf("bench: store word %04h has no known value", addrs[i]));
        ids.push_back(post(KIND_READ, addrs[i], 32'h0, EXPECT_EITHER));
      end
      repeat (2)
        @(posedge vif.ring_clk);
      #(SHORT_OFFSET_NS);
      taken = ring_count;
      #(delay);
      vif.rst_n = 1'b0;
      forget_core_state();
      #(SHORT_PULSE_NS);
      vif.rst_n = 1'b1;

      wait_answered(what, ids);
      ring_sync();
      watching = 1'b0;
      if (!taken_edge.exists(ids[0]) || taken_edge[ids[0]] != taken)
        fail($sformatf("bench: %s: first read not taken at the ring edge before the pulse", what));
      foreach (ids[i]) begin
        int id;
        logic [31:0] word;

        id = ids[i];
        word = shadow[int'(addrs[i])];
        if (!done_kind.exists(id))
          continue;
        if (done_kind[id] == KIND_ERROR) begin
          short_errors[i]++;
        end else if (done_data[id] !== word) begin
          if (short_wrong[0] + short_wrong[1] < 3)
            fail($sformatf("%s: %s read of %04h answered with %08h, the store holds %08h", what,
                           store[addrs[i] >= 14'h0800], addrs[i], done_data[id], word));
          if (short_wrong[i] == 0)
            short_wrong_from[i] = SHORT_OFFSET_NS + delay;
          short_wrong_to[i] = SHORT_OFFSET_NS + delay;
          short_wrong[i]++;
        end else begin
          short_normal[i]++;
        end
      end

      // every pulse resets the core
      repeat (10)
        @(posedge vif.ring_clk);
      after_core_reset(what);
    endtask

    task test_short_read();
      vs_program p;
      string store[2];
      string position[2];

      bring_up();
      p = wait_program();
      load_program(p);
      fill_stores(p);
      store = '{"instruction-store", "constant-store"};
      position = '{"first", "second"};
      for (int lead = 1; lead >= 0; lead--) begin
        string what;

        what = $sformatf("shortread, %s read first", store[lead]);
        short_normal = '{0, 0};
        short_errors = '{0, 0};
        short_wrong = '{0, 0};
        for (int step = 0; step < SHORT_STEPS; step++)
          short_read_step(p, lead == 1, step);
        for (int i = 0; i < 2; i++)
          if (short_wrong[i] > 0)
            fail($sformatf("%s: the %s read answered with a word that its address does not hold at %0d of %0d pulse starts, from %0.1f to %0.1f ns",
                           what, position[i], short_wrong[i], SHORT_STEPS,
                           short_wrong_from[i], short_wrong_to[i]));
        $display("%s: %0d pulse starts, first read %0d responses, %0d wrong, %0d errors, second read %0d responses, %0d wrong, %0d errors",
                 what, SHORT_STEPS, short_normal[0], short_wrong[0], short_errors[0],
                 short_normal[1], short_wrong[1], short_errors[1]);
        if (short_normal[0] + short_normal[1] == 0 || short_errors[0] + short_errors[1] == 0)
          fail($sformatf("bench: %s: the sweep did not reach both a response and an error", what));
      end
    endtask

    // A RING RESET PULSE OVER ONE EDGE
    // Store reads and writes go out in most ring slots. ring_rst_n falls 1 ns after ring edge R0
    // and rises 2 ns before R2, so that R1 alone samples it low. An rst_n pulse of 5, 15 or 30 ns
    // starts at 2.5 ns steps from 19.5 ns before R1 to 40.5 ns after it, with R0 at each phase of
    // the clocks' common period. The node takes its first flit after the ring reset at R4, and the
    // slots up to R6 carry requests, or leave R4, or R4 and R5, free, so that the node can send a
    // response at the edges at which the crossing may clear.
    // Both resets may clear the crossing, which drops the requests and responses waiting in it.
    // The crossing cannot clear once the ring pin has been high for more than three ring cycles,
    // so a request taken up to R6 may go unanswered. Every other request must be answered exactly
    // once, no response may come twice, and a read must carry the word at its address or an
    // error. Reads take c0-c127 and the upper half of the instruction scratch words, which no
    // request here writes.
    localparam int PULSE_FIRST = -11;         // rst_n falls 8 + 2.5 * m ns after R1
    localparam int PULSE_LAST = 13;
    localparam int PULSE_DROP_EDGES = 6;

    int pulse_edge = 0;          // ring edge R0 of the current step
    int pulse_quiet = 0;         // free slots from R4
    int drop_edge = -1;          // last ring edge whose requests both resets may drop, -1 off
    string pulse_name;
    bit pulse_watch = 1'b0;
    bit pulse_streaming = 1'b0;
    int pulse_ids[$];
    logic [13:0] pulse_read_addr[int];
    int pulse_dropped = 0;
    int sent_edge[int];          // by tag, the ring edge of its last response
    logic [13:0] sent_addr[int];

    function bit droppable(request_t r);
      return drop_edge >= 0 && taken_edge.exists(r.id) && taken_edge[r.id] <= drop_edge;
    endfunction

    function void drop_request(request_t r);
      if (r.kind == KIND_WRITE)
        shadow.delete(int'(r.addr));
      finish_request(r, 2'bxx, 32'hx);
      pulse_dropped++;
    endfunction

    // Called at every ring_clk edge before the ring agent, with the node's output. A response that
    // overtakes requests that both resets may have dropped drops them, so that the order check sees
    // it at the head. Every response is remembered by its tag, so that one sent a second time is
    // named as such before the agent finds no request for it.
    function void response_watch(logic ring_out_valid, logic [63:0] ring_out_data);
      logic [63:0] f;
      int tag;
      int found;

      if (!pulse_watch || !checks_on || vif.ring_rst_n !== 1'b1 || ring_reset_event || !prev_active)
        return;
      if (ring_out_valid !== 1'b1 || (prev_in_valid && !prev_in_request))
        return;
      f = ring_out_data;
      if ($isunknown(f[63:48]) || f[63:62] < KIND_OK || f[61:56] != NODE_ID)
        return;
      tag = int'(f[55:48]);
      found = -1;
      foreach (inflight[i])
        if (found < 0 && inflight[i].tag == f[55:48])
          found = i;
      if (found < 0) begin
        if (sent_addr.exists(tag) && sent_addr[tag] == f[45:32])
          fail($sformatf("%s: response %s sent at ring edge R%0d, a second time after R%0d",
                         pulse_name, flit_text(f), ring_count - 1 - pulse_edge,
                         sent_edge[tag] - pulse_edge));
        return;
      end
      if (!(f[63:62] == KIND_ERROR && prev_in_request && found == inflight.size() - 1))
        while (found > 0 && droppable(inflight[0])) begin
          drop_request(inflight[0]);
          inflight.delete(0);
          found--;
        end
      sent_edge[tag] = ring_count - 1;
      sent_addr[tag] = f[45:32];
    endfunction

    // A request posted now goes out two edges after this one, or at R4 if the ring reset holds it.
    // From R0 to R4 the free slots are chosen, elsewhere 15% of the slots are left free at random.
    function bit pulse_slot(int edge_now);
      int first;

      if (edge_now < pulse_edge || edge_now > pulse_edge + 4)
        return rng.chance(85);
      first = pulse_quiet == 0 ? pulse_edge + 1 : pulse_edge + 2 + pulse_quiet;
      return edge_now >= first;
    endfunction

    task pulse_stream();
      while (pulse_streaming) begin
        @(negedge vif.ring_clk);
        if (pulse_streaming && ring_send_q.size() == 0 && pulse_slot(ring_count)) begin
          int pick;
          int id;
          logic [13:0] addr;

          pick = rng.range(0, 99);
          if (pick < 60) begin
            addr = 14'('h0800 + rng.range(0, 511));
            id = post(KIND_READ, addr, 32'h0, EXPECT_EITHER);
            pulse_read_addr[id] = addr;
          end else if (pick < 75) begin
            addr = 14'(SCRATCH_INSTR + 128 + rng.range(0, 127));
            id = post(KIND_READ, addr, 32'h0, EXPECT_EITHER);
            pulse_read_addr[id] = addr;
          end else if (pick < 90) begin
            addr = 14'(SCRATCH_CONST + rng.range(0, 255));
            id = post(KIND_WRITE, addr, rng.next(), EXPECT_EITHER);
          end else begin
            addr = 14'(SCRATCH_INSTR + rng.range(0, 127));
            id = post(KIND_WRITE, addr, rng.next(), EXPECT_EITHER);
          end
          pulse_ids.push_back(id);
        end
      end
    endtask

    task ring_pulse_step(int phase, int quiet, real offset, real length);
      string slots[3];

      slots = '{"requests from R4", "R4 free", "R4 and R5 free"};
      pulse_name = $sformatf("ringpulse, rst_n low %0.0f ns from %0.1f ns after R1, R0 at clock phase %0d, %s",
                             length, offset, phase, slots[quiet]);
      $display("%s", pulse_name);
      watch_start();
      pulse_watch = 1'b1;
      pulse_ids.delete();
      pulse_read_addr.delete();
      pulse_edge = 1_000_000_000;
      pulse_quiet = quiet;
      pulse_streaming = 1'b1;
      fork
        pulse_stream();
        begin
          repeat (24)
            @(posedge vif.ring_clk);
          do
            @(negedge vif.ring_clk);
          while (ring_count % 3 != phase);
          pulse_edge = ring_count + 1;
          @(posedge vif.ring_clk);
          fork
            begin
              #(1.0);
              drop_edge = pulse_edge + PULSE_DROP_EDGES;
              vif.ring_rst_n = 1'b0;
              #(37.0);
              vif.ring_rst_n = 1'b1;
            end
            begin
              #(20.0 + offset);
              vif.rst_n = 1'b0;
              forget_core_state();
              #(length);
              vif.rst_n = 1'b1;
            end
          join
          repeat (30)
            @(posedge vif.ring_clk);
          pulse_streaming = 1'b0;
        end
      join

      // requests left without an answer
      repeat (30)
        @(posedge vif.ring_clk);
      while (inflight.size() > 0) begin
        request_t r;

        r = inflight.pop_front();
        if (droppable(r)) begin
          drop_request(r);
        end else begin
          fail($sformatf("%s: request to %04h (tag %02h) taken at ring edge R%0d not answered",
                         pulse_name, r.addr, r.tag,
                         taken_edge.exists(r.id) ? taken_edge[r.id] - pulse_edge : -1));
          finish_request(r, 2'bxx, 32'hx);
        end
      end
      drop_edge = -1;
      pulse_watch = 1'b0;
      ring_sync();
      watching = 1'b0;

      foreach (pulse_ids[i]) begin
        int id;
        logic [13:0] addr;

        id = pulse_ids[i];
        if (!pulse_read_addr.exists(id) || !done_kind.exists(id) || done_kind[id] !== KIND_OK)
          continue;
        addr = pulse_read_addr[id];
        if (done_data[id] !== shadow[int'(addr)])
          fail($sformatf("%s: read of %04h taken at ring edge R%0d answered with %08h, the store holds %08h",
                         pulse_name, addr, taken_edge.exists(id) ? taken_edge[id] - pulse_edge : -1,
                         done_data[id], shadow[int'(addr)]));
      end
    endtask

    task test_ring_pulse();
      int lengths[3];
      int requests;
      int served;
      int refused;
      int lost;

      bring_up();
      prime_scratch();
      lengths = '{5, 15, 30};
      requests = 0;
      served = 0;
      refused = 0;
      lost = 0;
      pulse_dropped = 0;
      foreach (lengths[l])
        for (int phase = 0; phase < 3; phase++)
          for (int quiet = 0; quiet < 3; quiet++)
            for (int m = PULSE_FIRST; m <= PULSE_LAST; m++) begin
              ring_pulse_step(phase, quiet, 8.0 + 2.5 * m, real'(lengths[l]));
              foreach (pulse_ids[i]) begin
                requests++;
                if (done_kind[pulse_ids[i]] === KIND_OK)
                  served++;
                else if (done_kind[pulse_ids[i]] === KIND_ERROR)
                  refused++;
                else
                  lost++;
              end
            end
      $display("ringpulse: %0d steps, %0d requests, %0d served, %0d answered with an error, %0d dropped by both resets, %0d dropped at the ring reset",
               3 * 3 * 3 * (PULSE_LAST - PULSE_FIRST + 1), requests, served, refused,
               pulse_dropped, lost - pulse_dropped);

      // no write answered with an error happened
      for (int a = 0; a < 256; a++) begin
        if (shadow.exists(SCRATCH_CONST + a))
          send(KIND_READ, 14'(SCRATCH_CONST + a), 32'h0, EXPECT_OK, CHECK_SHADOW);
        if (a < 128 && shadow.exists(SCRATCH_INSTR + a))
          send(KIND_READ, 14'(SCRATCH_INSTR + a), 32'h0, EXPECT_OK, CHECK_SHADOW);
      end
      ring_sync();
    endtask

  endclass

endpackage
