package vs_idle_pkg;
  string names[$];
  bit    enabled[$];
  string sram_names[$];
  bit    sram_used[$];
  bit    sram_regfile[$];

  function automatic int add_gate(string path);
    names.push_back(path);
    enabled.push_back(1'b0);
    return names.size() - 1;
  endfunction

  function automatic int add_sram(string path, bit regfile);
    sram_names.push_back(path);
    sram_used.push_back(1'b0);
    sram_regfile.push_back(regfile);
    return sram_names.size() - 1;
  endfunction
endpackage

module vs_idle_gate_probe (input logic CLK, input logic GATE, input logic SCE);
  int index;
  initial index = vs_idle_pkg::add_gate($sformatf("%m"));
  always @(posedge CLK)
    vs_idle_pkg::enabled[index] = GATE | SCE;
endmodule

module vs_idle_sram_probe #(parameter bit REGFILE = 0) (input logic A_CLK, input logic A_MEN,
                                                        input logic B_CLK, input logic B_MEN);
  int index;
  bit a_used;
  bit b_used;
  initial index = vs_idle_pkg::add_sram($sformatf("%m"), REGFILE);
  // Both ports run on the core clock. The checker reads the flag at the falling edge.
  always @(posedge A_CLK) begin
    a_used = A_MEN === 1'b1;
    vs_idle_pkg::sram_used[index] = a_used | b_used;
  end
  always @(posedge B_CLK) begin
    b_used = B_MEN === 1'b1;
    vs_idle_pkg::sram_used[index] = a_used | b_used;
  end
endmodule

bind sg13g2_slgcp_1 vs_idle_gate_probe u_idle_probe (.CLK(CLK), .GATE(GATE), .SCE(SCE));
bind RM_IHPSG13_2P_512x32_c2_bm_bist vs_idle_sram_probe #(1) u_idle_probe (
  .A_CLK(A_CLK), .A_MEN(A_MEN), .B_CLK(B_CLK), .B_MEN(B_MEN));
bind RM_IHPSG13_1P_512x64_c2_bm_bist vs_idle_sram_probe #(0) u_idle_probe (
  .A_CLK(A_CLK), .A_MEN(A_MEN), .B_CLK(1'b0), .B_MEN(1'b0));
bind RM_IHPSG13_1P_256x64_c2_bm_bist vs_idle_sram_probe #(0) u_idle_probe (
  .A_CLK(A_CLK), .A_MEN(A_MEN), .B_CLK(1'b0), .B_MEN(1'b0));

module vs_idle_check (
  input logic        clk,
  input logic        core_reset_n,
  input logic        scan_en,
  input logic        stall,
  input logic [1:0]  state,          // u_sequencer.state: 0 idle, 1 wait, 2 run, 3 halt
  input logic        run,
  input logic        store_req,
  input logic        store_we,
  input logic [3:0]  wb_valid,       // u_writeback.valid
  input logic [63:0] wb_write,       // u_writeback.write
  input logic [14:0] wb_predicate,   // u_writeback.predicate
  input logic [4:0]  dp_valid,       // u_datapath.valid_pipe
  input logic [4:0]  dp_late,        // u_datapath.late_valid
  input logic [3:0]  tree_valid,     // u_datapath.u_tree.e10_valid .. e13_valid
  input logic [3:0]  lane_valid,     // u_datapath.g_lane[0].u_lane.e5_valid .. e8_valid
  input logic        rf_enable_a,
  input logic        rf_enable_b,
  input logic [5:0]  operand_op,
  input logic        rtl_busy,      // u_writeback.busy, for the messages only
  input logic [4:0]  rtl_drain
);
  localparam int DRAIN = 16;

  string prefix;
  bit    classified = 1'b0;
  int    pipeline[$];
  int    datapath[$];
  int    fetch[$];
  int    control = -1;
  int    batch = -1;
  int    current = -1;
  int    constant = -1;
  int    target_instr = -1;
  int    target_const = -1;
  int    target_pc = -1;
  int    fall_instr = -1;
  int    fall_const = -1;
  int    mine_srams[$];
  int    errors = 0;
  longint edges = 0;
  longint idle_edges = 0;      // edges at which the core was idle by the 1.1 definition
  longint waiting_edges = 0;

  // Reference signals as they were just before the rising edge
  bit    r_adv;
  bit    r_issue;
  bit    r_busy;
  bit    r_occupied;
  bit    r_run;
  bit    r_idle;
  bit    r_waiting;
  bit    r_scan;
  bit    r_reset;
  bit    r_store_read;
  bit    r_loaded;           // a store read was served at the edge before
  bit    r_nop;
  bit    r_rtl_busy;
  int    r_rtl_drain;
  int    r_since;
  int    r_state;
  int    since = 0;          // advancing edges since the last issue or the core reset

  function automatic bit starts(string s, string p);
    return s.len() >= p.len() && s.substr(0, p.len() - 1) == p;
  endfunction

  function automatic bit ends(string s, string p);
    return s.len() >= p.len() && s.substr(s.len() - p.len(), s.len() - 1) == p;
  endfunction

  function automatic string cut(string path);
    // "<prefix>.u_x.u_gate.u_cell.u_idle_probe" -> "u_x.u_gate"
    string s;
    s = path.substr(prefix.len() + 1, path.len() - 1);
    if (ends(s, ".u_idle_probe"))
      s = s.substr(0, s.len() - 14);
    if (ends(s, ".u_cell"))
      s = s.substr(0, s.len() - 8);
    return s;
  endfunction

  function automatic void note(string message);
    errors++;
    if (errors <= 30)
      $display("%t IDLE-CHECK ERROR %s", $realtime, message);
  endfunction

  function automatic void classify();
    string self;
    self = $sformatf("%m");
    // %m names this function's scope, below the checker instance "<shader>.u_idle_check"
    prefix = self;
    for (int i = 0; i + 13 <= self.len(); i++)
      if (self.substr(i, i + 12) == ".u_idle_check") begin
        prefix = self.substr(0, i - 1);
        break;
      end
    foreach (vs_idle_pkg::names[i]) begin
      string n;
      if (!starts(vs_idle_pkg::names[i], {prefix, "."}))
        continue;
      n = cut(vs_idle_pkg::names[i]);
      if (starts(n, "u_attr_fifo.g") || starts(n, "u_vary_fifo.g") || starts(n, "u_ring."))
        continue;   // free running
      if (n == "u_sequencer.u_gate_control")
        control = i;
      else if (n == "u_sequencer.u_gate_batch")
        batch = i;
      else if (n == "u_sequencer.u_gate_current")
        current = i;
      else if (n == "u_operand.u_gate_constant")
        constant = i;
      else if (n == "u_sequencer.u_prefetch.u_gate_target_instr")
        target_instr = i;
      else if (n == "u_sequencer.u_prefetch.u_gate_target_const")
        target_const = i;
      else if (n == "u_sequencer.u_prefetch.u_gate_target_pc")
        target_pc = i;
      else if (n == "u_sequencer.u_prefetch.u_gate_fall_instr")
        fall_instr = i;
      else if (n == "u_sequencer.u_prefetch.u_gate_fall_const")
        fall_const = i;
      else if (ends(n, "_control") || ends(n, "_control.u_gate") || starts(n, "u_writeback.")
               || starts(n, "u_regfile.") || starts(n, "u_datapath.u_scalar.")
               || n == "u_datapath.u_tree.u_gate_control"
               || (starts(n, "u_operand.") && n != "u_operand.u_gate_constant"))
        pipeline.push_back(i);
      else
        datapath.push_back(i);
    end
    foreach (vs_idle_pkg::sram_names[i])
      if (starts(vs_idle_pkg::sram_names[i], {prefix, "."}))
        mine_srams.push_back(i);
    fetch = '{batch, current, constant, target_instr, target_const, target_pc, fall_instr, fall_const};
    $display("IDLE-CHECK %s: %0d pipeline, 1 sequencer control, %0d datapath, %0d fetch gates, %0d SRAMs",
             prefix, pipeline.size(), datapath.size(), fetch.size(), mine_srams.size());
    if (pipeline.size() != 55 || datapath.size() != 33 || control < 0 || batch < 0 || current < 0
        || mine_srams.size() != 12)
      note("gate classification does not match the 1.1 table");
    classified = 1'b1;
  endfunction

  // A core reset, however short, restarts the count
  always @(negedge core_reset_n)
    since = 0;

  // Sampled at the rising edge, before the design's registers move
  always @(posedge clk) begin
    r_reset = !core_reset_n;
    r_adv = !stall;
    r_issue = state == 2'd2;
    r_busy = r_issue || since < DRAIN;
    r_occupied = |wb_valid || |wb_write || |wb_predicate || |dp_valid || |dp_late || |tree_valid
                 || |lane_valid || rf_enable_a || rf_enable_b || operand_op != 6'h00;
    r_run = run;
    r_idle = state == 2'd0 && !run && !r_busy;
    r_waiting = state == 2'd1 && !r_busy;
    r_scan = scan_en;
    r_loaded = r_store_read;
    r_store_read = store_req && !store_we;
    r_nop = operand_op == 6'h00;
    r_rtl_busy = rtl_busy;
    r_rtl_drain = rtl_drain;
    r_since = since;
    r_state = state;
    if (!core_reset_n)
      since = 0;
    else if (r_adv)
      since = r_issue ? 0 : (since < DRAIN ? since + 1 : since);
  end

  always @(negedge clk) begin
    bit pipe_expected;
    bit control_expected;
    if (!classified && vs_idle_pkg::names.size() > 0)
      classify();
    if (classified && !r_reset && core_reset_n && !r_scan) begin
      edges++;
      if (r_idle) idle_edges++;
      if (r_waiting) waiting_edges++;
      pipe_expected = r_adv && r_busy;
      foreach (pipeline[i])
        if (vs_idle_pkg::enabled[pipeline[i]] != pipe_expected)
          note($sformatf("%s %s, expected %s (advance %b, busy %b, state %0d)",
                         cut(vs_idle_pkg::names[pipeline[i]]),
                         vs_idle_pkg::enabled[pipeline[i]] ? "opened" : "stayed closed",
                         pipe_expected ? "open" : "closed", r_adv, r_busy, r_state));
      if (r_adv && r_occupied && !vs_idle_pkg::enabled[pipeline[0]])
        note("pipeline gates closed with a slot still in a stage");
      if (!r_busy && r_occupied)
        note("pipe counted as drained with a slot still in a stage");
      control_expected = r_adv && (r_busy || r_run || r_state != 0);
      if (vs_idle_pkg::enabled[control] != control_expected)
        note($sformatf("sequencer control gate %s, expected %s (busy %b run %b state %0d; count %0d, design's busy %b drain %0d)",
                       vs_idle_pkg::enabled[control] ? "opened" : "stayed closed",
                       control_expected ? "open" : "closed", r_busy, r_run, r_state, r_since,
                       r_rtl_busy, r_rtl_drain));
      if (!r_busy)
        foreach (datapath[i])
          if (vs_idle_pkg::enabled[datapath[i]])
            note($sformatf("datapath gate %s opened with the pipe drained",
                           cut(vs_idle_pkg::names[datapath[i]])));
      if (vs_idle_pkg::enabled[batch] != vs_idle_pkg::enabled[current])
        note("batch gate and current instruction gate differ");
      if (!r_busy && vs_idle_pkg::enabled[constant])
        note("constant gate opened with the pipe drained");
      if (r_idle) begin
        foreach (fetch[i])
          if (vs_idle_pkg::enabled[fetch[i]]
              && !((fetch[i] == fall_instr || fetch[i] == fall_const) && r_loaded))
            note($sformatf("fetch gate %s opened while idle", cut(vs_idle_pkg::names[fetch[i]])));
      end
      foreach (mine_srams[i]) begin
        int s;
        s = mine_srams[i];
        if (vs_idle_pkg::sram_used[s] && vs_idle_pkg::sram_regfile[s] && !r_busy)
          note($sformatf("%s enabled with the pipe drained", cut(vs_idle_pkg::sram_names[s])));
        if (vs_idle_pkg::sram_used[s] && !r_adv)
          note($sformatf("%s enabled at a stalled edge", cut(vs_idle_pkg::sram_names[s])));
      end
    end
  end

  final $display("IDLE-CHECK %s: %0d errors over %0d edges, %0d idle and %0d waiting with the pipe drained",
                 prefix, errors, edges, idle_edges, waiting_edges);
endmodule
