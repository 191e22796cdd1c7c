// Prefetch of both successors of the current instruction, and the ring's port to the stores.
module vs_prefetch (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           stall,
  input  logic           fetch_fall,     // read PC+1 and its constant in slots 0 to 4
  input  logic           fetch_target,   // read the target and its constant in slots 1 to 4
  input  logic [3:0]     slot,
  input  logic [8:0]     fall_pc,
  input  logic [8:0]     target_pc,
  input  logic           store_req,
  input  logic           store_we,
  input  logic [13:0]    store_addr,
  input  logic [31:0]    store_wdata,
  output logic [31:0]    store_rdata,
  output logic [127:39]  fall_instr,
  output logic [127:0]   fall_const,
  output logic [127:39]  target_instr,
  output logic [127:0]   target_const,
  output logic [8:0]     target_pc_q
);

  logic         advance;
  logic [127:0] fall_word;        // the whole fall-through instruction, for ring reads
  logic         fetch_ok;
  logic         store_instr;
  logic         store_const;
  logic [1:0]   store_half;
  logic [63:0]  store_mask;
  logic         read_fall_instr;
  logic         read_target_instr;
  logic         read_fall_const;
  logic         read_target_const;
  logic         take_fall_instr;
  logic         take_target_instr;
  logic         take_fall_const;
  logic         take_target_const;
  logic [1:0]   instr_en;
  logic         instr_we;
  logic [8:0]   instr_addr;
  logic [127:0] instr_rdata;
  logic [1:0]   const_en;
  logic         const_we;
  logic [7:0]   const_addr;
  logic [127:0] const_rdata;
  logic         loaded_instr;     // a ring read of the instruction store was issued last cycle
  logic         loaded_const;
  logic         select_const;     // word select of the ring read in flight
  logic [1:0]   select_word;
  logic         answer_const;     // word select of the captured ring read
  logic [1:0]   answer_word;
  logic         fall_instr_clk;
  logic         target_instr_clk;
  logic         fall_const_clk;
  logic         target_const_clk;
  logic         target_pc_clk;

  assign advance = ~stall;

  // RING ACCESS
  // The ring handler drives store_req only while the shader is idle, so it takes the ports
  // from the fetch without regard to the stall.
  assign store_instr = store_req & (store_addr[13:11] == 3'b000);
  assign store_const = store_req & (store_addr[13:10] == 4'b0010);
  assign store_half = store_addr[1] ? 2'b10 : 2'b01;
  assign store_mask = store_addr[0] ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};

  // FETCH STEPS
  assign fetch_ok = advance & ~store_req;
  assign read_fall_instr = fetch_ok & fetch_fall & (slot == 4'd0);
  assign read_target_instr = fetch_ok & fetch_target & (slot == 4'd1);
  assign read_fall_const = fetch_ok & fetch_fall & (slot == 4'd2);
  assign read_target_const = fetch_ok & fetch_target & (slot == 4'd3);
  assign take_fall_instr = advance & fetch_fall & (slot == 4'd1);
  assign take_target_instr = advance & fetch_target & (slot == 4'd2);
  assign take_fall_const = advance & fetch_fall & (slot == 4'd3);
  assign take_target_const = advance & fetch_target & (slot == 4'd4);

  // INSTRUCTION STORE
  always_comb begin
    if (store_req) begin
      instr_en = store_instr ? store_half : 2'b00;
      instr_addr = store_addr[10:2];
    end else begin
      instr_en = {2{read_fall_instr | read_target_instr}};
      instr_addr = slot[0] ? target_pc : fall_pc;
    end
  end

  assign instr_we = store_req & store_we;

  vs_instr_store u_instr_store (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (instr_en),
    .we      (instr_we),
    .addr    (instr_addr),
    .wdata   ({2{store_wdata}}),
    .wmask   (store_mask),
    .rdata   (instr_rdata)
  );

  // CONSTANT STORE
  always_comb begin
    if (store_req) begin
      const_en = store_const ? store_half : 2'b00;
      const_addr = store_addr[9:2];
    end else begin
      const_en = {2{read_fall_const | read_target_const}};
      const_addr = slot[0] ? target_instr[99:92] : fall_word[99:92];
    end
  end

  assign const_we = store_req & store_we;

  vs_const_store u_const_store (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (const_en),
    .we      (const_we),
    .addr    (const_addr),
    .wdata   ({2{store_wdata}}),
    .wmask   (store_mask),
    .rdata   (const_rdata)
  );

  // CAPTURE REGISTERS
  // The 512-word read leaves no time for logic, so each group takes the SRAM pins directly
  // and is loaded through its own clock gate.
  vs_clock_gate u_gate_fall_instr (
    .clk         (clk),
    .enable      (take_fall_instr | loaded_instr),
    .test_enable (scan_en),
    .gclk        (fall_instr_clk)
  );

  always_ff @(posedge fall_instr_clk) begin
    fall_word <= instr_rdata;
  end

  assign fall_instr = fall_word[127:39];

  vs_clock_gate u_gate_target_instr (
    .clk         (clk),
    .enable      (take_target_instr),
    .test_enable (scan_en),
    .gclk        (target_instr_clk)
  );

  always_ff @(posedge target_instr_clk) begin
    target_instr <= instr_rdata[127:39];
  end

  vs_clock_gate u_gate_fall_const (
    .clk         (clk),
    .enable      (take_fall_const | loaded_const),
    .test_enable (scan_en),
    .gclk        (fall_const_clk)
  );

  always_ff @(posedge fall_const_clk) begin
    fall_const <= const_rdata;
  end

  vs_clock_gate u_gate_target_const (
    .clk         (clk),
    .enable      (take_target_const),
    .test_enable (scan_en),
    .gclk        (target_const_clk)
  );

  always_ff @(posedge target_const_clk) begin
    target_const <= const_rdata;
  end

  vs_clock_gate u_gate_target_pc (
    .clk         (clk),
    .enable      (read_target_instr),
    .test_enable (scan_en),
    .gclk        (target_pc_clk)
  );

  always_ff @(posedge target_pc_clk) begin
    target_pc_q <= target_pc;
  end

  // RING READ DATA
  // A ring read lands in the fall-through capture registers, which the wait for the first
  // attribute word leaves alone, and the word is selected behind them. The data is therefore
  // valid in the second cycle after store_req and holds until the next ring read or batch start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_instr <= 1'b0;
      loaded_const <= 1'b0;
      select_const <= 1'b0;
      select_word <= 2'd0;
      answer_const <= 1'b0;
      answer_word <= 2'd0;
    end else begin
      loaded_instr <= store_instr & ~store_we;
      loaded_const <= store_const & ~store_we;
      if (store_req) begin
        select_const <= store_addr[11];
        select_word <= store_addr[1:0];
      end
      if (loaded_instr | loaded_const) begin
        answer_const <= select_const;
        answer_word <= select_word;
      end
    end
  end

  always_comb begin
    if (answer_const) begin
      store_rdata = fall_const[32 * answer_word +: 32];
    end else begin
      store_rdata = fall_word[32 * answer_word +: 32];
    end
  end

endmodule
