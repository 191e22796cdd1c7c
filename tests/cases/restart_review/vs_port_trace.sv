// Port trace of the shader, one line per core clock edge, for comparing two releases.
module vs_port_trace (
  input logic         clk,
  input logic         rst_n,
  input logic         attr_ready,
  input logic         vary_valid,
  input logic [127:0] vary_data,
  input logic         ring_out_valid,
  input logic [63:0]  ring_out_data,
  input logic [16:0]  scan_out
);

  int     file = 0;
  string  path;
  longint edges = 0;

  initial
    if ($value$plusargs("trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0)
        $fatal(1, "cannot open %s", path);
    end

  always @(posedge clk) begin
    edges++;
    if (file != 0)
      $fwrite(file, "%0d %b %b %b %032h %b %016h %05h\n", edges, rst_n, attr_ready, vary_valid,
              vary_data, ring_out_valid, ring_out_data, scan_out);
  end

  final
    if (file != 0)
      $fclose(file);

endmodule

bind vshader vs_port_trace u_port_trace (
  .clk            (clk),
  .rst_n          (rst_n),
  .attr_ready     (attr_ready),
  .vary_valid     (vary_valid),
  .vary_data      (vary_data),
  .ring_out_valid (ring_out_valid),
  .ring_out_data  (ring_out_data),
  .scan_out       (scan_out)
);
