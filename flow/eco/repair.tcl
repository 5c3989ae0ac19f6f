# Top ECO of release 3.1, timing and slew repair on the routed change

set timing_corners {slow fast}
source flow/demod/setup.tcl
source flow/eco/steps.tcl
set eco_dir build/eco/demod

# Read the routed change
read_db $eco_dir/route.odb
set_mode func
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set start_cells {}
foreach line [read_names $eco_dir/start_cells.txt] {
  dict set start_cells [lindex $line 0] [lrange $line 1 2]
}
set start_nets [read_names $eco_dir/start_nets.txt]

# Time the extracted wires at both corners, in both modes
extract_wires $eco_dir/route.spef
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
  define_scene shift_$timing_corner -mode shift -liberty $libraries -spef wires_$timing_corner
}
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
report_timing_summary routed

# Judge the routed change against the released top's ECO margins, in ns
set eco_setup_margin 0.05
set eco_hold_margin 0.02
set limit_misses [count_limit_misses]
set misses [expr {$limit_misses > 0 || [worst_slack -max] < $eco_setup_margin || [worst_slack -min] < $eco_hold_margin}]
puts "eco: [expr {$misses ? "routed change misses" : "routed change meets"}] setup $eco_setup_margin ns, hold $eco_hold_margin ns, $limit_misses limit misses"

if {$misses} {
  # Repair the new and changed nets only, with buffers and sizes
  remove_fillers
  set before [note_cells]
  set held [keep_from_repair $start_cells $start_nets]
  global_route -start_incremental
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_cell_moves
  release_from_repair $held

  # Legalize the changed cells and take the wires off their nets
  global_connect
  legalize_new $before
  set touched [unroute_changed $before]
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $touched nets routed again"

  # Route the touched nets, then fill the rows and check
  global_route -end_incremental
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $eco_dir/reports/repair_drc.rpt -verbose 1
  check_antennas -report_file $eco_dir/reports/repair_antenna.rpt
  check_placement -verbose
  check_supplies

  # Time the repaired wires
  extract_wires $eco_dir/repair.spef
  report_timing_summary repaired
  puts "eco: [count_limit_misses] limit misses after the repair"
}

check_start_cells $start_cells
report_utilization eco_repair
save_stage $eco_dir repair
