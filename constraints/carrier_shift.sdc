# Carrier partition, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks

# Both clock pins carry the 25 MHz shift clock
set shift_period 40.0
create_clock -name clk_smp -period $shift_period [get_ports clk_smp]
create_clock -name clk_sym -period $shift_period [get_ports clk_sym]
set_clock_uncertainty -setup 1.2 [get_clocks {clk_smp clk_sym}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_smp clk_sym}]

# Variation and electrical limits
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_max_fanout 8 [current_design]

# Test controls

# Select the chains
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# clk_smp ports: samples, coefficients, reset, scan
set smp_inputs [get_ports {smp_data* smp_valid smp_index* coef_we coef_addr* coef_data* coef_swap rst_smp scan_in*}]
set smp_outputs [get_ports {coef_swapped scan_out*}]
set budget [expr {0.5 * $shift_period}]
set_input_delay {*}[at_mean_arrival clk_smp] -max $budget $smp_inputs
set_input_delay {*}[at_mean_arrival clk_smp] -min 0.0 $smp_inputs
set_output_delay {*}[at_mean_arrival clk_smp] -max $budget $smp_outputs
set_output_delay {*}[at_mean_arrival clk_smp] -min 0.0 $smp_outputs

# clk_sym ports: settings, reset, status, errors, LLRs
set sym_inputs [get_ports {set_* rst_sym}]
set sym_outputs [get_ports {stat_* err_* llr_*}]
set_input_delay {*}[at_mean_arrival clk_sym] -max $budget $sym_inputs
set_input_delay {*}[at_mean_arrival clk_sym] -min 0.0 $sym_inputs
set_output_delay {*}[at_mean_arrival clk_sym] -max $budget $sym_outputs
set_output_delay {*}[at_mean_arrival clk_sym] -min 0.0 $sym_outputs
