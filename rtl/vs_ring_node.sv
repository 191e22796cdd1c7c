// Ring register stage that takes requests for this node and sends its responses.
module vs_ring_node #(
  parameter logic [5:0] NODE_ID = 6'd1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,       // asserted at once, released at a ring_clk edge
  input  logic        crossing_rst_n,   // crossing reset in this domain
  input  logic        test_mode,
  input  logic        core_down,        // the core is in reset, as the ring side sees it
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  output logic        request_push,
  output logic [54:0] request_data,     // read, tag, addr, data
  input  logic [3:0]  request_used,
  output logic        response_advance,
  output logic [1:0]  response_offset,
  input  logic [3:0]  response_count,
  input  logic [54:0] response_data     // error, tag, addr, data
);

  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  logic        ours;
  logic        request_full;
  logic        refuse;
  logic        slot_free;
  logic        taken;
  logic [54:0] taken_data;
  logic        live_sample;
  logic        send;
  logic        sent;             // a response was loaded at the last edge
  logic        sent_entry;       // the same, cleared with the crossing
  logic        passed;           // sent, and its entry is still in the FIFO
  logic        delivered;
  logic [63:0] refusal_flit;
  logic [63:0] response_flit;

  // INCOMING FLIT
  // A request that finds the FIFO full or the core in reset is refused in its own slot. A request
  // taken at one edge is pushed at the next, so that FIFO is full with the one on its way too.
  assign ours = ring_in_valid & ~ring_in_data[63] & (ring_in_data[61:56] == NODE_ID);
  assign request_full = ({1'b0, request_used} + {4'd0, request_push}) >= 5'd8;
  assign refuse = ours & (request_full | core_down);
  assign slot_free = ~ring_in_valid | (ours & ~refuse);

  // REQUEST PUSH
  // The push waits one edge for a sample of the ring reset taken at the edge of the flit, so that
  // a reset falling just before that edge drops the request and the FIFO's pointer and clock gates
  // see only signals that change at ring_clk edges. The sample settles in that cycle. In test mode
  // the reset comes from the pin, which must not reach a data input while shifting.
  always_ff @(posedge ring_clk) begin
    taken <= ours & ~refuse;
    taken_data <= {ring_in_data[62], ring_in_data[55:48], ring_in_data[45:0]};
    live_sample <= ring_rst_n | test_mode;
  end

  assign request_push = taken & live_sample;
  assign request_data = taken_data;

  assign refusal_flit = {KIND_ERROR, NODE_ID, ring_in_data[55:48], 2'b00, ring_in_data[45:32], 32'd0};

  // OUTGOING RESPONSE
  // A response is loaded at one edge, passed on at the next, and taken from the FIFO at the edge
  // after, from a sample of sent that settles in between. A ring reset that clears the register
  // stage before the response is passed on clears sent, so the response is sent again after the
  // reset instead of being lost, and the FIFO's read pointer changes only at clean edges.
  // The register stage can leave its reset an edge before the crossing clears, so the count of
  // loaded entries is also kept on the crossing reset, and a clear drops it with the entries.
  assign passed = sent & sent_entry;
  assign send = slot_free & (response_count > ({3'b000, passed} + {3'b000, delivered}));
  assign response_advance = delivered;
  assign response_offset = {1'b0, passed} + {1'b0, delivered};

  always_ff @(posedge ring_clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      sent_entry <= 1'b0;
      delivered <= 1'b0;
    end else begin
      sent_entry <= send;
      delivered <= passed;
    end
  end

  assign response_flit = {
    response_data[54] ? KIND_ERROR : KIND_RESPONSE,
    NODE_ID,
    response_data[53:46],
    2'b00,
    response_data[45:0]
  };

  // REGISTER STAGE
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
      sent <= 1'b0;
    end else begin
      sent <= send;
      if (refuse) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= refusal_flit;
      end else if (send) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= response_flit;
      end else begin
        ring_out_valid <= ring_in_valid & ~ours;
        ring_out_data <= ring_in_data;
      end
    end
  end

endmodule
