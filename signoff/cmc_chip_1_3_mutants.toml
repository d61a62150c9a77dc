# ============================================================================
# cmc_chip_1_3_mutants.toml: release 1.3 mutants in the changed modules
# ============================================================================

include = "signoff/cmc_chip_1_3.toml"
name    = "cmc_chip_1_3_mutants"

# Every module but alarm_log and chip_regs is simulated as written, so the
# draw falls in the two modules that release 1.3 changes. The top cannot be
# kept, so its own logic stays in the draw. Modules inside the band and
# below clock_removal and test_ctrl go with their parents.

[[mutants.keep]]
module = "cmc_sync"
reason = "unchanged in release 1.3, so the draw is held to alarm_log and chip_regs"

[[mutants.keep]]
module = "cmc_clock_gate"
reason = "unchanged in release 1.3, so the draw is held to alarm_log and chip_regs"

[[mutants.keep]]
module = "cmc_history_ram"
reason = "unchanged in release 1.3, so the draw is held to alarm_log and chip_regs"

[[mutants.keep]]
module = "cmc_log_ram"
reason = "unchanged in release 1.3, so the draw is held to alarm_log and chip_regs"

[[mutants.keep]]
module = "cmc_band"
reason = "unchanged in release 1.3, so the draw is held to alarm_log and chip_regs"

[[mutants.keep]]
module = "spi_slave"
reason = "unchanged in release 1.3, so the draw is held to alarm_log and chip_regs"

[[mutants.keep]]
module = "epoch_timer"
reason = "unchanged in release 1.3, so the draw is held to alarm_log and chip_regs"

[[mutants.keep]]
module = "clock_removal"
reason = "unchanged in release 1.3, so the draw is held to alarm_log and chip_regs"

[[mutants.keep]]
module = "crossband_check"
reason = "unchanged in release 1.3, so the draw is held to alarm_log and chip_regs"

[[mutants.keep]]
module = "test_ctrl"
reason = "unchanged in release 1.3, so the draw is held to alarm_log and chip_regs"

[[mutants.keep]]
module = "cmc_pad_ring"
reason = "unchanged in release 1.3, so the draw is held to alarm_log and chip_regs"
