# Carrier partition routing

set timing_corners {slow fast}
source flow/carrier/setup.tcl

# Read the partition with its clock tree
read_db $build_dir/clock.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]

# Route globally and keep the congestion map
# The route stops with an error on any overflow left after its rounds, since congestion is not allowed.
file mkdir $build_dir/reports
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_layer-$max_layer
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary global

# Repair on the global routes, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_summary repaired
save_stage $build_dir global_route

# Repair antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas

# Fill the rows before detailed routing, so that the router sees the fill cells' rails
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# Route in detail
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/antenna.rpt
report_utilization route
save_stage $build_dir route
