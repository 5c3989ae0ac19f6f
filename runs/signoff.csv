name,figure,value
carrier150,bench_cycles,12000
carrier150,bench_llr_mbps,1500.2
carrier150,cell_area_um2,534784
carrier150,core_area_um2,890502
carrier150,die_area_um2,915367
carrier150,excepted_endpoints,128
carrier150,exceptions,6
carrier150,hold_slack_ns,0.050121
carrier150,multicycles,3
carrier150,period_ns,6.666
carrier150,power_mw,30.2042
carrier150,setup_slack_ns,0.594659
carrier150,synth_cells,33775
carrier150,timed_endpoints,13562
carrier150,wire_length_um,1.38636e+06
demod150,bench_cycles,12000
demod150,bench_llr_mbps,1500.2
demod150,cell_area_um2,474052
demod150,core_area_um2,5.69838e+06
demod150,die_area_um2,5.83843e+06
demod150,excepted_endpoints,294
demod150,exceptions,13
demod150,hold_slack_ns,0.074017
demod150,max_delays_ns,86.662
demod150,period_ns,6.666
demod150,power_mw,150.059
demod150,setup_slack_ns,0.823653
demod150,synth_cells,18500
demod150,timed_endpoints,18348
demod150,wire_length_um,3.23523e+06
