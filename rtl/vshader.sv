// Vertex shader hard macro: sixteen vertices in lock step, one vec4 instruction per vertex per cycle.
module vshader #(
  parameter int         LANES = 4,
  parameter logic [5:0] NODE_ID = 6'd1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         attr_valid,
  input  logic [127:0] attr_data,
  output logic         attr_ready,
  output logic         vary_valid,
  output logic [127:0] vary_data,
  input  logic         vary_ready,
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // SIZE CHECK
  if (LANES != 4) begin : g_lanes_check
    $fatal(1, "vshader is built for LANES = 4 only");
  end

  // RESETS
  // The core and the ring node take their resets at clock edges, so that a reset pin falling at
  // any moment changes no SRAM pin, FIFO pointer or clock-gate enable between edges. The copies
  // asserted at once drive the stream ports' valid and ready, the ring node's register stage and the
  // ring side's view of the core reset.
  logic core_reset_n;
  logic core_live;
  logic core_port_reset_n;
  logic ring_reset_n;
  logic ring_live;

  vs_reset_clocked u_core_reset (
    .clk(clk),
    .rst_pin_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_reset_n),
    .running(core_live)
  );

  vs_reset_sync u_core_port_reset (
    .clk(clk),
    .rst_pin_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_port_reset_n)
  );

  vs_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_pin_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n(ring_reset_n)
  );

  vs_reset_clocked u_ring_edge_reset (
    .clk(ring_clk),
    .rst_pin_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n(),
    .running(ring_live)
  );

  // SCAN
  // The flow stitches the chains and reconnects these ports
  logic unused_scan;
  assign unused_scan = ^scan_in;
  assign scan_out = '0;

  // RING NODE AND STORE ACCESS
  logic         run;
  logic [8:0]   start_pc;
  logic         refetch;
  logic         store_req;
  logic         store_we;
  logic [13:0]  store_addr;
  logic [31:0]  store_wdata;
  logic [31:0]  store_rdata;
  logic         idle;
  logic         error_valid;
  logic [3:0]   error_code;
  logic [8:0]   error_pc;
  logic         batch_done;

  // The sequencer returns store read data in the second cycle after the request
  vs_ring #(
    .NODE_ID(NODE_ID),
    .STORE_READ_LATENCY(2)
  ) u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_live(ring_live),
    .clk(clk),
    .rst_n(core_reset_n),
    .core_live(core_live),
    .core_rst_n(core_port_reset_n),
    .rst_pin_n(rst_n),
    .ring_rst_pin_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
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

  // SEQUENCER
  logic           stall;
  logic           pipe_busy;
  logic           attr_credit;
  logic           pred_we;
  logic [3:0]     pred_vertex;
  logic           pred_value;
  logic           issue_valid;
  logic [3:0]     issue_vertex;
  logic           issue_active;
  vs_pkg::instr_t issue_instr;
  logic [127:0]   issue_const;
  logic           next_valid;
  logic           next_is_in;
  logic           next_is_out;

  vs_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .stall(stall),
    .busy(pipe_busy),
    .attr_credit(attr_credit),
    .pred_we(pred_we),
    .pred_vertex(pred_vertex),
    .pred_value(pred_value),
    .issue_valid(issue_valid),
    .issue_vertex(issue_vertex),
    .issue_active(issue_active),
    .issue_instr(issue_instr),
    .issue_const(issue_const),
    .next_valid(next_valid),
    .next_is_in(next_is_in),
    .next_is_out(next_is_out),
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

  // CONTROL PIPE AND WRITE-BACK
  logic             read_a;
  logic             read_b;
  logic [3:0]       read_vertex;
  logic [4:0]       read_ra;
  logic [4:0]       read_rb;
  logic [3:0]       stream_in;
  logic [3:0]       stream_out;
  logic             constant_load;
  logic             slot_valid;
  logic [5:0]       slot_op;
  logic [1:0]       slot_comp;
  vs_pkg::operand_t slot_src0;
  vs_pkg::operand_t slot_src1;
  vs_pkg::operand_t slot_src2;
  logic [8:0]       write_addr;
  logic [3:0]       write_en;

  vs_writeback u_writeback (
    .clk(clk),
    .rst_n(core_reset_n),
    .stall(stall),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_vertex(issue_vertex),
    .issue_active(issue_active),
    .issue_instr(issue_instr),
    .read_vertex(read_vertex),
    .read_ra(read_ra),
    .read_rb(read_rb),
    .read_a(read_a),
    .read_b(read_b),
    .stream_in(stream_in),
    .stream_out(stream_out),
    .constant_load(constant_load),
    .operand_valid(slot_valid),
    .operand_op(slot_op),
    .operand_comp(slot_comp),
    .operand_src0(slot_src0),
    .operand_src1(slot_src1),
    .operand_src2(slot_src2),
    .pred_we(pred_we),
    .pred_vertex(pred_vertex),
    .write_addr(write_addr),
    .write_en(write_en),
    .busy(pipe_busy)
  );

  // REGISTER FILE
  logic [127:0] data_a;
  logic [127:0] data_b;
  logic [127:0] result;

  vs_regfile u_regfile (
    .clk(clk),
    .rst_n(core_reset_n),
    .stall(stall),
    .busy(pipe_busy),
    .scan_en(scan_en),
    .read_vertex(read_vertex),
    .read_ra(read_ra),
    .read_rb(read_rb),
    .read_a(read_a),
    .read_b(read_b),
    .data_a(data_a),
    .data_b(data_b),
    .write_addr(write_addr),
    .write_en(write_en),
    .write_data(result)
  );

  // OPERAND STAGE
  logic [127:0] attr_head;
  logic         attr_pop;
  logic         vary_push;
  logic [127:0] vary_word;
  logic [5:0]   op;
  logic [1:0]   comp;
  logic [127:0] operand_a;
  logic [127:0] operand_b;
  logic [127:0] operand_c;

  vs_operand u_operand (
    .clk(clk),
    .stall(stall),
    .busy(pipe_busy),
    .scan_en(scan_en),
    .constant_load(constant_load),
    .issue_const(issue_const),
    .slot_valid(slot_valid),
    .slot_op(slot_op),
    .slot_comp(slot_comp),
    .slot_src0(slot_src0),
    .slot_src1(slot_src1),
    .slot_src2(slot_src2),
    .data_a(data_a),
    .data_b(data_b),
    .attr_word(attr_head),
    .attr_pop(attr_pop),
    .vary_push(vary_push),
    .vary_word(vary_word),
    .op(op),
    .comp(comp),
    .a(operand_a),
    .b(operand_b),
    .c(operand_c)
  );

  // DATAPATH
  vs_datapath u_datapath (
    .clk(clk),
    .stall(stall),
    .busy(pipe_busy),
    .scan_en(scan_en),
    .op(op),
    .comp(comp),
    .a(operand_a),
    .b(operand_b),
    .c(operand_c),
    .result(result),
    .pred(pred_value)
  );

  // STREAM FIFOS
  logic       attr_write;
  logic [3:0] attr_count;
  logic [3:0] vary_count;

  vs_attr_fifo u_attr_fifo (
    .clk(clk),
    .rst_n(core_reset_n),
    .port_rst_n(core_port_reset_n),
    .scan_en(scan_en),
    .attr_valid(attr_valid),
    .attr_data(attr_data),
    .attr_ready(attr_ready),
    .pop(attr_pop),
    .head(attr_head),
    .write(attr_write),
    .count(attr_count)
  );

  vs_vary_fifo u_vary_fifo (
    .clk(clk),
    .rst_n(core_reset_n),
    .port_rst_n(core_port_reset_n),
    .scan_en(scan_en),
    .push(vary_push),
    .push_data(vary_word),
    .count(vary_count),
    .vary_valid(vary_valid),
    .vary_data(vary_data),
    .vary_ready(vary_ready)
  );

  // STALL
  vs_stall u_stall (
    .clk(clk),
    .rst_n(core_reset_n),
    .issue_valid(issue_valid),
    .issue_op(issue_instr.op),
    .next_valid(next_valid),
    .next_is_in(next_is_in),
    .next_is_out(next_is_out),
    .stream_in(stream_in),
    .stream_out(stream_out),
    .attr_count(attr_count),
    .attr_write(attr_write),
    .vary_count(vary_count),
    .attr_credit(attr_credit),
    .stall(stall)
  );

endmodule
