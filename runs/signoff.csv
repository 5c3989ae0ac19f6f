name,figure,value
carrier,bench_cycles,12000
carrier,bench_llr_mbps,1330.1
carrier,cell_area_um2,526383
carrier,core_area_um2,890502
carrier,die_area_um2,915367
carrier,excepted_endpoints,128
carrier,exceptions,6
carrier,hold_slack_ns,0.052983
carrier,multicycles,3
carrier,period_ns,7.518
carrier,power_mw,27.021
carrier,setup_slack_ns,0.94093
carrier,synth_cells,33556
carrier,timed_endpoints,13538
carrier,wire_length_um,1.41703e+06
demod,bench_cycles,12000
demod,bench_llr_mbps,1330.1
demod,cell_area_um2,461841
demod,core_area_um2,5.69838e+06
demod,die_area_um2,5.83843e+06
demod,excepted_endpoints,294
demod,exceptions,13
demod,hold_slack_ns,0.059871
demod,max_delays_ns,92.626
demod,period_ns,7.518
demod,power_mw,133.566
demod,setup_slack_ns,0.352139
demod,synth_cells,18515
demod,timed_endpoints,18342
demod,wire_length_um,3.10852e+06
