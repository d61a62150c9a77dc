# ============================================================================
# targets.tcl: floorplan and scan targets of the chip top
# ============================================================================

# Bond pad pins stand 140 um in from the die edge, behind the seal ring room.
# The pad ring draws them on TopMetal2, and the final stage redraws each as
# its bond pad's TopMetal1 square. Patterns that name one bit keep their
# brackets escaped.
set targets {
    macro_halo         10.0
    halo_variable      {}
    max_routing_layer  TopMetal1
    pin_layers         {TopMetal2}
    routed_pin_layers  {TopMetal1}
    pin_depth          145.0
    partitions {
        u_band0 {R0   northwest}
        u_band1 {MY   northeast}
        u_band2 {MX   southwest}
        u_band3 {R180 southeast}
    }
    ring_channel       60.0
    channels           {{u_band0 u_band1} {u_band2 u_band3}}
    channel_max        40.0
    centre_pins        {core_clk}
    srams {
        u_history_a.u_sram     R0 south
        u_history_b.u_sram     R0 south
        u_alarm_log_ram.u_sram R0 south
    }
    sram_gap           60.0
    pins {
        top    {0.0 0.5 {adc0_* {scan_in\[[01]\]} {scan_out\[[01]\]}}}
        top    {0.5 1.0 {adc1_* {scan_in\[[23]\]} {scan_out\[[23]\]}}}
        bottom {0.0 0.5 {adc2_* {scan_in\[[45]\]} {scan_out\[[45]\]}}}
        bottom {0.5 1.0 {adc3_* {scan_in\[[67]\]} {scan_out\[[67]\]}}}
        left   {0.0 0.2 {core_clk rst_n}}
        left   {0.4 0.6 {test_mode scan_en {scan_in\[[89]\]} {scan_out\[[89]\]}}}
        right  {0.4 0.6 {alarm* spi_*}}
    }
    chains {
        {scan_in[8] scan_out[8]}
        {scan_in[9] scan_out[9]}
        {scan_in[0] scan_out[0] u_band0 scan_in[0] scan_out[0]}
        {scan_in[1] scan_out[1] u_band0 scan_in[1] scan_out[1]}
        {scan_in[2] scan_out[2] u_band1 scan_in[0] scan_out[0]}
        {scan_in[3] scan_out[3] u_band1 scan_in[1] scan_out[1]}
        {scan_in[4] scan_out[4] u_band2 scan_in[0] scan_out[0]}
        {scan_in[5] scan_out[5] u_band2 scan_in[1] scan_out[1]}
        {scan_in[6] scan_out[6] u_band3 scan_in[0] scan_out[0]}
        {scan_in[7] scan_out[7] u_band3 scan_in[1] scan_out[1]}
    }
    no_chain_end {*sync_stage1*}
    spares       {spare_*}
}
