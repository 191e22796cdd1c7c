`ifndef DUMP_SCOPE
  `define DUMP_SCOPE vshader_tb.dut
`endif

module vs_dump_window;

  timeunit 1ns;
  timeprecision 1ps;

  string file;
  real from_ns;
  real to_ns;

  initial
    if ($value$plusargs("dump=%s", file)) begin
      from_ns = 0.0;
      void'($value$plusargs("dump_from_ns=%f", from_ns));
      #(from_ns);
      $dumpfile(file);
      $dumpvars(1, `DUMP_SCOPE);
      $display("DUMP from_ns %0.3f file %s", $realtime, file);
      if ($value$plusargs("dump_to_ns=%f", to_ns)) begin
        #(to_ns - from_ns);
        $dumpflush;
        $dumpoff;
        $display("DUMP to_ns %0.3f", $realtime);
      end
    end

  // The time at the end of the run, which a window over the whole run ends at.
  final
    if (file != "")
      $display("DUMP end_ns %0.3f", $realtime);

endmodule
