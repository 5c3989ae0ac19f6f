# Carrier partition placement

source flow/carrier/setup.tcl
source flow/lib/floorplan.tcl

# Read the scanned floorplan
read_db $build_dir/scan.odb
read_checked_sdc $sdc_file
check_constrained

# Guide the front end north and the carrier loop south
# The clk_sym registers and the logic that feeds them take as much of the south as their area needs.
# The guides hold for global placement only.
split_core_by_clock clk_sym front_end carrier_loop

# Place globally, timing-driven
# Buffers that the placer would add belong to no guide and find no room, so the netlist is left alone until repair.
set_routing_layers -signal $min_layer-$max_layer
global_placement -timing_driven -keep_resize_below_overflow 0 -density [expr {$target_utilization + 0.07}]
release_guides
save_stage $build_dir global

# Add spare groups over the core for a metal-only ECO
# Their flops join the chains below, and count in utilization like any cell.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
add_spare_groups spare [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}] \
  6 4 clk_smp scan_en

# Stitch the chains by location
set scan_in [lsort -dictionary [lmap port [get_ports scan_in*] {get_full_name $port}]]
set scan_out [lsort -dictionary [lmap port [get_ports scan_out*] {get_full_name $port}]]
stitch_scan_chains $scan_in $scan_out $scan_clocks $scan_head_clock

# Buffer every port that switches
# Each port then has one known load and drive for the top, and no port net reaches into the logic.
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_supplies
check_macros
check_constrained

# Report placed timing at the slow corner
estimate_parasitics -placement
file mkdir $build_dir/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build_dir/reports/placed_paths.rpt
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout > $build_dir/reports/placed_limits.rpt
report_utilization placed
save_stage $build_dir placed
write_verilog $build_dir/placed.v
