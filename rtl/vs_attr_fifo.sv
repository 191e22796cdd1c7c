// Attribute FIFO, 8 x 128, filled from the attribute stream and read by IN at the operand stage.
module vs_attr_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,   // core reset asserted at once, for attr_ready
  input  logic         scan_en,
  input  logic         attr_valid,
  input  logic [127:0] attr_data,
  output logic         attr_ready,
  input  logic         pop,
  output logic [127:0] head,
  output logic         write,        // the pin word enters the FIFO at this edge
  output logic [3:0]   count
);

  localparam int DEPTH = 8;

  logic                         pin_valid;
  logic                         pin_ready;   // attr_ready as the sender saw it
  logic [127:0]                 pin_data;
  logic [DEPTH-1:0][127:0]      entry;
  logic [2:0]                   write_pointer;
  logic [2:0]                   read_pointer;
  logic [4:0]                   next_count;
  logic [4:0]                   committed;

  // PIN REGISTERS
  // The pins go straight to registers, so the handshake is decided one edge later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= attr_valid;
      pin_ready <= attr_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= attr_data;
  end

  assign write = pin_valid & pin_ready;

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         gclk;
    logic [127:0] word;

    vs_clock_gate u_gate (
      .clk(clk),
      .enable(write & (write_pointer == 3'(i))),
      .test_enable(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      word <= pin_data;
    end

    assign entry[i] = word;
  end

  assign head = entry[read_pointer];

  // POINTERS AND COUNT
  assign next_count = 5'(count) + 5'(write) - 5'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= next_count[3:0];
    end
  end

  // READY
  // A word may be taken at this edge while attr_ready is high and another at the next edge,
  // so ready stays high only if both still fit behind the entries held after this edge. Ready
  // falls as soon as the reset pin does, so no word is taken while the core is in reset.
  assign committed = next_count + 5'(attr_ready);

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      attr_ready <= 1'b0;
    end else begin
      attr_ready <= committed < 5'(DEPTH);
    end
  end

endmodule
