// Core-side server of ring requests: control registers and store access.
module vs_ring_handler #(
  parameter int STORE_READ_LATENCY = 1      // cycles from a store read request to store_rdata
) (
  input  logic        clk,
  input  logic        rst_n,            // core reset
  input  logic        core_live,        // the core reset as a register output, for logic
  input  logic        crossing_rst_n,   // crossing reset in this domain
  input  logic [3:0]  request_count,
  input  logic [54:0] request_data,     // read, tag, addr, data
  input  logic        request_void,     // refused by the ring side during a core reset
  input  logic        core_view,        // the ring side sees the core out of reset
  output logic        request_pop,
  input  logic [3:0]  response_used,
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
  logic        live;
  logic        accepted;
  logic        serve;
  logic        view_seen;      // core_view taken on clk
  logic [4:0]  settle;         // cycles left before serving after a core reset
  logic [2:0]  view_low;       // cycles in a row in which the view shows the core in reset
  logic        marks_done;     // every mark has been set since the view began
  logic        marked_ok;      // marked requests may be served
  logic        ready;
  logic        store_read;
  logic        reading;        // store read data arrives this cycle
  logic        reads_waiting;  // store reads served and not yet answered
  logic [1:0]  pending;        // store reads waiting for data, by age
  logic [1:0]  intact;         // the same reads, with no core reset since they were served
  logic        write;
  logic        error;
  logic [31:0] register_rdata;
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
  // or that the ring side refused because it waited through a core reset
  assign live = core_live & ~request_void;
  assign accepted = live & legal & (idle | ~store_space);

  // AFTER A CORE RESET
  // In reset the handler answers every request with an error. Once the core leaves reset it serves
  // an unmarked request only after the ring side's view of the reset has ended, so that every
  // request that waited through the reset is marked, or cleared with the crossing, before the core
  // reads it. The view starts at most four ring_clk edges after rst_n falls, so the handler first
  // waits 16 cycles, long enough for it to start and for the crossing register after it. Marked
  // requests are served once the view has held for four cycles, by when every mark is set, and a
  // mark does not change again until its request leaves.
  vs_sync u_view_sync (
    .clk(clk),
    .rst_n(crossing_rst_n),
    .d(core_view),
    .q(view_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 5'd16;
    end else if (settle != 5'd0) begin
      settle <= settle - 5'd1;
    end
  end

  always_ff @(posedge clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      view_low <= '0;
    end else if (view_seen) begin
      view_low <= '0;
    end else if (view_low != 3'd4) begin
      view_low <= view_low + 3'd1;
    end
  end

  assign marks_done = view_low == 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marked_ok <= 1'b0;
    end else if (marks_done) begin
      marked_ok <= 1'b1;
    end
  end

  assign ready = ~core_live | ((settle == 5'd0) & view_seen) | (marked_ok & request_void);

  // SERVICE
  // Every request leaves the FIFO when it is served. A store read is answered when its data
  // arrives, from the tag and address held beside it, so that reads back to back keep up with one
  // request per ring_clk cycle. Any other request is answered at once, and so is served only once
  // every store read before it has been answered, with room in the response FIFO for it.
  // The read's data path in the prefetch takes the core reset, while the read waits here on the
  // crossing reset. A read that sees a core reset in any cycle before its answer is answered with
  // an error, since a reset of one cycle clears the word select and skips the capture.
  logic       head_read;
  logic [4:0] claimed;
  logic       room;
  logic [7:0] held_tag[2];
  logic [13:0] held_addr[2];
  logic [7:0] answer_tag;
  logic [13:0] answer_addr;

  assign head_read = accepted & store_space & read;
  assign claimed = {1'b0, response_used} + {4'd0, pending[0]} + {4'd0, pending[1] & (STORE_READ_LATENCY == 2)};
  assign room = claimed < 5'd8;
  assign serve = ready & (request_count != 4'd0) & room & (head_read | ~reads_waiting);
  assign store_read = serve & head_read;
  assign write = serve & accepted & ~read;

  always_ff @(posedge clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      pending <= '0;
      intact <= '0;
      held_tag[0] <= '0;
      held_tag[1] <= '0;
      held_addr[0] <= '0;
      held_addr[1] <= '0;
    end else begin
      pending <= {pending[0], store_read};
      intact <= {intact[0] & core_live, store_read};
      held_tag[0] <= tag;
      held_tag[1] <= held_tag[0];
      held_addr[0] <= addr;
      held_addr[1] <= held_addr[0];
    end
  end

  assign reading = pending[STORE_READ_LATENCY-1];
  assign reads_waiting = pending[0] | (pending[1] & (STORE_READ_LATENCY == 2));
  assign answer_tag = held_tag[STORE_READ_LATENCY-1];
  assign answer_addr = held_addr[STORE_READ_LATENCY-1];

  assign request_pop = serve;
  assign response_push = reading | (serve & ~store_read);

  // A write takes effect at the edge that pushes its response.
  assign store_req = store_read | (write & store_space);
  assign store_we = write & store_space;
  assign store_addr = addr;
  assign store_wdata = wdata;
  assign refetch = write & (store_space | addr[0]);

  // RESPONSE
  // STATUS reads busy in the cycle in which the sequencer reports an error, so that the first read
  // that shows idle after the error also shows its code and PC.
  always_comb begin
    case (addr[1:0])
      2'd0: register_rdata = {31'd0, run_q};
      2'd1: register_rdata = {23'd0, start_pc};
      2'd2: register_rdata = {7'd0, error_pc_q, 8'd0, error_code_q, 3'd0, idle & ~error_valid};
      default: register_rdata = batches;
    endcase
  end

  assign error = reading ? ~(intact[STORE_READ_LATENCY-1] & core_live) : ~accepted;
  assign response_data = reading ? {error, answer_tag, answer_addr, error ? 32'd0 : store_rdata}
                                 : {error, tag, addr, (read & ~error) ? register_rdata : 32'd0};

  // CONTROL REGISTERS
  // The CTRL write is decoded without idle, so that run never depends on it.
  assign ctrl_write = serve & live & ~read & register_space & (addr[1:0] == 2'd0);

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
  // Off while the crossing reset or the checked signals are unknown. The crossing reset comes from
  // registers without reset, so after power-up the pointers are unknown until it has cleared them.
  read_without_room : assert property (@(posedge clk) disable iff (crossing_rst_n !== 1'b1 || $isunknown({response_push, response_used})) !(response_push && response_used == 4'd8));

endmodule
