# Top placement

source flow/demod/setup.tcl

# Read the scanned floorplan
read_db $build_dir/scan.odb
read_checked_sdc $sdc_file
check_constrained

# Guide the west units into the west region
# Their registers and the logic that feeds them stay west of the first partition and under the strip, so the clock
# root sits by its pin. Logic that feeds them from the band alone, such as the merge of the sites' history data, is
# left out, so that it joins the sites' buses along the band and only the merged bus reaches the engine. The sites
# and the pipelines toward them run free. The guide holds for global placement only.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set partition_box [[lindex [find_copies carrier] 0] getBBox]
set sram_bottom [expr {double([[[lindex [find_copies RM_IHPSG13_2P_256x32*] 0] getBBox] yMin]) / $dbu}]
set west_driven {}
foreach name [unit_fanout $west_units] {
  dict set west_driven $name 1
}
set west_cells {}
foreach name [unit_cone $west_units] {
  if {[dict exists $west_driven $name]} {
    lappend west_cells $name
  }
}
guide_cells west $west_cells [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$partition_box xMin]) / $dbu - $partition_halo}] [expr {double([$partition_box yMax]) / $dbu}]

# Hold the south channel for the LLR output buffers
# Global placement would push site logic out of the partitions' area into it; repair and legalization may use it again.
set south_channel [create_blockage -region [list [expr {double([$partition_box xMin]) / $dbu - $partition_halo}] \
  [expr {double([$core yMin]) / $dbu}] [expr {double([$core xMax]) / $dbu}] [expr {double([$partition_box yMin]) / $dbu}]]]

# Place the top's own cells globally, timing- and routability-driven
# Buffers that the placer would add belong to no guide, so the netlist is left alone until repair.
set_routing_layers -signal $min_layer-$max_layer
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density 0.70
release_guides
odb::dbBlockage_destroy $south_channel
save_stage $build_dir global

# Add spare groups over the west region and along the strip for a metal-only ECO
# The west groups' flops hang on the clk_smp pin's net, which the clock stage moves to the west leaf, and join the
# chains below. The strip's groups take no flop: a flop there hangs on a site's leaf hundreds of microns away and
# became the latest clk_smp sink, 0.741 ns after the earliest against the 0.8 ns skew limit.
set west_x1 [expr {double([$partition_box xMin]) / $dbu - $partition_halo}]
add_spare_groups spare_west [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  $west_x1 [expr {double([$core yMax]) / $dbu}]] 2 3 clk_smp scan_en
add_spare_groups spare_strip [list $west_x1 [expr {double([$partition_box yMax]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] $sram_bottom] 8 1

# Stitch the chains by location through the partitions
# The west box is the region west of the first partition, from the south edge to the north edge.
set scan_in [lsort -dictionary [lmap port [get_ports scan_in*] {get_full_name $port}]]
set scan_out [lsort -dictionary [lmap port [get_ports scan_out*] {get_full_name $port}]]
set west_box [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$partition_box xMin]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
stitch_top_scan_chains $scan_in $scan_out [find_copies carrier] $west_box $scan_separate_clock

# Buffer every port that switches
# The LLR outputs get theirs in the south channel, and no port net reaches into the logic.
buffer_ports -inputs -outputs

# Build the scan enable's buffer tree
# Repair leaves a net under case analysis alone, so the enable is released from it for the repair that follows,
# which then buffers the tree's long branches.
build_buffer_tree scan_en $scan_enable_buffer $scan_enable_fanout
unset_case_analysis [get_ports scan_en]

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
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
