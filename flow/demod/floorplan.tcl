# Top floorplan

source flow/demod/setup.tcl

# Read the netlist and constraints
read_verilog $netlist_file
link_design $design
read_checked_sdc $sdc_file
connect_supplies

# Find the partitions and SRAMs
set partitions [find_copies carrier]
set sample_histories [find_copies RM_IHPSG13_2P_256x32*]
set error_histories [find_copies RM_IHPSG13_2P_256x16*]
set seed_tables [find_copies RM_IHPSG13_1P_256x32*]
if {[llength $partitions] != 4 || [llength $sample_histories] != 4 || [llength $error_histories] != 4 || [llength $seed_tables] != 2} {
  error "floorplan: expected 4 partitions, 8 history SRAMs and 2 seed SRAMs"
}

# Derive the outline from the partition and SRAM sizes
# Partition origins sit on the 0.48 x 0.42 um track grid, so that the partition's tracks continue the top's.
lassign [master_size [lindex $partitions 0]] partition_width partition_height
lassign [master_size [lindex $sample_histories 0]] sample_width history_height
lassign [master_size [lindex $error_histories 0]] error_width
lassign [master_size [lindex $seed_tables 0]] seed_width seed_height
set row_height 3.78
set partition_y [expr {$core_margin_y + $south_channel}]
set strip_y [snap [expr {$partition_y + $partition_height}] 0.42 up]
set sram_y [expr {$strip_y + $strip_height}]
set core_top [expr {$core_margin_y + [snap [expr {$sram_y + $history_height - $core_margin_y}] $row_height up]}]
set sram_y [expr {$core_top - $history_height}]
set partition_x0 [snap [expr {$core_margin_x + $west_width}] 0.48]
set pitch_x [expr {[snap [expr {$partition_width + $channel_width}] 0.48]}]
set core_right [snap [expr {$partition_x0 + 3 * $pitch_x + $partition_width + $partition_halo}] 0.48 up]
set die_width [expr {$core_right + $core_margin_x}]
set die_height [expr {$core_top + $core_margin_y}]
puts [format "floorplan: die %.2f x %.2f um (%.2f:1), partitions %.2f x %.2f um at a pitch of %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $partition_width $partition_height $pitch_x]

# Make the die and rows
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top]
make_kit_tracks
set_routing_layers -signal $min_layer-$max_layer

# Place the partitions in a row
for {set k 0} {$k < 4} {incr k} {
  set x [expr {$partition_x0 + $k * $pitch_x}]
  place_macro -macro_name [[lindex $partitions $k] getName] -location [list $x $partition_y] -orientation R0 -exact
}

# Put each carrier's history pair along the north edge over its own partition, pins facing south
# The pair is centred on the partition, so the sample history lies over the partition's sample pins and the
# error history over its error pins, with the site's logic in the strip between them.
set pair_width [expr {$sample_width + $sram_gap + $error_width}]
set pair_offset [snap [expr {0.5 * ($partition_width - $pair_width)}] 0.48]
set pair_boxes {}
for {set k 0} {$k < 4} {incr k} {
  set x [expr {$partition_x0 + $k * $pitch_x + $pair_offset}]
  place_macro -macro_name [[lindex $sample_histories $k] getName] -location [list $x $sram_y] -orientation R0 -exact
  set error_x [snap [expr {$x + $sample_width + $sram_gap}] 0.48 up]
  place_macro -macro_name [[lindex $error_histories $k] getName] -location [list $error_x $sram_y] -orientation R0 -exact
  lappend pair_boxes [list $x [expr {$error_x + $error_width}]]
}

# Stack the seed tables at the south of the west region, pins facing north toward the seed port and the engine
# The engine above them then reaches the strip without passing a macro, and the lower table's wires leave through
# the gap between the two.
set seed_x [snap [expr {$core_margin_x + 0.5 * ($west_width - $seed_width)}] 0.48]
set upper_seed_y [snap [expr {$partition_y + $seed_height + $seed_gap}] 0.42 up]
place_macro -macro_name [[lindex $seed_tables 0] getName] -location [list $seed_x $partition_y] -orientation MX -exact
place_macro -macro_name [[lindex $seed_tables 1] getName] -location [list $seed_x $upper_seed_y] -orientation MX -exact

# Keep cells off the macros' edges and out of the channels between partitions
# IHP cells tie their own wells, so the rows need no tap cells.
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [concat $sample_histories $error_histories $seed_tables] {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_margin_x, double([$box xMin]) / $dbu - $sram_halo)}] \
    [expr {max($core_margin_y, double([$box yMin]) / $dbu - $sram_halo)}] \
    [expr {min($core_right, double([$box xMax]) / $dbu + $sram_halo)}] \
    [expr {min($core_top, double([$box yMax]) / $dbu + $sram_halo)}]]
}
for {set k 0} {$k < 3} {incr k} {
  set x [expr {$partition_x0 + $k * $pitch_x + $partition_width}]
  create_blockage -region [list $x $partition_y [expr {$x + $pitch_x - $partition_width}] [expr {$partition_y + $partition_height}]]
}

# Keep the band between the pairs and east of the last one free, so that the sites' logic stays in the strip
# under the SRAM pins. The band over the west region is left to the west logic.
for {set k 0} {$k < 4} {incr k} {
  set gap_start [lindex $pair_boxes $k 1]
  set gap_end [expr {$k < 3 ? [lindex $pair_boxes [expr {$k + 1}] 0] : $core_right}]
  if {$gap_end > $gap_start} {
    create_blockage -region [list $gap_start $sram_y $gap_end $core_top]
  }
}

# Put each carrier's ports over its partition
# Sample ports cross the SRAM band on TopMetal1, which the SRAMs leave free.
for {set k 0} {$k < 4} {incr k} {
  set x [expr {$partition_x0 + $k * $pitch_x}]
  spread_pins smp$k [get_ports "smp${k}_*"] north [expr {$x + $partition_width / 3}] [expr {$x + 2 * $partition_width / 3}] TopMetal1
  spread_pins llr$k [get_ports "llr${k}_*"] south [expr {$x + 20}] [expr {$x + $partition_width - 20}] Metal4
}

# Put control, register and test ports on the west edge
# The LLR clock leaves at the south-west corner beside the LLR ports, and clk_smp enters at the strip,
# where the clock trunk starts.
spread_pins llr_clk [get_ports llr_clk] west $core_margin_y [expr {$core_margin_y + $south_channel}] Metal3
spread_pins cfg [get_ports cfg_*] west [expr {$partition_y + 40}] [expr {$partition_y + 340}] Metal3
spread_pins test [get_ports {test_mode scan_en scan_in* scan_out*}] west [expr {$partition_y + 360}] [expr {$partition_y + 540}] Metal3
spread_pins reset [get_ports {rst_n clk_cfg}] west [expr {$partition_y + 560}] [expr {$partition_y + 580}] Metal3
spread_pins clock [get_ports clk_smp] west $strip_y [expr {$strip_y + $strip_height}] Metal3

# Build the power grid
# TopMetal2 runs over TopMetal1 across the whole die. The partitions' Metal5 straps and the SRAMs' own Metal5
# stripes, which cross their Metal4 supply pins, join the TopMetal1 straps from below.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
define_pdn_grid -name partitions -macro -cells carrier -grid_over_boundary
add_pdn_connect -grid partitions -layers {Metal5 TopMetal1}
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 25.2 -offset 6.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
pdngen
check_macros
check_supplies
save_stage $build_dir floorplan

# Swap the flops for scan flops
insert_scan_flops scan_en
check_supplies
save_stage $build_dir scan
