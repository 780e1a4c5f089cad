name,figure,value
bmc,bench_frame_set_cycles,2084
bmc,cell_area_um2,406040
bmc,core_area_um2,5.93696e+06
bmc,die_area_um2,6.04347e+06
bmc,excepted_endpoints,80
bmc,exceptions,20
bmc,hold_slack_ns,0.021419
bmc,max_delays_ns,10
bmc,period_ns,13.333
bmc,power_mw,124.89
bmc,setup_slack_ns,0.82555
bmc,synth_cells,35666
bmc,timed_endpoints,29081
bmc,wire_length_um,2.0871e+06
bmc_eco,bench_frame_set_cycles,2084
bmc_eco,cell_area_um2,407816
bmc_eco,core_area_um2,5.93696e+06
bmc_eco,die_area_um2,6.04347e+06
bmc_eco,eco_cells,247
bmc_eco,excepted_endpoints,80
bmc_eco,exceptions,20
bmc_eco,hold_slack_ns,0.021419
bmc_eco,max_delays_ns,10
bmc_eco,period_ns,13.333
bmc_eco,power_mw,124.883
bmc_eco,setup_slack_ns,0.780617
bmc_eco,synth_cells,39558
bmc_eco,timed_endpoints,29081
bmc_eco,wire_length_um,2.0789e+06
