{
  "top": "cmc_band",
  "files": [
    "rtl/loop_solver.v",
    "rtl/cmc_sync.v",
    "rtl/cmc_reset_sync.v",
    "rtl/cmc_clock_mux.v",
    "rtl/cmc_history_ram.v",
    "rtl/phase_monitor.v",
    "rtl/loop_engine.v",
    "rtl/cmc_clock_gate.v",
    "rtl/dump_reader.v",
    "rtl/cmc_dump_ram.v",
    "rtl/dump_writer.v",
    "rtl/track_channel.v",
    "rtl/carrier_dither.v",
    "rtl/band_regs.v",
    "rtl/band_ctrl.v",
    "rtl/cmc_band.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.982,
      "target_ns": 6.982
    },
    {
      "port": "adc_clk",
      "period_ns": 24.437,
      "target_ns": 24.437
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cmc_band_tb",
    "files": [
      "model/band_model.sv",
      "tb/cmc_band_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=slip",
      "+test=wrap",
      "+test=resets",
      "+test=reset_min",
      "+test=restart",
      "+test=config",
      "+test=loop_start"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/band_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cmc_band/config.mk",
    "sdc": [
      "flow/grade_2_0/cmc_band.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
