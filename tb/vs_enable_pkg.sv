package vs_enable_pkg;

  // REGISTRY
  // Filled at time zero by the probes bound to the kit's clock-gate and SRAM cells.
  int unsigned gate_pulses[$];
  string       gate_names[$];
  int unsigned sram_accesses[$];
  string       sram_names[$];
  bit          sram_in_regfile[$];

  localparam int GATES = 129;
  localparam int SRAMS = 12;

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
    sram_in_regfile.push_back(regfile);
    return sram_names.size() - 1;
  endfunction

  // RULES
  // Checked after every core clock edge, at the falling edge that follows it.
  class vs_enable_monitor;
    string problems[$];
    bit    ready;
    bit    armed;
    int    gate_count;
    int    stall_only[$];
    int    pipeline[$];      // every gate that a stall must close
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
    int    reported;
    longint advancing;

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

    function void classify();
      string names[$];
      bit    free_running[$];
      bit    known[$];

      ready = 1'b1;
      gate_count = gate_names.size();
      if (sram_names.size() != SRAMS)
        problems.push_back($sformatf("enable probes: %0d SRAMs bound, %0d expected",
                                     sram_names.size(), SRAMS));
      // A netlist that flattens the gate cells leaves none to watch
      if (gate_count == 0)
        return;
      if (gate_count != GATES)
        problems.push_back($sformatf("enable probes: %0d clock gates bound, %0d expected",
                                     gate_count, GATES));

      // stall only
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
      names.push_back("u_sequencer.u_gate_control");
      for (int s = 0; s < 16; s++)
        names.push_back($sformatf("u_writeback.g_stage[%0d].u_gate", s));
      foreach (names[i])
        stall_only.push_back(find(names[i]));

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

      // Only the stream side of the FIFOs and the ring side run through a stall
      for (int i = 0; i < gate_count; i++) begin
        free_running.push_back(gate_names[i].substr(0, 12) == "u_attr_fifo.g" ||
                               gate_names[i].substr(0, 12) == "u_vary_fifo.g" ||
                               gate_names[i].substr(0, 6) == "u_ring.");
        known.push_back(free_running[i]);
      end
      // closed by a stall, with no rule of their own per cycle
      names.delete();
      names.push_back("u_sequencer.u_gate_batch");
      names.push_back("u_sequencer.u_gate_current");
      names.push_back("u_operand.u_gate_constant");
      names.push_back("u_sequencer.u_prefetch.u_gate_fall_instr");
      names.push_back("u_sequencer.u_prefetch.u_gate_target_instr");
      names.push_back("u_sequencer.u_prefetch.u_gate_fall_const");
      names.push_back("u_sequencer.u_prefetch.u_gate_target_const");
      names.push_back("u_sequencer.u_prefetch.u_gate_target_pc");
      foreach (stall_only[i])
        if (stall_only[i] >= 0)
          known[stall_only[i]] = 1'b1;
      foreach (names[i]) begin
        int g;

        g = find(names[i]);
        if (g >= 0)
          known[g] = 1'b1;
      end
      foreach (chain_to[i])
        if (chain_from[i] >= 0 && chain_to[i] >= 0) begin
          known[chain_from[i]] = 1'b1;
          known[chain_to[i]] = 1'b1;
        end
      foreach (twin_b[i])
        if (twin_b[i] >= 0)
          known[twin_b[i]] = 1'b1;
      if (result_gate >= 0)
        known[result_gate] = 1'b1;
      for (int i = 0; i < gate_count; i++) begin
        if (!known[i])
          problems.push_back($sformatf("clock gate %s is not in the specification's table",
                                       gate_names[i]));
        if (!free_running[i])
          pipeline.push_back(i);
      end
      gate_seen = gate_pulses;
      for (int i = 0; i < gate_count; i++) begin
        pulsed.push_back(1'b0);
        earlier.push_back(1'b0);
      end
    endfunction

    function string state(bit opened);
      if (opened)
        return "opened";
      return "stayed closed";
    endfunction

    function void note(string message);
      if (reported < 20)
        problems.push_back(message);
      reported++;
    endfunction

    // quiet: the core is in reset at this edge. idle: the bench has not set the run bit since the
    // last reset, or the pipeline has drained since it was cleared.
    function void core_edge(longint cycle, bit quiet, bit idle, bit scan);
      bit advanced;
      bit stalled;
      int open_count;

      if (!ready) begin
        classify();
        sram_seen = sram_accesses;
        return;
      end

      // CLOCK GATES
      if (gate_count > 0) begin
        for (int i = 0; i < gate_count; i++) begin
          pulsed[i] = gate_pulses[i] != gate_seen[i];
          gate_seen[i] = gate_pulses[i];
        end
        if (scan)
          armed = 1'b0;
      end
      advanced = 1'b1;
      stalled = 1'b0;
      if (gate_count > 0 && !scan) begin
        open_count = 0;
        foreach (stall_only[i])
          if (stall_only[i] >= 0 && pulsed[stall_only[i]])
            open_count++;
        advanced = open_count == stall_only.size();
        stalled = open_count == 0;
        if (!advanced && !stalled)
          foreach (stall_only[i])
            if (stall_only[i] >= 0 && !pulsed[stall_only[i]])
              note($sformatf("cycle %0d: %s closed while %0d other stall-only gates opened", cycle,
                             gate_names[stall_only[i]], open_count));
        if (quiet && !advanced)
          note($sformatf("cycle %0d: stall-only gates closed during the core reset", cycle));
        else if (idle && !advanced)
          note($sformatf("cycle %0d: stall-only gates closed while idle", cycle));
        if (stalled)
          foreach (pipeline[i])
            if (pulsed[pipeline[i]])
              note($sformatf("cycle %0d: %s opened at a stalled edge", cycle,
                             gate_names[pipeline[i]]));
        foreach (twin_a[i])
          if (twin_a[i] >= 0 && twin_b[i] >= 0 && pulsed[twin_a[i]] != pulsed[twin_b[i]])
            note($sformatf("cycle %0d: %s %s, %s %s", cycle, gate_names[twin_a[i]],
                           state(pulsed[twin_a[i]]), gate_names[twin_b[i]],
                           state(pulsed[twin_b[i]])));
        if (advanced) begin
          advancing++;
          if (armed) begin
            foreach (chain_to[i])
              if (chain_from[i] >= 0 && chain_to[i] >= 0
                  && pulsed[chain_to[i]] != earlier[chain_from[i]])
                note($sformatf("cycle %0d: %s %s, but %s %s at the last advancing edge", cycle,
                               gate_names[chain_to[i]],
                               state(pulsed[chain_to[i]]),
                               gate_names[chain_from[i]],
                               state(earlier[chain_from[i]])));
            if (result_gate >= 0 && held_last >= 0 && tree_last >= 0
                && pulsed[result_gate] != (earlier[held_last] | earlier[tree_last]))
              note($sformatf("cycle %0d: result gate %s, last held stage and tree %0b%0b", cycle,
                             state(pulsed[result_gate]), earlier[held_last],
                             earlier[tree_last]));
          end
          for (int i = 0; i < gate_count; i++)
            earlier[i] = pulsed[i];
          armed = !scan;
        end
      end

      // SRAM ENABLES
      foreach (sram_accesses[i]) begin
        bit used;

        used = sram_accesses[i] != sram_seen[i];
        sram_seen[i] = sram_accesses[i];
        if (!used || scan)
          continue;
        if (quiet)
          note($sformatf("cycle %0d: %s enabled during the core reset", cycle, sram_names[i]));
        else if (sram_in_regfile[i] && idle)
          note($sformatf("cycle %0d: %s enabled while no batch has run since reset or stop", cycle,
                         sram_names[i]));
        else if (gate_count > 0 && stalled)
          note($sformatf("cycle %0d: %s enabled at a stalled edge", cycle, sram_names[i]));
      end
    endfunction
  endclass

endpackage
