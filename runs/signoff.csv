name,figure,value
cmc_band,bench_channel_update_cycles,8
cmc_band,cell_area_um2,851805
cmc_band,core_area_um2,2.091e+06
cmc_band,die_area_um2,2.12548e+06
cmc_band,excepted_endpoints,17171
cmc_band,exceptions,11
cmc_band,hold_slack_ns,0.029708
cmc_band,max_delays_ns,47.519
cmc_band,period_ns,7.519
cmc_band,power_mw,13.7262
cmc_band,setup_slack_ns,0.362922
cmc_band,synth_cells,39742
cmc_band,timed_endpoints,45056
cmc_band,wire_length_um,2.29936e+06
cmc_band_1_2,bench_channel_update_cycles,8
cmc_band_1_2,cell_area_um2,864259
cmc_band_1_2,core_area_um2,2.091e+06
cmc_band_1_2,die_area_um2,2.12548e+06
cmc_band_1_2,excepted_endpoints,17171
cmc_band_1_2,exceptions,11
cmc_band_1_2,hold_slack_ns,0.019492
cmc_band_1_2,max_delays_ns,47.519
cmc_band_1_2,period_ns,7.519
cmc_band_1_2,power_mw,13.9452
cmc_band_1_2,setup_slack_ns,0.24643
cmc_band_1_2,synth_cells,39742
cmc_band_1_2,timed_endpoints,45056
cmc_band_1_2,wire_length_um,2.3067e+06
cmc_band_2_0,bench_channel_update_cycles,8
cmc_band_2_0,cell_area_um2,898055
cmc_band_2_0,core_area_um2,2.091e+06
cmc_band_2_0,die_area_um2,2.12548e+06
cmc_band_2_0,excepted_endpoints,17268
cmc_band_2_0,exceptions,10
cmc_band_2_0,hold_slack_ns,0.081529
cmc_band_2_0,max_delays_ns,46.982
cmc_band_2_0,period_ns,6.982
cmc_band_2_0,power_mw,14.8274
cmc_band_2_0,setup_slack_ns,0.314474
cmc_band_2_0,synth_cells,40506
cmc_band_2_0,timed_endpoints,45280
cmc_band_2_0,wire_length_um,2.39606e+06
cmc_band_eco,bench_channel_update_cycles,8
cmc_band_eco,cell_area_um2,852011
cmc_band_eco,core_area_um2,2.091e+06
cmc_band_eco,die_area_um2,2.12548e+06
cmc_band_eco,excepted_endpoints,17171
cmc_band_eco,exceptions,11
cmc_band_eco,hold_slack_ns,0.016157
cmc_band_eco,max_delays_ns,47.519
cmc_band_eco,period_ns,7.519
cmc_band_eco,power_mw,13.9445
cmc_band_eco,setup_slack_ns,0.253896
cmc_band_eco,synth_cells,39742
cmc_band_eco,timed_endpoints,45056
cmc_band_eco,wire_length_um,2.29951e+06
cmc_chip,cell_area_um2,371117
cmc_chip,core_area_um2,1.04082e+07
cmc_chip,die_area_um2,1.56238e+07
cmc_chip,excepted_endpoints,13108
cmc_chip,exceptions,17
cmc_chip,hold_slack_ns,0.127083
cmc_chip,max_delays_ns,22.519
cmc_chip,multicycles,3
cmc_chip,period_ns,7.519
cmc_chip,power_mw,72.0272
cmc_chip,setup_slack_ns,0.052188
cmc_chip,synth_cells,15910
cmc_chip,timed_endpoints,19689
cmc_chip,wire_length_um,1.82743e+06
cmc_chip_1_2,cell_area_um2,381938
cmc_chip_1_2,core_area_um2,1.04082e+07
cmc_chip_1_2,die_area_um2,1.56238e+07
cmc_chip_1_2,excepted_endpoints,13128
cmc_chip_1_2,exceptions,17
cmc_chip_1_2,hold_slack_ns,0.071234
cmc_chip_1_2,max_delays_ns,22.519
cmc_chip_1_2,multicycles,3
cmc_chip_1_2,period_ns,7.519
cmc_chip_1_2,power_mw,73.252
cmc_chip_1_2,setup_slack_ns,0.153457
cmc_chip_1_2,synth_cells,16014
cmc_chip_1_2,timed_endpoints,19719
cmc_chip_1_2,wire_length_um,1.87459e+06
cmc_chip_1_3,cell_area_um2,381938
cmc_chip_1_3,core_area_um2,1.04082e+07
cmc_chip_1_3,die_area_um2,1.56238e+07
cmc_chip_1_3,excepted_endpoints,13160
cmc_chip_1_3,exceptions,17
cmc_chip_1_3,hold_slack_ns,0.071198
cmc_chip_1_3,max_delays_ns,22.519
cmc_chip_1_3,multicycles,3
cmc_chip_1_3,period_ns,7.519
cmc_chip_1_3,power_mw,73.3132
cmc_chip_1_3,setup_slack_ns,0.032762
cmc_chip_1_3,synth_cells,16035
cmc_chip_1_3,timed_endpoints,19767
cmc_chip_1_3,wire_length_um,1.90256e+06
cmc_chip_2_0,cell_area_um2,388868
cmc_chip_2_0,core_area_um2,1.04082e+07
cmc_chip_2_0,die_area_um2,1.56238e+07
cmc_chip_2_0,excepted_endpoints,13156
cmc_chip_2_0,exceptions,17
cmc_chip_2_0,hold_slack_ns,0.106236
cmc_chip_2_0,max_delays_ns,21.982
cmc_chip_2_0,multicycles,3
cmc_chip_2_0,period_ns,6.982
cmc_chip_2_0,setup_slack_ns,0.385018
cmc_chip_2_0,synth_cells,16024
cmc_chip_2_0,timed_endpoints,19769
cmc_chip_2_0,wire_length_um,1.8353e+06
cmc_chip_eco,cell_area_um2,371166
cmc_chip_eco,core_area_um2,1.04082e+07
cmc_chip_eco,die_area_um2,1.56238e+07
cmc_chip_eco,excepted_endpoints,13108
cmc_chip_eco,exceptions,17
cmc_chip_eco,hold_slack_ns,0.071224
cmc_chip_eco,max_delays_ns,22.519
cmc_chip_eco,multicycles,3
cmc_chip_eco,period_ns,7.519
cmc_chip_eco,power_mw,73.1836
cmc_chip_eco,setup_slack_ns,0.141106
cmc_chip_eco,synth_cells,15910
cmc_chip_eco,timed_endpoints,19689
cmc_chip_eco,wire_length_um,1.82846e+06
