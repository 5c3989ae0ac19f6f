# Top, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks

# clk_smp carries the 25 MHz shift clock. Every gate is open and the clk_cfg
# domain takes the west clk_smp leaf, so no other clock enters.
set shift_period 40.0
create_clock -name clk_smp -period $shift_period [get_ports clk_smp]
set_clock_uncertainty -setup 1.2 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

# llr_clk, the west clk_sym leaf forwarded to the decoders, here a copy of clk_smp
set west_sym_gate [get_pins {u_clkgen.u_sym_gate.u_cell/GCLK}]
create_generated_clock -name llr_clk -source $west_sym_gate -master_clock clk_smp -divide_by 1 [get_ports llr_clk]
set_clock_uncertainty -setup 1.2 [get_clocks llr_clk]
set_clock_uncertainty -hold 0.05 [get_clocks llr_clk]

# Variation and electrical limits
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_max_fanout 8 [current_design]

# Test controls

# Open the gates, select the test clock and the chains
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Ports, all on the shift clock, half the period outside
set budget [expr {0.5 * $shift_period}]
set inputs [get_ports {smp*_data* smp*_valid cfg_req cfg_write cfg_addr* cfg_wdata* scan_in*}]
set outputs [get_ports {llr*_data* llr*_valid llr*_sof cfg_ack cfg_rdata* scan_out*}]
set_input_delay {*}[at_mean_arrival clk_smp] -max $budget $inputs
set_input_delay {*}[at_mean_arrival clk_smp] -min 0.0 $inputs
set_output_delay {*}[at_mean_arrival clk_smp] -max $budget $outputs
set_output_delay {*}[at_mean_arrival clk_smp] -min 0.0 $outputs

# Asynchronous reset

# Bound rst_n to its synchronizers within one shift period. The pin has no
# clock, so only the delay to the first stages counts and hold does not apply.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $shift_period
set_false_path -hold -from [get_ports rst_n]
