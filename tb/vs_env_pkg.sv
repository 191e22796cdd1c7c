package vs_env_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import vs_asm_pkg::*;
  import vs_bench_pkg::*;
  import vs_model_pkg::vs_model;
  import vs_enable_pkg::vs_enable_monitor;

  // ADDRESS MAP AND FLITS
  localparam logic [13:0] ADDR_CTRL     = 14'h1000;
  localparam logic [13:0] ADDR_START_PC = 14'h1001;
  localparam logic [13:0] ADDR_STATUS   = 14'h1002;
  localparam logic [13:0] ADDR_BATCHES  = 14'h1003;
  localparam logic [5:0]  NODE_ID       = 6'd1;
  localparam logic [1:0]  KIND_WRITE    = 2'd0;
  localparam logic [1:0]  KIND_READ     = 2'd1;
  localparam logic [1:0]  KIND_OK       = 2'd2;
  localparam logic [1:0]  KIND_ERROR    = 2'd3;

  // Store words written by background traffic, never executed
  localparam int SCRATCH_INSTR = 'h700;
  localparam int SCRATCH_CONST = 'hB00;
  localparam int INIT_BASE     = 400;

  localparam int EXPECT_OK     = 0;
  localparam int EXPECT_ERROR  = 1;
  localparam int EXPECT_EITHER = 2;
  localparam int CHECK_NONE    = 0;
  localparam int CHECK_SHADOW  = 2;
  localparam int CHECK_STATUS  = 3;   // reserved bits zero and no error
  localparam int CHECK_PC      = 4;   // START_PC reserved bits zero

  class vs_env;

    // PLUSARGS AND CLOCKS
    string test_name;
    int seed;
    real period_ns;
    real ring_period_ns;
    virtual vs_bench_if vif;

    // PORT DRIVES FOR THE NEXT CYCLE
    logic next_attr_valid = 1'b0;
    logic [127:0] next_attr_data = '0;
    logic next_vary_ready = 1'b0;
    logic next_ring_valid = 1'b0;
    logic [63:0] next_ring_data = '0;

    function new(virtual vs_bench_if vif);
      this.vif = vif;
    endfunction

    // BENCH STATE
    vs_model model;
    vs_rng rng;                  // test thread
    vs_rng rng_attr;
    vs_rng rng_vary;
    vs_rng rng_ring;
    int errors = 0;
    bit checks_on = 1'b0;
    longint cycle = 0;
    longint watchdog_cycles = 400_000;
    vs_enable_monitor enables = new();
    bit enables_on;              // +enables: probes are bound to the gate and SRAM cells
    longint idle_from = 0;       // cycle from which no slot is in flight, -1 while the run bit may be set

    function void fail(string message);
      errors++;
      if (errors <= 20)
        $display("%t ERROR %s", $realtime, message);
      if (errors == 20) begin
        $display("%t too many errors, stopping", $realtime);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function string hex128(logic [127:0] w);
      return $sformatf("w=%08h z=%08h y=%08h x=%08h", w[127:96], w[95:64], w[63:32], w[31:0]);
    endfunction

    // CORE RESET TRACKING
    int core_edges = 0;          // clk edges since rst_n rose, 0 in reset
    bit core_reset_event = 1'b0;
    bit core_quiet;
    bit core_idle;
    int first_ready_edge = 0;    // edge after rst_n rose at which attr_ready was first high


    // ATTRIBUTE SOURCE
    logic [127:0] attr_send_q[$];     // words not yet taken at the port
    logic [127:0] model_attr_q[$];    // words not yet consumed by the model
    logic [127:0] attr_pool[$];       // directed words, used before random ones
    longint attr_taken = 0;
    longint attr_generated = 0;
    int attr_on_percent = 100;
    int attr_gap_percent = 0;
    int attr_gap_max = 0;
    int attr_gap = 0;
    int attr_special_percent = 15;
    bit attr_vertex_words = 1'b0;     // x = vertex index, y = 15 - vertex

    function logic [127:0] make_attr_word();
      logic [127:0] word;
      int vertex;

      vertex = int'(attr_generated % 16);
      attr_generated++;
      if (attr_pool.size() > 0)
        return attr_pool.pop_front();
      word = random_vec(rng, attr_special_percent);
      if (attr_vertex_words) begin
        word[31:0] = f32(real'(vertex));
        word[63:32] = f32(real'(15 - vertex));
      end
      return word;
    endfunction

    function bit attr_offer();
      if (attr_gap > 0) begin
        attr_gap--;
        return 1'b0;
      end
      if (attr_gap_max > 0 && rng_attr.chance(attr_gap_percent)) begin
        attr_gap = rng_attr.range(1, attr_gap_max);
        return 1'b0;
      end
      return rng_attr.chance(attr_on_percent);
    endfunction

    // VARYING SINK AND SCOREBOARD
    typedef struct {
      logic [127:0] word;
      int batch;
      int index;
      int out_pc;
      bit mark;
    } expect_t;

    expect_t exp_q[$];
    logic [127:0] got_q[$];
    longint got_cycle_q[$];
    longint vary_taken = 0;
    longint mark_cycle[int];
    int vary_on_percent = 100;
    int vary_gap_percent = 0;
    int vary_gap_max = 0;
    int vary_gap = 0;
    bit vary_prev_valid = 1'b0;
    bit vary_prev_taken = 1'b0;
    logic [127:0] vary_prev_data;

    function bit vary_accept();
      if (vary_gap > 0) begin
        vary_gap--;
        return 1'b0;
      end
      if (vary_gap_max > 0 && rng_vary.chance(vary_gap_percent)) begin
        vary_gap = rng_vary.range(1, vary_gap_max);
        return 1'b0;
      end
      return rng_vary.chance(vary_on_percent);
    endfunction

    function void match_outputs();
      expect_t e;
      logic [127:0] got;
      longint at;

      while (exp_q.size() > 0 && got_q.size() > 0) begin
        e = exp_q.pop_front();
        got = got_q.pop_front();
        at = got_cycle_q.pop_front();
        if (e.mark)
          mark_cycle[e.batch] = at;
        if (got !== e.word) begin
          if ($isunknown(e.word))
            fail($sformatf("model word unknown: batch %0d reads a register it never wrote",
                           e.batch));
          else
            // A concatenated format is read as a number by Verilator, so the message has two parts
            fail({$sformatf("varying word mismatch in batch %0d, OUT %0d (pc %0d), vertex %0d, ",
                            e.batch, e.index / 16, e.out_pc, e.index % 16),
                  $sformatf("cycle %0d:\n  expected %s\n  got      %s", at, hex128(e.word),
                            hex128(got))});
        end
      end
    endfunction

    // CORE-SIDE PROCESS
    // Called at every clk edge with the values the DUT sees at that edge. The inputs for the next
    // cycle are left in next_attr_valid, next_attr_data and next_vary_ready.
    function void core_edge(logic rst_n, logic attr_valid, logic attr_ready, logic vary_valid,
                            logic [127:0] vary_data, logic vary_ready, logic [16:0] scan_out);
      bit taken;

      cycle++;
      if (!rst_n)
        core_edges = 0;
      else if (core_edges < 1_000_000)
        core_edges++;
      core_quiet = !rst_n || core_reset_event || (!vif.test_mode && core_edges <= 2);
      core_reset_event = 1'b0;
      core_idle = idle_from >= 0 && cycle >= idle_from;

      if (cycle > watchdog_cycles) begin
        $display("%t watchdog: test '%s' still running after %0d cycles", $realtime, test_name,
                 cycle);
        $display("BENCH FAIL");
        $finish;
      end

      if (checks_on && !vif.scan_en && scan_out !== 17'b0)
        fail($sformatf("scan_out is %05h in functional mode", scan_out));

      // attribute port
      if (checks_on) begin
        if ($isunknown(attr_ready))
          fail("attr_ready is unknown");
        else if (core_quiet && attr_ready)
          fail($sformatf("attr_ready high during the core reset (edge %0d after release)",
                         core_edges));
      end
      if (rst_n && attr_ready === 1'b1 && first_ready_edge == 0)
        first_ready_edge = core_edges;
      if (attr_valid && attr_ready === 1'b1) begin
        void'(attr_send_q.pop_front());
        attr_taken++;
      end
      if (attr_send_q.size() > 0 && attr_offer()) begin
        next_attr_valid = 1'b1;
        next_attr_data = attr_send_q[0];
      end else begin
        next_attr_valid = 1'b0;
        next_attr_data = rng_attr.bits128();
      end

      // varying port
      taken = 1'b0;
      if (checks_on) begin
        if ($isunknown(vary_valid))
          fail("vary_valid is unknown");
        else if (core_quiet && vary_valid)
          fail($sformatf("vary_valid high during the core reset (edge %0d after release)",
                         core_edges));
        else if (vary_prev_valid && !vary_prev_taken && !core_quiet) begin
          if (vary_valid !== 1'b1)
            fail("vary_valid fell before its word was taken");
          else if (vary_data !== vary_prev_data)
            fail($sformatf("vary_data changed before it was taken:\n  was %s\n  now %s",
                           hex128(vary_prev_data), hex128(vary_data)));
        end
        taken = vary_valid === 1'b1 && vary_ready === 1'b1;
        if (taken) begin
          got_q.push_back(vary_data);
          got_cycle_q.push_back(cycle);
          vary_taken++;
        end
      end
      vary_prev_valid = checks_on && vary_valid === 1'b1;
      vary_prev_data = vary_data;
      vary_prev_taken = taken;
      next_vary_ready = vary_accept();

      match_outputs();
    endfunction

    // RING AGENT
    typedef struct {
      int id;
      logic [1:0] kind;
      logic [7:0] tag;
      logic [13:0] addr;
      logic [31:0] data;
      int outcome;
      int check;
      bit background;
      int ring_resets;            // ring resets seen before the node took it
    } request_t;

    request_t ring_send_q[$];     // requests waiting for a slot
    request_t inflight[$];        // accepted by the node, oldest first
    request_t in_req;             // request on ring_in now
    bit in_is_request = 1'b0;
    bit prev_in_valid = 1'b0;
    logic [63:0] prev_in_data;
    bit prev_in_request = 1'b0;
    bit prev_active = 1'b0;
    int ring_edges = 0;           // ring_clk edges since ring_rst_n rose, 0 in reset
    bit ring_reset_event = 1'b0;
    int ring_resets = 0;
    int first_flit_edge = 0;      // edge after ring_rst_n rose that carried the first request
    int next_id = 0;
    bit [255:0] tag_busy = '0;
    int next_tag = 0;
    int foreground_pending = 0;
    bit done[int];
    logic [1:0] done_kind[int];
    logic [31:0] done_data[int];
    int ring_other_percent = 0;   // foreign flits in free slots
    int ring_hold_percent = 0;    // a waiting request is held back a cycle
    int ring_background_percent = 0;
    longint responses = 0;
    longint passed_flits = 0;
    int refusals = 0;             // requests refused at once in their own slot
    logic [31:0] shadow[int];     // store words known to the bench
    bit ring_trace = 1'b0;        // +ring_trace prints every request and response

    // ENABLE CHECKS
    // Called at every falling clk edge, for the rising edge before it, with the state that
    // core_edge saw at that edge.
    function void enable_edge();
      if (!checks_on || !enables_on)
        return;
      enables.core_edge(cycle, core_quiet, core_idle, vif.scan_en === 1'b1);
      while (enables.problems.size() > 0)
        fail(enables.problems.pop_front());
    endfunction

    function void ring_reset_asserted();
      ring_reset_event = 1'b1;
      ring_resets++;
    endfunction

    function logic [63:0] flit_of(request_t r);
      return {r.kind, NODE_ID, r.tag, 2'b00, r.addr, r.kind == KIND_WRITE ? r.data : 32'h0};
    endfunction

    function string flit_text(logic [63:0] f);
      return $sformatf("kind=%0d node=%0d tag=%02h addr=%04h data=%08h", f[63:62], f[61:56],
                       f[55:48], f[45:32], f[31:0]);
    endfunction

    function logic [7:0] take_tag();
      for (int i = 0; i < 256; i++) begin
        next_tag = (next_tag + 1) % 256;
        if (!tag_busy[next_tag]) begin
          tag_busy[next_tag] = 1'b1;
          return 8'(next_tag);
        end
      end
      fail("bench: no free ring tag");
      return 8'h0;
    endfunction

    function int post(logic [1:0] kind, logic [13:0] addr, logic [31:0] data,
                      int outcome, int check = CHECK_NONE, bit background = 1'b0);
      request_t r;

      r.id = next_id++;
      r.kind = kind;
      r.tag = take_tag();
      r.addr = addr;
      r.data = data;
      r.outcome = outcome;
      r.check = check;
      r.background = background;
      ring_send_q.push_back(r);
      if (!background)
        foreground_pending++;
      return r.id;
    endfunction

    // Keeps the number of requests in flight well below the 256 tags.
    task send(logic [1:0] kind, logic [13:0] addr, logic [31:0] data, int outcome,
              int check = CHECK_NONE);
      while (foreground_pending >= 64)
        @(posedge vif.ring_clk);
      void'(post(kind, addr, data, outcome, check));
    endtask

    function bit is_store(logic [13:0] addr);
      return addr < 14'h0C00;
    endfunction

    function void finish_request(request_t r, logic [1:0] kind, logic [31:0] data);
      tag_busy[r.tag] = 1'b0;
      if (r.background)
        return;
      done[r.id] = 1'b1;
      done_kind[r.id] = kind;
      done_data[r.id] = data;
      foreground_pending--;
    endfunction

    function void check_response(request_t r, logic [63:0] f);
      logic [1:0] kind;
      logic [31:0] data;
      string what;

      kind = f[63:62];
      data = f[31:0];
      what = r.kind == KIND_WRITE ? "write" : "read";
      what = $sformatf("response to %s of %04h (tag %02h)", what, r.addr, r.tag);
      if (f[45:32] !== r.addr || f[47:46] !== 2'b00)
        fail($sformatf("%s: bad flit %s", what, flit_text(f)));
      if (r.outcome == EXPECT_OK && kind != KIND_OK)
        fail($sformatf("%s: error, expected success", what));
      if (r.outcome == EXPECT_ERROR && kind != KIND_ERROR)
        fail($sformatf("%s: success, expected an error", what));
      if ((kind == KIND_ERROR || r.kind == KIND_WRITE) && data !== 32'h0)
        fail($sformatf("%s: data %08h, expected zero", what, data));
      if (kind == KIND_OK && r.kind == KIND_READ)
        case (r.check)
          CHECK_SHADOW:
            if (shadow.exists(int'(r.addr)) && data !== shadow[int'(r.addr)])
              fail($sformatf("%s: read %08h, store holds %08h", what, data,
                             shadow[int'(r.addr)]));
          CHECK_STATUS:
            if ((data & ~32'h01FF_00F1) != 0 || data[7:4] != 4'd0)
              fail($sformatf("%s: STATUS %08h has an error or stray bits", what, data));
          CHECK_PC:
            if (data[31:9] != 0)
              fail($sformatf("%s: START_PC %08h has stray bits", what, data));
          default: ;
        endcase
      if (kind == KIND_OK && r.kind == KIND_WRITE && is_store(r.addr)) begin
        shadow[int'(r.addr)] = r.data;
        model.store_write(int'(r.addr), r.data);
      end
    endfunction

    function void ring_observe(logic ring_rst_n, logic ring_out_valid, logic [63:0] ring_out_data);
      logic [63:0] f;
      int found;

      if (!ring_rst_n || ring_reset_event || !prev_active) begin
        if (ring_out_valid !== 1'b0)
          fail($sformatf("ring_out_valid is %b during the ring reset or before the node's first flit",
                         ring_out_valid));
        return;
      end
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid is unknown");
        return;
      end
      f = ring_out_data;
      if (prev_in_valid && !prev_in_request) begin
        if (!ring_out_valid || f !== prev_in_data)
          fail($sformatf("flit for another node not passed on: sent %s, got valid=%b %s",
                         flit_text(prev_in_data), ring_out_valid, flit_text(f)));
        else
          passed_flits++;
        return;
      end
      if (!ring_out_valid)
        return;
      // read data may be unknown for a store word that was never written
      if ($isunknown(f[63:32]) || f[63:62] < KIND_OK || f[61:56] != NODE_ID) begin
        fail($sformatf("node sent a flit that is not its own response: %s", flit_text(f)));
        return;
      end
      found = -1;
      foreach (inflight[i])
        if (found < 0 && inflight[i].tag == f[55:48])
          found = i;
      if (found < 0) begin
        fail($sformatf("response matches no request in flight: %s", flit_text(f)));
        return;
      end
      // Only a refusal in the request's own slot may overtake older requests.
      if (found != 0 && !(f[63:62] == KIND_ERROR && prev_in_request
                          && found == inflight.size() - 1))
        fail($sformatf("response out of order: %s answered before tag %02h%s", flit_text(f),
                       inflight[0].tag, inflight[0].ring_resets != ring_resets
                       ? " (taken before a ring reset, its response was lost)" : ""));
      if (ring_trace)
        $display("%t ring answer %s", $realtime, flit_text(f));
      if (f[63:62] == KIND_ERROR && prev_in_request && found == inflight.size() - 1)
        refusals++;
      check_response(inflight[found], f);
      finish_request(inflight[found], f[63:62], f[31:0]);
      inflight.delete(found);
      responses++;
    endfunction

    function void background_request();
      logic [1:0] kind;
      int pick;
      int word;
      logic [13:0] addr;

      pick = rng_ring.range(0, 99);
      word = rng_ring.range(0, 255);
      if (pick < 30)
        void'(post(KIND_READ, ADDR_STATUS, 32'h0, EXPECT_EITHER, CHECK_STATUS, 1'b1));
      else if (pick < 40)
        void'(post(KIND_READ, ADDR_BATCHES, 32'h0, EXPECT_EITHER, CHECK_NONE, 1'b1));
      else if (pick < 45)
        void'(post(KIND_READ, ADDR_START_PC, 32'h0, EXPECT_EITHER, CHECK_PC, 1'b1));
      else if (pick < 65) begin
        addr = 14'(rng_ring.chance(50) ? SCRATCH_INSTR + word : SCRATCH_CONST + word);
        void'(post(KIND_READ, addr, 32'h0, EXPECT_EITHER, CHECK_SHADOW, 1'b1));
      end else if (pick < 85) begin
        addr = 14'(rng_ring.chance(50) ? SCRATCH_INSTR + word : SCRATCH_CONST + word);
        void'(post(KIND_WRITE, addr, rng_ring.next(), EXPECT_EITHER, CHECK_NONE, 1'b1));
      end else begin
        addr = rng_ring.chance(50) ? 14'(rng_ring.range('h0C00, 'h0FFF))
                                   : 14'(rng_ring.range('h1004, 'h3FFF));
        kind = rng_ring.chance(50) ? KIND_READ : KIND_WRITE;
        void'(post(kind, addr, rng_ring.next(), EXPECT_ERROR, CHECK_NONE, 1'b1));
      end
    endfunction

    function logic [63:0] foreign_flit();
      logic [63:0] f;

      f = rng_ring.bits64();
      if (f[63:62] < KIND_OK && f[61:56] == NODE_ID)
        f[61:56] = 6'(rng_ring.range(2, 63));
      return f;
    endfunction

    // Called at every ring_clk edge with the values the node sees at that edge. The flit for the
    // next cycle is left in next_ring_valid and next_ring_data.
    function void ring_edge(logic ring_rst_n, logic ring_in_valid, logic [63:0] ring_in_data,
                            logic ring_out_valid, logic [63:0] ring_out_data);
      bit active;
      bit next_active;

      if (!ring_rst_n)
        ring_edges = 0;
      else if (ring_edges < 1_000_000)
        ring_edges++;
      active = ring_rst_n && ring_edges >= 3;

      if (checks_on)
        ring_observe(ring_rst_n, ring_out_valid, ring_out_data);
      ring_reset_event = 1'b0;

      // the flit sampled at this edge
      if (ring_in_valid === 1'b1 && in_is_request) begin
        if (ring_trace)
          $display("%t ring %s %s", $realtime, active ? "takes" : "drops", flit_text(ring_in_data));
        if (active) begin
          in_req.ring_resets = ring_resets;
          inflight.push_back(in_req);
          if (first_flit_edge == 0)
            first_flit_edge = ring_edges;
        end else begin
          // dropped by a ring reset before it was taken
          finish_request(in_req, 2'bxx, 32'hx);
        end
      end
      prev_in_valid = active && ring_in_valid === 1'b1;
      prev_in_data = ring_in_data;
      prev_in_request = ring_in_valid === 1'b1 && in_is_request;
      prev_active = active;

      // the flit for the next edge
      next_active = ring_rst_n && ring_edges >= 2;
      in_is_request = 1'b0;
      if (next_active && ring_send_q.size() == 0 && ring_background_percent > 0
          && rng_ring.chance(ring_background_percent))
        background_request();
      if (next_active && ring_send_q.size() > 0 && !rng_ring.chance(ring_hold_percent)) begin
        in_req = ring_send_q.pop_front();
        in_is_request = 1'b1;
        next_ring_valid = 1'b1;
        next_ring_data = flit_of(in_req);
      end else if (next_active && rng_ring.chance(ring_other_percent)) begin
        next_ring_valid = 1'b1;
        next_ring_data = foreign_flit();
      end else begin
        next_ring_valid = 1'b0;
        next_ring_data = rng_ring.bits64();
      end
    endfunction

    // RING TASKS
    task ring_wait(int id, output logic [1:0] kind, output logic [31:0] data);
      int waited;

      waited = 0;
      while (!done.exists(id)) begin
        @(posedge vif.ring_clk);
        waited++;
        if (waited == 4000) begin
          fail($sformatf("ring request %0d not answered after %0d ring cycles", id, waited));
          kind = 2'bxx;
          data = 32'hx;
          return;
        end
      end
      kind = done_kind[id];
      data = done_data[id];
      done.delete(id);
      done_kind.delete(id);
      done_data.delete(id);
    endtask

    task ring_write(logic [13:0] addr, logic [31:0] data, int outcome = EXPECT_OK,
                    output logic [1:0] kind);
      logic [31:0] ignored;

      ring_wait(post(KIND_WRITE, addr, data, outcome), kind, ignored);
    endtask

    task write_reg(logic [13:0] addr, logic [31:0] data);
      logic [1:0] kind;

      ring_write(addr, data, EXPECT_OK, kind);
    endtask

    task read_reg(logic [13:0] addr, output logic [31:0] data, input int outcome = EXPECT_OK);
      logic [1:0] kind;

      ring_wait(post(KIND_READ, addr, 32'h0, outcome), kind, data);
    endtask

    task expect_reg(logic [13:0] addr, logic [31:0] value, string what);
      logic [31:0] data;

      read_reg(addr, data);
      if (data !== value)
        fail($sformatf("%s: register %04h reads %08h, expected %08h", what, addr, data, value));
    endtask

    // Waits until every foreground request has been answered.
    task ring_sync();
      int waited;

      waited = 0;
      while (foreground_pending > 0) begin
        @(posedge vif.ring_clk);
        waited++;
        if (waited == 20000) begin
          fail($sformatf("%0d ring requests not answered", foreground_pending));
          return;
        end
      end
    endtask

    // Waits until every request, background ones included, has been answered.
    task ring_quiesce();
      int saved;
      int waited;

      saved = ring_background_percent;
      ring_background_percent = 0;
      waited = 0;
      while (ring_send_q.size() > 0 || inflight.size() > 0 || foreground_pending > 0) begin
        @(posedge vif.ring_clk);
        waited++;
        if (waited == 4000) begin
          fail($sformatf("%0d ring requests in flight not answered", inflight.size()));
          break;
        end
      end
      ring_background_percent = saved;
    endtask

    // STORES
    task load_program(vs_program p);
      foreach (p.code[i])
        for (int w = 0; w < 4; w++)
          send(KIND_WRITE, 14'((p.base + i) * 4 + w), p.code[i][32*w +: 32], EXPECT_OK);
      ring_sync();
    endtask

    task load_constant(int k, logic [127:0] value);
      for (int w = 0; w < 4; w++)
        send(KIND_WRITE, 14'('h800 + k * 4 + w), value[32*w +: 32], EXPECT_OK);
    endtask

    // c0-c15: k + 0.5, c16: 1.0, c17-c20 fixed values, c21-c127 random
    task load_constants();
      for (int k = 0; k < 16; k++)
        load_constant(k, splat4(f32(real'(k) + 0.5)));
      load_constant(16, splat4(32'h3F80_0000));
      load_constant(17, vec(-1.0, 2.0, 0.5, 3.0));
      load_constant(18, vec(-0.5, -1.5, 100.0, -100.0));
      load_constant(19, {32'hFF80_0000, 32'h7F80_0000, 32'h8000_0000, 32'h0000_0000});
      load_constant(20, {32'h0080_0000, 32'h0DA2_4260, 32'h7149_F2CA, 32'h7FC0_0000});
      for (int k = 21; k < 128; k++)
        load_constant(k, random_vec(rng, k < 64 ? 0 : 15));
      ring_sync();
    endtask

    // MODEL
    int batch_number = 0;          // batches started by the model in this run
    int batches_since_reset = 0;   // successful batches, as BATCHES should count them
    int batch_slots[int];

    // Runs up to n batches in the model and queues their varying words. Stops at an error.
    task model_batches(vs_program p, int start_pc, int n, output int code,
                       output int unsigned err_pc);
      logic [127:0] vary_q[$];
      int unsigned slots_before;
      expect_t e;

      code = 0;
      err_pc = 0;
      for (int b = 0; b < n; b++) begin
        while (model_attr_q.size() < p.in_count * 16) begin
          logic [127:0] word;

          word = make_attr_word();
          model_attr_q.push_back(word);
          attr_send_q.push_back(word);
        end
        vary_q.delete();
        slots_before = model.slots;
        code = model.run_batch(start_pc, model_attr_q, vary_q, err_pc);
        batch_slots[batch_number] = int'(model.slots - slots_before);
        foreach (vary_q[i]) begin
          e.word = vary_q[i];
          e.batch = batch_number;
          e.index = i;
          e.out_pc = i / 16 < p.out_pc.size() ? p.out_pc[i / 16] : -1;
          e.mark = i == 0;
          exp_q.push_back(e);
        end
        batch_number++;
        if (code < 0)
          fail($sformatf("bench: model stopped with %0d in batch %0d of %s", code, batch_number - 1,
                         p.name));
        if (code != 0)
          return;
        batches_since_reset++;
      end
    endtask

    // Waits until every queued varying word has arrived and matched.
    task wait_outputs(int limit_cycles, string what);
      int waited;

      waited = 0;
      while (exp_q.size() > 0 || got_q.size() > 0) begin
        @(posedge vif.clk);
        waited++;
        if (got_q.size() > 0 && exp_q.size() == 0) begin
          fail($sformatf("%s: %0d varying words beyond those expected, first %s", what,
                         got_q.size(), hex128(got_q[0])));
          got_q.delete();
          got_cycle_q.delete();
          return;
        end
        if (waited >= limit_cycles) begin
          fail($sformatf("%s: %0d varying words missing after %0d cycles, next batch %0d OUT %0d",
                         what, exp_q.size(), waited, exp_q[0].batch, exp_q[0].index / 16));
          exp_q.delete();
          return;
        end
      end
    endtask

    // Every caller has cleared the run bit, or expects an error to have cleared it.
    task wait_idle(string what);
      logic [31:0] status;

      for (int i = 0; i < 400; i++) begin
        read_reg(ADDR_STATUS, status);
        if (status[0] === 1'b1) begin
          idle_from = cycle + 20;
          return;
        end
        repeat (20)
          @(posedge vif.clk);
      end
      fail($sformatf("%s: shader not idle (STATUS %08h)", what, status));
    endtask

    task check_status(int code, int unsigned pc, string what);
      logic [31:0] status;

      read_reg(ADDR_STATUS, status);
      if (status !== {7'b0, 9'(pc), 8'b0, 4'(code), 4'b0001})
        fail($sformatf("%s: STATUS %08h, expected idle with error %0d at pc %0d", what, status, code,
                       pc));
    endtask

    task check_batches(string what);
      expect_reg(ADDR_BATCHES, 32'(batches_since_reset), what);
    endtask

    task start(int start_pc);
      idle_from = -1;
      write_reg(ADDR_START_PC, 32'(start_pc));
      write_reg(ADDR_CTRL, 32'h1);
    endtask

    task stop(string what);
      write_reg(ADDR_CTRL, 32'h0);
      wait_idle(what);
    endtask

    // Runs n batches of p from its base and checks them against the model. An error batch ends
    // the run; its code and PC must show in STATUS.
    task run_program(vs_program p, int n, int limit_cycles = 100000);
      int code;
      int unsigned err_pc;

      model_batches(p, p.base, n, code, err_pc);
      start(p.base);
      wait_outputs(limit_cycles, p.name);
      if (code == 0) begin
        stop(p.name);
        check_status(0, 0, p.name);
      end else begin
        wait_idle(p.name);
        check_status(code, err_pc, p.name);
        expect_reg(ADDR_CTRL, 32'h0, {p.name, ": run bit after the error"});
      end
      check_batches(p.name);
    endtask

    // The batches from first to last (exclusive) must each advance in exactly their slot count.
    function void check_rate(int first, int last, string what);
      for (int b = first; b < last; b++) begin
        if (!mark_cycle.exists(b) || !mark_cycle.exists(b + 1)) begin
          fail($sformatf("%s: no timing mark for batch %0d", what, b));
          return;
        end
        if (mark_cycle[b + 1] - mark_cycle[b] != batch_slots[b])
          fail($sformatf("%s: batch %0d took %0d cycles for %0d vertex slots", what, b,
                         mark_cycle[b + 1] - mark_cycle[b], batch_slots[b]));
      end
    endfunction

    function real rate(int first, int last);
      longint slots;

      slots = 0;
      for (int b = first; b < last; b++)
        slots += batch_slots[b];
      if (!mark_cycle.exists(first) || !mark_cycle.exists(last))
        return 0.0;
      if (mark_cycle[last] == mark_cycle[first])
        return 0.0;
      return real'(slots) / real'(mark_cycle[last] - mark_cycle[first]);
    endfunction

    // RESETS
    task wait_cycles(int n);
      repeat (n)
        @(posedge vif.clk);
    endtask

    // Drops everything the bench expected from the core: a core reset empties both FIFOs in the
    // middle of a batch, so register contents are no longer known either.
    function void forget_core_state();
      match_outputs();
      if (got_q.size() > 0)
        fail($sformatf("%0d varying words beyond those expected before the core reset",
                       got_q.size()));
      exp_q.delete();
      got_q.delete();
      got_cycle_q.delete();
      attr_send_q.delete();
      model_attr_q.delete();
      attr_pool.delete();
      attr_generated = 0;
      batches_since_reset = 0;
      for (int v = 0; v < 16; v++)
        for (int r = 0; r < 32; r++)
          model.regs[v][r] = 'x;
    endfunction

    // Both resets together empty the crossing, so no request taken before them is answered. A
    // write among them may have happened all the same.
    function int forget_ring_requests();
      int dropped;

      dropped = inflight.size();
      foreach (inflight[i]) begin
        if (inflight[i].kind == KIND_WRITE)
          shadow.delete(int'(inflight[i].addr));
        finish_request(inflight[i], 2'bxx, 32'hx);
      end
      inflight.delete();
      return dropped;
    endfunction

    task power_up();
      vif.rst_n = 1'b1;
      vif.ring_rst_n = 1'b1;
      vif.scan_en = 1'b0;
      vif.test_mode = 1'b0;
      vif.clock_hold = 1'b0;
      #(0.5);
      vif.rst_n = 1'b0;
      vif.ring_rst_n = 1'b0;
      repeat (3)
        @(posedge vif.ring_clk);
      checks_on = 1'b1;
      wait_cycles(6);
      #(0.83);
      vif.ring_rst_n = 1'b1;
      wait_cycles(3);
      #(1.91);
      vif.rst_n = 1'b1;
      wait_cycles(8);
    endtask

    // Writes every register of every vertex, so that the model and the register file agree.
    vs_program init_prog;

    task init_registers();
      run_program(init_prog, 1);
    endtask

    task bring_up();
      power_up();
      load_constants();
      load_program(init_prog);
      init_registers();
    endtask

    // ISA
    task test_isa();
      vs_program p;
      logic [5:0] ops[18];

      bring_up();

      // every arithmetic opcode on two registers and a constant, with modifiers and masks
      p = new("isa directed", 0);
      p.in_(0);
      p.in_(1);
      p.in_(2);
      ops = ALU_OPS;
      foreach (ops[i]) begin
        p.add(alu(ops[i], 5'd3, ALL, 5'd0, 5'd1, 8'(21 + i), src(SEL_A), src(SEL_B), src(SEL_C),
                  1'b0, 2'(i % 4)));
        p.out_reg(3);
        p.add(alu(ops[i], 5'd4, 4'(i % 15 + 1), 5'd1, 5'd2, 8'(40 + i),
                  src(SEL_B, swizzle(3, 2, 1, 0), 1'b1, 1'b0),
                  src(SEL_C, swizzle(1, 1, 0, 3), 1'b0, 1'b1),
                  src(SEL_A, splat(2), 1'b1, 1'b1), 1'b0, 2'(3 - i % 4)));
        p.out_reg(4);
      end
      p.add(alu(OP_MAD, 5'd5, ALL, 5'd0, 5'd1, 8'd17, src(SEL_A), src(SEL_B), src(SEL_C)));
      p.add(alu(OP_MAD, 5'd6, ALL, 5'd2, 5'd2, 8'd18, src(SEL_C), src(SEL_A, splat(1)),
                src(SEL_B, swizzle(0, 0, 1, 1), 1'b1)));
      p.add(alu(OP_ADD, 5'd7, ALL, 5'd0, 5'd0, 8'd0, src(SEL_ZERO), src(SEL_ZERO, XYZW, 1'b1)));
      p.out_reg(5);
      p.out_reg(6);
      p.out_reg(7);
      // write masks on one register
      p.mov_reg(8, 0);
      for (int m = 1; m < 16; m++) begin
        p.add(alu(OP_ADD, 5'd8, 4'(m), 5'd8, 5'd1, 8'd16, src(SEL_A), src(SEL_C)));
        if (m % 4 == 0)
          p.out_reg(8);
      end
      p.out_reg(8);
      // OUT through the operand stage, NOP, and setp on an opcode that ignores it
      p.out_reg(0, swizzle(3, 0, 2, 1), 1'b1, 1'b0);
      p.out_reg(1, XYZW, 1'b0, 1'b1);
      p.out_const(17, swizzle(2, 2, 3, 0), 1'b1, 1'b1);
      p.add(alu(OP_OUT, 5'd0, 4'd0, 5'd0, 5'd0, 8'd0, src(SEL_ZERO, XYZW, 1'b1)));
      p.add(control(OP_NOP));
      p.add(alu(OP_MUL, 5'd9, ALL, 5'd0, 5'd1, 8'd0, src(SEL_A), src(SEL_B), src(SEL_ZERO), 1'b1));
      p.if_begin();
      p.mov_const(10, 17);
      p.if_end();
      p.out_reg(10);
      p.finish();
      load_program(p);
      run_program(p, 3);

      // random arithmetic
      for (int k = 0; k < 3; k++) begin
        p = new($sformatf("isa random %0d", k), 0);
        p.in_(0);
        p.in_(1);
        for (int i = 0; i < 48; i++) begin
          p.add(random_alu(rng, 2, 31, 31, 21, 127));
          if (rng.chance(35)) begin
            int r;
            logic [7:0] swz;
            bit neg;

            r = rng.range(0, 31);
            swz = rng.chance(70) ? XYZW : 8'(rng.next());
            neg = rng.chance(20);
            p.out_reg(r, swz, neg, rng.chance(10));
          end
        end
        p.out_reg(rng.range(2, 31));
        p.finish();
        load_program(p);
        run_program(p, 3);
      end
    endtask

    // NUMBER FORMATS
    // IN r1 and r2 give operands a and b, one case in each component of each vertex. IN r3 packs
    // one multiply-add case (a, b, c) in x, y and z, because an instruction names two registers.
    function vs_program numbers_program();
      vs_program p;
      logic [5:0] ops[14];

      p = new("numbers", 0);
      p.in_(1);
      p.in_(2);
      p.in_(3);
      p.add(alu(OP_MAD, 5'd4, ALL, 5'd3, 5'd0, 8'd0, src(SEL_A, splat(0)), src(SEL_A, splat(1)),
                src(SEL_A, splat(2))));
      p.out_reg(4);
      p.add(alu(OP_MAD, 5'd4, ALL, 5'd3, 5'd0, 8'd0, src(SEL_A, splat(1), 1'b1),
                src(SEL_A, splat(0)), src(SEL_A, splat(2), 1'b1)));
      p.out_reg(4);
      ops = '{OP_MAD, OP_MUL, OP_ADD, OP_DP3, OP_DP4, OP_MIN, OP_MAX, OP_SLT, OP_SGE, OP_SEQ, OP_SNE,
              OP_FRC, OP_FLR, OP_MOV};
      foreach (ops[i]) begin
        p.add(alu(ops[i], 5'd4, ALL, 5'd1, 5'd2, 8'd0, src(SEL_A), src(SEL_B),
                  src(SEL_B, swizzle(1, 0, 3, 2))));
        p.out_reg(4);
      end
      // b side, swapped operands and modifiers
      p.add(alu(OP_FRC, 5'd5, ALL, 5'd2, 5'd0, 8'd0, src(SEL_A)));
      p.add(alu(OP_FLR, 5'd6, ALL, 5'd2, 5'd0, 8'd0, src(SEL_A, XYZW, 1'b1)));
      p.add(alu(OP_MIN, 5'd7, ALL, 5'd1, 5'd2, 8'd0, src(SEL_B), src(SEL_A)));
      p.add(alu(OP_MAX, 5'd8, ALL, 5'd1, 5'd2, 8'd0, src(SEL_B), src(SEL_A)));
      p.add(alu(OP_SLT, 5'd9, ALL, 5'd1, 5'd2, 8'd0, src(SEL_B), src(SEL_A)));
      p.add(alu(OP_MAD, 5'd10, ALL, 5'd1, 5'd2, 8'd0, src(SEL_A, XYZW, 1'b1, 1'b1), src(SEL_B),
                src(SEL_A, swizzle(1, 0, 3, 2), 1'b1)));
      p.add(alu(OP_DP4, 5'd11, ALL, 5'd1, 5'd2, 8'd0, src(SEL_A), src(SEL_B, XYZW, 1'b1)));
      for (int r = 5; r <= 11; r++)
        p.out_reg(r);
      p.out_reg(1);
      p.out_reg(2);
      p.finish();
      return p;
    endfunction

    logic [31:0] pair_a[$];
    logic [31:0] pair_b[$];
    logic [95:0] mad_case[$];

    // Position of each operation's OUT in the numbers program
    localparam int OUT_PACKED = 0;
    localparam int OUT_MUL    = 3;
    localparam int OUT_ADD    = 4;
    localparam int OUT_DP3    = 5;
    localparam int OUT_DP4    = 6;
    localparam int OUT_MIN    = 7;
    localparam int OUT_MAX    = 8;
    localparam int OUT_SLT    = 9;
    localparam int OUT_SEQ    = 11;
    localparam int OUT_SNE    = 12;
    localparam int OUT_FRC    = 13;
    localparam int OUT_FLR    = 14;
    localparam int OUT_MOV    = 15;

    // Results worked out by hand from the number rules. They are checked against the model's
    // words, so a rule that the model and the RTL both get wrong still shows.
    typedef struct {
      bit packed_case;
      int n;
      int out;
      logic [31:0] value;
    } known_t;

    known_t known_q[$];

    // A case is an (a, b) pair for the two-operand words and, with c, a multiply-add case too.
    function void add_case(logic [31:0] a, logic [31:0] b, logic [31:0] c = 32'h0,
                           bit with_c = 1'b1);
      pair_a.push_back(a);
      pair_b.push_back(b);
      if (with_c)
        mad_case.push_back({c, b, a});
    endfunction

    function void add_pair(logic [31:0] a, logic [31:0] b);
      add_case(a, b, 32'h0, 1'b0);
    endfunction

    function void add_vector_case(logic [127:0] a, logic [127:0] b);
      while (pair_a.size() % 4 != 0)
        add_pair(32'h3F80_0000, 32'h3F80_0000);
      for (int k = 0; k < 4; k++)
        add_pair(a[32*k +: 32], b[32*k +: 32]);
    endfunction

    // the last pair case gives value at OUT out
    function void known(int out, logic [31:0] value);
      known_t k;

      k.packed_case = 1'b0;
      k.n = pair_a.size() - 1;
      k.out = out;
      k.value = value;
      known_q.push_back(k);
    endfunction

    // the last multiply-add case gives value
    function void known_mad(logic [31:0] value);
      known_t k;

      k.packed_case = 1'b1;
      k.n = mad_case.size() - 1;
      k.out = OUT_PACKED;
      k.value = value;
      known_q.push_back(k);
    endfunction

    function void check_known(int first_batch);
      foreach (known_q[i]) begin
        int batch;
        int index;
        int comp;
        bit found;
        string what;

        batch = first_batch + (known_q[i].packed_case ? known_q[i].n / 16 : known_q[i].n / 64);
        index = known_q[i].out * 16 + (known_q[i].packed_case ? known_q[i].n % 16
                                                               : known_q[i].n / 4 % 16);
        comp = known_q[i].packed_case ? 0 : known_q[i].n % 4;
        found = 1'b0;
        what = known_q[i].packed_case ? "multiply-add" : "pair";
        foreach (exp_q[j])
          if (exp_q[j].batch == batch && exp_q[j].index == index) begin
            found = 1'b1;
            if (exp_q[j].word[32*comp +: 32] !== known_q[i].value)
              fail($sformatf("model: OUT %0d of %s case %0d gives %08h, the number rules give %08h",
                             known_q[i].out, what, known_q[i].n, exp_q[j].word[32*comp +: 32],
                             known_q[i].value));
          end
        if (!found)
          fail($sformatf("bench: no model word for known case %0d", i));
      end
    endfunction

    function void number_cases();
      logic [31:0] a;
      logic [31:0] b;

      // MAD rounds once: the product's low bits survive the cancellation
      add_case(32'h3F80_0800, 32'h3F7F_F000, 32'hBF80_0000);
      known_mad(32'hB380_0000);
      add_case(32'h3F80_0001, 32'h3F80_0001, 32'hBF80_0002);
      known_mad(32'h2880_0000);
      add_case(32'h3FAA_AAAB, 32'h4040_0000, 32'hC080_0000);
      for (int i = 0; i < 9; i++) begin
        a = random_float(rng, 0);
        b = random_float(rng, 0);
        add_case(a, b, vs_model_pkg::fp_mul(a, b) ^ 32'h8000_0000);
      end
      // signed zeros
      add_case(32'h8000_0000, 32'h3F80_0000, 32'h8000_0000);
      known_mad(32'h8000_0000);
      known(OUT_MUL, 32'h8000_0000);
      add_case(32'h0000_0000, 32'hBF80_0000, 32'h8000_0000);
      known_mad(32'h8000_0000);
      add_case(32'h0000_0000, 32'hBF80_0000, 32'h0000_0000);
      known_mad(32'h0000_0000);
      add_case(32'h8000_0000, 32'h8000_0000, 32'h8000_0000);
      known_mad(32'h0000_0000);
      known(OUT_ADD, 32'h8000_0000);
      add_case(32'h4040_0000, 32'hC040_0000, 32'h4110_0000);
      known_mad(32'h0000_0000);
      known(OUT_ADD, 32'h0000_0000);
      add_case(32'h8000_0000, 32'h0000_0000, 32'h0000_0000);
      // denormal operands and results
      add_case(32'h0000_0001, 32'h7E80_0000, 32'h0000_0000);
      known(OUT_MUL, 32'h0000_0000);
      add_case(32'h807F_FFFF, 32'h3F80_0000, 32'h807F_FFFF);
      known(OUT_MOV, 32'h8000_0000);
      add_case(32'h0D80_0000, 32'h0880_0000, 32'h0000_0000);
      known(OUT_MUL, 32'h0000_0000);
      add_case(32'h8D80_0000, 32'h0880_0000, 32'h8000_0000);
      known(OUT_MUL, 32'h8000_0000);
      add_case(32'h2000_0001, 32'h207F_FFFF, 32'h0000_0000);
      add_case(32'h1FFF_FFFF, 32'h2000_0001, 32'h0000_0000);
      add_case(32'h0080_0000, 32'h3F00_0000, 32'h0080_0000);
      add_case(32'h0080_0001, 32'h3F80_0000, 32'h8080_0000);
      add_case(32'h00FF_FFFF, 32'h3F00_0000, 32'h0000_0000);
      // canonical NaN
      add_case(32'h7F80_0001, 32'h3F80_0000, 32'h0000_0000);
      known(OUT_MUL, 32'h7FC0_0000);
      add_case(32'hFFC1_2345, 32'h0000_0000, 32'h7F80_0000);
      known(OUT_MUL, 32'h7FC0_0000);
      add_case(32'h7F80_0000, 32'h0000_0000, 32'h3F80_0000);
      known(OUT_MUL, 32'h7FC0_0000);
      add_case(32'h7F80_0000, 32'h3F80_0000, 32'hFF80_0000);
      known_mad(32'h7FC0_0000);
      add_case(32'h7F80_0000, 32'hFF80_0000, 32'h7F80_0000);
      known(OUT_ADD, 32'h7FC0_0000);
      add_case(32'h3F80_0000, 32'h7FBF_FFFF, 32'hFF80_0000);
      // MIN, MAX and compares on zeros, NaN and infinities
      add_case(32'h8000_0000, 32'h0000_0000);
      known(OUT_MIN, 32'h8000_0000);
      known(OUT_MAX, 32'h0000_0000);
      known(OUT_SEQ, 32'h3F80_0000);
      known(OUT_SLT, 32'h0000_0000);
      add_case(32'h0000_0000, 32'h8000_0000);
      known(OUT_MIN, 32'h8000_0000);
      known(OUT_MAX, 32'h0000_0000);
      add_case(32'h0000_0005, 32'h8000_0000);
      known(OUT_MIN, 32'h8000_0000);
      add_case(32'h7FC0_0000, 32'h3F80_0000);
      known(OUT_MIN, 32'h7FC0_0000);
      known(OUT_MAX, 32'h7FC0_0000);
      known(OUT_SLT, 32'h0000_0000);
      known(OUT_SEQ, 32'h0000_0000);
      known(OUT_SNE, 32'h3F80_0000);
      add_case(32'h3F80_0000, 32'hFFC0_0000);
      known(OUT_MIN, 32'h7FC0_0000);
      add_case(32'h7F80_0000, 32'h7F80_0000);
      known(OUT_SEQ, 32'h3F80_0000);
      add_case(32'hFF80_0000, 32'h7F7F_FFFF);
      known(OUT_SLT, 32'h3F80_0000);
      add_case(32'h8000_0001, 32'h0000_0000);
      known(OUT_SEQ, 32'h3F80_0000);
      // overflow to infinity
      add_case(32'h7F00_0000, 32'h4000_0000, 32'h0000_0000);
      known(OUT_MUL, 32'h7F80_0000);
      add_case(32'h7F7F_FFFF, 32'h3F80_0000, 32'h7380_0000);
      known_mad(32'h7F80_0000);
      add_case(32'h7F7F_FFFF, 32'h3F80_0000, 32'h737F_FFFF);
      known_mad(32'h7F80_0000);
      add_case(32'hFF7F_FFFF, 32'h7F7F_FFFF, 32'h7F7F_FFFF);
      known_mad(32'hFF80_0000);
      add_case(32'h5F80_0000, 32'h5F80_0000, 32'hFF7F_FFFF);
      // FLR and FRC edges on a
      add_case(32'hB080_0000, 32'h3F80_0000);
      known(OUT_FRC, 32'h3F80_0000);
      known(OUT_FLR, 32'hBF80_0000);
      add_case(32'h3F00_0000, 32'h3F80_0000);
      known(OUT_FLR, 32'h0000_0000);
      add_case(32'hBF00_0000, 32'h3F80_0000);
      known(OUT_FLR, 32'hBF80_0000);
      known(OUT_FRC, 32'h3F00_0000);
      add_case(32'h3FC0_0000, 32'hBFC0_0000);
      add_case(32'hBFC0_0000, 32'h3FC0_0000);
      known(OUT_FLR, 32'hC000_0000);
      add_case(32'h4AFF_FFFF, 32'h3F80_0000);
      add_case(32'hCAFF_FFFF, 32'h3F80_0000);
      add_case(32'h4B00_0000, 32'h3F80_0000);
      add_case(32'hCB80_0001, 32'h3F80_0000);
      add_case(32'h3F7F_FFFF, 32'h3F80_0000);
      add_case(32'hBF7F_FFFF, 32'h3F80_0000);
      add_case(32'hBF80_0000, 32'h3F80_0000);
      known(OUT_FLR, 32'hBF80_0000);
      known(OUT_FRC, 32'h0000_0000);
      add_case(32'hFF80_0000, 32'h3F80_0000);
      known(OUT_FLR, 32'hFF80_0000);
      known(OUT_FRC, 32'h7FC0_0000);
      add_case(32'h8000_0001, 32'h3F80_0000);
      known(OUT_FLR, 32'h8000_0000);
      known(OUT_FRC, 32'h0000_0000);
      add_case(32'hF149_F2CA, 32'h3F80_0000);
      // DP4 sums in pairs, DP3 keeps -0, DP3 ignores w
      add_vector_case(vec(1.0e30, 1.0, -1.0e30, 1.0), splat4(32'h3F80_0000));
      known(OUT_DP4, 32'h0000_0000);
      add_vector_case(vec(-1.0, -1.0, -1.0, -1.0), '0);
      known(OUT_DP3, 32'h8000_0000);
      known(OUT_DP4, 32'h8000_0000);
      add_vector_case(vec(1.0, 2.0, 3.0, 0.0) | {32'h7FC0_0000, 96'h0}, vec(4.0, 5.0, 6.0, 7.0));
      known(OUT_DP3, 32'h4200_0000);
      known(OUT_DP4, 32'h7FC0_0000);
      add_vector_case(vec(-0.0, 0.0, -0.0, 5.0), vec(1.0, -1.0, 1.0, 0.0));
      add_vector_case(vec(3.0e38, 3.0e38, -3.0e38, -3.0e38), splat4(32'h3F80_0000));
      known(OUT_DP3, 32'h7F80_0000);
      known(OUT_DP4, 32'h7FC0_0000);
      add_vector_case(vec(1.0, 1.0, 1.0, 1.0), {32'hFF80_0000, 32'h7F80_0000, 64'h0});
      add_vector_case({32'h0000_0001, 32'h8000_0001, 32'h0080_0000, 32'h0080_0000},
                      vec(1.0, -1.0, 1.0, 1.0));
    endfunction

    // Operand words near the edges that the random mix seldom reaches.
    function logic [31:0] edge_float();
      case (rng.range(0, 5))
        0: return rng.float_in(1, 3);
        1: return rng.float_in(250, 254);
        2: return rng.float_in(63, 66);
        3: return rng.float_in(120, 150) & 32'hFFFF_0000;
        4: return SPECIALS[rng.range(0, 23)];
        default: return random_float(rng, 30);
      endcase
    endfunction

    task test_numbers();
      vs_program p;
      int batches;
      int first;
      int code;
      int unsigned err_pc;
      logic [127:0] word;

      bring_up();
      p = numbers_program();
      load_program(p);

      number_cases();
      batches = (pair_a.size() + 63) / 64;
      if ((mad_case.size() + 15) / 16 > batches)
        batches = (mad_case.size() + 15) / 16;
      batches += 5;
      for (int b = 0; b < batches; b++) begin
        for (int operand = 0; operand < 2; operand++)
          for (int v = 0; v < 16; v++) begin
            for (int k = 0; k < 4; k++) begin
              int n;

              n = b * 64 + v * 4 + k;
              if (n < pair_a.size())
                word[32*k +: 32] = operand == 0 ? pair_a[n] : pair_b[n];
              else
                word[32*k +: 32] = edge_float();
            end
            attr_pool.push_back(word);
          end
        for (int v = 0; v < 16; v++) begin
          int n;

          n = b * 16 + v;
          if (n < mad_case.size())
            word = {edge_float(), mad_case[n]};
          else
            for (int k = 0; k < 4; k++)
              word[32*k +: 32] = edge_float();
          attr_pool.push_back(word);
        end
      end
      first = batch_number;
      model_batches(p, p.base, batches, code, err_pc);
      check_known(first);
      start(p.base);
      wait_outputs(100000, p.name);
      stop(p.name);
      check_status(0, 0, p.name);
      check_batches(p.name);
    endtask

    // SCALAR UNIT
    task test_scalar();
      vs_program p;
      logic [5:0] funcs[4];
      logic [31:0] inputs[$];
      int batches;
      logic [127:0] word;
      logic [15:0] ends[4];

      bring_up();
      p = new("scalar", 0);
      funcs = '{OP_RCP, OP_RSQ, OP_EX2, OP_LG2};
      p.in_(1);
      p.in_(2);
      for (int r = 1; r <= 2; r++)
        foreach (funcs[f]) begin
          for (int k = 0; k < 4; k++)
            p.add(alu(funcs[f], 5'd3, 4'(1 << k), 5'(r), 5'd0, 8'd0, src(SEL_A), src(SEL_ZERO),
                      src(SEL_ZERO), 1'b0, 2'(k)));
          p.out_reg(3);
        end
      // comp after swizzle and modifiers
      p.add(alu(OP_RSQ, 5'd4, ALL, 5'd1, 5'd0, 8'd0, src(SEL_A, swizzle(3, 2, 1, 0), 1'b0, 1'b1),
                src(SEL_ZERO), src(SEL_ZERO), 1'b0, 2'd1));
      p.add(alu(OP_RCP, 5'd5, ALL, 5'd1, 5'd0, 8'd0, src(SEL_A, splat(2), 1'b1), src(SEL_ZERO),
                src(SEL_ZERO), 1'b0, 2'd3));
      p.add(alu(OP_LG2, 5'd6, ALL, 5'd2, 5'd0, 8'd0, src(SEL_A, XYZW, 1'b0, 1'b1), src(SEL_ZERO),
                src(SEL_ZERO), 1'b0, 2'd0));
      p.add(alu(OP_EX2, 5'd7, 4'b1010, 5'd2, 5'd0, 8'd0, src(SEL_A, XYZW, 1'b1), src(SEL_ZERO),
                src(SEL_ZERO), 1'b0, 2'd2));
      p.out_reg(4);
      p.out_reg(5);
      p.out_reg(6);
      p.out_reg(7);
      p.finish();
      load_program(p);

      // special cases
      foreach (SPECIALS[i])
        inputs.push_back(SPECIALS[i]);
      for (int e = -126; e <= 127; e += 1)
        if (e < -120 || e > 120 || e % 9 == 0) begin
          inputs.push_back({1'b0, 8'(e + 127), 23'h0});
          inputs.push_back({1'b1, 8'(e + 127), 23'h0});
        end
      inputs.push_back({1'b0, 8'(125 + 127), 23'h1});
      inputs.push_back({1'b1, 8'(126 + 127), 23'h40_0000});
      inputs.push_back({1'b0, 8'(127 + 127), 23'h7F_FFFF});
      inputs.push_back({1'b0, 8'(124 + 127), 23'h7F_FFFF});
      inputs.push_back(f32(128.0));
      inputs.push_back(32'h42FF_FFFF);
      inputs.push_back(f32(127.0));
      inputs.push_back(f32(-126.0));
      inputs.push_back(32'hC2FC_0001);
      inputs.push_back(f32(-127.0));
      inputs.push_back(f32(-125.99));
      inputs.push_back(32'h3F80_0001);
      inputs.push_back(32'h3F7F_FFFF);
      inputs.push_back(32'hB3FF_FFFF);
      inputs.push_back(32'h3400_0000);
      inputs.push_back(32'hB000_0001);

      // segment ends: RCP and LG2 index u[22:16], RSQ {e[0], u[22:17]}, EX2 the fraction of a*2^23
      ends = '{16'h0000, 16'h0001, 16'hFFFF, 16'h8000};
      for (int i = 0; i < 128; i++) begin
        int e;
        int n;
        bit sign;
        logic [15:0] d;

        e = rng.range(-20, 20);
        sign = rng.chance(50);
        d = ends[rng.range(0, 3)];
        inputs.push_back({sign, 8'(e + 127), 7'(i), d});
        e = rng.chance(50) ? 0 : -1;
        d = ends[rng.range(0, 3)];
        inputs.push_back({1'b0, 8'(e + 127), 7'(i), d});
        e = 2 * rng.range(-30, 30) + (i >= 64 ? 1 : 0);
        d = ends[rng.range(0, 3)];
        inputs.push_back({1'b0, 8'(e + 127), 6'(i), d, 1'(rng.next())});
        n = rng.range(-40, 40);
        d = ends[rng.range(0, 3)];
        inputs.push_back(f32_scaled(longint'(n) * 8388608 + longint'({7'(i), d}), -23));
        d = ends[rng.range(0, 3)];
        inputs.push_back(f32_scaled(longint'({7'(i), d}), -23));
        d = ends[rng.range(0, 3)];
        inputs.push_back(f32_scaled(-longint'({7'(i), d}), -23));
      end
      // random inputs
      for (int i = 0; i < 256; i++)
        inputs.push_back(rng.chance(50) ? random_float(rng, 0) : rng.float_in(100, 160));

      batches = (inputs.size() + 127) / 128;
      for (int n = 0; n < batches * 128; n += 4) begin
        for (int k = 0; k < 4; k++)
          word[32*k +: 32] = n + k < inputs.size() ? inputs[n + k] : random_float(rng, 20);
        attr_pool.push_back(word);
      end
      run_program(p, batches);
    endtask

    // CONTROL FLOW
    // r0.x holds the vertex index, so "r0.x < c[k]" is true for vertices 0 to k. Counters in
    // r24-r29 count each vertex's passes through every marked block.
    int mark_count = 0;

    function void mark(vs_program p);
      p.count_pass(24 + mark_count % 6, (mark_count / 6) % 4, 16);
      mark_count++;
    endfunction

    function vs_program control_start(string name, int base);
      vs_program p;

      p = new(name, base);
      mark_count = 0;
      p.in_(0);
      p.in_(1);
      p.out_reg(1);
      for (int r = 24; r < 30; r++)
        p.clear(r);
      return p;
    endfunction

    function void control_finish(vs_program p);
      for (int r = 24; r < 30; r++)
        p.out_reg(r);
      p.out_reg(0);
      p.finish();
    endfunction

    // A compare true for vertex 15 alone, followed at once by IF, ELSE, BREAK and ENDLOOP.
    function vs_program control_last_vertex(int base);
      vs_program p;

      p = control_start("control last vertex", base);
      p.set_not_less(0, 14);
      p.if_begin();
      mark(p);
      p.else_begin();
      mark(p);
      p.if_end();

      p.set_less(0, 14);
      p.if_begin();
      p.else_begin();
      mark(p);
      p.if_end();

      p.set_not_less(0, 14);
      p.if_begin();
      p.set_not_less(0, 14);
      p.if_begin();
      p.else_begin();
      mark(p);
      p.if_end();
      mark(p);
      p.if_end();

      p.loop_begin(3);
      mark(p);
      p.set_not_less(0, 14);
      p.break_here();
      mark(p);
      p.set_not_less(0, 13);
      p.break_here();
      p.set_not_less(0, 14);
      p.loop_end();

      p.set_not_less(0, 14);
      p.if_begin();
      p.loop_begin(3);
      mark(p);
      p.set_not_less(0, 14);
      p.break_here();
      mark(p);
      p.loop_end();
      mark(p);
      p.if_end();

      p.loop_begin(2);
      mark(p);
      p.set_less(0, 14);
      p.if_begin();
      p.set_less(0, 0);
      p.break_here();
      p.if_end();
      p.loop_end();
      mark(p);
      control_finish(p);
      return p;
    endfunction

    // BREAK in an ELSE, where the vertices of the IF still hold a set predicate, and a BREAK in
    // an IF in a LOOP in an IF.
    function vs_program control_review(int base);
      vs_program p;

      p = control_start("control review", base);
      p.loop_begin(3);
      mark(p);
      p.set_less(0, 7);
      p.if_begin();
      mark(p);
      p.else_begin();
      p.set_not_less(0, 15);
      p.break_here();
      mark(p);
      p.if_end();
      mark(p);
      p.loop_end();
      mark(p);

      p.set_less(0, 7);
      p.if_begin();
      p.loop_begin(3);
      mark(p);
      p.set_less(0, 15);
      p.if_begin();
      p.set_less(0, 3);
      p.break_here();
      mark(p);
      p.if_end();
      mark(p);
      p.loop_end();
      mark(p);
      p.if_end();
      mark(p);

      // BREAK in an IF in a LOOP, for every vertex and for half of them
      for (int k = 15; k >= 7; k -= 8) begin
        p.loop_begin(4);
        p.set_less(0, k);
        p.if_begin();
        p.break_here();
        mark(p);
        p.if_end();
        mark(p);
        p.loop_end();
        mark(p);
      end
      control_finish(p);
      return p;
    endfunction

    // IF and ELSE nested eight deep, and LOOPs four deep with a BREAK at each level.
    function void nest_if(vs_program p, int level);
      if (level == 8)
        return;
      p.set_less(1, 21 + level, 2 + level % 2);
      p.if_begin();
      mark(p);
      nest_if(p, level + 1);
      p.else_begin();
      mark(p);
      if (level == 5)
        nest_if(p, level + 2);
      p.if_end();
      mark(p);
    endfunction

    function void nest_loop(vs_program p, int level);
      if (level == 4)
        return;
      p.loop_begin(level % 2 == 0 ? 3 : 2);
      mark(p);
      nest_loop(p, level + 1);
      p.set_less(1, 30 + level, 2 + level % 2);
      p.break_here();
      mark(p);
      p.loop_end();
    endfunction

    // A BREAK under IFs nested depth deep cuts every mask-stack entry that its loop pushed.
    function void nest_break(vs_program p, int level, int depth);
      if (level == depth) begin
        p.set_less(0, depth - 3);
        p.break_here();
        mark(p);
        return;
      end
      p.set_less(0, 15 - level);
      p.if_begin();
      nest_break(p, level + 1, depth);
      p.if_end();
      mark(p);
    endfunction

    function vs_program control_depth(int base);
      vs_program p;

      p = control_start("control depth", base);
      nest_if(p, 0);
      nest_loop(p, 0);

      // BREAK below five to eight open IFs
      for (int depth = 5; depth <= 8; depth++) begin
        p.loop_begin(2);
        nest_break(p, 0, depth);
        p.loop_end();
        mark(p);
      end

      // loops that never run, and branches that leave no vertex active
      p.loop_begin(0);
      mark(p);
      p.loop_end();
      p.loop_begin(2);
      p.loop_begin(0);
      mark(p);
      p.loop_end();
      mark(p);
      p.loop_end();
      p.set_less(0, 18, 0);
      p.if_begin();
      mark(p);
      p.else_begin();
      mark(p);
      p.if_end();
      p.set_less(0, 15);
      p.if_begin();
      mark(p);
      p.else_begin();
      mark(p);
      p.if_end();
      p.loop_begin(3);
      p.set_less(0, 15);
      p.if_begin();
      p.break_here();
      mark(p);
      p.if_end();
      mark(p);
      p.loop_end();
      control_finish(p);
      return p;
    endfunction

    function vs_program control_random(int base, int index);
      vs_program p;
      vs_control_gen gen;

      p = control_start($sformatf("control random %0d", index), base);
      gen = new(rng, p, 40, 127);
      gen.block(12);
      for (int r = 8; r < 24; r += 3)
        p.out_reg(r);
      control_finish(p);
      return p;
    endfunction

    task run_control(vs_program p, int n);
      int first;

      first = batch_number;
      run_program(p, n);
      check_rate(first, first + n - 1, p.name);
    endtask

    task test_control();
      vs_program programs[$];
      int base;

      bring_up();
      attr_vertex_words = 1'b1;
      attr_special_percent = 3;
      base = 0;
      programs.push_back(control_last_vertex(0));
      programs.push_back(control_review(programs[$].pc()));
      programs.push_back(control_depth(programs[$].pc()));
      foreach (programs[i])
        load_program(programs[i]);
      foreach (programs[i])
        run_control(programs[i], 3);

      for (int k = 0; k < 4; k++) begin
        vs_program p;

        p = control_random(0, k);
        load_program(p);
        run_control(p, 3);
      end
    endtask

    // ERRORS
    function vs_program error_start(string name);
      vs_program p;

      p = new(name, 0);
      p.in_(0);
      p.mov_const(2, 17);
      p.out_reg(0);
      return p;
    endfunction

    task run_error(vs_program p, int code);
      int unsigned err_pc;
      int got;

      load_program(p);
      model_batches(p, p.base, 2, got, err_pc);
      if (got != code)
        fail($sformatf("bench: %s gives error %0d in the model, expected %0d", p.name, got, code));
      start(p.base);
      wait_outputs(20000, p.name);
      wait_idle(p.name);
      check_status(got, err_pc, p.name);
      expect_reg(ADDR_CTRL, 32'h0, {p.name, ": run bit after the error"});
      check_batches(p.name);
    endtask

    task test_errors();
      vs_program p;
      logic [5:0] illegal[6];
      logic [31:0] status;

      bring_up();
      attr_vertex_words = 1'b1;

      p = error_start("mask stack full");
      for (int i = 0; i < 9; i++) begin
        p.set_less(0, 15);
        p.if_begin();
      end
      run_error(p, 1);

      p = error_start("ELSE without IF");
      p.add(control(OP_ELSE, 10));
      p.finish();
      run_error(p, 2);

      p = error_start("ENDIF without IF");
      p.set_less(0, 15);
      p.if_begin();
      p.if_end();
      p.add(control(OP_ENDIF, 20));
      p.finish();
      run_error(p, 2);

      p = error_start("ELSE of an IF outside the loop");
      p.set_less(0, 15);
      p.if_begin();
      p.loop_begin(2);
      p.add(control(OP_ELSE, 30));
      run_error(p, 2);

      p = error_start("loop stack full");
      for (int i = 0; i < 4; i++)
        p.loop_begin(2);
      p.loop_begin(0);
      mark(p);
      p.loop_end();
      p.loop_begin(1);
      run_error(p, 3);

      p = error_start("BREAK without LOOP");
      p.add(control(OP_BREAK, 9));
      run_error(p, 4);

      p = error_start("ENDLOOP without LOOP");
      p.add(control(OP_ENDLOOP));
      run_error(p, 4);

      p = error_start("ENDLOOP with an IF open");
      p.loop_begin(2);
      p.set_less(0, 15);
      p.if_begin();
      p.add(control(OP_ENDLOOP));
      run_error(p, 4);

      p = error_start("IN inside IF");
      p.set_less(0, 15);
      p.if_begin();
      p.in_(3);
      run_error(p, 5);

      p = error_start("OUT inside IF");
      p.set_less(0, 3);
      p.if_begin();
      p.out_reg(2);
      run_error(p, 5);

      p = error_start("IN inside LOOP");
      p.loop_begin(2);
      p.in_(3);
      run_error(p, 5);

      p = error_start("OUT inside LOOP");
      p.loop_begin(1);
      p.mov_reg(4, 0);
      p.out_reg(4);
      run_error(p, 5);

      illegal = '{6'h0F, 6'h14, 6'h17, 6'h1A, 6'h26, 6'h3E};
      foreach (illegal[i]) begin
        p = error_start($sformatf("illegal opcode %02h", illegal[i]));
        p.add(alu(illegal[i], 5'd5, ALL, 5'd0, 5'd0, 8'd0, src(SEL_A)));
        p.finish();
        run_error(p, 6);
      end

      p = new("PC past 511", 505);
      p.in_(0);
      p.out_reg(0);
      for (int i = 0; i < 5; i++)
        p.mov_reg(5, 0);
      run_error(p, 7);

      p = error_start("END inside IF");
      p.set_less(0, 15);
      p.if_begin();
      p.finish();
      run_error(p, 8);

      p = error_start("END inside LOOP");
      p.loop_begin(2);
      p.finish();
      run_error(p, 8);

      // recovery: CTRL clears the error and the next program runs clean
      p = error_start("after the errors");
      p.mov_reg(6, 0);
      p.out_reg(6);
      p.finish();
      load_program(p);
      run_program(p, 2);
      read_reg(ADDR_STATUS, status);
      if (status !== 32'h1)
        fail($sformatf("STATUS %08h after a clean run, expected 00000001", status));
    endtask

    // RING
    task test_ring();
      logic [31:0] data;
      logic [1:0] kind;
      logic [127:0] held[$];
      vs_program p;
      vs_program next_start;
      int code;
      int unsigned err_pc;

      bring_up();

      // both stores written and read back, requests back to back and between foreign flits
      ring_other_percent = 30;
      for (int a = 0; a < 'hC00; a++) begin
        send(KIND_WRITE, 14'(a), rng.next(), EXPECT_OK);
      end
      ring_sync();
      ring_other_percent = 0;
      for (int a = 0; a < 'hC00; a++)
        send(KIND_READ, 14'(a), 32'h0, EXPECT_OK, CHECK_SHADOW);
      ring_sync();
      ring_other_percent = 50;
      ring_hold_percent = 30;
      for (int i = 0; i < 600; i++) begin
        int a;

        a = rng.range(0, 'hBFF);
        if (rng.chance(50))
          send(KIND_WRITE, 14'(a), rng.next(), EXPECT_OK);
        else
          send(KIND_READ, 14'(a), 32'h0, EXPECT_OK, CHECK_SHADOW);
      end
      ring_sync();
      ring_hold_percent = 0;

      // registers, unlisted bits and read-only registers
      write_reg(ADDR_CTRL, 32'hFFFF_FFFE);
      expect_reg(ADDR_CTRL, 32'h0, "CTRL with run clear");
      write_reg(ADDR_START_PC, 32'hFFFF_FFFF);
      expect_reg(ADDR_START_PC, 32'h0000_01FF, "START_PC");
      write_reg(ADDR_START_PC, 32'h0000_0A5);
      expect_reg(ADDR_START_PC, 32'h0000_00A5, "START_PC");
      expect_reg(ADDR_STATUS, 32'h0000_0001, "STATUS when idle");
      expect_reg(ADDR_BATCHES, 32'(batches_since_reset), "BATCHES");
      ring_write(ADDR_STATUS, 32'hFFFF_FFFF, EXPECT_ERROR, kind);
      ring_write(ADDR_BATCHES, 32'h1234_5678, EXPECT_ERROR, kind);
      expect_reg(ADDR_STATUS, 32'h0000_0001, "STATUS after a refused write");
      expect_reg(ADDR_BATCHES, 32'(batches_since_reset), "BATCHES after a refused write");

      // unmapped addresses, reads and writes
      for (int i = 0; i < 40; i++) begin
        logic [13:0] a;

        a = i < 4 ? (i == 0 ? 14'h0C00 : i == 1 ? 14'h0FFF : i == 2 ? 14'h1004 : 14'h3FFF)
                  : rng.chance(50) ? 14'(rng.range('h0C00, 'h0FFF)) : 14'(rng.range('h1004, 'h3FFF));
        kind = rng.chance(50) ? KIND_WRITE : KIND_READ;
        void'(post(kind, a, rng.next(), EXPECT_ERROR));
      end
      ring_sync();
      expect_reg(ADDR_CTRL, 32'h0, "CTRL after unmapped writes");
      expect_reg(ADDR_START_PC, 32'h0000_00A5, "START_PC after unmapped writes");

      // store access refused while a batch runs: the second IN starves
      load_constants();
      load_program(init_prog);
      p = new("ring starved", 0);
      p.in_(0);
      p.mov_reg(3, 0);
      p.in_(1);
      p.out_reg(1);
      p.out_reg(3);
      p.finish();
      load_program(p);
      model_batches(p, p.base, 1, code, err_pc);
      for (int i = 0; i < 12; i++)
        held.push_front(attr_send_q.pop_back());
      start(p.base);
      wait_cycles(200);
      read_reg(ADDR_STATUS, data);
      if (data !== 32'h0)
        fail($sformatf("STATUS %08h while a batch waits on IN, expected 00000000", data));
      ring_write(14'(p.base * 4), 32'hDEAD_BEEF, EXPECT_ERROR, kind);
      ring_write(14'h0804, 32'hDEAD_BEEF, EXPECT_ERROR, kind);
      read_reg(14'(p.base * 4 + 1), data, EXPECT_ERROR);
      read_reg(14'h0805, data, EXPECT_ERROR);
      write_reg(ADDR_START_PC, 32'd7);
      expect_reg(ADDR_START_PC, 32'd7, "START_PC written while running");
      expect_reg(ADDR_CTRL, 32'h1, "CTRL while running");
      while (held.size() > 0)
        attr_send_q.push_back(held.pop_front());
      wait_outputs(5000, p.name);

      // that START_PC starts the next batch, and the program loaded while waiting for it runs
      wait_cycles(50);
      next_start = new("ring next start", 7);
      next_start.in_(0);
      next_start.out_reg(0, swizzle(3, 2, 1, 0), 1'b1);
      next_start.finish();
      load_program(next_start);
      model_batches(next_start, 7, 1, code, err_pc);
      wait_outputs(5000, next_start.name);
      stop(p.name);
      check_batches(p.name);
      for (int a = 0; a < 4; a++)
        void'(post(KIND_READ, 14'(p.base * 4 + a), 32'h0, EXPECT_OK, CHECK_SHADOW));
      for (int a = 0; a < 8; a++)
        void'(post(KIND_READ, 14'('h800 + a), 32'h0, EXPECT_OK, CHECK_SHADOW));
      ring_sync();

      // With the core clock stopped the request FIFO fills, and the node refuses what follows in
      // the request's own slot. Refused writes must not happen. Exactly eight requests must be
      // taken wherever the FIFO's pointers stand, so the fill starts once at each of its entries.
      // Every request taken since the power-up reset has been answered, so their count gives the
      // entry.
      for (int place = 7; place >= 0; place--) begin
        int refused;

        while ((responses - refusals) % 8 != place)
          read_reg(ADDR_STATUS, data);
        refused = refusals;
        vif.clock_hold = 1'b1;
        repeat (3)
          @(posedge vif.ring_clk);
        for (int i = 0; i < 12; i++) begin
          if (i % 3 == 1)
            send(KIND_WRITE, 14'(SCRATCH_INSTR + place * 12 + i), rng.next(), EXPECT_EITHER);
          else
            send(KIND_READ, ADDR_STATUS, 32'h0, EXPECT_EITHER, CHECK_STATUS);
        end
        repeat (30)
          @(posedge vif.ring_clk);
        vif.clock_hold = 1'b0;
        ring_sync();
        refused = refusals - refused;
        if (refused != 4)
          fail($sformatf("request FIFO took %0d of 12 requests from entry %0d, expected 8",
                         12 - refused, place));
        for (int i = 0; i < 12; i++)
          send(KIND_READ, 14'(SCRATCH_INSTR + place * 12 + i), 32'h0, EXPECT_OK, CHECK_SHADOW);
        ring_sync();
      end
      $display("%0d requests refused at once with the core clock stopped", refusals);

      // foreign flits alone, then mixed with background requests
      ring_other_percent = 100;
      wait_cycles(300);
      ring_other_percent = 40;
      ring_background_percent = 50;
      wait_cycles(1500);
      ring_background_percent = 0;
      ring_other_percent = 0;
      ring_quiesce();
      if (passed_flits < 300)
        fail($sformatf("only %0d foreign flits passed", passed_flits));
    endtask

    // WORKLOAD
    // Transforms a position and a normal, lights the vertex through a branch and a loop with a
    // data-dependent BREAK, and sends four results, the last two back to back.
    function vs_program workload_program(string name, int base, int extra_outs);
      vs_program p;

      p = new(name, base);
      p.in_(0);
      p.in_(1);
      p.add(alu(OP_MAD, 5'd4, ALL, 5'd0, 5'd0, 8'd21, src(SEL_A), src(SEL_C), src(SEL_C, splat(3))));
      p.out_reg(4);
      for (int k = 0; k < 4; k++)
        p.add(alu(OP_DP4, 5'd5, 4'(1 << k), 5'd0, 5'd0, 8'(22 + k), src(SEL_A), src(SEL_C)));
      p.add(alu(OP_DP3, 5'd6, ALL, 5'd1, 5'd1, 8'd0, src(SEL_A), src(SEL_B)));
      p.add(alu(OP_RSQ, 5'd7, ALL, 5'd6, 5'd0, 8'd0, src(SEL_A, XYZW, 1'b0, 1'b1), src(SEL_ZERO),
                src(SEL_ZERO), 1'b0, 2'd0));
      p.add(alu(OP_MUL, 5'd8, ALL, 5'd1, 5'd7, 8'd0, src(SEL_A), src(SEL_B)));
      p.add(alu(OP_DP3, 5'd9, 4'b0001, 5'd8, 5'd0, 8'd26, src(SEL_A), src(SEL_C)));
      p.add(alu(OP_SLT, 5'd10, ALL, 5'd9, 5'd0, 8'd0, src(SEL_A), src(SEL_ZERO), src(SEL_ZERO),
                1'b1, 2'd0));
      p.if_begin();
      p.add(alu(OP_MAD, 5'd11, ALL, 5'd8, 5'd9, 8'd27, src(SEL_A), src(SEL_B, splat(0), 1'b1),
                src(SEL_C)));
      p.add(alu(OP_EX2, 5'd12, ALL, 5'd11, 5'd0, 8'd0, src(SEL_A), src(SEL_ZERO), src(SEL_ZERO),
                1'b0, 2'd1));
      p.else_begin();
      p.add(alu(OP_MAX, 5'd11, ALL, 5'd8, 5'd0, 8'd28, src(SEL_A), src(SEL_C)));
      p.add(alu(OP_LG2, 5'd12, ALL, 5'd11, 5'd0, 8'd0, src(SEL_A, XYZW, 1'b0, 1'b1), src(SEL_ZERO),
                src(SEL_ZERO), 1'b0, 2'd2));
      p.if_end();
      p.mov_const(13, 29);
      p.clear(15);
      p.loop_begin(3);
      p.add(alu(OP_MAD, 5'd13, ALL, 5'd13, 5'd5, 8'd30, src(SEL_A), src(SEL_C), src(SEL_B)));
      p.add(alu(OP_SGE, 5'd14, ALL, 5'd13, 5'd0, 8'd31, src(SEL_A), src(SEL_C), src(SEL_ZERO),
                1'b1, 2'd3));
      p.break_here();
      p.add(alu(OP_RCP, 5'd14, ALL, 5'd13, 5'd0, 8'd0, src(SEL_A), src(SEL_ZERO), src(SEL_ZERO),
                1'b0, 2'd0));
      p.add(alu(OP_ADD, 5'd15, ALL, 5'd15, 5'd14, 8'd0, src(SEL_A), src(SEL_B)));
      p.loop_end();
      p.add(alu(OP_FRC, 5'd16, ALL, 5'd15, 5'd0, 8'd0, src(SEL_A)));
      p.add(alu(OP_FLR, 5'd17, ALL, 5'd15, 5'd0, 8'd0, src(SEL_A)));
      p.add(alu(OP_MIN, 5'd18, ALL, 5'd16, 5'd12, 8'd0, src(SEL_A), src(SEL_B)));
      p.add(alu(OP_MAD, 5'd19, ALL, 5'd18, 5'd17, 8'd32, src(SEL_A), src(SEL_C), src(SEL_B)));
      p.add(alu(OP_SNE, 5'd20, ALL, 5'd19, 5'd4, 8'd0, src(SEL_A), src(SEL_B)));
      p.out_reg(5);
      p.out_reg(19);
      for (int i = 0; i < extra_outs; i++)
        p.out_reg(20 - i % 2);
      p.out_reg(12);
      p.out_reg(20);
      p.finish();
      return p;
    endfunction

    task test_workload();
      vs_program p;
      int first;
      int batches;
      real measured;

      bring_up();
      attr_special_percent = 2;
      batches = 30;
      void'($value$plusargs("batches=%d", batches));
      p = workload_program("workload", 0, 0);
      load_program(p);
      first = batch_number;
      $display("FIGURE workload_start_ns %0d", longint'($realtime));
      run_program(p, batches, 400000);
      $display("FIGURE workload_end_ns %0d", longint'($realtime));
      check_rate(first + 1, first + batches - 1, p.name);
      measured = rate(first + 2, first + batches - 1);
      $display("FIGURE vertex_instr_per_cycle %0.4f", measured);
      if (measured < 1.0)
        fail($sformatf("workload issues %0.4f vertex instructions per cycle, expected 1.0",
                       measured));
    endtask

    // RANDOM PROGRAMS
    // Random control flow and arithmetic, with light stalls and ring traffic.
    task test_random();
      vs_program p;
      vs_control_gen gen;

      bring_up();
      attr_vertex_words = 1'b1;
      attr_special_percent = 10;
      attr_on_percent = 85;
      vary_on_percent = 80;
      ring_background_percent = 10;
      for (int k = 0; k < 6; k++) begin
        p = control_start($sformatf("random %0d", k), 0);
        gen = new(rng, p, 60, 127);
        gen.block(16);
        for (int i = 0; i < 8; i++)
          p.add(random_alu(rng, 8, 23, 29, 0, 127));
        for (int r = 8; r < 24; r += 2)
          p.out_reg(r);
        control_finish(p);
        load_program(p);
        run_program(p, 3);
      end
      ring_background_percent = 0;
    endtask

    // STALLS
    task test_stalls();
      vs_program p;
      bit long_gaps;
      int first;
      int batches;
      real measured;

      bring_up();
      attr_special_percent = 5;
      batches = 24;
      long_gaps = $test$plusargs("long_gaps");
      attr_on_percent = rng.range(50, 90);
      attr_gap_percent = 2;
      attr_gap_max = rng.range(50, 300);
      vary_on_percent = rng.range(30, 90);
      vary_gap_percent = 2;
      vary_gap_max = rng.range(50, 300);
      if (long_gaps) begin
        batches = 12;
        attr_gap_percent = 1;
        attr_gap_max = 1500;
        vary_gap_percent = 1;
        vary_gap_max = 1500;
      end
      void'($value$plusargs("batches=%d", batches));
      ring_background_percent = 20;
      $display("stall profile: attr %0d%% on, gaps to %0d; vary %0d%% ready, gaps to %0d",
               attr_on_percent, attr_gap_max, vary_on_percent, vary_gap_max);
      p = workload_program("stalls", 0, 4);
      load_program(p);
      first = batch_number;
      run_program(p, batches, 400000);
      ring_background_percent = 0;
      ring_quiesce();
      measured = rate(first + 1, first + batches - 1);
      if (long_gaps)
        $display("FIGURE long_stall_vertex_instr_per_cycle %0.4f", measured);
      else
        $display("FIGURE stall_vertex_instr_per_cycle %0.4f", measured);
    endtask

    // RUN CONTROL
    task test_runctl();
      vs_program p1;
      vs_program p2;
      vs_program p3;
      logic [31:0] data;
      int code;
      int unsigned err_pc;
      int first;
      int accepted;

      bring_up();
      p1 = workload_program("run control first", 0, 0);
      load_program(p1);

      // run, starve, clear run while waiting, reload both stores, restart
      model_batches(p1, 0, 3, code, err_pc);
      start(0);
      wait_outputs(20000, p1.name);
      wait_cycles(100);
      expect_reg(ADDR_STATUS, 32'h1, "STATUS while waiting for the first word");
      expect_reg(ADDR_CTRL, 32'h1, "CTRL while waiting for the first word");
      stop(p1.name);
      check_batches(p1.name);
      for (int k = 21; k < 40; k++)
        load_constant(k, random_vec(rng, 5));
      ring_sync();
      p2 = workload_program("run control reloaded", 0, 1);
      p2.code[2][99:92] = 8'd35;
      load_program(p2);
      run_program(p2, 3);

      // stores written during the wait for the first word of a batch
      p3 = new("run control rewrite", 60);
      p3.add(alu(OP_MAD, 5'd4, ALL, 5'd0, 5'd0, 8'd50, src(SEL_C), src(SEL_C, splat(1)),
                 src(SEL_C, splat(2))));
      p3.in_(0);
      p3.add(alu(OP_ADD, 5'd5, ALL, 5'd0, 5'd4, 8'd0, src(SEL_A), src(SEL_B)));
      p3.out_reg(5);
      p3.out_reg(4);
      p3.finish();
      load_program(p3);
      model_batches(p3, p3.base, 2, code, err_pc);
      start(p3.base);
      wait_outputs(20000, p3.name);
      for (int round = 0; round < 4; round++) begin
        wait_cycles(50);
        expect_reg(ADDR_STATUS, 32'h1, "STATUS while waiting");
        case (round)
          0: load_constant(50, random_vec(rng, 5));
          1: begin
            logic [127:0] w;

            w = p3.code[0];
            w[121:117] = 5'd6;
            w[91:80] = src(SEL_C, swizzle(3, 1, 2, 0), 1'b1);
            p3.code[0] = w;
            for (int i = 0; i < 4; i++)
              void'(post(KIND_WRITE, 14'(p3.base * 4 + i), w[32*i +: 32], EXPECT_OK));
            p3.code[2][104:100] = 5'd6;
            w = p3.code[2];
            for (int i = 0; i < 4; i++)
              void'(post(KIND_WRITE, 14'((p3.base + 2) * 4 + i), w[32*i +: 32], EXPECT_OK));
          end
          2: begin
            p3.base = 120;
            load_program(p3);
            write_reg(ADDR_START_PC, 32'(p3.base));
          end
          default: begin
            load_constant(50, random_vec(rng, 5));
            write_reg(ADDR_START_PC, 32'd60);
            p3.base = 60;
          end
        endcase
        ring_sync();
        model_batches(p3, p3.base, 1, code, err_pc);
        wait_outputs(20000, p3.name);
      end

      // A constant write racing the first word, sent from 24 cycles before it to 6 after. The
      // batch must run with whichever value the store held when it started.
      accepted = 0;
      for (int round = 0; round < 16; round++) begin
        int id;
        int offset;
        logic [127:0] value;
        logic [1:0] result;
        logic [31:0] ignored;

        wait_cycles(30);
        value = random_vec(rng, 5);
        offset = rng.range(-6, 24);
        if (offset >= 0) begin
          id = post(KIND_WRITE, 14'('h800 + 50 * 4 + round % 4), value[31:0], EXPECT_EITHER);
          wait_cycles(offset);
        end
        for (int i = 0; i < 16 * p3.in_count; i++) begin
          logic [127:0] word;

          word = make_attr_word();
          model_attr_q.push_back(word);
          attr_send_q.push_back(word);
        end
        if (offset < 0) begin
          wait_cycles(-offset);
          id = post(KIND_WRITE, 14'('h800 + 50 * 4 + round % 4), value[31:0], EXPECT_EITHER);
        end
        ring_wait(id, result, ignored);
        if (result == KIND_OK)
          accepted++;
        model_batches(p3, p3.base, 1, code, err_pc);
        wait_outputs(20000, p3.name);
      end
      $display("%0d of 16 constant writes racing the first word were accepted", accepted);

      // clearing run lets the current batch finish
      wait_cycles(30);
      write_reg(ADDR_START_PC, 32'h0);
      model_batches(p1, 0, 6, code, err_pc);
      wait_cycles(700);
      write_reg(ADDR_CTRL, 32'h0);
      wait_idle("run cleared during a batch");
      read_reg(ADDR_BATCHES, data);
      first = batches_since_reset - 6;
      if (data < first + 1 || data > first + 6)
        fail($sformatf("BATCHES %0d after clearing run, expected %0d to %0d", data, first + 1,
                       first + 6));
      else begin
        int completed;

        completed = int'(data) - first;
        while (exp_q.size() > 0 && exp_q[$].batch >= batch_number - (6 - completed))
          void'(exp_q.pop_back());
        wait_outputs(20000, "run cleared during a batch");
        wait_cycles(200);
        if (got_q.size() > 0)
          fail("varying words after the run bit was cleared");
        $display("run bit cleared after %0d of 6 queued batches", completed);
      end
    endtask

    // RESETS
    task drain_for_reset();
      ring_background_percent = 0;
      ring_quiesce();
    endtask

    // Waits for the next edge of the given clock and then an offset into its period.
    task at_phase(bit ring, real offset);
      if (ring)
        @(posedge vif.ring_clk);
      else
        @(posedge vif.clk);
      #(offset);
    endtask

    task after_core_reset(string what);
      expect_reg(ADDR_CTRL, 32'h0, {what, ": CTRL"});
      expect_reg(ADDR_START_PC, 32'h0, {what, ": START_PC"});
      expect_reg(ADDR_STATUS, 32'h1, {what, ": STATUS"});
      expect_reg(ADDR_BATCHES, 32'h0, {what, ": BATCHES"});
    endtask

    task test_resets();
      vs_program p;
      int code;
      int unsigned err_pc;
      int iterations;
      logic [31:0] data;

      bring_up();
      attr_special_percent = 3;
      attr_on_percent = 90;
      vary_on_percent = 80;
      p = workload_program("resets", 0, 2);
      load_program(p);
      iterations = 4;

      // core reset alone, requests in flight, the edges swept across the ring clock's period
      for (int i = 0; i < iterations; i++) begin
        real offset;

        model_batches(p, p.base, 4, code, err_pc);
        start(p.base);
        ring_background_percent = 70;
        ring_other_percent = 30;
        wait_cycles(rng.range(300, 1500));
        offset = real'(i) * ring_period_ns / real'(iterations) + 0.11;
        if (i == 0)
          offset = ring_period_ns - 0.3;
        at_phase(1'b1, offset);
        vif.rst_n = 1'b0;
        forget_core_state();
        first_ready_edge = 0;
        attr_pool.push_back(vec(1.0, 2.0, 3.0, real'(i)));
        wait_cycles(rng.range(2, 12));
        at_phase(1'b1, ring_period_ns - offset + 0.05);
        vif.rst_n = 1'b1;
        // the first word is offered from the release on
        for (int w = 0; w < 16; w++) begin
          logic [127:0] word;

          word = make_attr_word();
          model_attr_q.push_back(word);
          attr_send_q.push_back(word);
        end
        wait_cycles(8);
        $display("core reset %0d: attr_ready first high at edge %0d after release", i,
                 first_ready_edge);
        if (first_ready_edge == 0 || first_ready_edge > 4)
          fail($sformatf("attr_ready first high at edge %0d after the core reset, not by the fourth",
                         first_ready_edge));
        drain_for_reset();
        after_core_reset("after the core reset");
        init_registers();
        run_program(p, 3);
        // background writes answered with an error must not have happened
        for (int a = 0; a < 256; a++) begin
          send(KIND_READ, 14'(SCRATCH_INSTR + a), 32'h0, EXPECT_OK, CHECK_SHADOW);
          send(KIND_READ, 14'(SCRATCH_CONST + a), 32'h0, EXPECT_OK, CHECK_SHADOW);
        end
        ring_sync();
      end

      // ring reset alone: the shader keeps running, and a flit at the third edge is taken
      for (int i = 0; i < iterations; i++) begin
        real offset;
        int id;
        logic [1:0] kind;

        model_batches(p, p.base, 4, code, err_pc);
        start(p.base);
        ring_background_percent = 70;
        ring_other_percent = 30;
        wait_cycles(rng.range(300, 1200));
        offset = real'(i) * period_ns / real'(iterations) + 0.07;
        if (i == 0)
          offset = period_ns - 0.3;
        at_phase(1'b0, offset);
        vif.ring_rst_n = 1'b0;
        ring_background_percent = 0;
        ring_other_percent = 0;
        repeat (rng.range(1, 4))
          @(posedge vif.ring_clk);
        at_phase(1'b0, period_ns - offset + 0.05);
        first_flit_edge = 0;
        id = post(KIND_READ, ADDR_STATUS, 32'h0, EXPECT_OK, CHECK_STATUS);
        vif.ring_rst_n = 1'b1;
        ring_wait(id, kind, data);
        if (first_flit_edge != 3)
          fail($sformatf("first request after the ring reset taken at edge %0d, expected the third",
                         first_flit_edge));
        ring_background_percent = 50;
        ring_other_percent = 30;
        wait_outputs(40000, "resets after the ring reset");
        drain_for_reset();
        stop(p.name);
        check_batches(p.name);
      end
      ring_other_percent = 0;

      // both resets together in mid-traffic, with requests in both crossing FIFOs
      begin
        int id;
        int dropped;
        logic [1:0] kind;

        model_batches(p, p.base, 4, code, err_pc);
        start(p.base);
        ring_background_percent = 70;
        ring_other_percent = 30;
        wait_cycles(rng.range(300, 1200));
        ring_background_percent = 0;
        for (int i = 0; i < 6; i++)
          void'(post(KIND_READ, ADDR_STATUS, 32'h0, EXPECT_EITHER, CHECK_NONE, 1'b1));
        repeat (8)
          @(posedge vif.ring_clk);
        at_phase(1'b1, 6.3);
        vif.rst_n = 1'b0;
        vif.ring_rst_n = 1'b0;
        forget_core_state();
        dropped = forget_ring_requests();
        ring_other_percent = 0;
        $display("both resets: %0d ring requests in flight dropped", dropped);
        if (dropped == 0)
          fail("bench: no ring request in flight at the joint reset");
        wait_cycles(rng.range(2, 12));
        vif.rst_n = 1'b1;
        wait_cycles(rng.range(4, 12));
        first_flit_edge = 0;
        id = post(KIND_READ, ADDR_STATUS, 32'h0, EXPECT_OK, CHECK_STATUS);
        vif.ring_rst_n = 1'b1;
        ring_wait(id, kind, data);
        if (first_flit_edge != 3)
          fail($sformatf("first request after both resets taken at edge %0d, expected the third",
                         first_flit_edge));
        drain_for_reset();
        after_core_reset("after both resets");
        init_registers();
        run_program(p, 2);
      end

      // test mode: both resets straight from their pins
      vif.test_mode = 1'b1;
      wait_cycles(5);
      at_phase(1'b1, 4.1);
      vif.rst_n = 1'b0;
      vif.ring_rst_n = 1'b0;
      forget_core_state();
      wait_cycles(6);
      vif.ring_rst_n = 1'b1;
      wait_cycles(2);
      vif.rst_n = 1'b1;
      wait_cycles(8);
      after_core_reset("after a reset in test mode");
      init_registers();
      run_program(p, 2);

      // test mode: core reset pulses that end before the next clock edge, while copy B is read
      begin
        vs_program q;

        q = copy_b_program(200);
        load_program(q);
        for (int i = 0; i < 3; i++) begin
          model_batches(q, q.base, 2, code, err_pc);
          start(q.base);
          wait_cycles(rng.range(120, 400));
          at_phase(1'b0, 0.3 * period_ns);
          vif.rst_n = 1'b0;
          forget_core_state();
          #(0.3 * period_ns);
          vif.rst_n = 1'b1;
          wait_cycles(8);
          after_core_reset("after a reset pulse in test mode");
          init_registers();
        end
        run_program(q, 1);
      end
      vif.test_mode = 1'b0;
    endtask

    // Every slot reads copy B of the register file.
    function vs_program copy_b_program(int base);
      vs_program p;

      p = new("copy B reads", base);
      p.in_(0);
      for (int i = 0; i < 40; i++)
        p.add(alu(OP_ADD, 5'(1 + i % 6), ALL, 5'(i % 6), 5'(8 + i % 6), 8'd0, src(SEL_A),
                  src(SEL_B)));
      p.out_reg(6);
      p.finish();
      return p;
    endfunction

    // MAIN
    // Benches built on this class add their own tests here.
    virtual task run_other_test(string name);
      fail($sformatf("unknown test '%s'", name));
    endtask

    task run();
      $timeformat(-9, 2, " ns", 12);
      period_ns = 7.5;
      void'($value$plusargs("period_ns=%f", period_ns));
      ring_period_ns = 20.0;
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      ring_trace = $test$plusargs("ring_trace");
      enables_on = $test$plusargs("enables");
      if (!$value$plusargs("test=%s", test_name))
        test_name = "isa";
      rng = new(longint'(seed) * 7919 + 17);
      rng_attr = new(longint'(seed) * 104729 + 3);
      rng_vary = new(longint'(seed) * 1299709 + 5);
      rng_ring = new(longint'(seed) * 15485863 + 11);
      model = new();
      init_prog = new("init", INIT_BASE);
      init_prog.in_(0);
      for (int r = 1; r < 32; r++)
        init_prog.mov_const(r, 32 + r);
      init_prog.out_reg(0);
      init_prog.finish();

      $display("test %s, seed %0d, clk %0.2f ns", test_name, seed, period_ns);
      case (test_name)
        "isa":      test_isa();
        "numbers":  test_numbers();
        "scalar":   test_scalar();
        "control":  test_control();
        "errors":   test_errors();
        "ring":     test_ring();
        "resets":   test_resets();
        "runctl":   test_runctl();
        "workload": test_workload();
        "stalls":   test_stalls();
        "random":   test_random();
        default:    run_other_test(test_name);
      endcase

      ring_background_percent = 0;
      ring_other_percent = 0;
      ring_quiesce();
      wait_cycles(20);
      match_outputs();
      if (exp_q.size() > 0 || got_q.size() > 0)
        fail($sformatf("%0d expected and %0d received varying words left unmatched", exp_q.size(),
                       got_q.size()));
      $display("%0d batches, %0d attribute and %0d varying words, %0d ring responses, %0d cycles",
               batch_number, attr_taken, vary_taken, responses, cycle);
      if (enables_on)
        $display("enable checks: %0d clock gates and %0d SRAMs watched, %0d advancing edges",
                 enables.gate_count, vs_enable_pkg::sram_names.size(), enables.advancing);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask
  endclass

endpackage
