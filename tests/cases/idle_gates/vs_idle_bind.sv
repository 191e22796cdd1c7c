`ifndef IDLE_TARGET
`define IDLE_TARGET vshader
`endif
bind `IDLE_TARGET vs_idle_check u_idle_check (
  .clk          (clk),
  .core_reset_n (core_reset_n),
  .scan_en      (scan_en),
  .stall        (stall),
  .state        (u_sequencer.state),
  .run          (run),
  .store_req    (store_req),
  .store_we     (store_we),
  .wb_valid     (u_writeback.valid),
  .wb_write     (u_writeback.write),
  .wb_predicate (u_writeback.predicate),
  .dp_valid     (u_datapath.valid_pipe),
  .dp_late      (u_datapath.late_valid),
  .tree_valid   ({u_datapath.u_tree.e13_valid, u_datapath.u_tree.e12_valid,
                  u_datapath.u_tree.e11_valid, u_datapath.u_tree.e10_valid}),
  .lane_valid   ({u_datapath.g_lane[0].u_lane.e8_valid, u_datapath.g_lane[0].u_lane.e7_valid,
                  u_datapath.g_lane[0].u_lane.e6_valid, u_datapath.g_lane[0].u_lane.e5_valid}),
  .rf_enable_a  (u_regfile.enable_a),
  .rf_enable_b  (u_regfile.enable_b),
  .operand_op   (op),
  .rtl_busy     (pipe_busy),
  .rtl_drain    (u_writeback.drain)
);
