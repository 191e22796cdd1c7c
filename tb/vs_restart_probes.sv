module vs_restart_gate_probe (
  input logic GCLK
);

  timeunit 1ns;
  timeprecision 1ps;

  int kind;

  initial kind = vs_restart_pkg::add_gate($sformatf("%m"));

  // The time is taken here, because Verilator gives $realtime in a package function in whole ns.
  always @(posedge GCLK)
    if (kind != vs_restart_pkg::GATE_OTHER)
      vs_restart_pkg::gate_opened(kind, $realtime);

endmodule

// BINDING
// The clock-gate cell of the kit keeps its instance in the flattened RTL of the mutant runs, and
// the sequencer's two gates keep their names in its path.
bind sg13g2_slgcp_1 vs_restart_gate_probe u_restart_probe (.GCLK(GCLK));
