name,figure,value
carrier,bench_cycles,12000
carrier,bench_llr_mbps,1330.1
carrier,cell_area_um2,533203
carrier,core_area_um2,890502
carrier,die_area_um2,915367
carrier,excepted_endpoints,128
carrier,exceptions,6
carrier,hold_slack_ns,0.037461
carrier,multicycles,3
carrier,period_ns,7.518
carrier,power_mw,28.0275
carrier,setup_slack_ns,1.05888
carrier,synth_cells,33556
carrier,timed_endpoints,13562
carrier,wire_length_um,1.42087e+06
carrier_eco,bench_cycles,12000
carrier_eco,bench_llr_mbps,1330.1
carrier_eco,cell_area_um2,533203
carrier_eco,core_area_um2,890502
carrier_eco,die_area_um2,915367
carrier_eco,excepted_endpoints,128
carrier_eco,exceptions,6
carrier_eco,hold_slack_ns,0.037461
carrier_eco,multicycles,3
carrier_eco,period_ns,7.518
carrier_eco,power_mw,28.0277
carrier_eco,setup_slack_ns,1.05888
carrier_eco,synth_cells,33712
carrier_eco,timed_endpoints,13562
carrier_eco,wire_length_um,1.42141e+06
demod,bench_cycles,12000
demod,bench_llr_mbps,1330.1
demod,cell_area_um2,485082
demod,core_area_um2,5.69838e+06
demod,die_area_um2,5.83843e+06
demod,excepted_endpoints,294
demod,exceptions,13
demod,hold_slack_ns,0.069657
demod,max_delays_ns,92.626
demod,period_ns,7.518
demod,power_mw,139.934
demod,setup_slack_ns,0
demod,synth_cells,18515
demod,timed_endpoints,18348
demod,wire_length_um,3.25944e+06
demod_eco,bench_cycles,12000
demod_eco,bench_llr_mbps,1330.1
demod_eco,cell_area_um2,485082
demod_eco,core_area_um2,5.69838e+06
demod_eco,die_area_um2,5.83843e+06
demod_eco,excepted_endpoints,294
demod_eco,exceptions,13
demod_eco,hold_slack_ns,0.069666
demod_eco,max_delays_ns,92.626
demod_eco,period_ns,7.518
demod_eco,power_mw,139.936
demod_eco,setup_slack_ns,0
demod_eco,synth_cells,18541
demod_eco,timed_endpoints,18348
demod_eco,wire_length_um,3.26185e+06
