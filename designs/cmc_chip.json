{
  "top": "cmc_chip",
  "files": [
    "rtl/cmc_sync.v",
    "rtl/cmc_reset_sync.v",
    "rtl/cmc_clock_gate.v",
    "rtl/cmc_clock_mux.v",
    "rtl/cmc_dump_ram.v",
    "rtl/cmc_history_ram.v",
    "rtl/cmc_log_ram.v",
    "rtl/track_channel.v",
    "rtl/dump_writer.v",
    "rtl/dump_reader.v",
    "rtl/result_fifo.v",
    "rtl/loop_solver.v",
    "rtl/loop_engine.v",
    "rtl/phase_monitor.v",
    "rtl/band_regs.v",
    "rtl/band_ctrl.v",
    "rtl/cmc_band.v",
    "rtl/spi_slave.v",
    "rtl/chip_regs.v",
    "rtl/epoch_timer.v",
    "rtl/median_select.v",
    "rtl/clock_removal.v",
    "rtl/crossband_check.v",
    "rtl/alarm_log.v",
    "rtl/test_ctrl.v",
    "rtl/cmc_pad_ring.v",
    "rtl/cmc_chip.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.519,
      "target_ns": 7.519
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
      "model/chip_model.sv",
      "tb/cmc_chip_tb.sv"
    ],
    "inc": [
      "tb"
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
      "+test=log"
    ],
    "timescale": "1ps/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/chip_model.sv",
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
      "flow/cmc_chip/cmc_chip.sdc"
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
