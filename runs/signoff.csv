name,figure,value
carrier_taps8,bench_cycles,12000
carrier_taps8,bench_llr_mbps,1500.2
carrier_taps8,cell_area_um2,663450
carrier_taps8,core_area_um2,1.1023e+06
carrier_taps8,die_area_um2,1.12992e+06
carrier_taps8,excepted_endpoints,128
carrier_taps8,exceptions,6
carrier_taps8,hold_slack_ns,0.056018
carrier_taps8,multicycles,3
carrier_taps8,period_ns,6.666
carrier_taps8,power_mw,35.2189
carrier_taps8,setup_slack_ns,0.460366
carrier_taps8,synth_cells,39501
carrier_taps8,timed_endpoints,17958
carrier_taps8,wire_length_um,1.73788e+06
demod_eco31,bench_cycles,12000
demod_eco31,bench_llr_mbps,1500.2
demod_eco31,cell_area_um2,584380
demod_eco31,core_area_um2,6.75971e+06
demod_eco31,die_area_um2,6.91279e+06
demod_eco31,excepted_endpoints,294
demod_eco31,exceptions,13
demod_eco31,hold_slack_ns,0.075974
demod_eco31,max_delays_ns,86.662
demod_eco31,period_ns,6.666
demod_eco31,power_mw,167.023
demod_eco31,setup_slack_ns,0.143817
demod_eco31,synth_cells,21566
demod_eco31,timed_endpoints,22198
demod_eco31,wire_length_um,3.86784e+06
demod_taps8,bench_cycles,12000
demod_taps8,bench_llr_mbps,1500.2
demod_taps8,cell_area_um2,613420
demod_taps8,core_area_um2,6.75971e+06
demod_taps8,die_area_um2,6.91279e+06
demod_taps8,excepted_endpoints,294
demod_taps8,exceptions,13
demod_taps8,hold_slack_ns,0.06114
demod_taps8,max_delays_ns,86.662
demod_taps8,period_ns,6.666
demod_taps8,power_mw,169.627
demod_taps8,setup_slack_ns,0
demod_taps8,synth_cells,22597
demod_taps8,timed_endpoints,22758
demod_taps8,wire_length_um,3.93659e+06
