// Core-side server of ring requests: control registers and store access.
module vs_ring_handler #(
  parameter int STORE_READ_LATENCY = 1      // cycles from a store read request to store_rdata
) (
  input  logic        clk,
  input  logic        rst_n,            // core reset
  input  logic        crossing_rst_n,   // crossing reset in this domain
  input  logic [3:0]  request_count,
  input  logic [54:0] request_data,     // read, tag, addr, data
  output logic        request_pop,
  input  logic        response_full,
  output logic        response_push,
  output logic [54:0] response_data,    // error, tag, addr, data
  output logic        run,
  output logic [8:0]  start_pc,
  output logic        refetch,
  output logic        store_req,
  output logic        store_we,
  output logic [13:0] store_addr,
  output logic [31:0] store_wdata,
  input  logic [31:0] store_rdata,
  input  logic        idle,
  input  logic        error_valid,
  input  logic [3:0]  error_code,
  input  logic [8:0]  error_pc,
  input  logic        batch_done
);

  logic        read;
  logic [7:0]  tag;
  logic [13:0] addr;
  logic [31:0] wdata;
  logic        store_space;
  logic        register_space;
  logic        legal;
  logic        accepted;
  logic        serve;
  logic        store_read;
  logic        reading;        // store read data arrives this cycle
  logic        busy;
  logic [1:0]  pending;        // store reads waiting for data, by age
  logic        write;
  logic        error;
  logic [31:0] register_rdata;
  logic [31:0] rdata;
  logic        ctrl_write;
  logic        run_q;
  logic [3:0]  error_code_q;
  logic [8:0]  error_pc_q;
  logic [31:0] batches;

  if (STORE_READ_LATENCY < 1 || STORE_READ_LATENCY > 2) begin : g_latency_check
    $error("vs_ring_handler supports a store read latency of 1 or 2 cycles");
  end

  // REQUEST DECODE
  assign read = request_data[54];
  assign tag = request_data[53:46];
  assign addr = request_data[45:32];
  assign wdata = request_data[31:0];

  assign store_space = (addr[13:11] == 3'b000) | (addr[13:10] == 4'b0010);
  assign register_space = addr[13:2] == 12'h400;
  assign legal = store_space | (register_space & (read | ~addr[1]));

  // Stores only while the shader is idle, nothing while the core is in reset
  assign accepted = rst_n & legal & (idle | ~store_space);

  // SERVICE
  // A store read waits for its data and is started only with room for its
  // response, because store_rdata is not held once the shader runs again.
  assign serve = (request_count != 4'd0) & ~response_full & ~busy;
  assign store_read = serve & accepted & store_space & read;
  assign write = serve & accepted & ~read;

  always_ff @(posedge clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      pending <= '0;
    end else begin
      pending <= {pending[0], store_read};
    end
  end

  assign reading = pending[STORE_READ_LATENCY-1];
  assign busy = (STORE_READ_LATENCY == 2) ? |pending : pending[0];

  assign request_pop = reading | (serve & ~store_read);
  assign response_push = request_pop;

  // A write takes effect at the edge that pushes its response.
  assign store_req = store_read | (write & store_space);
  assign store_we = write & store_space;
  assign store_addr = addr;
  assign store_wdata = wdata;
  assign refetch = write & (store_space | addr[0]);

  // RESPONSE
  always_comb begin
    case (addr[1:0])
      2'd0: register_rdata = {31'd0, run_q};
      2'd1: register_rdata = {23'd0, start_pc};
      2'd2: register_rdata = {7'd0, error_pc_q, 8'd0, error_code_q, 3'd0, idle};
      default: register_rdata = batches;
    endcase
  end

  assign error = reading ? ~rst_n : ~accepted;
  assign rdata = reading ? store_rdata : register_rdata;
  assign response_data = {error, tag, addr, (read & ~error) ? rdata : 32'd0};

  // CONTROL REGISTERS
  // The CTRL write is decoded without idle, so that run never depends on it.
  assign ctrl_write = serve & rst_n & ~read & register_space & (addr[1:0] == 2'd0);

  // An END in the cycle of a CTRL write sees the written run bit.
  assign run = ctrl_write ? wdata[0] : run_q;

  // An error in the cycle of a CTRL write wins, so that it stays visible.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      error_code_q <= '0;
      error_pc_q <= '0;
    end else if (error_valid) begin
      run_q <= 1'b0;
      error_code_q <= error_code;
      error_pc_q <= error_pc;
    end else if (ctrl_write) begin
      run_q <= wdata[0];
      if (wdata[0]) begin
        error_code_q <= '0;
        error_pc_q <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pc <= '0;
    end else if (write & register_space & (addr[1:0] == 2'd1)) begin
      start_pc <= wdata[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      batches <= '0;
    end else if (batch_done) begin
      batches <= batches + 32'd1;
    end
  end

  // CHECKS
  read_without_room : assert property (@(posedge clk) disable iff (!crossing_rst_n) !(reading && response_full));

endmodule
