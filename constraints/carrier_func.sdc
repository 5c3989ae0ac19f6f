# Carrier partition, functional mode

source /opt/signoff/sdc.tcl

# Clocks

# clk_smp, the carrier's sample clock leaf
set smp_period 6.666
create_clock -name clk_smp -period $smp_period [get_ports clk_smp]
set_clock_uncertainty -setup 0.200 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

# clk_sym, the carrier's symbol clock leaf, rising edges aligned with clk_smp.
# The period is exactly twice clk_smp, so that the timer finds the shared edges.
set sym_period [expr {2 * $smp_period}]
create_clock -name clk_sym -period $sym_period -waveform [list 0 $smp_period] [get_ports clk_sym]
set_clock_uncertainty -setup 0.400 [get_clocks clk_sym]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sym]

# Variation and electrical limits
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_max_fanout 8 [current_design]

# Test controls

# Hold the scan controls off, as the chains only shift in the shift mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# clk_smp ports: samples, coefficients, reset, scan
set smp_inputs [get_ports {smp_data* smp_valid smp_index* coef_we coef_addr* coef_data* coef_swap rst_smp scan_in*}]
set smp_outputs [get_ports {coef_swapped scan_out*}]
set smp_budget [expr {0.5 * $smp_period}]
set_input_delay {*}[at_mean_arrival clk_smp] -max $smp_budget $smp_inputs
set_input_delay {*}[at_mean_arrival clk_smp] -min 0.0 $smp_inputs
set_output_delay {*}[at_mean_arrival clk_smp] -max $smp_budget $smp_outputs
set_output_delay {*}[at_mean_arrival clk_smp] -min 0.0 $smp_outputs

# clk_sym ports: settings, reset, status, errors, LLRs
set sym_inputs [get_ports {set_* rst_sym}]
set sym_outputs [get_ports {stat_* err_* llr_*}]
set sym_budget [expr {0.5 * $sym_period}]
set_input_delay {*}[at_mean_arrival clk_sym] -max $sym_budget $sym_inputs
set_input_delay {*}[at_mean_arrival clk_sym] -min 0.0 $sym_inputs
set_output_delay {*}[at_mean_arrival clk_sym] -max $sym_budget $sym_outputs
set_output_delay {*}[at_mean_arrival clk_sym] -min 0.0 $sym_outputs

# Symbol handover, clk_smp to clk_sym

# Give the held symbol pair two clk_smp cycles. sym_cdc loads the pair under
# pair_valid and opens its offer window one cycle later, so clk_sym takes the
# pair no sooner than two clk_smp cycles after the load. The unit's assertion
# pair_stable_two_cycles checks this in every simulation.
set held_pairs [get_cells {u_sym_cdc.held_*}]
set_multicycle_path -setup 2 -start -from $held_pairs -to [get_clocks clk_sym]
set_multicycle_path -hold 1 -start -from $held_pairs -to [get_clocks clk_sym]
