name,figure,value
cmc_band,bench_channel_update_cycles,8
cmc_band,cell_area_um2,857578
cmc_band,core_area_um2,2.09169e+06
cmc_band,die_area_um2,2.12618e+06
cmc_band,excepted_endpoints,17159
cmc_band,exceptions,11
cmc_band,hold_slack_ns,0.073649
cmc_band,max_delays_ns,47.519
cmc_band,period_ns,7.519
cmc_band,power_mw,13.8149
cmc_band,setup_slack_ns,0.523206
cmc_band,synth_cells,39821
cmc_band,timed_endpoints,45020
cmc_band,wire_length_um,2.3484e+06
