`timescale 1ns/1ps
module vs_ring_tb #(
  parameter int STORE_READ_LATENCY = 1
);

  localparam logic [5:0] NODE_ID = 6'd1;
  localparam int STORE_WORDS = 3072;

  typedef struct {
    int          id;
    logic        read;
    logic [13:0] addr;
    logic [31:0] data;
    bit          legal;
    bit          store;
    bit          must_ok;
  } request_t;

  typedef struct {
    logic        valid;
    logic [63:0] data;
    int          id;
  } slot_t;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  bit   core_clock_on = 1'b1;
  real  ring_half = 10.0;

  initial begin
    forever begin
      #3.75;
      if (core_clock_on || clk) begin
        clk = ~clk;
      end
    end
  end

  initial begin
    forever begin
      #(ring_half);
      ring_clk = ~ring_clk;
    end
  end

  // RESETS, as the top synchronizes them
  logic rst_pin_n = 1'b0;
  logic ring_rst_pin_n = 1'b0;
  logic rst_n;
  logic core_live;
  logic core_port_rst_n;
  logic ring_rst_n;
  logic ring_live;

  vs_reset_clocked u_core_reset (
    .clk(clk),
    .rst_pin_n(rst_pin_n),
    .test_mode(1'b0),
    .rst_n(rst_n),
    .running(core_live)
  );

  vs_reset_sync u_core_port_reset (
    .clk(clk),
    .rst_pin_n(rst_pin_n),
    .test_mode(1'b0),
    .rst_n(core_port_rst_n)
  );

  vs_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_pin_n(ring_rst_pin_n),
    .test_mode(1'b0),
    .rst_n(ring_rst_n)
  );

  vs_reset_clocked u_ring_edge_reset (
    .clk(ring_clk),
    .rst_pin_n(ring_rst_pin_n),
    .test_mode(1'b0),
    .rst_n(),
    .running(ring_live)
  );

  // DEVICE UNDER TEST
  logic        ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  int          ring_in_id = -1;
  logic        ring_out_valid;
  logic [63:0] ring_out_data;
  logic        run;
  logic [8:0]  start_pc;
  logic        refetch;
  logic        store_req;
  logic        store_we;
  logic [13:0] store_addr;
  logic [31:0] store_wdata;
  wire  [31:0] store_rdata;
  logic        idle = 1'b1;
  logic        error_valid = 1'b0;
  logic [3:0]  error_code = '0;
  logic [8:0]  error_pc = '0;
  logic        batch_done = 1'b0;

  vs_ring #(
    .NODE_ID(NODE_ID),
    .STORE_READ_LATENCY(STORE_READ_LATENCY)
  ) dut (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_live(ring_live),
    .clk(clk),
    .rst_n(rst_n),
    .core_live(core_live),
    .core_rst_n(core_port_rst_n),
    .rst_pin_n(rst_pin_n),
    .ring_rst_pin_n(ring_rst_pin_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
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

  // CHECK BOOKKEEPING
  int errors = 0;
  int checks = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR at %0t: %s", $time, what);
  endtask

  // RANDOM NUMBERS, the same sequence in every simulator
  int unsigned seed = 1;
  int unsigned state = 32'h1234_5678;

  function automatic int unsigned random32();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned below(input int unsigned limit);
    return random32() % limit;
  endfunction

  // SEQUENCER STUB
  logic [31:0] store_mem [STORE_WORDS];
  logic [31:0] shadow [STORE_WORDS];
  int          performed [longint];
  int          ok_writes [longint];
  int          dropped_writes [longint];
  int          refetch_seen = 0;
  int          refetch_expected = 0;
  int          refetch_grace = 0;     // clk edges in which a dropped write may still happen
  bit          idle_random = 1'b0;
  logic [31:0] read_stage [2];

  initial begin
    for (int i = 0; i < STORE_WORDS; i++) begin
      store_mem[i] = 32'hC0DE_0000 ^ (i * 32'h9E37_79B1);
      shadow[i] = store_mem[i];
    end
  end

  always @(posedge clk) begin
    if (store_req && !rst_n) begin
      fail("store access while the core is in reset");
    end
    if (store_req && !idle) begin
      fail("store access while the shader is not idle");
    end
    if (store_req && store_we) begin
      store_mem[store_addr] <= store_wdata;
      performed[{18'd0, store_addr, store_wdata}] = 1;
    end
    if (store_req && !store_we) begin
      read_stage[0] <= store_mem[store_addr];
    end
    read_stage[1] <= read_stage[0];
    // The core takes its reset at the second clk edge after the pin falls, so a write that it
    // serves before then is performed although both resets drop its response.
    if (refetch && refetch_grace == 0) begin
      refetch_seen++;
    end
    if (refetch_grace > 0) begin
      refetch_grace--;
      // the stores as such a write left them
      if (refetch_grace == 0) begin
        for (int i = 0; i < STORE_WORDS; i++) begin
          shadow[i] = store_mem[i];
        end
      end
    end
    if (idle_random) begin
      idle <= below(3) != 0;
    end
  end

  // NO UNKNOWN CONTROL OUTPUTS
  always @(posedge clk) begin
    if ($time > 20 && $isunknown({run, start_pc, refetch, store_req, store_we})) begin
      fail("unknown control output on the core side");
    end
  end

  always @(posedge ring_clk) begin
    if ($time > 20 && ($isunknown(ring_out_valid) || (ring_out_valid && $isunknown(ring_out_data)))) begin
      fail("unknown flit on ring_out");
    end
  end

  assign store_rdata = read_stage[STORE_READ_LATENCY - 1];

  // CTRL WRITE SEEN IN ITS OWN CYCLE
  always @(posedge clk) begin
    if (dut.request_pop && rst_n && !dut.request_out[54] && dut.request_out[45:32] == 14'h1000
        && run !== dut.request_out[0]) begin
      fail("run does not follow a CTRL write in its own cycle");
    end
  end

  // FIRST CORE CYCLE AFTER RESET
  logic rst_n_before = 1'b0;
  int   first_cycle_serves = 0;

  always @(posedge clk) begin
    if (rst_n && !rst_n_before && dut.u_handler.request_pop) begin
      first_cycle_serves++;
      if (dut.u_handler.response_data[54] && dut.u_handler.legal && idle && !dut.u_handler.request_void) begin
        fail("request served in the first cycle after the core reset was refused");
      end
    end
    rst_n_before = rst_n;
  end

  // MARKED REQUESTS
  int marked_serves = 0;

  always @(posedge clk) begin
    if (dut.u_handler.request_pop && dut.u_handler.request_void) begin
      marked_serves++;
      if (!dut.u_handler.response_data[54] || store_we || dut.u_handler.ctrl_write) begin
        fail("request marked during a core reset was performed or answered OK");
      end
    end
  end

  // RING DRIVER
  slot_t    drive_q [$];
  request_t requests [int];
  int       next_id = 0;
  bit       random_traffic = 1'b0;
  int       percent_ours = 60;
  int       percent_pass = 20;
  bit       errors_allowed = 1'b0;
  int       written [$];

  function automatic bit legal_address(input logic read, input logic [13:0] addr);
    bit store;
    bit register;
    store = addr < 14'h0C00;
    register = (addr >= 14'h1000) && (addr <= 14'h1003);
    return store || (register && (read || addr <= 14'h1001));
  endfunction

  function automatic slot_t request_slot(input logic read, input logic [13:0] addr, input logic [31:0] data);
    request_t request;
    slot_t slot;
    request.id = next_id;
    request.read = read;
    request.addr = addr;
    request.data = read ? 32'd0 : data;
    request.store = addr < 14'h0C00;
    request.legal = legal_address(read, addr);
    request.must_ok = request.legal && !errors_allowed;
    requests[next_id] = request;
    slot.valid = 1'b1;
    slot.data = {1'b0, read, NODE_ID, 8'(next_id), 2'b00, addr, request.data};
    slot.id = next_id;
    next_id++;
    return slot;
  endfunction

  function automatic slot_t random_request();
    int unsigned choice;
    logic [13:0] addr;
    choice = below(100);
    if (choice < 40) begin
      addr = 14'(below(STORE_WORDS));
      written.push_back(int'(addr));
      if (written.size() > 32) begin
        void'(written.pop_front());
      end
      return request_slot(1'b0, addr, 32'h5A00_0000 | 32'(next_id));
    end else if (choice < 75) begin
      if (written.size() > 0 && below(2) == 0) begin
        addr = 14'(written[below(written.size())]);
      end else begin
        addr = 14'(below(STORE_WORDS));
      end
      return request_slot(1'b1, addr, 32'd0);
    end else if (choice < 90) begin
      return request_slot(1'b1, 14'h1000 + 14'(below(4)), 32'd0);
    end else begin
      case (below(4))
        0: addr = 14'h0C00 + 14'(below(14'h0400));
        1: addr = 14'h1004 + 14'(below(14'h0FFC));
        2: addr = 14'h1002 + 14'(below(2));
        default: addr = 14'h2000 + 14'(below(14'h2000));
      endcase
      return request_slot(addr >= 14'h1002 && addr <= 14'h1003 ? 1'b0 : 1'(below(2)), addr, random32());
    end
  endfunction

  function automatic slot_t pass_slot();
    slot_t slot;
    logic [5:0] node;
    node = 6'(below(63));
    if (node >= NODE_ID) begin
      node++;
    end
    slot.valid = 1'b1;
    slot.data = {2'(below(4)), node, 8'(random32()), 2'(below(4)), 14'(random32()), random32()};
    slot.id = -1;
    return slot;
  endfunction

  always @(posedge ring_clk) begin
    slot_t slot;
    #1;
    if (drive_q.size() > 0) begin
      slot = drive_q.pop_front();
    end else if (random_traffic && below(100) < percent_ours) begin
      slot = random_request();
    end else if (random_traffic && below(100) < percent_pass) begin
      slot = pass_slot();
    end else begin
      slot.valid = 1'b0;
      slot.data = {random32(), random32()};
      slot.id = -1;
    end
    ring_in_valid = slot.valid;
    ring_in_data = slot.data;
    ring_in_id = slot.id;
  end

  // RING MONITOR
  request_t expected [$];
  logic     answers [int];
  logic [31:0] answer_data [int];
  bit       refusals_allowed = 1'b0;
  int       refusals = 0;
  int       answered = 0;
  int       answered_error = 0;
  int       dropped = 0;
  bit       previous_live = 1'b0;
  bit       previous_pass = 1'b0;
  bit       previous_ours = 1'b0;
  logic [63:0] previous_data = '0;
  int       previous_id = -1;
  int       ring_edges = 0;
  int       accepted_edge [int];

  task automatic take_response(input logic [63:0] flit);
    request_t request;
    logic [1:0] kind;
    logic ok;
    kind = flit[63:62];
    ok = kind == 2'd2;
    checks++;
    if (kind < 2'd2 || flit[61:56] != NODE_ID || flit[47:46] != 2'b00) begin
      fail($sformatf("malformed flit %h from the node", flit));
      return;
    end
    if (expected.size() > 0 && flit[55:48] == 8'(expected[0].id) && flit[45:32] == expected[0].addr) begin
      request = expected.pop_front();
    end else if (refusals_allowed && previous_ours && flit[55:48] == 8'(previous_id) && !ok
                 && expected.size() > 0 && expected[$].id == previous_id) begin
      request = expected.pop_back();
      refusals++;
      if (flit[31:0] != 32'd0 || flit[45:32] != request.addr) begin
        fail($sformatf("refusal %h carries wrong fields", flit));
      end
      answers[request.id] = 1'b0;
      answer_data[request.id] = 32'd0;
      return;
    end else begin
      fail($sformatf("response %h is out of order, repeated or unknown", flit));
      return;
    end
    answered++;
    answers[request.id] = ok;
    answer_data[request.id] = flit[31:0];
    if (!ok) begin
      answered_error++;
    end
    if (ok && !request.legal) begin
      fail($sformatf("illegal request %0d to %h answered OK", request.id, request.addr));
    end
    if (!ok && request.must_ok) begin
      fail($sformatf("legal request %0d to %h refused", request.id, request.addr));
    end
    if ((!ok || !request.read) && flit[31:0] != 32'd0) begin
      fail($sformatf("response %h carries data", flit));
    end
    if (ok && !request.read && request.store) begin
      ok_writes[{18'd0, request.addr, request.data}] = 1;
      shadow[request.addr] = request.data;
      refetch_expected++;
    end
    if (ok && !request.read && request.addr == 14'h1001) begin
      refetch_expected++;
    end
    if (ok && request.read && request.store && flit[31:0] != shadow[request.addr]) begin
      fail($sformatf("store read %0d at %h gave %h, expected %h", request.id, request.addr, flit[31:0], shadow[request.addr]));
    end
  endtask

  always @(posedge ring_clk) begin
    bit ours;
    ring_edges++;

    // output loaded at the previous edge
    if (!ring_rst_n || !previous_live) begin
      if (ring_out_valid) begin
        fail("flit sent during the ring reset");
      end
    end else if (previous_pass) begin
      checks++;
      if (!ring_out_valid || ring_out_data != previous_data) begin
        fail($sformatf("flit %h did not pass unchanged", previous_data));
      end
    end else if (ring_out_valid) begin
      take_response(ring_out_data);
    end

    // input taken at this edge
    ours = ring_in_valid && !ring_in_data[63] && ring_in_data[61:56] == NODE_ID;
    if (ours && ring_rst_n) begin
      expected.push_back(requests[ring_in_id]);
      accepted_edge[ring_in_id] = ring_edges;
    end else if (ours) begin
      dropped++;
    end
    previous_live = ring_rst_n;
    previous_pass = ring_in_valid && !ours;
    previous_ours = ours;
    previous_data = ring_in_data;
    previous_id = ring_in_id;
  end

  // PHASE HELPERS
  task automatic drain(input string phase);
    int waited;
    waited = 0;
    while ((expected.size() > 0 || drive_q.size() > 0) && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    repeat (8) @(posedge ring_clk);
    if (expected.size() > 0) begin
      fail($sformatf("%s: %0d requests never answered, first %0d", phase, expected.size(), expected[0].id));
      expected.delete();
    end
    foreach (ok_writes[key]) begin
      if (!performed.exists(key)) begin
        fail($sformatf("%s: write %h answered OK was not performed", phase, key));
      end
    end
    foreach (performed[key]) begin
      if (!ok_writes.exists(key) && !dropped_writes.exists(key)) begin
        fail($sformatf("%s: write %h was performed without an OK response", phase, key));
      end
    end
    if (refetch_seen != refetch_expected) begin
      fail($sformatf("%s: %0d refetch pulses, expected %0d", phase, refetch_seen, refetch_expected));
    end
    $display("%s: %0d answered (%0d errors), %0d refused, %0d dropped in reset, %0d first-cycle serves",
             phase, answered, answered_error, refusals, dropped, first_cycle_serves);
  endtask

  task automatic transact(input logic read, input logic [13:0] addr, input logic [31:0] data,
                          output logic ok, output logic [31:0] rdata);
    slot_t slot;
    int waited;
    slot = request_slot(read, addr, data);
    drive_q.push_back(slot);
    waited = 0;
    while (!answers.exists(slot.id) && waited < 100) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!answers.exists(slot.id)) begin
      fail($sformatf("request to %h not answered", addr));
      ok = 1'b0;
      rdata = 'x;
    end else begin
      ok = answers[slot.id];
      rdata = answer_data[slot.id];
    end
  endtask

  task automatic expect_register(input logic [13:0] addr, input logic [31:0] value, input string what);
    logic ok;
    logic [31:0] rdata;
    transact(1'b1, addr, 32'd0, ok, rdata);
    checks++;
    if (!ok || rdata !== value) begin
      fail($sformatf("%s: read %h gave ok=%b %h, expected %h", what, addr, ok, rdata, value));
    end
  endtask

  task automatic expect_answer(input logic read, input logic [13:0] addr, input logic [31:0] data,
                               input logic expect_ok, input string what);
    logic ok;
    logic [31:0] rdata;
    transact(read, addr, data, ok, rdata);
    checks++;
    if (ok !== expect_ok) begin
      fail($sformatf("%s: ok=%b, expected %b", what, ok, expect_ok));
    end
  endtask

  // Both pins low: the crossing empties, so queued requests are lost.
  task automatic crossing_cleared();
    foreach (expected[i]) begin
      if (!expected[i].read && expected[i].store) begin
        dropped_writes[{18'd0, expected[i].addr, expected[i].data}] = 1;
      end
    end
    dropped += expected.size();
    expected.delete();
    drive_q.delete();
    for (int i = 0; i < STORE_WORDS; i++) begin
      shadow[i] = store_mem[i];
    end
    refetch_seen = 0;
    refetch_expected = 0;
    refetch_grace = 3;
  endtask

  // TESTS
  task automatic test_registers();
    logic ok;
    logic [31:0] rdata;
    expect_register(14'h1000, 32'd0, "CTRL after reset");
    expect_register(14'h1001, 32'd0, "START_PC after reset");
    expect_register(14'h1002, 32'd1, "STATUS after reset");
    expect_register(14'h1003, 32'd0, "BATCHES after reset");

    expect_answer(1'b0, 14'h1001, 32'hFFFF_F1A5, 1'b1, "START_PC write");
    expect_register(14'h1001, 32'h0000_01A5, "START_PC");
    checks++;
    if (start_pc !== 9'h1A5) begin
      fail("start_pc port does not follow START_PC");
    end
    expect_answer(1'b0, 14'h1000, 32'h0000_0003, 1'b1, "CTRL write");
    expect_register(14'h1000, 32'd1, "CTRL");
    checks++;
    if (run !== 1'b1) begin
      fail("run port does not follow CTRL");
    end

    // error from the sequencer
    @(negedge clk);
    error_valid = 1'b1;
    error_code = 4'd5;
    error_pc = 9'h133;
    @(negedge clk);
    error_valid = 1'b0;
    expect_register(14'h1002, 32'h0133_0051, "STATUS after an error");
    expect_register(14'h1000, 32'd0, "CTRL after an error");
    expect_answer(1'b0, 14'h1000, 32'd0, 1'b1, "CTRL write without run");
    expect_register(14'h1002, 32'h0133_0051, "STATUS keeps the error");
    expect_answer(1'b0, 14'h1000, 32'd1, 1'b1, "CTRL write with run");
    expect_register(14'h1002, 32'h0000_0001, "STATUS after run");

    // batches
    repeat (3) begin
      @(negedge clk);
      batch_done = 1'b1;
      @(negedge clk);
      batch_done = 1'b0;
    end
    expect_register(14'h1003, 32'd3, "BATCHES");

    // refusals of bad addresses
    expect_answer(1'b0, 14'h1002, 32'd7, 1'b0, "write to STATUS");
    expect_answer(1'b0, 14'h1003, 32'd7, 1'b0, "write to BATCHES");
    expect_answer(1'b1, 14'h1004, 32'd0, 1'b0, "read past BATCHES");
    expect_answer(1'b1, 14'h0C00, 32'd0, 1'b0, "read past the constant store");
    expect_answer(1'b0, 14'h3FFF, 32'd1, 1'b0, "write to the top address");

    // stores
    expect_answer(1'b0, 14'h0005, 32'hDEAD_0005, 1'b1, "instruction store write");
    expect_answer(1'b0, 14'h0BFF, 32'hDEAD_0BFF, 1'b1, "constant store write");
    expect_register(14'h0005, 32'hDEAD_0005, "instruction store read");
    expect_register(14'h0BFF, 32'hDEAD_0BFF, "constant store read");
    idle = 1'b0;
    errors_allowed = 1'b1;
    expect_answer(1'b0, 14'h0005, 32'hBAD0_0005, 1'b0, "store write while running");
    expect_answer(1'b1, 14'h0005, 32'd0, 1'b0, "store read while running");
    errors_allowed = 1'b0;
    expect_answer(1'b0, 14'h1001, 32'h0000_0042, 1'b1, "START_PC write while running");
    expect_register(14'h1002, 32'h0000_0000, "STATUS while running");
    idle = 1'b1;
    expect_register(14'h0005, 32'hDEAD_0005, "instruction store after a refused write");
    drain("registers");
  endtask

  task automatic test_pass_through();
    for (int i = 0; i < 40; i++) begin
      drive_q.push_back(pass_slot());
      if (i % 3 == 0) begin
        drive_q.push_back(request_slot(1'b1, 14'h1003, 32'd0));
      end
    end
    drain("pass-through");
  endtask

  task automatic test_back_to_back();
    logic [13:0] addr;
    for (int i = 0; i < 48; i++) begin
      addr = 14'(16 * i + 3);
      drive_q.push_back(request_slot(1'b0, addr, 32'h7700_0000 | 32'(i)));
      drive_q.push_back(request_slot(1'b1, addr, 32'd0));
    end
    drain("back-to-back");
    checks++;
    if (refusals != 0) begin
      fail($sformatf("back-to-back: %0d requests refused while the core ran", refusals));
    end
  endtask

  task automatic test_full();
    int earlier;
    int tags [$];
    earlier = refusals;
    @(negedge clk);
    core_clock_on = 1'b0;
    refusals_allowed = 1'b1;
    repeat (3) @(posedge ring_clk);
    for (int i = 0; i < 12; i++) begin
      drive_q.push_back(request_slot(1'b0, 14'(1000 + i), 32'h3300_0000 | 32'(i)));
      tags.push_back(next_id - 1);
    end
    repeat (20) @(posedge ring_clk);
    checks++;
    if (refusals - earlier != 4) begin
      fail($sformatf("full FIFO: %0d refusals, expected 4", refusals - earlier));
    end
    for (int i = 8; i < 12; i++) begin
      checks++;
      if (!answers.exists(tags[i]) || answers[tags[i]] !== 1'b0) begin
        fail($sformatf("full FIFO: request %0d not refused at once", i));
      end
    end
    core_clock_on = 1'b1;
    drain("full FIFO");
    refusals_allowed = 1'b0;
    for (int i = 0; i < 8; i++) begin
      checks++;
      if (!answers.exists(tags[i]) || answers[tags[i]] !== 1'b1) begin
        fail($sformatf("full FIFO: queued request %0d not answered OK", i));
      end
    end
  endtask

  // Requests that arrive while the ring side sees the core in reset are refused in their slot.
  task automatic test_core_reset(input int rounds);
    errors_allowed = 1'b1;
    refusals_allowed = 1'b1;
    random_traffic = 1'b1;
    for (int i = 0; i < rounds; i++) begin
      @(posedge ring_clk);
      #(0.05 + 20.0 * i / rounds);
      rst_pin_n = 1'b0;
      #(7.5 * (2 + i % 6));
      @(posedge ring_clk);
      #(0.05 + 20.0 * ((7 * i) % rounds) / rounds);
      rst_pin_n = 1'b1;
      repeat (4 + below(8)) @(posedge ring_clk);
    end
    random_traffic = 1'b0;
    drain("core reset alone");
    errors_allowed = 1'b0;
    refusals_allowed = 1'b0;
  endtask

  // With the core clock stopped, five writes wait in the crossing when the core reset comes, and
  // three more arrive during it. The five are marked and served with an error in the first core
  // cycles after the reset, the three are refused at once, and none is performed.
  task automatic test_first_core_cycle();
    int earlier;
    int ids [$];
    slot_t slot;
    errors_allowed = 1'b1;
    refusals_allowed = 1'b1;
    earlier = first_cycle_serves;
    for (int i = 0; i < 6; i++) begin
      ids.delete();
      @(negedge clk);
      core_clock_on = 1'b0;
      for (int j = 0; j < 8; j++) begin
        slot = request_slot(1'b0, 14'(2000 + 8 * i + j), 32'h6600_0000 | 32'(8 * i + j));
        ids.push_back(slot.id);
        drive_q.push_back(slot);
        if (j == 4) begin
          repeat (8) @(posedge ring_clk);
          #(0.5 + 3.1 * i);
          rst_pin_n = 1'b0;
          repeat (4) @(posedge ring_clk);
        end
      end
      repeat (8) @(posedge ring_clk);
      core_clock_on = 1'b1;
      repeat (i % 3) @(posedge clk);
      #(0.5 + 1.1 * i);
      rst_pin_n = 1'b1;
      drain("first core cycle");
      foreach (ids[j]) begin
        checks++;
        if (!answers.exists(ids[j]) || answers[ids[j]] !== 1'b0) begin
          fail($sformatf("write %0d sent before or during the core reset was not refused", ids[j]));
        end
      end
    end
    // The core serves an unmarked request only once the ring side's view of its reset has ended,
    // and a marked one once the view has held for four cycles, so the first cycle after the reset
    // need serve nothing. The count is printed with each phase.
    $display("first core cycle: %0d requests served in the first cycle after a core reset",
             first_cycle_serves - earlier);
    errors_allowed = 1'b0;
    refusals_allowed = 1'b0;
  endtask

  task automatic test_ring_reset(input int rounds);
    random_traffic = 1'b1;
    for (int i = 0; i < rounds; i++) begin
      @(posedge clk);
      #(0.05 + 7.5 * i / rounds);
      ring_rst_pin_n = 1'b0;
      #(20.0 * (1 + i % 4));
      @(posedge clk);
      #(0.05 + 7.5 * ((5 * i) % rounds) / rounds);
      ring_rst_pin_n = 1'b1;
      repeat (6 + below(8)) @(posedge ring_clk);
    end
    random_traffic = 1'b0;
    drain("ring reset alone");
  endtask

  // The request presented at the third edge after the pin rises is the first taken.
  task automatic test_first_ring_edge();
    int ids [$];
    for (int i = 0; i < 8; i++) begin
      ids.delete();
      @(posedge ring_clk);
      #3;
      ring_rst_pin_n = 1'b0;
      repeat (2) @(posedge ring_clk);
      for (int j = 0; j < 5; j++) begin
        drive_q.push_back(request_slot(1'b1, 14'h1003, 32'd0));
        ids.push_back(next_id - 1);
      end
      #(1.0 + 2.3 * i);
      ring_rst_pin_n = 1'b1;
      drain("first ring edge");
      for (int j = 0; j < 5; j++) begin
        checks++;
        if (accepted_edge.exists(ids[j]) != (j >= 2)) begin
          fail($sformatf("request %0d edges after the ring reset: taken %b", j + 1, accepted_edge.exists(ids[j])));
        end
        if (j >= 2 && (!answers.exists(ids[j]) || answers[ids[j]] !== 1'b1)) begin
          fail($sformatf("request %0d edges after the ring reset not answered OK", j + 1));
        end
        if (j < 2 && answers.exists(ids[j])) begin
          fail($sformatf("request %0d edges after the ring reset was answered", j + 1));
        end
      end
    end
  endtask

  task automatic test_both_resets(input int rounds);
    int order;
    errors_allowed = 1'b1;
    refusals_allowed = 1'b1;
    random_traffic = 1'b1;
    for (int i = 0; i < rounds; i++) begin
      order = i % 3;
      @(posedge ring_clk);
      #(0.05 + 20.0 * i / rounds);
      if (order != 2) begin
        rst_pin_n = 1'b0;
      end
      if (order == 1) begin
        #(7.5 * (1 + i % 5));
      end
      if (order != 1) begin
        ring_rst_pin_n = 1'b0;
      end
      if (order == 2) begin
        #(7.5 * (1 + i % 5));
      end
      rst_pin_n = 1'b0;
      ring_rst_pin_n = 1'b0;
      crossing_cleared();
      #(30.0 + 3.7 * i);
      random_traffic = 1'b0;
      if (below(2) == 0) begin
        rst_pin_n = 1'b1;
        #(1.3 * i);
        ring_rst_pin_n = 1'b1;
      end else begin
        ring_rst_pin_n = 1'b1;
        #(1.3 * i);
        rst_pin_n = 1'b1;
      end
      repeat (3) @(posedge ring_clk);
      random_traffic = 1'b1;
      repeat (6 + below(8)) @(posedge ring_clk);
    end
    random_traffic = 1'b0;
    drain("both resets");
    errors_allowed = 1'b0;
    refusals_allowed = 1'b0;
  endtask

  task automatic test_random(input int cycles);
    idle_random = 1'b1;
    errors_allowed = 1'b1;
    random_traffic = 1'b1;
    repeat (cycles) @(posedge ring_clk);
    random_traffic = 1'b0;
    drain("random with a busy shader");
    idle_random = 1'b0;
    @(posedge clk);
    idle = 1'b1;
    errors_allowed = 1'b0;
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      state = state ^ (seed * 32'h2545_F491);
    end
    repeat (4) void'(random32());
    ring_half = 10.0 + 0.0173 * (seed % 7);

    #23.3;
    rst_pin_n = 1'b1;
    #11.1;
    ring_rst_pin_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    test_registers();
    test_pass_through();
    test_back_to_back();
    test_full();
    test_core_reset(24);
    test_first_core_cycle();
    test_ring_reset(24);
    test_first_ring_edge();
    test_both_resets(18);
    test_random(400);

    checks++;
    if (marked_serves < 30) begin
      fail($sformatf("only %0d marked requests served", marked_serves));
    end
    checks++;
    if (answered < 500) begin
      fail($sformatf("only %0d responses checked", answered));
    end
    $display("seed %0d, store read latency %0d: %0d checks, %0d errors", seed, STORE_READ_LATENCY, checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "vs_ring_tb failed");
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $fatal(1, "vs_ring_tb timed out");
  end

endmodule
