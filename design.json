{
  "top": "kankan_corr",
  "files": [
    "rtl/block_sequencer.sv",
    "rtl/checksum_unit.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/corr_core.sv",
    "rtl/corr_lane.sv",
    "rtl/dump_store.sv",
    "rtl/dump_writer.sv",
    "rtl/fe_capture.sv",
    "rtl/host_regs.sv",
    "rtl/kankan_corr.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/pass_checker.sv",
    "rtl/replay_engine.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_broadcast.sv",
    "rtl/sample_buffer.sv",
    "rtl/secded_decode.sv",
    "rtl/secded_encode.sv",
    "rtl/spi_target.sv",
    "rtl/sram_512x64.sv",
    "rtl/state_store.sv",
    "rtl/sync_2ff.sv",
    "rtl/time_base.sv",
    "rtl/tmr_reg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "fe_clk",
      "period_ns": 61.095,
      "target_ns": 61.095
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kankan_corr_tb",
    "files": [
      "tb/kankan_corr_tb_pkg.sv",
      "tb/fe_source.sv",
      "tb/spi_host.sv",
      "tb/kankan_corr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=spi",
      "+test=resets",
      "+test=timebase",
      "+test=overrun",
      "+test=inject_lane",
      "+test=inject_checksum",
      "+test=inject_tmr_ecc",
      "+test=drift",
      "+test=spi_bist",
      "+test=fault_bit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kankan_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
