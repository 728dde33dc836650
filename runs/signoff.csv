name,figure,value
dce_bank,bench_macs_per_cycle,119.04
dce_bank,cell_area_um2,3308.14
dce_bank,core_area_um2,31777.4
dce_bank,die_area_um2,32123.4
dce_bank,excepted_endpoints,0
dce_bank,exceptions,2
dce_bank,hold_slack_ns,0.004759
dce_bank,period_ns,1
dce_bank,power_mw,79.1589
dce_bank,setup_slack_ns,0.022837
dce_bank,synth_cells,22799
dce_bank,timed_endpoints,17046
dce_bank,wire_length_um,306415
dce_bank_eco,bench_macs_per_cycle,119.04
dce_bank_eco,cell_area_um2,3327.54
dce_bank_eco,core_area_um2,31777.4
dce_bank_eco,die_area_um2,32123.4
dce_bank_eco,eco_cells,189
dce_bank_eco,excepted_endpoints,0
dce_bank_eco,exceptions,2
dce_bank_eco,hold_slack_ns,0.004208
dce_bank_eco,period_ns,1
dce_bank_eco,power_mw,79.1822
dce_bank_eco,setup_slack_ns,0.015025
dce_bank_eco,synth_cells,22928
dce_bank_eco,timed_endpoints,17078
dce_bank_eco,wire_length_um,308967
dce_tile,bench_macs_per_cycle,118.96
dce_tile,cell_area_um2,3846.44
dce_tile,core_area_um2,8777.86
dce_tile,die_area_um2,8960.05
dce_tile,excepted_endpoints,0
dce_tile,exceptions,2
dce_tile,hold_slack_ns,0.00389
dce_tile,period_ns,1
dce_tile,power_mw,33.9715
dce_tile,setup_slack_ns,0.030025
dce_tile,synth_cells,23954
dce_tile,timed_endpoints,13876
dce_tile,wire_length_um,117031
hadar_dce,bench_macs_per_cycle,118.96
hadar_dce,cell_area_um2,3503.4
hadar_dce,core_area_um2,81881.3
hadar_dce,die_area_um2,82462.8
hadar_dce,excepted_endpoints,577
hadar_dce,exceptions,17
hadar_dce,hold_slack_ns,0.002847
hadar_dce,max_delays_ns,12.7185
hadar_dce,period_ns,1
hadar_dce,power_mw,220.454
hadar_dce,setup_slack_ns,0.029312
hadar_dce,synth_cells,14359
hadar_dce,timed_endpoints,20267
hadar_dce,wire_length_um,234822
hadar_dce_eco,bench_macs_per_cycle,118.96
hadar_dce_eco,cell_area_um2,3503.4
hadar_dce_eco,core_area_um2,81881.3
hadar_dce_eco,die_area_um2,82462.8
hadar_dce_eco,excepted_endpoints,577
hadar_dce_eco,exceptions,17
hadar_dce_eco,hold_slack_ns,0.002847
hadar_dce_eco,max_delays_ns,12.7185
hadar_dce_eco,period_ns,1
hadar_dce_eco,power_mw,220.477
hadar_dce_eco,setup_slack_ns,0.029312
hadar_dce_eco,synth_cells,14359
hadar_dce_eco,timed_endpoints,20267
hadar_dce_eco,wire_length_um,234822
