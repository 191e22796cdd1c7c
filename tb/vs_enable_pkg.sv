package vs_enable_pkg;

  // REGISTRY
  // Filled at time zero by the probes bound to the kit's clock-gate and SRAM cells.
  int unsigned gate_pulses[$];
  string       gate_names[$];
  int unsigned sram_accesses[$];     // edges with the macro enabled, on either port
  int unsigned sram_reads[$];        // of those, reads (port A of the register file's macros)
  string       sram_names[$];
  bit          sram_in_regfile[$];

  localparam int GATES = 129;
  localparam int SRAMS = 12;

  // The groups of the gate table (specification, "Clock gates and SRAM enables")
  localparam int PIPELINE_GATES = 55;
  localparam int DATAPATH_GATES = 33;
  localparam int FETCH_GATES = 6;        // the sequencer and fetch group less the batch and
                                         // current instruction gates
  localparam int FREE_GATES = 32;

  // After a batch start from a drained pipe, the datapath stays closed until edge I+5.
  localparam int FIRST_STAGE = 5;
  // A slot that reads the register file at edge I+2, or enters lane stage e5 at edge I+5, keeps the
  // pipe busy to edge I+16.
  localparam int AFTER_READ = 14;
  localparam int AFTER_E5 = 11;
  // The pipe counts as busy for the first 16 advancing edges after a core reset.
  localparam int FLUSH = 16;

  function automatic string short_name(string path);
    string prefix;
    string name;
    int cut;

    prefix = "vshader_tb.dut.";
    name = path;
    if (name.len() > prefix.len() && name.substr(0, prefix.len() - 1) == prefix)
      name = name.substr(prefix.len(), name.len() - 1);
    cut = name.len();
    for (int i = name.len() - 1; i > 0; i--)
      if (name[i] == ".") begin
        cut = i;
        break;
      end
    name = name.substr(0, cut - 1);
    if (name.len() > 7 && name.substr(name.len() - 7, name.len() - 1) == ".u_cell")
      name = name.substr(0, name.len() - 8);
    return name;
  endfunction

  function automatic int add_gate(string path);
    gate_names.push_back(short_name(path));
    gate_pulses.push_back(0);
    return gate_names.size() - 1;
  endfunction

  function automatic int add_sram(string path, bit regfile);
    sram_names.push_back(short_name(path));
    sram_accesses.push_back(0);
    sram_reads.push_back(0);
    sram_in_regfile.push_back(regfile);
    return sram_names.size() - 1;
  endfunction

  function automatic bit has_text(string name, string part);
    for (int i = 0; i + part.len() <= name.len(); i++)
      if (name.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // RULES
  // Checked after every core clock edge, at the falling edge that follows it, from the probes'
  // counts and the bench's two flags. The flags cannot tell a stalled edge from an idle one, nor when
  // the run bit reaches the core, so each rule below holds wherever the counts alone decide it:
  // - the 55 pipeline gates open together or not at all; where they open the edge advances and the
  //   pipe is busy, and the sequencer's control gate opens too;
  // - during a core reset the pipeline and sequencer control gates open and the sequencer and fetch
  //   gates stay closed; they stay open for the 16 edges after it, and the pipeline gates close by
  //   its end unless a batch has started since;
  // - while idle (the bench cleared the run bit and the pipe drained, or no batch since a reset) no
  //   gate opens but the free-running ones, and a fall-through capture gate only at the edge after
  //   a ring read of its store;
  // - the batch gate opens exactly when the current instruction gate does;
  // - no datapath stage opens where the pipeline gates stay closed, none before edge I+5 of a batch
  //   started from a drained pipe, and the chain rules of release 1.0 hold between advancing edges;
  // - while a slot seen in the register file's read or in lane stage e5 has not reached edge I+16,
  //   an edge with the pipeline gates closed is a stalled edge: no other gate but the free-running
  //   ones opens and no SRAM is enabled;
  // - no SRAM is enabled during a core reset, and the register file only where the pipeline gates
  //   open and never while idle; the attribute and varying FIFO entries stay closed during a core
  //   reset.
  class vs_enable_monitor;
    string problems[$];
    bit    ready;
    bit    armed;
    int    gate_count;
    int    pipeline[$];      // the 55 gates of the pipeline group
    int    datapath[$];      // the 33 datapath stage gates
    int    fetch[$];         // constant, target and fall-through capture gates
    int    free_fifo[$];     // attribute and varying FIFO entries, closed during a core reset
    int    not_free[$];      // every gate that a stalled edge closes
    int    seq_control;
    int    batch_gate;
    int    current_gate;
    int    fall_instr;
    int    fall_const;
    int    lane_e5;
    int    chain_from[$];    // a slot leaves chain_from at one advancing edge
    int    chain_to[$];      // and enters chain_to at the next
    int    twin_a[$];        // gates that open in exactly the same cycles
    int    twin_b[$];
    int    result_gate;
    int    held_last;
    int    tree_last;
    bit    pulsed[$];
    bit    earlier[$];        // pulsed at the previous advancing edge
    int unsigned gate_seen[$];
    int unsigned sram_seen[$];
    int unsigned read_seen[$];
    bit    sram_instr[$];
    bit    sram_const[$];
    int    shown[string];
    longint advancing;

    // state between edges
    bit     was_quiet;
    int     quiet_edges;      // length of the last core reset as the bench flags it
    int     after_reset;      // edges since the last core reset ended
    bit     reset_seen;
    bit     started;          // the current instruction gate opened since the last core reset
    int     in_flight;        // advancing edges left to edge I+16 of the last slot seen
    longint slot_cycle;       // the edge at which that slot was seen
    bit     start_edge;       // the last edge started a batch from a drained pipe
    longint start_cycle;
    bit     before_issue;     // a batch started from a drained pipe and its edge I has not come
    int     since_issue;      // advancing edges since that batch's edge I, -1 when none
    bit     read_instr;       // the instruction store was read at the last edge
    bit     read_const;

    function int find(string name);
      foreach (gate_names[i])
        if (gate_names[i] == name)
          return i;
      problems.push_back($sformatf("clock gate %s not found", name));
      return -1;
    endfunction

    function void add_chain(string from, string to);
      chain_from.push_back(find(from));
      chain_to.push_back(find(to));
    endfunction

    function void add_twins(string a, string b);
      twin_a.push_back(find(a));
      twin_b.push_back(find(b));
    endfunction

    function string lane_gate(int lane, string stage);
      return $sformatf("u_datapath.g_lane[%0d].u_lane.u_gate_%s", lane, stage);
    endfunction

    function void add_group(ref int group[$], input string names[$], ref bit known[$]);
      foreach (names[i]) begin
        int g;

        g = find(names[i]);
        if (g >= 0) begin
          group.push_back(g);
          known[g] = 1'b1;
        end
      end
    endfunction

    function int add_one(string name, ref bit known[$]);
      int g;

      g = find(name);
      if (g >= 0)
        known[g] = 1'b1;
      return g;
    endfunction

    function void classify();
      string names[$];
      bit    free_running[$];
      bit    known[$];

      ready = 1'b1;
      gate_count = gate_names.size();
      if (sram_names.size() != SRAMS)
        problems.push_back($sformatf("enable probes: %0d SRAMs bound, %0d expected",
                                     sram_names.size(), SRAMS));
      foreach (sram_names[i]) begin
        sram_instr.push_back(has_text(sram_names[i], "u_instr_store"));
        sram_const.push_back(has_text(sram_names[i], "u_const_store"));
      end
      sram_seen = sram_accesses;
      read_seen = sram_reads;
      // A netlist that flattens the gate cells leaves none to watch
      if (gate_count == 0)
        return;
      if (gate_count != GATES)
        problems.push_back($sformatf("enable probes: %0d clock gates bound, %0d expected",
                                     gate_count, GATES));
      for (int i = 0; i < gate_count; i++) begin
        free_running.push_back(gate_names[i].substr(0, 12) == "u_attr_fifo.g" ||
                               gate_names[i].substr(0, 12) == "u_vary_fifo.g" ||
                               gate_names[i].substr(0, 6) == "u_ring.");
        known.push_back(free_running[i]);
        if (free_running[i] && gate_names[i].substr(0, 6) != "u_ring.")
          free_fifo.push_back(i);
      end

      // pipeline: the stall-only group of 1.0 without the sequencer's control gate
      for (int lane = 0; lane < 4; lane++)
        for (int n = 5; n <= 8; n++)
          names.push_back(lane_gate(lane, $sformatf("e%0d_control", n)));
      names.push_back("u_datapath.u_gate_lane_control");
      names.push_back("u_datapath.u_gate_result_control");
      names.push_back("u_datapath.u_tree.u_gate_control");
      names.push_back("u_datapath.u_scalar.u_reduce_gate");
      names.push_back("u_datapath.u_scalar.u_lookup_gate");
      names.push_back("u_datapath.u_scalar.u_multiply_gate");
      names.push_back("u_datapath.u_scalar.u_sum_gate");
      names.push_back("u_datapath.u_scalar.u_result_gate");
      names.push_back("u_operand.u_gate_control");
      for (int k = 0; k < 4; k++) begin
        names.push_back($sformatf("u_operand.g_component[%0d].u_gate", k));
        names.push_back($sformatf("u_regfile.g_component[%0d].u_gate_capture_a", k));
        names.push_back($sformatf("u_regfile.g_component[%0d].u_gate_capture_b", k));
      end
      names.push_back("u_regfile.u_gate_addr_a");
      names.push_back("u_regfile.u_gate_addr_b");
      for (int s = 0; s < 16; s++)
        names.push_back($sformatf("u_writeback.g_stage[%0d].u_gate", s));
      add_group(pipeline, names, known);

      // sequencer control, batch and current instruction
      seq_control = add_one("u_sequencer.u_gate_control", known);
      batch_gate = add_one("u_sequencer.u_gate_batch", known);
      current_gate = add_one("u_sequencer.u_gate_current", known);

      // the rest of sequencer and fetch
      names.delete();
      names.push_back("u_operand.u_gate_constant");
      names.push_back("u_sequencer.u_prefetch.u_gate_fall_instr");
      names.push_back("u_sequencer.u_prefetch.u_gate_target_instr");
      names.push_back("u_sequencer.u_prefetch.u_gate_fall_const");
      names.push_back("u_sequencer.u_prefetch.u_gate_target_const");
      names.push_back("u_sequencer.u_prefetch.u_gate_target_pc");
      add_group(fetch, names, known);
      fall_instr = find("u_sequencer.u_prefetch.u_gate_fall_instr");
      fall_const = find("u_sequencer.u_prefetch.u_gate_fall_const");

      // datapath stages
      names.delete();
      for (int lane = 0; lane < 4; lane++)
        for (int n = 5; n <= 9; n++)
          names.push_back(lane_gate(lane, $sformatf("e%0d", n)));
      names.push_back("u_datapath.u_tree.u_add_01.u_gate_align");
      names.push_back("u_datapath.u_tree.u_add_01.u_gate_sum");
      names.push_back("u_datapath.u_tree.u_add_23.u_gate_align");
      names.push_back("u_datapath.u_tree.u_add_23.u_gate_sum");
      names.push_back("u_datapath.u_tree.u_gate_pair");
      names.push_back("u_datapath.u_tree.u_add_final.u_gate_align");
      names.push_back("u_datapath.u_tree.u_add_final.u_gate_sum");
      for (int s = 0; s < 5; s++)
        names.push_back($sformatf("u_datapath.g_held[%0d].u_gate_held", s));
      names.push_back("u_datapath.u_gate_result");
      add_group(datapath, names, known);
      lane_e5 = find(lane_gate(0, "e5"));

      // slot chains
      for (int lane = 0; lane < 4; lane++)
        for (int n = 5; n < 9; n++)
          add_chain(lane_gate(lane, $sformatf("e%0d", n)), lane_gate(lane, $sformatf("e%0d", n + 1)));
      add_chain("u_datapath.u_tree.u_add_01.u_gate_align", "u_datapath.u_tree.u_add_01.u_gate_sum");
      add_chain("u_datapath.u_tree.u_add_01.u_gate_sum", "u_datapath.u_tree.u_gate_pair");
      add_chain("u_datapath.u_tree.u_gate_pair", "u_datapath.u_tree.u_add_final.u_gate_align");
      add_chain("u_datapath.u_tree.u_add_final.u_gate_align",
                "u_datapath.u_tree.u_add_final.u_gate_sum");
      for (int s = 0; s < 4; s++)
        add_chain($sformatf("u_datapath.g_held[%0d].u_gate_held", s),
                  $sformatf("u_datapath.g_held[%0d].u_gate_held", s + 1));
      result_gate = find("u_datapath.u_gate_result");
      held_last = find("u_datapath.g_held[4].u_gate_held");
      tree_last = find("u_datapath.u_tree.u_add_final.u_gate_sum");

      // lock step
      for (int lane = 1; lane < 4; lane++)
        for (int n = 5; n <= 9; n++)
          add_twins(lane_gate(0, $sformatf("e%0d", n)), lane_gate(lane, $sformatf("e%0d", n)));
      add_twins("u_datapath.u_tree.u_add_01.u_gate_align", "u_datapath.u_tree.u_add_23.u_gate_align");
      add_twins("u_datapath.u_tree.u_add_01.u_gate_sum", "u_datapath.u_tree.u_add_23.u_gate_sum");

      if (pipeline.size() != PIPELINE_GATES || datapath.size() != DATAPATH_GATES
          || fetch.size() != FETCH_GATES)
        problems.push_back($sformatf("enable probes: groups of %0d pipeline, %0d datapath and %0d fetch gates, %0d, %0d and %0d expected",
                                     pipeline.size(), datapath.size(), fetch.size(),
                                     PIPELINE_GATES, DATAPATH_GATES, FETCH_GATES));
      for (int i = 0; i < gate_count; i++) begin
        if (!known[i])
          problems.push_back($sformatf("clock gate %s is not in the specification's table",
                                       gate_names[i]));
        if (!free_running[i])
          not_free.push_back(i);
      end
      if (gate_count - not_free.size() != FREE_GATES)
        problems.push_back($sformatf("enable probes: %0d free-running gates, %0d expected",
                                     gate_count - not_free.size(), FREE_GATES));
      gate_seen = gate_pulses;
      for (int i = 0; i < gate_count; i++) begin
        pulsed.push_back(1'b0);
        earlier.push_back(1'b0);
      end
      since_issue = -1;
    endfunction

    function string state(bit opened);
      if (opened)
        return "opened";
      return "stayed closed";
    endfunction

    // Each rule reports its first three failures, so that one broken group does not hide another
    // before the bench stops at 20 errors.
    function void note(string rule, longint cycle, string group, string message);
      if (!shown.exists(rule))
        shown[rule] = 0;
      if (shown[rule] < 3)
        problems.push_back($sformatf("%s at cycle %0d: %s", group, cycle, message));
      shown[rule]++;
    endfunction

    function bit is_open(int g);
      return g >= 0 && pulsed[g];
    endfunction

    // The gates of a group that opened: their count, and the first one's name in first
    function int opened(int group[$], output string first);
      int n;

      n = 0;
      first = "";
      foreach (group[i])
        if (pulsed[group[i]]) begin
          if (n == 0)
            first = gate_names[group[i]];
          n++;
        end
      return n;
    endfunction

    function string fetch_group(int g);
      if (g == batch_gate)
        return "batch gate";
      if (g == current_gate)
        return "current instruction gate";
      return "sequencer and fetch";
    endfunction

    // The sequencer and fetch group, batch and current gates included, that opened at this edge:
    // each is reported under its own rule.
    function void sequencer_closed(string rule, longint cycle, string when, bit allow_fall);
      int group[$];

      group = fetch;
      group.push_back(batch_gate);
      group.push_back(current_gate);
      foreach (group[i]) begin
        int    g;
        string why;

        g = group[i];
        if (!is_open(g))
          continue;
        why = when;
        if (allow_fall && (g == fall_instr || g == fall_const)) begin
          if (g == fall_instr ? read_instr : read_const)
            continue;
          why = {when, ", with no ring read of its store at the edge before"};
        end
        note({rule, ":", gate_names[g]}, cycle, fetch_group(g),
             $sformatf("%s opened %s", gate_names[g], why));
      end
    endfunction

    // quiet: the core is in reset at this edge. idle: the bench has not set the run bit since the
    // last reset, or the pipeline has drained since it was cleared.
    function void core_edge(longint cycle, bit quiet, bit idle, bit scan);
      bit    pipe_open;
      bit    pipe_closed;
      bit    control;
      bit    stalled;
      bit    flushing;
      bit    flushed;
      bit    entering;
      bit    regfile_read;
      bit    instr_read;
      bit    const_read;
      int    count;
      int    flush_edges;
      string first;

      if (!ready) begin
        classify();
        return;
      end

      // SRAM accesses at this edge
      regfile_read = 1'b0;
      instr_read = 1'b0;
      const_read = 1'b0;
      foreach (sram_reads[i])
        if (sram_reads[i] != read_seen[i]) begin
          read_seen[i] = sram_reads[i];
          regfile_read |= sram_in_regfile[i];
          instr_read |= sram_instr[i];
          const_read |= sram_const[i];
        end

      // CORE RESET
      // A reset that the bench flags at one edge only is a pulse between two edges in test mode,
      // after which that edge already counts for the flush. Where the bench releases the pin at a
      // clock edge, it counts that edge out of reset while the design still sees the reset, so the
      // flush may take one edge more. The edge between the two readings is left unchecked.
      if (quiet) begin
        if (!was_quiet)
          quiet_edges = 0;
        quiet_edges++;
        after_reset = 0;
        reset_seen = 1'b1;
        started = 1'b0;
        in_flight = 0;
        before_issue = 1'b0;
        since_issue = -1;
        start_edge = 1'b0;
      end else if (after_reset < 1_000_000) begin
        after_reset++;
      end
      was_quiet = quiet;
      // In functional mode the core takes its reset at the second clk edge after the pin falls and
      // runs as usual until then, so the reset rules start at the third edge that the bench flags.
      entering = quiet && quiet_edges <= 2;
      flush_edges = quiet_edges == 1 ? FLUSH - 1 : FLUSH;
      flushing = reset_seen && !quiet && after_reset <= flush_edges;
      flushed = !reset_seen || (!quiet && after_reset >= flush_edges + 2);

      // CLOCK GATES
      if (gate_count > 0) begin
        for (int i = 0; i < gate_count; i++) begin
          pulsed[i] = gate_pulses[i] != gate_seen[i];
          gate_seen[i] = gate_pulses[i];
        end
        if (scan) begin
          armed = 1'b0;
          in_flight = 0;
          before_issue = 1'b0;
          since_issue = -1;
          start_edge = 1'b0;
        end
      end
      stalled = 1'b0;
      if (gate_count > 0 && !scan) begin
        count = opened(pipeline, first);
        pipe_open = count == pipeline.size();
        pipe_closed = count == 0;
        control = is_open(seq_control);
        if (pipe_open || control)
          advancing++;
        if (is_open(current_gate))
          started = 1'b1;

        // pipeline: all or none
        if (!pipe_open && !pipe_closed)
          foreach (pipeline[i])
            if (!pulsed[pipeline[i]]) begin
              note("pipeline together", cycle, "pipeline gates",
                   $sformatf("%0d of the %0d opened, not all or none (%s opened, %s stayed closed)",
                             count, pipeline.size(), first, gate_names[pipeline[i]]));
              break;
            end
        // a busy advancing edge runs the sequencer too
        if (pipe_open && !control && !quiet)
          note("control busy", cycle, "sequencer control",
               "stayed closed at an edge at which the pipeline gates opened");
        // batch and current instruction together
        if (is_open(batch_gate) != is_open(current_gate))
          note("batch current", cycle, "batch gate",
               $sformatf("%s while the current instruction gate %s", state(is_open(batch_gate)),
                         state(is_open(current_gate))));

        // core reset
        if (quiet && !entering) begin
          if (!pipe_open)
            note("pipeline reset", cycle, "pipeline gates",
                 $sformatf("%0d of %0d opened during the core reset", count, pipeline.size()));
          if (!control)
            note("control reset", cycle, "sequencer control", "stayed closed during the core reset");
          sequencer_closed("reset", cycle, "during the core reset", 1'b0);
          foreach (free_fifo[i])
            if (pulsed[free_fifo[i]]) begin
              note("fifo reset", cycle, "free running",
                   $sformatf("%s opened during the core reset", gate_names[free_fifo[i]]));
              break;
            end
        end
        // the flush after it
        if (flushing && !started) begin
          if (!pipe_open)
            note("pipeline flush", cycle, "pipeline gates",
                 $sformatf("%0d of %0d opened at edge %0d of the %0d after the core reset", count,
                           pipeline.size(), after_reset, flush_edges));
          if (!control)
            note("control flush", cycle, "sequencer control",
                 $sformatf("stayed closed at edge %0d of the %0d after the core reset", after_reset,
                           flush_edges));
        end
        if (reset_seen && flushed && !started && !pipe_closed)
          note("pipeline flushed", cycle, "pipeline gates",
               $sformatf("%0d opened at edge %0d after the core reset, past the flush, with no batch started since",
                         count, after_reset));

        // idle
        if (idle && !quiet) begin
          if (flushed) begin
            if (!pipe_closed)
              note("pipeline idle", cycle, "pipeline gates",
                   $sformatf("%0d of %0d opened while idle (first %s)", count, pipeline.size(),
                             first));
            if (control)
              note("control idle", cycle, "sequencer control", "opened while idle");
            count = opened(datapath, first);
            if (count > 0)
              note("datapath idle", cycle, "datapath stages",
                   $sformatf("%0d of %0d opened while idle (first %s)", count, datapath.size(),
                             first));
          end
          sequencer_closed("idle", cycle, "while idle", 1'b1);
        end

        // no slot in the datapath without a busy advancing edge
        if (pipe_closed) begin
          count = opened(datapath, first);
          if (count > 0)
            note("datapath closed", cycle, "datapath stages",
                 $sformatf("%0d opened while the pipeline gates stayed closed (first %s)", count,
                           first));
        end

        // batch start from a drained pipe: edge S, then edge I, then the datapath from I+5
        if (start_edge && pipe_closed && control)
          note("issue edge", cycle, "pipeline gates",
               $sformatf("stayed closed at the advancing edge after the batch start at cycle %0d",
                         start_cycle));
        start_edge = 1'b0;
        if (pipe_open && before_issue) begin
          before_issue = 1'b0;
          since_issue = 0;
        end else if (pipe_open && since_issue >= 0 && since_issue < FIRST_STAGE) begin
          since_issue++;
        end
        if (pipe_open && since_issue >= 0 && since_issue < FIRST_STAGE) begin
          count = opened(datapath, first);
          if (count > 0)
            note("datapath early", cycle, "datapath stages",
                 $sformatf("%0d opened at edge I+%0d of the batch started at cycle %0d, before I+%0d (first %s)",
                           count, since_issue, start_cycle, FIRST_STAGE, first));
        end
        if (is_open(current_gate) && pipe_closed && !quiet) begin
          start_edge = 1'b1;
          start_cycle = cycle;
          before_issue = 1'b1;
          since_issue = -1;
        end

        // stalled edges while a slot is known to be in flight
        if (in_flight > 0 && idle && !quiet) begin
          note("pipeline drained", cycle, "pipeline gates",
               $sformatf("idle while the slot seen at cycle %0d (a register read or lane stage e5) is %0d advancing edges short of edge I+16",
                         slot_cycle, in_flight));
          in_flight = 0;
        end
        if (in_flight > 0 && !quiet) begin
          if (pipe_closed) begin
            stalled = 1'b1;
            if (control)
              note("pipeline in flight", cycle, "pipeline gates",
                   $sformatf("stayed closed while the sequencer control gate opened, %0d advancing edges before the last slot seen reaches I+16",
                             in_flight));
            sequencer_closed("stalled", cycle, "at a stalled edge", 1'b0);
          end else if (pipe_open) begin
            in_flight--;
          end
        end
        if (!quiet && !idle) begin
          if (regfile_read && in_flight <= AFTER_READ) begin
            in_flight = AFTER_READ;
            slot_cycle = cycle;
          end
          if (is_open(lane_e5) && in_flight <= AFTER_E5) begin
            in_flight = AFTER_E5;
            slot_cycle = cycle;
          end
        end

        // datapath chains, as in release 1.0
        foreach (twin_a[i])
          if (twin_a[i] >= 0 && twin_b[i] >= 0 && pulsed[twin_a[i]] != pulsed[twin_b[i]])
            note("twins", cycle, "datapath stages",
                 $sformatf("%s %s, %s %s", gate_names[twin_a[i]], state(pulsed[twin_a[i]]),
                           gate_names[twin_b[i]], state(pulsed[twin_b[i]])));
        if (pipe_open) begin
          if (armed) begin
            foreach (chain_to[i])
              if (chain_from[i] >= 0 && chain_to[i] >= 0
                  && pulsed[chain_to[i]] != earlier[chain_from[i]])
                note("chain", cycle, "datapath stages",
                     $sformatf("%s %s, but %s %s at the last advancing edge",
                               gate_names[chain_to[i]], state(pulsed[chain_to[i]]),
                               gate_names[chain_from[i]], state(earlier[chain_from[i]])));
            if (result_gate >= 0 && held_last >= 0 && tree_last >= 0
                && pulsed[result_gate] != (earlier[held_last] | earlier[tree_last]))
              note("chain result", cycle, "datapath stages",
                   $sformatf("result gate %s, last held stage and tree %0b%0b",
                             state(pulsed[result_gate]), earlier[held_last], earlier[tree_last]));
          end
          for (int i = 0; i < gate_count; i++)
            earlier[i] = pulsed[i];
          armed = 1'b1;
        end
      end

      // SRAM ENABLES
      foreach (sram_accesses[i]) begin
        bit used;

        used = sram_accesses[i] != sram_seen[i];
        sram_seen[i] = sram_accesses[i];
        if (!used || scan)
          continue;
        if (quiet) begin
          if (!entering)
            note({"sram reset:", sram_names[i]}, cycle, "SRAM enables",
                 $sformatf("%s enabled during the core reset", sram_names[i]));
        end else if (sram_in_regfile[i] && idle)
          note({"sram idle:", sram_names[i]}, cycle, "register file",
               $sformatf("%s enabled while no batch has run since reset or stop", sram_names[i]));
        else if (gate_count > 0 && sram_in_regfile[i] && pipe_closed)
          note({"sram closed:", sram_names[i]}, cycle, "register file",
               $sformatf("%s enabled at an edge at which the pipeline gates stayed closed",
                         sram_names[i]));
        else if (stalled)
          note({"sram stalled:", sram_names[i]}, cycle, "SRAM enables",
               $sformatf("%s enabled at a stalled edge", sram_names[i]));
      end
      read_instr = instr_read;
      read_const = const_read;
    endfunction
  endclass

endpackage
