# Top final timing and views

set timing_corners {slow fast}
source flow/demod/setup.tcl

# Read the routed top after its ECO
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]

# Fill every metal to its density rules
density_fill -rules $platform_dir/fill.json

# Time the extracted wires at both corners
extract_wires $build_dir/final.spef
report_timing_summary routed
report_clock_latency -scenes $budget_corner -include_internal_latency -digits 3
report_clock_skew -scenes $budget_corner -include_internal_latency -digits 3
puts "limits: [count_limit_misses] slew, capacitance and fanout misses"

# Write the reports and the final views
file mkdir $build_dir/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build_dir/reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $build_dir/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_limits.rpt
check_placement -verbose
check_antennas -report_file $build_dir/reports/final_antenna.rpt
check_supplies
check_macros
report_utilization final
save_stage $build_dir final
write_verilog $build_dir/final.v
