# ============================================================================
# targets.tcl: floorplan and scan targets of the band partition
# ============================================================================

set targets {
    utilization        0.52
    tolerance          0.03
    allowance_variable OUTLINE_ALLOWANCE
    macro_halo         10.0
    max_routing_layer  Metal5
    pin_layers         {Metal2 Metal3 Metal4}
    macros {
        RM_IHPSG13_2P_256x32_c2_bm_bist {R0 west_middle}
        RM_IHPSG13_1P_256x64_c2_bm_bist {MX southwest}
    }
    pins {
        top    {0.0 1.0 {adc_clk adc_i* adc_q* scan_in* scan_out*}}
        bottom {0.5 1.0 {core_clk rst_n test_mode scan_en epoch_* cfg_* res_* soft_reset held}}
    }
    chains {
        {scan_in[0] scan_out[0]}
        {scan_in[1] scan_out[1]}
    }
    no_chain_end {*sync_stage1*}
    spares       {spare_*}
}
