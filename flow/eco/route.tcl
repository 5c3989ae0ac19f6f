# Top ECO of release 3.1, routing

set timing_corners {slow fast}
source flow/demod/setup.tcl
source flow/eco/steps.tcl
set eco_dir build/eco/demod

# Read the placed change
read_db $eco_dir/placed.odb
set_mode func
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the start cells and the nets to route
set start_cells {}
set source [open $eco_dir/start_cells.txt]
while {[gets $source line] >= 0} {
  dict set start_cells [lindex $line 0] [lrange $line 1 2]
}
close $source
set touched [read_names $eco_dir/touched.txt]
set start_nets [read_names $eco_dir/start_nets.txt]
puts "eco: [dict size $start_cells] start cells, [llength $touched] nets to route, [llength $start_nets] start nets unchanged"
check_start_cells $start_cells

# Add the shift mode at both corners
# The register port's inputs are timed against the west clk_smp leaf only in the shift mode, and the new scan hops
# get their hold there.
read_sdc -mode shift constraints/demod_shift.sdc
foreach timing_corner $timing_corners {
  set libraries {}
  foreach lib [get_libs *] {
    foreach suffix [list [dict get $cell_corners $timing_corner] [dict get $sram_corners $timing_corner] $timing_corner] {
      if {[string match *_$suffix [get_name $lib]]} {
        lappend libraries [get_name $lib]
      }
    }
  }
  define_scene shift_$timing_corner -mode shift -liberty $libraries
}
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

# Route the touched nets globally on the released routes
# The incremental router routes the nets whose pins change in its session, so each touched net's pins are taken off
# and put back once it has started. Their old wires go too.
file mkdir $eco_dir/reports
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_layer-$max_layer -clock $trunk_layers
global_route -start_incremental
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name to route"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -congestion_report_file $eco_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_timing_summary global

# Repair the new and changed nets on their global routes, in both modes
# Capacitance keeps 40% in hand and slew 30%, as the released top's routing did, and hold 0.1 ns, which the
# extracted wires take up to 0.06 ns of.
set held [keep_from_repair $start_cells $start_nets]
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 30 -cap_margin 40
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
release_from_repair $held
global_connect
legalize_new $start_cells
global_route -end_incremental
check_start_cells $start_cells
estimate_parasitics -global_routing
report_timing_summary repaired
puts "limits: [count_limit_misses] slew, capacitance and fanout misses"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $eco_dir/reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $eco_dir/reports/global_route_hold.rpt
save_stage $eco_dir global_route

# Repair antennas on the global routes
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_antennas

# Fill the rows again before detailed routing
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# Route in detail
detailed_route -output_drc $eco_dir/reports/route_drc.rpt -verbose 1
check_antennas -report_file $eco_dir/reports/antenna.rpt
check_start_cells $start_cells
report_utilization eco_route
save_stage $eco_dir route
