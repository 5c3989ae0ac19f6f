name,figure,value
carrier,bench_cycles,12000
carrier,bench_llr_mbps,1330.1
carrier,cell_area_um2,527602
carrier,core_area_um2,890502
carrier,die_area_um2,915367
carrier,excepted_endpoints,132
carrier,exceptions,6
carrier,hold_slack_ns,0.062141
carrier,multicycles,3
carrier,period_ns,7.518
carrier,power_mw,27.2983
carrier,setup_slack_ns,0.943833
carrier,synth_cells,33556
carrier,timed_endpoints,13554
carrier,wire_length_um,1.42099e+06
