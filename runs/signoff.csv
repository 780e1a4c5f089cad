name,figure,value
bmc,bench_frame_set_cycles,2084
bmc,cell_area_um2,406925
bmc,core_area_um2,5.93696e+06
bmc,die_area_um2,6.04347e+06
bmc,excepted_endpoints,80
bmc,exceptions,20
bmc,hold_slack_ns,0.041979
bmc,max_delays_ns,10
bmc,period_ns,13.333
bmc,power_mw,125.803
bmc,setup_slack_ns,0.834704
bmc,synth_cells,35666
bmc,timed_endpoints,29080
bmc,wire_length_um,2.1002e+06
