package vs_idle_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import vs_asm_pkg::*;
  import vs_bench_pkg::*;
  import vs_env_pkg::vs_env;

  // PROBE REGISTRY
  // Filled at time zero by the probes bound to the kit's clock-gate and SRAM cells. The probes count
  // only while counting is set, which is exactly the idle window.
  string       gate_names[$];
  int unsigned gate_pulses[$];
  string       sram_names[$];
  int unsigned sram_accesses[$];
  bit          counting = 1'b0;

  localparam int GATES = 129;  // the releases; +gates= gives another design's count
  localparam int SRAMS = 12;
  localparam int IDLE_CYCLES_MIN = 1000;

  // The instance path of a probe without the bench's top, the DUT, the probe and the wrapper's
  // u_cell; a netlist's escaped names lose their backslash and closing space.
  function automatic string short_name(string path);
    string name;
    string kept;
    int start;
    int cut;

    kept = "";
    foreach (path[i])
      if (path[i] != "\\" && path[i] != " ")
        kept = {kept, string'(path[i])};
    name = kept;
    start = 0;
    for (int dots = 0, i = 0; i < name.len(); i++)
      if (name[i] == ".") begin
        dots++;
        if (dots == 2) begin
          start = i + 1;
          break;
        end
      end
    cut = name.len();
    for (int i = name.len() - 1; i > 0; i--)
      if (name[i] == ".") begin
        cut = i;
        break;
      end
    name = name.substr(start, cut - 1);
    if (name.len() > 7 && name.substr(name.len() - 7, name.len() - 1) == ".u_cell")
      name = name.substr(0, name.len() - 8);
    return name;
  endfunction

  function automatic int add_gate(string path);
    gate_names.push_back(short_name(path));
    gate_pulses.push_back(0);
    return gate_names.size() - 1;
  endfunction

  function automatic int add_sram(string path);
    sram_names.push_back(short_name(path));
    sram_accesses.push_back(0);
    return sram_names.size() - 1;
  endfunction

  class vs_idle_env extends vs_env;

    // Set by the test: the top holds attr_data and ring_in_data while their valid is low.
    bit quiet = 1'b0;
    // The window opens and closes at falling clk edges, with vs_idle_pkg::counting.
    real window_start_ns = 0.0;
    real window_end_ns = 0.0;
    // Counted by the top within the window
    longint window_clk_edges = 0;
    longint window_attr_valid = 0;
    longint window_vary_valid = 0;
    longint window_ring_in_valid = 0;
    longint window_ring_out_valid = 0;
    longint window_input_changes = 0;
    int idle_cycles;

    function new(virtual vs_bench_if vif);
      super.new(vif);
    endfunction

    virtual task run_other_test(string name);
      if (name == "idle")
        test_idle();
      else
        super.run_other_test(name);
    endtask

    // Starts with MAD, so that after END the current instruction register holds an arithmetic
    // opcode, which 1.0 keeps feeding to the datapath while idle. Two INs and two OUTs a batch.
    function vs_program idle_program(int base);
      vs_program p;

      p = new("idle", base);
      p.add(alu(OP_MAD, 5'd4, ALL, 5'd0, 5'd0, 8'd21, src(SEL_A), src(SEL_C), src(SEL_C, splat(3))));
      p.in_(0);
      p.in_(1);
      p.add(alu(OP_DP4, 5'd5, ALL, 5'd1, 5'd0, 8'd22, src(SEL_A), src(SEL_C)));
      p.out_reg(4);
      p.out_reg(5);
      p.finish();
      return p;
    endfunction

    task test_idle();
      vs_program p;
      int batches;
      int gates;
      int code;
      int unsigned err_pc;
      logic [5:0] start_op;
      bit arithmetic;
      int opened;
      longint pulses;
      int accesses;

      batches = 2;
      void'($value$plusargs("batches=%d", batches));
      gates = GATES;
      void'($value$plusargs("gates=%d", gates));
      idle_cycles = 2000;
      void'($value$plusargs("idle_cycles=%d", idle_cycles));
      if (batches < 1) begin
        fail($sformatf("%0d batches: the idle test runs at least one", batches));
        return;
      end
      if (idle_cycles < IDLE_CYCLES_MIN) begin
        fail($sformatf("an idle window of %0d cycles is below %0d", idle_cycles, IDLE_CYCLES_MIN));
        return;
      end

      bring_up();
      // The probes registered at time zero.
      if (gate_names.size() != gates)
        fail($sformatf("%0d clock-gate probes bound, expected %0d", gate_names.size(), gates));
      if (sram_names.size() != SRAMS)
        fail($sformatf("%0d SRAM probes bound, expected %0d", sram_names.size(), SRAMS));
      attr_special_percent = 2;
      p = idle_program(0);
      start_op = p.code[0][127:122];
      arithmetic = 1'b0;
      foreach (ALU_OPS[i])
        if (ALU_OPS[i] == start_op && start_op != OP_MOV)
          arithmetic = 1'b1;
      if (!arithmetic)
        fail($sformatf("the start instruction has opcode %02h, not an arithmetic one", start_op));
      load_program(p);

      // BATCHES
      model_batches(p, p.base, batches, code, err_pc);
      if (code != 0) begin
        fail($sformatf("the model ended the program with error %0d at pc %0d", code, err_pc));
        return;
      end
      start(p.base);
      wait_outputs(100000, p.name);
      stop(p.name);
      check_status(0, 0, p.name);
      check_batches(p.name);
      ring_quiesce();
      if (attr_send_q.size() != 0 || exp_q.size() != 0 || got_q.size() != 0)
        fail($sformatf("streams not empty before the idle window: %0d attribute words to send, %0d and %0d varying words",
                       attr_send_q.size(), exp_q.size(), got_q.size()));
      $display("idle: %0d batches of %s from pc %0d, start opcode %02h, %0d attribute words; run bit clear, status idle at %0.1f ns",
               batches, p.name, p.base, start_op, attr_taken, $realtime);

      // DRAIN, THEN THE WINDOW
      // The status says idle once the sequencer is; the pipe drains in 16 more edges. Twice that,
      // with the data inputs held from here on.
      quiet = 1'b1;
      wait_cycles(32);
      @(negedge vif.clk);
      window_start_ns = $realtime;
      counting = 1'b1;
      wait_cycles(idle_cycles);
      @(negedge vif.clk);
      counting = 1'b0;
      window_end_ns = $realtime;
      quiet = 1'b0;

      $display("IDLE WINDOW start_ns %0.3f end_ns %0.3f cycles %0d", window_start_ns, window_end_ns,
               idle_cycles);
      if (window_clk_edges != idle_cycles)
        fail($sformatf("%0d clk edges in the window, expected %0d", window_clk_edges, idle_cycles));
      if (window_end_ns - window_start_ns < idle_cycles * period_ns - 0.001
          || window_end_ns - window_start_ns > idle_cycles * period_ns + 0.001)
        fail($sformatf("the window lasts %0.3f ns, expected %0d cycles of %0.3f ns",
                       window_end_ns - window_start_ns, idle_cycles, period_ns));
      if (window_attr_valid + window_vary_valid + window_ring_in_valid + window_ring_out_valid
          + window_input_changes != 0)
        fail($sformatf({"streams not quiet in the window: attr_valid %0d, vary_valid %0d, ",
                        "ring_in_valid %0d, ring_out_valid %0d cycles, %0d input changes"},
                       window_attr_valid, window_vary_valid, window_ring_in_valid,
                       window_ring_out_valid, window_input_changes));

      // GATES AND SRAMS
      opened = 0;
      pulses = 0;
      foreach (gate_pulses[i]) begin
        pulses += gate_pulses[i];
        if (gate_pulses[i] > 0) begin
          opened++;
          $display("IDLE GATE %s pulses %0d", gate_names[i], gate_pulses[i]);
        end
      end
      accesses = 0;
      foreach (sram_accesses[i]) begin
        accesses += sram_accesses[i];
        if (sram_accesses[i] > 0)
          $display("IDLE SRAM %s accesses %0d", sram_names[i], sram_accesses[i]);
      end
      $display("IDLE GATES opened %0d of %0d, pulses %0d, per idle cycle %0.3f", opened,
               gate_names.size(), pulses, real'(pulses) / real'(idle_cycles));
      $display("IDLE SRAMS accesses %0d of %0d macros", accesses, sram_names.size());
      if (accesses != 0)
        fail($sformatf("%0d SRAM accesses in the idle window", accesses));

      // The shader is still idle after the window, with the batch count of the run.
      check_status(0, 0, p.name);
      check_batches(p.name);
    endtask

  endclass

endpackage
