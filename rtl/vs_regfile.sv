// Register file: two copies of 16 vertices x 32 vec4 registers, one read port each and a shared write.
module vs_regfile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,
  input  logic         busy,          // a slot is in flight
  input  logic         scan_en,
  input  logic [3:0]   read_vertex,   // issue register, edge I
  input  logic [4:0]   read_ra,
  input  logic [4:0]   read_rb,
  input  logic         read_a,
  input  logic         read_b,
  output logic [127:0] data_a,        // capture registers, edge I+3
  output logic [127:0] data_b,
  input  logic [8:0]   write_addr,    // write registers, edge I+15
  input  logic [3:0]   write_en,
  input  logic [127:0] write_data
);

  logic        advance;
  logic        gclk_addr_a;
  logic        gclk_addr_b;
  logic [8:0]  addr_a;
  logic [8:0]  addr_b;
  logic        enable_a;
  logic        enable_b;
  logic        sram_read_a;
  logic        sram_read_b;
  logic [3:0]  sram_write;

  assign advance = ~stall;

  // READ ADDRESS REGISTERS
  vs_clock_gate u_gate_addr_a (
    .clk(clk),
    .enable(advance & busy),
    .test_enable(scan_en),
    .gclk(gclk_addr_a)
  );

  vs_clock_gate u_gate_addr_b (
    .clk(clk),
    .enable(advance & busy),
    .test_enable(scan_en),
    .gclk(gclk_addr_b)
  );

  always_ff @(posedge gclk_addr_a or negedge rst_n) begin
    if (!rst_n) begin
      enable_a <= 1'b0;
    end else begin
      enable_a <= read_a;
    end
  end

  always_ff @(posedge gclk_addr_a) begin
    addr_a <= {read_vertex, read_ra};
  end

  always_ff @(posedge gclk_addr_b or negedge rst_n) begin
    if (!rst_n) begin
      enable_b <= 1'b0;
    end else begin
      enable_b <= read_b;
    end
  end

  always_ff @(posedge gclk_addr_b) begin
    addr_b <= {read_vertex, read_rb};
  end

  // SRAM ENABLES
  // A stalled SRAM keeps its read data, which the capture registers take when the stall ends.
  assign sram_read_a = enable_a & advance;
  assign sram_read_b = enable_b & advance;
  assign sram_write = write_en & {4{advance}};

  // COMPONENT SLICES
  for (genvar k = 0; k < 4; k++) begin : g_component
    logic [31:0] sram_data_a;
    logic [31:0] sram_data_b;
    logic        gclk_capture_a;
    logic        gclk_capture_b;
    logic [31:0] capture_a;
    logic [31:0] capture_b;

    vs_sram_2p_512x32 u_copy_a (
      .clk(clk),
      .scan_en(scan_en),
      .rd_en(sram_read_a),
      .rd_addr(addr_a),
      .rd_data(sram_data_a),
      .wr_en(sram_write[k]),
      .wr_addr(write_addr),
      .wr_data(write_data[32*k +: 32])
    );

    vs_sram_2p_512x32 u_copy_b (
      .clk(clk),
      .scan_en(scan_en),
      .rd_en(sram_read_b),
      .rd_addr(addr_b),
      .rd_data(sram_data_b),
      .wr_en(sram_write[k]),
      .wr_addr(write_addr),
      .wr_data(write_data[32*k +: 32])
    );

    // CAPTURE REGISTERS
    vs_clock_gate u_gate_capture_a (
      .clk(clk),
      .enable(advance & busy),
      .test_enable(scan_en),
      .gclk(gclk_capture_a)
    );

    vs_clock_gate u_gate_capture_b (
      .clk(clk),
      .enable(advance & busy),
      .test_enable(scan_en),
      .gclk(gclk_capture_b)
    );

    always_ff @(posedge gclk_capture_a) begin
      capture_a <= sram_data_a;
    end

    always_ff @(posedge gclk_capture_b) begin
      capture_b <= sram_data_b;
    end

    assign data_a[32*k +: 32] = capture_a;
    assign data_b[32*k +: 32] = capture_b;
  end

endmodule
