name,figure,value
carrier150lp,bench_cycles,12000
carrier150lp,bench_llr_mbps,1500.2
carrier150lp,cell_area_um2,525924
carrier150lp,core_area_um2,890502
carrier150lp,die_area_um2,915367
carrier150lp,excepted_endpoints,128
carrier150lp,exceptions,6
carrier150lp,hold_slack_ns,0.058345
carrier150lp,multicycles,3
carrier150lp,period_ns,6.666
carrier150lp,power_mw,25.1119
carrier150lp,setup_slack_ns,0.668937
carrier150lp,synth_cells,33103
carrier150lp,timed_endpoints,13582
carrier150lp,wire_length_um,1.35439e+06
demod150lp,bench_cycles,12000
demod150lp,bench_llr_mbps,1500.2
demod150lp,cell_area_um2,467702
demod150lp,core_area_um2,5.69838e+06
demod150lp,die_area_um2,5.83843e+06
demod150lp,excepted_endpoints,294
demod150lp,exceptions,13
demod150lp,hold_slack_ns,0.064426
demod150lp,max_delays_ns,86.662
demod150lp,period_ns,6.666
demod150lp,power_mw,124.457
demod150lp,setup_slack_ns,0.377928
demod150lp,synth_cells,17416
demod150lp,timed_endpoints,18390
demod150lp,wire_length_um,3.19171e+06
