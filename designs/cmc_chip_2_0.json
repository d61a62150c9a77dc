{
  "top": "cmc_chip",
  "files": [
    "build/rel21/src/rtl/cmc_sync.v",
    "build/rel21/src/rtl/cmc_reset_sync.v",
    "build/rel21/src/rtl/cmc_clock_gate.v",
    "build/rel21/src/rtl/cmc_clock_mux.v",
    "build/rel21/src/rtl/cmc_dump_ram.v",
    "build/rel21/src/rtl/cmc_history_ram.v",
    "build/rel21/src/rtl/cmc_log_ram.v",
    "build/rel21/src/rtl/track_channel.v",
    "build/rel21/src/rtl/carrier_dither.v",
    "build/rel21/src/rtl/dump_writer.v",
    "build/rel21/src/rtl/dump_reader.v",
    "build/rel21/src/rtl/result_fifo.v",
    "build/rel21/src/rtl/loop_solver.v",
    "build/rel21/src/rtl/loop_engine.v",
    "build/rel21/src/rtl/phase_monitor.v",
    "build/rel21/src/rtl/band_regs.v",
    "build/rel21/src/rtl/band_ctrl.v",
    "build/rel21/src/rtl/cmc_band.v",
    "build/rel21/src/rtl/spi_slave.v",
    "build/rel21/src/rtl/chip_regs.v",
    "build/rel21/src/rtl/epoch_timer.v",
    "build/rel21/src/rtl/median_select.v",
    "build/rel21/src/rtl/clock_removal.v",
    "build/rel21/src/rtl/crossband_check.v",
    "build/rel21/src/rtl/alarm_log.v",
    "build/rel21/src/rtl/test_ctrl.v",
    "build/rel21/src/rtl/cmc_pad_ring.v",
    "build/rel21/src/rtl/cmc_chip.v"
  ],
  "inc": [
    "build/rel21/src/rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.982,
      "target_ns": 6.982
    },
    {
      "port": "adc0_clk",
      "period_ns": 24.437,
      "target_ns": 24.437
    },
    {
      "port": "adc1_clk",
      "period_ns": 24.437,
      "target_ns": 24.437
    },
    {
      "port": "adc2_clk",
      "period_ns": 24.437,
      "target_ns": 24.437
    },
    {
      "port": "adc3_clk",
      "period_ns": 24.437,
      "target_ns": 24.437
    },
    {
      "port": "spi_sck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cmc_chip_tb",
    "files": [
      "build/rel21/src/model/chip_model.sv",
      "build/rel21/src/tb/cmc_chip_tb.sv"
    ],
    "inc": [
      "build/rel21/src/tb"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=spi_frames",
      "+test=clock_stop",
      "+test=held_access",
      "+test=after_reset",
      "+test=median",
      "+test=resets",
      "+test=cmc_depth",
      "+test=log",
      "+test=alarm_latch",
      "+test=alarm_mask",
      "+test=cases_1_2"
    ],
    "timescale": "1ps/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/rel21/src/model/chip_model.sv",
  "macros": [
    "cmc_band",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cmc_chip/config.mk",
    "sdc": [
      "flow/grade_2_0/cmc_chip.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
