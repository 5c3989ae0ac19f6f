# Top ECO of release 3.1, fill, extraction and views

set timing_corners {slow fast}
source flow/demod/setup.tcl
source flow/eco/steps.tcl
set eco_dir build/eco/demod

# Read the repaired change
read_db $eco_dir/repair.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
set start_cells {}
foreach line [read_names $eco_dir/start_cells.txt] {
  dict set start_cells [lindex $line 0] [lrange $line 1 2]
}

# Fill every metal to its density rules
density_fill -rules $platform_dir/fill.json

# Time the extracted wires at both corners
extract_wires $eco_dir/final.spef
report_timing_summary routed
report_clock_latency -scenes $budget_corner -include_internal_latency -digits 3
report_clock_skew -scenes $budget_corner -include_internal_latency -digits 3
puts "limits: [count_limit_misses] slew, capacitance and fanout misses"

# Write the reports and the final views
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $eco_dir/reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $eco_dir/reports/final_hold.rpt
report_checks -path_delay min_max -through [get_nets -hierarchical *error_power*] -group_path_count 5 -digits 3 > $eco_dir/reports/final_monitor.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/reports/final_limits.rpt
check_placement -verbose
check_antennas -report_file $eco_dir/reports/final_antenna.rpt
check_supplies
check_macros
check_start_cells $start_cells
report_utilization eco_final
save_stage $eco_dir final
write_verilog $eco_dir/final.v
