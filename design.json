{
  "top": "vshader",
  "files": [
    "rtl/vs_pkg.sv",
    "rtl/vs_scalar_table_pkg.sv",
    "rtl/vs_async_fifo_rd.sv",
    "rtl/vs_async_fifo_wr.sv",
    "rtl/vs_attr_fifo.sv",
    "rtl/vs_clock_gate.sv",
    "rtl/vs_const_store.sv",
    "rtl/vs_datapath.sv",
    "rtl/vs_dot_tree.sv",
    "rtl/vs_fp_add.sv",
    "rtl/vs_fp_round.sv",
    "rtl/vs_instr_store.sv",
    "rtl/vs_lane.sv",
    "rtl/vs_loop_stack.sv",
    "rtl/vs_lzc.sv",
    "rtl/vs_mask_stack.sv",
    "rtl/vs_operand.sv",
    "rtl/vs_prefetch.sv",
    "rtl/vs_regfile.sv",
    "rtl/vs_reset_clocked.sv",
    "rtl/vs_reset_sync.sv",
    "rtl/vs_ring.sv",
    "rtl/vs_ring_handler.sv",
    "rtl/vs_ring_node.sv",
    "rtl/vs_scalar.sv",
    "rtl/vs_sequencer.sv",
    "rtl/vs_sram_1p_256x64.sv",
    "rtl/vs_sram_1p_512x64.sv",
    "rtl/vs_sram_2p_512x32.sv",
    "rtl/vs_stall.sv",
    "rtl/vs_sync.sv",
    "rtl/vs_vary_fifo.sv",
    "rtl/vs_writeback.sv",
    "rtl/vshader.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vshader_tb",
    "files": [
      "model/vs_model_pkg.sv",
      "tb/vs_asm_pkg.sv",
      "tb/vs_bench_pkg.sv",
      "tb/vs_bench_if.sv",
      "tb/vs_enable_pkg.sv",
      "tb/vs_env_pkg.sv",
      "tb/vshader_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=isa",
      "+test=numbers",
      "+test=scalar",
      "+test=control",
      "+test=errors",
      "+test=ring",
      "+test=resets",
      "+test=runctl",
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +long_gaps",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vs_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/vshader.sdc",
      "constraints/vshader_common.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vertex_instr_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "J. Meng, J. W. Sheaffer, K. Skadron, Robust SIMD: Dynamically Adapted SIMD Width and Multi-Threading Depth (background on active masks and reconvergence stacks)"
    ]
  }
}
