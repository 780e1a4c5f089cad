name,figure,value
bmc,bench_frame_set_cycles,2084
bmc,cell_area_um2,408567
bmc,core_area_um2,5.93696e+06
bmc,die_area_um2,6.04347e+06
bmc,excepted_endpoints,44
bmc,exceptions,20
bmc,hold_slack_ns,0.061943
bmc,max_delays_ns,10
bmc,period_ns,13.333
bmc,power_mw,125.558
bmc,setup_slack_ns,0.69902
bmc,synth_cells,35629
bmc,timed_endpoints,29050
bmc,wire_length_um,2.11018e+06
bmc_90,bench_frame_set_cycles,2084
bmc_90,cell_area_um2,409694
bmc_90,core_area_um2,5.94712e+06
bmc_90,die_area_um2,6.0537e+06
bmc_90,excepted_endpoints,58
bmc_90,exceptions,20
bmc_90,hold_slack_ns,0.026302
bmc_90,max_delays_ns,10
bmc_90,period_ns,11.111
bmc_90,power_mw,138.254
bmc_90,setup_slack_ns,0.123522
bmc_90,synth_cells,35990
bmc_90,timed_endpoints,29385
bmc_90,wire_length_um,2.10226e+06
bmc_eco,bench_frame_set_cycles,2084
bmc_eco,cell_area_um2,410435
bmc_eco,core_area_um2,5.93696e+06
bmc_eco,die_area_um2,6.04347e+06
bmc_eco,eco_cells,248
bmc_eco,excepted_endpoints,44
bmc_eco,exceptions,20
bmc_eco,hold_slack_ns,0.061998
bmc_eco,max_delays_ns,10
bmc_eco,period_ns,13.333
bmc_eco,power_mw,125.56
bmc_eco,setup_slack_ns,0.69902
bmc_eco,synth_cells,39677
bmc_eco,timed_endpoints,29050
bmc_eco,wire_length_um,2.10261e+06
bmc_one_pipe,bench_frame_set_cycles,3911
bmc_one_pipe,cell_area_um2,307917
bmc_one_pipe,core_area_um2,4.92446e+06
bmc_one_pipe,die_area_um2,5.02149e+06
bmc_one_pipe,excepted_endpoints,46
bmc_one_pipe,exceptions,20
bmc_one_pipe,hold_slack_ns,0.093153
bmc_one_pipe,max_delays_ns,10
bmc_one_pipe,period_ns,13.333
bmc_one_pipe,power_mw,97.5206
bmc_one_pipe,setup_slack_ns,0.693971
bmc_one_pipe,synth_cells,26340
bmc_one_pipe,timed_endpoints,22706
bmc_one_pipe,wire_length_um,1.6995e+06
