// Registered stall of the core, from the stream credits of the slot offered next.
module vs_stall
  import vs_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       issue_valid,   // slot offered this cycle
  input  logic [5:0] issue_op,
  input  logic       next_valid,    // slot offered next cycle if this one advances
  input  logic       next_is_in,
  input  logic       next_is_out,
  input  logic [3:0] stream_in,     // IN slot in stage 0 to 3
  input  logic [3:0] stream_out,    // OUT slot in stage 0 to 3
  input  logic [3:0] attr_count,
  input  logic       attr_write,
  input  logic [3:0] vary_count,
  output logic       attr_credit,
  output logic       stall
);

  localparam int DEPTH = 8;   // entries of each stream FIFO

  (* keep *) logic stall_register;  // single register for every gate and SRAM enable

  logic       issue_in;
  logic       issue_out;
  logic       issued_in;
  logic       issued_out;
  logic       offered_in;
  logic       offered_out;
  logic [2:0] claimed_in;
  logic [2:0] claimed_out;
  logic [4:0] words;
  logic [4:0] claims;
  logic [4:0] entries;
  logic       word_left;
  logic       entry_left;

  assign stall = stall_register;

  // SLOTS
  assign issue_in = issue_valid & (issue_op == OP_IN);
  assign issue_out = issue_valid & (issue_op == OP_OUT);
  assign issued_in = issue_in & ~stall_register;
  assign issued_out = issue_out & ~stall_register;

  // A stalled cycle offers the same slot again
  assign offered_in = stall_register ? issue_in : (next_valid & next_is_in);
  assign offered_out = stall_register ? issue_out : (next_valid & next_is_out);

  // CREDITS
  // Slots in stages 0 to 3 have issued but not yet reached the FIFOs. Pops and pushes at
  // this edge change the FIFO count and the claims alike, so only issues and stream words count.
  assign claimed_in = 3'(stream_in[0]) + 3'(stream_in[1]) + 3'(stream_in[2]) + 3'(stream_in[3]);
  assign claimed_out = 3'(stream_out[0]) + 3'(stream_out[1]) + 3'(stream_out[2]) + 3'(stream_out[3]);

  assign attr_credit = attr_count > 4'(claimed_in);

  assign words = 5'(attr_count) + 5'(attr_write);
  assign claims = 5'(claimed_in) + 5'(issued_in);
  assign word_left = words > claims;

  // A word the stream takes at this edge is not counted, to keep vary_ready off this path
  assign entries = 5'(vary_count) + 5'(claimed_out) + 5'(issued_out);
  assign entry_left = entries < 5'(DEPTH);

  // STALL REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_register <= 1'b0;
    end else begin
      stall_register <= (offered_in & ~word_left) | (offered_out & ~entry_left);
    end
  end

endmodule
