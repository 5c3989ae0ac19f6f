# Carrier partition floorplan

source flow/carrier/setup.tcl
source flow/lib/floorplan.tcl

# Read the netlist and constraints
read_verilog $netlist_file
link_design $design
read_checked_sdc $sdc_file
connect_supplies

# Measure the synthesized cell area against the fixed core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set synth_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
puts [format "floorplan: synthesized cells %.0f um2, core %.2f x %.2f um (%d rows of %d sites)" \
  $synth_area $core_width $core_height $core_rows $core_sites]

# Make the die and rows
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_kit_tracks
set_routing_layers -signal $min_layer-$max_layer

# Spread the port groups over the edges
# The north edge takes the groups in data-flow order, each on a stretch as long as its share of the pins.
set north_groups [list \
  samples      [get_ports {smp_data* smp_valid smp_index*}] \
  coefficients [get_ports {coef_*}] \
  clocks       [get_ports {clk_smp clk_sym rst_smp rst_sym}] \
  settings     [get_ports {set_* stat_*}] \
  error        [get_ports {err_*}] \
  scan         [get_ports {test_mode scan_en scan_in* scan_out*}]]
set north_count 0
foreach {group ports} $north_groups {
  incr north_count [llength $ports]
}
set gap 20.0
set span [expr {$die_width - ([llength $north_groups] / 2 + 1) * $gap}]
set start $gap
foreach {group ports} $north_groups {
  set length [expr {$span * [llength $ports] / $north_count}]
  spread_pins $group $ports north $start [expr {$start + $length}] $pin_layer
  set start [expr {$start + $length + $gap}]
}
spread_pins llr [get_ports {llr_*}] south $gap [expr {$die_width - $gap}] $pin_layer

# Build the power grid
# IHP cells tie their own wells, so the rows need no tap cells.
# The Metal5 straps are the partition's supply pins, which the top's TopMetal1 straps join from above.
define_pdn_grid -name core -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 2.0 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer Metal5 -width 2.6 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
pdngen
save_stage $build_dir floorplan

# Swap the flops for scan flops
insert_scan_flops scan_en
check_supplies
report_utilization scan
save_stage $build_dir scan
