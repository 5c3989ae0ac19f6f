# Carrier partition timing ECO

set timing_corners {slow fast}
source flow/carrier/setup.tcl

# Read the routed partition
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]

# Time the extracted wires at both corners
extract_wires $build_dir/route.spef
report_timing_summary routed
set limit_misses [count_limit_misses]
set misses [expr {$limit_misses > 0 || [worst_slack -max] < $eco_setup_margin || [worst_slack -min] < $eco_hold_margin}]
puts "eco: [expr {$misses ? "routed design misses" : "routed design meets"}] setup $eco_setup_margin ns, hold $eco_hold_margin ns, $limit_misses limit misses"

if {$misses} {
  set block [ord::get_db_block]

  # Note each cell's master and place before the repair
  remove_fillers
  set before [note_cells]

  # Repair hold first, then setup, with buffers and sizes only
  global_route -start_incremental
  repair_design
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_cell_moves

  # Legalize the changed cells and take the wires off their nets
  legalize_changed $before
  set touched [unroute_changed $before]
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $touched nets routed again"

  # Route the touched nets, then fill and check
  global_route -end_incremental
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
  check_antennas -report_file $build_dir/reports/eco_antenna.rpt
  check_placement -verbose
  check_supplies

  # Time the repaired wires
  extract_wires $build_dir/eco.spef
  report_timing_summary eco
  puts "eco: [count_limit_misses] limit misses after the repair"
}

# Report the final partition
file mkdir $build_dir/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build_dir/reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $build_dir/reports/final_hold.rpt
report_clock_tree_latency
report_utilization final
save_stage $build_dir final
write_verilog $build_dir/final.v
