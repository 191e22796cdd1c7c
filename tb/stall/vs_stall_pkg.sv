package vs_stall_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import vs_asm_pkg::*;
  import vs_bench_pkg::*;
  import vs_env_pkg::vs_env;

  class vs_stall_env extends vs_env;

    string gaps;
    int batches;
    bit bursts_on = 1'b0;
    vs_rng rng_phase;
    longint phase_cycles[string];

    function new(virtual vs_bench_if vif);
      super.new(vif);
    endfunction

    virtual task run_other_test(string name);
      if (name == "sustained")
        test_sustained();
      else
        super.run_other_test(name);
    endtask

    // STREAM PROFILES
    function void profile(int attr_on, int attr_gap_chance, int attr_gap_longest, int vary_on,
                          int vary_gap_chance, int vary_gap_longest);
      attr_on_percent = attr_on;
      attr_gap_percent = attr_gap_chance;
      attr_gap_max = attr_gap_longest;
      vary_on_percent = vary_on;
      vary_gap_percent = vary_gap_chance;
      vary_gap_max = vary_gap_longest;
    endfunction

    function bit set_profile(string name);
      case (name)
        "short":  profile(70, 3, 40, 60, 3, 40);
        "long":   profile(90, 1, 1000, 90, 1, 1000);
        "open":   profile(100, 0, 0, 100, 0, 0);
        "starve": profile(20, 2, 200, 100, 0, 0);
        "block":  profile(100, 0, 0, 15, 2, 200);
        default:  return 1'b0;
      endcase
      return 1'b1;
    endfunction

    // Phases of 500 to 8000 cycles, each with a profile drawn at random.
    task bursts();
      string names[4] = '{"open", "short", "starve", "block"};
      string name;
      int length;

      while (bursts_on) begin
        name = names[rng_phase.range(0, 3)];
        length = rng_phase.range(500, 8000);
        void'(set_profile(name));
        if (!phase_cycles.exists(name))
          phase_cycles[name] = 0;
        phase_cycles[name] += length;
        wait_cycles(length);
      end
    endtask

    // The expected word of a planted fault differs in its lowest bit.
    function void plant_wrong_word(int batch);
      foreach (exp_q[i])
        if (exp_q[i].batch == batch) begin
          exp_q[i].word[0] = ~exp_q[i].word[0];
          $display("planted fault: batch %0d, OUT %0d, vertex %0d expects a wrong word", batch,
                   exp_q[i].index / 16, exp_q[i].index % 16);
          return;
        end
      fail($sformatf("no expected word in batch %0d to plant a fault in", batch));
    endfunction

    // SUSTAINED RUN
    task test_sustained();
      vs_program p;
      int first;
      int last;
      int code;
      int unsigned err_pc;
      int wrong_batch;
      longint words;
      longint slots;
      longint window;
      real measured;

      batches = 2000;
      void'($value$plusargs("batches=%d", batches));
      if (!$value$plusargs("gaps=%s", gaps))
        gaps = "short";
      if (batches < 3) begin
        fail($sformatf("%0d batches are too few to measure a rate", batches));
        return;
      end
      watchdog_cycles = longint'(batches) * 20_000 + 200_000;
      rng_phase = new(longint'(seed) * 32452843 + 7);

      bring_up();
      attr_special_percent = 5;
      ring_background_percent = 20;
      if (gaps == "bursts") begin
        void'(set_profile("open"));
        $display("stall profile bursts: phases of 500 to 8000 cycles, each open, short, starve or block");
      end else if (set_profile(gaps)) begin
        $display({$sformatf("stall profile %s: attr %0d%% on, gaps of 1 to %0d at %0d%%; ", gaps,
                            attr_on_percent, attr_gap_max, attr_gap_percent),
                  $sformatf("vary %0d%% ready, gaps of 1 to %0d at %0d%%", vary_on_percent,
                            vary_gap_max, vary_gap_percent)});
      end else begin
        fail($sformatf("unknown gap setting '%s'", gaps));
        return;
      end

      p = workload_program("sustained", 0, 4);
      load_program(p);
      first = batch_number;
      last = first + batches - 1;
      model_batches(p, p.base, batches, code, err_pc);
      if (code != 0) begin
        fail($sformatf("the model ended the program with error %0d at pc %0d", code, err_pc));
        return;
      end
      words = exp_q.size();
      if ($value$plusargs("wrong_word=%d", wrong_batch))
        plant_wrong_word(wrong_batch);

      if (gaps == "bursts") begin
        bursts_on = 1'b1;
        fork
          bursts();
        join_none
      end
      start(p.base);
      wait_outputs(int'(watchdog_cycles), p.name);
      bursts_on = 1'b0;
      void'(set_profile("open"));
      stop(p.name);
      check_status(0, 0, p.name);
      check_batches(p.name);
      ring_background_percent = 0;
      ring_quiesce();

      // Rate from the first varying word of the first batch to that of the last
      slots = 0;
      for (int b = first; b < last; b++)
        slots += batch_slots[b];
      measured = rate(first, last);
      window = mark_cycle.exists(first) && mark_cycle.exists(last) ?
               mark_cycle[last] - mark_cycle[first] : 0;
      if (gaps == "bursts")
        $display("burst phases: open %0d, short %0d, starve %0d, block %0d cycles",
                 phase_cycles.exists("open") ? phase_cycles["open"] : 0,
                 phase_cycles.exists("short") ? phase_cycles["short"] : 0,
                 phase_cycles.exists("starve") ? phase_cycles["starve"] : 0,
                 phase_cycles.exists("block") ? phase_cycles["block"] : 0);
      $display("SUSTAINED gaps=%s batches=%0d words=%0d slots=%0d cycles=%0d rate=%0.4f", gaps,
               batches, words, slots, window, measured);
      $display("FIGURE sustained_vertex_instr_per_cycle %0.4f", measured);
    endtask

  endclass

endpackage
