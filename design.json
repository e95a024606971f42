{
  "top": "muang_mpc",
  "files": [
    "rtl/common/mpc_bist_collar.sv",
    "rtl/common/mpc_cg.sv",
    "rtl/common/mpc_lockup.sv",
    "rtl/common/mpc_skid.sv",
    "rtl/common/mpc_sram_256x64.sv",
    "rtl/common/mpc_sram_512x32.sv",
    "rtl/common/mpc_sram_512x64.sv",
    "rtl/common/mpc_sync2.sv",
    "rtl/part/mpc_back.sv",
    "rtl/part/mpc_cordic.sv",
    "rtl/part/mpc_divider.sv",
    "rtl/part/mpc_dump_banks.sv",
    "rtl/part/mpc_dump_fifo.sv",
    "rtl/part/mpc_fit_select.sv",
    "rtl/part/mpc_front.sv",
    "rtl/part/mpc_lane.sv",
    "rtl/part/mpc_loop_filter.sv",
    "rtl/part/mpc_mp_state.sv",
    "rtl/part/mpc_part.sv",
    "rtl/part/mpc_part_regs.sv",
    "rtl/part/mpc_part_reset.sv",
    "rtl/part/mpc_post.sv",
    "rtl/part/mpc_sequencer.sv",
    "rtl/part/mpc_shape_reader.sv",
    "rtl/part/mpc_tap_mux.sv",
    "rtl/top/mpc_bist_seq.sv",
    "rtl/top/mpc_ctrl.sv",
    "rtl/top/mpc_dump_slice.sv",
    "rtl/top/mpc_est_merge.sv",
    "rtl/top/mpc_interp.sv",
    "rtl/top/mpc_merge.sv",
    "rtl/top/mpc_model_lookup.sv",
    "rtl/top/mpc_nco_merge.sv",
    "rtl/top/mpc_readback.sv",
    "rtl/top/mpc_reg_access.sv",
    "rtl/top/mpc_ring_bridge.sv",
    "rtl/top/mpc_ring_node.sv",
    "rtl/top/mpc_tap.sv",
    "rtl/top/mpc_top_reset.sv",
    "rtl/top/muang_mpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "muang_mpc_tb",
    "files": [
      "model/mpc_model_pkg.sv",
      "tb/mpc_tb_pkg.sv",
      "tb/muang_mpc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=resets",
      "+test=lookups",
      "+test=ring",
      "+test=bist",
      "+test=bist_test_mode",
      "+test=arith",
      "+test=b2b",
      "+test=random_start",
      "+test=framing",
      "+test=stress",
      "+test=bist_fault +mem_fault=part0.state@1:stuck0:37:12@5:alias:37:101@9:stuck1:255:5,part3.shape@2:stuck1:300:45@4:stuck0:44:3@7:alias:300:44,model2@3:alias:129:385@6:stuck0:385:30@8:stuck1:129:7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mpc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "mpc_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/muang_mpc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dump_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
