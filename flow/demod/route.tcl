# Top routing

set timing_corners {slow fast}
source flow/demod/setup.tcl

# Read the top with its clock tree
read_db $build_dir/clock.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]

# Put antenna diodes at the partitions' edges
add_block_diodes carrier $diode_cell
global_connect
detailed_placement

# Route globally and keep the congestion map
# The trunk and the upper levels of the trees keep to Metal4 and Metal5, as the clock budgets assume.
file mkdir $build_dir/reports
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_layer-$max_layer -clock $trunk_layers
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary global

# Repair on the global routes, then route the changed nets again
# Capacitance keeps 40% in hand and slew 30%. Detailed routing gave long nets in the strip up to 35% more
# capacitance than their global routes, and sign-off extracts another 12% at the slow corner.
# Repair leaves nets under case analysis alone, so the scan controls are released from it for this repair. The
# test_mode net to every partition otherwise kept 0.58 pF behind one buffer, whose slew sign-off fails.
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 30 -cap_margin 40
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_summary repaired
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build_dir/reports/global_route_setup.rpt
save_stage $build_dir global_route

# Repair antennas on the global routes
repair_antennas $diode_cell -ratio_margin $antenna_margin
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
