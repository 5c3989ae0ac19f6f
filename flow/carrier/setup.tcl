# Carrier partition setup

set design carrier
set build_dir build/carrier
set netlist_file $build_dir/synth.v
set sdc_file constraints/carrier_func.sdc

source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl

# Floorplan
set target_utilization 0.58
# Scan and repair grow the cell area from the synthesized netlist by this factor, as measured on the last placed run.
set cell_growth 1.144
set core_aspect [expr {1020.0 / 700.0}]
set core_margin_x 4.80
set core_margin_y 7.56

# Routing and supply layers
set min_layer Metal2
set max_layer Metal5
set pin_layer Metal4

# Scan
set scan_clocks {clk_smp clk_sym}
