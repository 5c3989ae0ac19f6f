name,figure,value
carrier,bench_cycles,12000
carrier,bench_llr_mbps,1330.1
carrier,cell_area_um2,528987
carrier,core_area_um2,890502
carrier,die_area_um2,915367
carrier,excepted_endpoints,128
carrier,exceptions,6
carrier,hold_slack_ns,0.056332
carrier,multicycles,3
carrier,period_ns,7.518
carrier,power_mw,27.4593
carrier,setup_slack_ns,1.03927
carrier,synth_cells,33556
carrier,timed_endpoints,13538
carrier,wire_length_um,1.41888e+06
