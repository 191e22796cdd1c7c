// Varying FIFO, 8 x 128 behind the output register, filled by OUT and drained by the varying stream.
module vs_vary_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,   // core reset asserted at once, for vary_valid
  input  logic         scan_en,
  input  logic         push,
  input  logic [127:0] push_data,
  output logic [3:0]   count,        // entries behind the output register
  output logic         vary_valid,
  output logic [127:0] vary_data,
  input  logic         vary_ready
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][127:0] entry;
  logic [2:0]              write_pointer;
  logic [2:0]              read_pointer;
  logic [127:0]            head;
  logic                    filled;
  logic                    load_ready;
  logic                    load_held;
  logic [127:0]            data_ready;
  logic [127:0]            data_held;
  logic [2:0]              pointer_ready;
  logic [2:0]              pointer_held;
  logic [3:0]              count_ready;
  logic [3:0]              count_held;

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         gclk;
    logic [127:0] word;

    vs_clock_gate u_gate (
      .clk(clk),
      .enable(push & (write_pointer == 3'(i))),
      .test_enable(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      word <= push_data;
    end

    assign entry[i] = word;
  end

  assign head = entry[read_pointer];
  assign filled = count != 4'd0;

  // OUTPUT SIDE
  // vary_ready arrives late in the cycle, so every register it steers takes one of two values
  // prepared without it.
  assign load_ready = filled;
  assign load_held = filled & ~vary_valid;

  assign data_ready = load_ready ? head : vary_data;
  assign data_held = load_held ? head : vary_data;
  assign pointer_ready = load_ready ? read_pointer + 3'd1 : read_pointer;
  assign pointer_held = load_held ? read_pointer + 3'd1 : read_pointer;
  assign count_ready = count + 4'(push) - 4'(load_ready);
  assign count_held = count + 4'(push) - 4'(load_held);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      read_pointer <= vary_ready ? pointer_ready : pointer_held;
      count <= vary_ready ? count_ready : count_held;
    end
  end

  // vary_valid falls as soon as the reset pin does, so no word leaves while the core is in reset.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      vary_valid <= 1'b0;
    end else begin
      vary_valid <= vary_ready ? filled : (filled | vary_valid);
    end
  end

  always_ff @(posedge clk) begin
    vary_data <= vary_ready ? data_ready : data_held;
  end

endmodule
