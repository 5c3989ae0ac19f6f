# Carrier partition clock tree

set timing_corners {slow fast}
source flow/carrier/setup.tcl

# Read the placed partition
read_db $build_dir/placed.odb
read_checked_sdc $sdc_file

# Build the clk_smp and clk_sym trees from their pins
# Every level keeps to the library's fanout limit of 8, and the clock gates of the RTL are neither copied nor moved.
# The skew bound is half the partition's 0.6 ns, so that the port registers stay within 0.3 ns of the mean arrival.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -distance_between_buffers $clock_buffer_distance \
  -max_skew $clock_max_skew -no_gate_clones
report_clock_tree_latency

# Time the ports against the built tree
# The constraints count each port budget from the mean arrival at the registers once the tree exists.
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_timing_summary built

# Repair slew and capacitance, then setup and hold at both corners
# Pin swaps and rebuilt logic cones are left out, so that the netlist stays close to the synthesized one for the
# equivalence check.
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_supplies

# Report the repaired tree
estimate_parasitics -placement
report_timing_summary repaired
report_clock_tree_latency
file mkdir $build_dir/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build_dir/reports/clock_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $build_dir/reports/clock_hold.rpt
report_utilization clock
save_stage $build_dir clock
