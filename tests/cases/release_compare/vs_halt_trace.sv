// Trace of HALT in both releases of the comparison bench, from each error to the next CTRL write.
module vs_halt_trace;

  localparam int HALT = 3;

  longint edge_count = 0;
  longint error_edge = -1;
  longint reference_exit = -1;
  longint dut_exit = -1;
  longint shortest_wait = -1;
  int     errors = 0;

  // Each sample is taken before the edge, so a state read at edge n is the one that edge n-1 left.
  always @(posedge vs_compare_tb.clk) begin
    edge_count++;
    if (error_edge >= 0 && edge_count > error_edge + 1) begin
      if (reference_exit < 0 && int'(vs_compare_tb.reference.u_sequencer.state) != HALT)
        reference_exit = edge_count - 1;
      if (dut_exit < 0 && int'(vs_compare_tb.dut.u_sequencer.state) != HALT)
        dut_exit = edge_count - 1;
    end

    if (error_edge >= 0 && vs_compare_tb.dut.u_ring.u_handler.ctrl_write) begin
      $display("HALT TRACE error at clk edge %0d: reference leaves HALT at E+%0d, dut at E+%0d, %s at E+%0d",
               error_edge, reference_exit - error_edge, dut_exit - error_edge, "next CTRL write",
               edge_count - error_edge);
      if (shortest_wait < 0 || edge_count - error_edge < shortest_wait)
        shortest_wait = edge_count - error_edge;
      error_edge = -1;
    end

    if (vs_compare_tb.dut.u_sequencer.fault && !vs_compare_tb.dut.stall) begin
      errors++;
      error_edge = edge_count;
      reference_exit = -1;
      dut_exit = -1;
    end
  end

  final
    $display("HALT TRACE %0d errors, the first CTRL write after an error at E+%0d or later", errors, shortest_wait);

endmodule

bind vs_compare_tb vs_halt_trace u_halt_trace ();
