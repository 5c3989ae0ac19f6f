# Top, functional mode

source /opt/signoff/sdc.tcl

# Clocks

# clk_smp, the master from the west pin
set smp_period 6.666
create_clock -name clk_smp -period $smp_period [get_ports clk_smp]
set_clock_uncertainty -setup 0.200 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

# Clock gates that cut the divided clocks, at the west site and at each carrier site
set sym_gates [get_pins {*.u_sym_gate.u_cell/GCLK}]
set adp_gates [get_pins {*.u_adp_gate.u_cell/GCLK}]

# clk_sym, one generated clock over all its gate outputs, open every second clk_smp cycle
create_generated_clock -name clk_sym -source [get_ports clk_smp] -master_clock clk_smp -edges {1 2 5} $sym_gates
set_clock_uncertainty -setup 0.400 [get_clocks clk_sym]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sym]

# clk_adp, one generated clock over all its gate outputs, open every fourth clk_smp cycle
create_generated_clock -name clk_adp -source [get_ports clk_smp] -master_clock clk_smp -edges {1 2 9} $adp_gates
set_clock_uncertainty -setup 0.800 [get_clocks clk_adp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_adp]

# llr_clk, the west clk_sym leaf forwarded to the decoders
set west_sym_gate [get_pins {u_clkgen.u_sym_gate.u_cell/GCLK}]
create_generated_clock -name llr_clk -source $west_sym_gate -master_clock clk_sym -divide_by 1 [get_ports llr_clk]
set_clock_uncertainty -setup 0.400 [get_clocks llr_clk]
set_clock_uncertainty -hold 0.05 [get_clocks llr_clk]

# clk_cfg, the register port clock, asynchronous to the others
set cfg_period 50.0
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 1.5 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# Variation and electrical limits
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_max_fanout 8 [current_design]

# Test controls

# Hold the scan controls off, so that the gates divide and the clk_cfg domain runs on its pin
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Cut the test clock input of the clk_cfg mux. The timer does not stop a clock
# at a mux input that the held select leaves unused, and would clock the
# clk_cfg domain by clk_smp as well.
set_disable_timing -from A1 -to X [get_cells {u_clkgen.u_cfg_mux.u_cell}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# North edge: samples on clk_smp
set sample_inputs [get_ports {smp*_data* smp*_valid}]
set_input_delay {*}[at_mean_arrival clk_smp] -max 3.4 $sample_inputs
set_input_delay {*}[at_mean_arrival clk_smp] -min 0.0 $sample_inputs

# South edge: LLRs, timed from the llr_clk pin that the decoders sample on
set llr_outputs [get_ports {llr*_data* llr*_valid llr*_sof}]
set_output_delay -clock llr_clk -max 6.0 $llr_outputs
set_output_delay -clock llr_clk -min 0.0 $llr_outputs

# West edge: register port on clk_cfg
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}[at_mean_arrival clk_cfg] -max 25.0 $cfg_inputs
set_input_delay {*}[at_mean_arrival clk_cfg] -min 0.0 $cfg_inputs
set_output_delay {*}[at_mean_arrival clk_cfg] -max 25.0 $cfg_outputs
set_output_delay {*}[at_mean_arrival clk_cfg] -min 0.0 $cfg_outputs

# West edge: scan chains, idle in this mode
set scan_budget [expr {0.5 * $smp_period}]
set_input_delay {*}[at_mean_arrival clk_smp] -max $scan_budget [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk_smp] -min 0.0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival clk_smp] -max $scan_budget [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk_smp] -min 0.0 [get_ports scan_out*]

# Asynchronous reset

# Bound rst_n to its synchronizers within one clk_smp period. The pin has no
# clock, so only the delay to the first stages counts and hold does not apply.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $smp_period
set_false_path -hold -from [get_ports rst_n]

# Crossings with clk_cfg

# Bound every path between clk_cfg and a synchronous clock by the shorter of
# their periods. Each one ends at a synchronizer or at data that a synchronized
# handshake holds, so hold is not checked across them.
foreach clock {clk_smp clk_sym clk_adp} period [list $smp_period [expr {2 * $smp_period}] [expr {4 * $smp_period}]] {
    # Bound the paths into the synchronous clock
    set_max_delay -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks $clock] $period
    # Release hold into the synchronous clock
    set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks $clock]
    # Bound the paths back into clk_cfg
    set_max_delay -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks clk_cfg] $period
    # Release hold back into clk_cfg
    set_false_path -hold -from [get_clocks $clock] -to [get_clocks clk_cfg]
}
