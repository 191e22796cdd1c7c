// Ring node with its clock-domain crossings and the core-side request server.
module vs_ring #(
  parameter logic [5:0] NODE_ID = 6'd1,
  parameter int STORE_READ_LATENCY = 1      // cycles from a store read request to store_rdata
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,       // ring reset, asserted at once
  input  logic        ring_live,        // ring reset taken at ring_clk edges, low in reset
  input  logic        clk,
  input  logic        rst_n,            // core reset, asserted at a clk edge
  input  logic        core_live,        // the same reset as a register output, low in reset
  input  logic        core_rst_n,       // core reset, asserted at once
  input  logic        rst_pin_n,
  input  logic        ring_rst_pin_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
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

  logic              crossing_request_n;
  logic              crossing_test_n;
  logic              ring_crossing_rst_n;
  logic              core_crossing_rst_n;
  logic              core_running;
  logic              core_down;
  logic [7:0]        request_void;
  logic [2:0]        request_wr_index;
  logic [2:0]        request_rd_index;
  logic              request_push;
  logic [54:0]       request_in;
  logic [3:0]        request_used;
  logic [3:0]        request_wr_gray;
  logic [3:0]        request_rd_gray;
  logic [7:0][54:0]  request_storage;
  logic              request_pop;
  logic [3:0]        request_count;
  logic [54:0]       request_out;
  logic              response_push;
  logic [54:0]       response_in;
  logic [3:0]        response_used;
  logic [3:0]        response_wr_gray;
  logic [3:0]        response_rd_gray;
  logic [7:0][54:0]  response_storage;
  logic              response_advance;
  logic [1:0]        response_offset;
  logic [3:0]        response_count;
  logic [54:0]       response_out;

  // CROSSING RESET
  // One ring_clk register decides that both resets are low, from the ring reset taken at an edge
  // and the ring side's view of the core reset below, so every pulse clears both halves or
  // neither. The ring half takes the register as it is, and the core half through a synchronizer
  // asserted at once and released at a clk edge. A core reset alone or a ring reset alone never
  // moves a pointer that the other domain is reading. In test mode both halves take the pins, as
  // every other reset does.
  always_ff @(posedge ring_clk) begin
    crossing_request_n <= ring_live | core_running;
  end

  assign crossing_test_n = rst_pin_n | ring_rst_pin_n;

  sg13g2_mux2_1 u_crossing_bypass (
    .A0(crossing_request_n),
    .A1(crossing_test_n),
    .S(test_mode),
    .X(ring_crossing_rst_n)
  );

  vs_reset_sync u_core_crossing_reset (
    .clk(clk),
    .rst_pin_n(ring_crossing_rst_n),
    .test_mode(test_mode),
    .rst_n(core_crossing_rst_n)
  );

  // CORE RESET ON THE RING SIDE
  // The ring side follows the core reset that is asserted at once, so with the core clock stopped
  // it sees the reset until the core has left it. The synchronizer has no reset of its own: cleared with the
  // crossing, it would show the core in reset for two ring_clk edges after both resets end and
  // refuse the first request. In test mode the core takes its reset from the pin, and the node
  // follows no core reset, so that the pin drives no synchronizer's data input while shifting.
  vs_sync u_core_reset_view (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(core_rst_n | test_mode),
    .q(core_running)
  );

  assign core_down = ~core_running;

  // RING NODE
  vs_ring_node #(.NODE_ID(NODE_ID)) u_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .crossing_rst_n(ring_crossing_rst_n),
    .test_mode(test_mode),
    .core_down(core_down),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .request_push(request_push),
    .request_data(request_in),
    .request_used(request_used),
    .response_advance(response_advance),
    .response_offset(response_offset),
    .response_count(response_count),
    .response_data(response_out)
  );

  // REQUEST CROSSING
  vs_async_fifo_wr #(.WIDTH(55)) u_request_wr (
    .clk(ring_clk),
    .rst_n(ring_crossing_rst_n),
    .scan_en(scan_en),
    .push(request_push),
    .data(request_in),
    .rd_gray(request_rd_gray),
    .full(),
    .used(request_used),
    .wr_gray(request_wr_gray),
    .storage(request_storage)
  );

  vs_async_fifo_rd #(.WIDTH(55)) u_request_rd (
    .clk(clk),
    .rst_n(core_crossing_rst_n),
    .advance(request_pop),
    .offset(2'd0),
    .wr_gray(request_wr_gray),
    .storage(request_storage),
    .rd_gray(request_rd_gray),
    .count(request_count),
    .data(request_out)
  );

  // REFUSED REQUESTS
  // Every request still in the FIFO when the ring side sees a core reset is marked, and the core
  // answers a marked request with an error. The marks change only while the core is in reset, or
  // for an entry that the core has not yet seen, as the FIFO words do.
  assign request_wr_index[2] = ^request_wr_gray[3:2];
  assign request_wr_index[1] = ^request_wr_gray[3:1];
  assign request_wr_index[0] = ^request_wr_gray[3:0];
  assign request_rd_index[2] = ^request_rd_gray[3:2];
  assign request_rd_index[1] = ^request_rd_gray[3:1];
  assign request_rd_index[0] = ^request_rd_gray[3:0];

  always_ff @(posedge ring_clk or negedge ring_crossing_rst_n) begin
    if (!ring_crossing_rst_n) begin
      request_void <= '1;
    end else if (core_down) begin
      request_void <= '1;
    end else if (request_push) begin
      request_void[request_wr_index] <= 1'b0;
    end
  end

  // RESPONSE CROSSING
  vs_async_fifo_wr #(.WIDTH(55)) u_response_wr (
    .clk(clk),
    .rst_n(core_crossing_rst_n),
    .scan_en(scan_en),
    .push(response_push),
    .data(response_in),
    .rd_gray(response_rd_gray),
    .full(),
    .used(response_used),
    .wr_gray(response_wr_gray),
    .storage(response_storage)
  );

  vs_async_fifo_rd #(.WIDTH(55)) u_response_rd (
    .clk(ring_clk),
    .rst_n(ring_crossing_rst_n),
    .advance(response_advance),
    .offset(response_offset),
    .wr_gray(response_wr_gray),
    .storage(response_storage),
    .rd_gray(response_rd_gray),
    .count(response_count),
    .data(response_out)
  );

  // REQUEST SERVER
  vs_ring_handler #(.STORE_READ_LATENCY(STORE_READ_LATENCY)) u_handler (
    .clk(clk),
    .rst_n(rst_n),
    .core_live(core_live),
    .crossing_rst_n(core_crossing_rst_n),
    .request_count(request_count),
    .request_data(request_out),
    .request_void(request_void[request_rd_index]),
    .core_view(core_running),
    .request_pop(request_pop),
    .response_used(response_used),
    .response_push(response_push),
    .response_data(response_in),
    .run(run),
    .start_pc(start_pc),
    .refetch(refetch),
    .store_req(store_req),
    .store_we(store_we),
    .store_addr(store_addr),
    .store_wdata(store_wdata),
    .store_rdata(store_rdata),
    .idle(idle),
    .error_valid(error_valid),
    .error_code(error_code),
    .error_pc(error_pc),
    .batch_done(batch_done)
  );

endmodule
