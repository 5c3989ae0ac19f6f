# Top timing and slew ECO

set timing_corners {slow fast}
source flow/demod/setup.tcl

# Read the routed top
read_db $build_dir/route.odb
set_mode func
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]

# Take the clk_smp register nearest the mean arrival while only the functional scenes exist
# With the shift scenes loaded too, the choice ranks registers over both modes and can fall on an engine register,
# which runs on clk_adp in the functional mode and then gives the input budgets no clock latency at all.
set smp_reference [at_mean_arrival clk_smp]

# Time the extracted wires at both corners
extract_wires $build_dir/route.spef

# Add the shift mode at both corners on the same wires
# The register port's inputs are timed against the west clk_smp leaf only in the shift mode.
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

# Time the clk_smp inputs' hold 0.08 ns early in both modes
# Their budgets count from the mean clk_smp arrival at the registers. Flat, the partitions' registers count in that
# mean, which put it 0.048 ns earlier at the fast corner than the top alone sees it, and scan_in[7] missed hold
# there by 0.016 ns while the top passed.
set port_hold_margin 0.08
set early_inputs [get_ports {smp*_data* smp*_valid scan_in*}]
foreach mode {func shift} {
  set_mode $mode
  set_input_delay {*}$smp_reference -min -$port_hold_margin $early_inputs
}
set_mode func
report_timing_summary inputs_early

# Judge the routed top against the ECO's margins, in ns
# Hold keeps 0.02 ns in hand, since the rerouted nets are timed on estimates until they are extracted again. Setup
# keeps 0.05 ns, since fill and the final extraction moved a routed top that met 0 ns with no limit miss to a slew
# miss at its limit.
set eco_setup_margin 0.05
set eco_hold_margin 0.02
set limit_misses [count_limit_misses]
set misses [expr {$limit_misses > 0 || [worst_slack -max] < $eco_setup_margin || [worst_slack -min] < $eco_hold_margin}]
puts "eco: [expr {$misses ? "routed design misses" : "routed design meets"}] setup $eco_setup_margin ns, hold $eco_hold_margin ns, $limit_misses limit misses"

if {$misses} {
  set block [ord::get_db_block]

  # Note each cell's master and place before the repair
  remove_fillers
  set before [note_cells]

  # Repair slew and capacitance, then hold and setup, with buffers and sizes only
  # The scan controls are released from case analysis during repair_design, which leaves a held net alone.
  global_route -start_incremental
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_cell_moves

  # Legalize the changed cells and take the wires off their nets
  global_connect
  legalize_changed $before
  set touched [unroute_changed $before]
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $touched nets routed again"

  # Route the touched nets, then fill the rows and check
  global_route -end_incremental
  repair_antennas $diode_cell -ratio_margin $antenna_margin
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

report_utilization eco
save_stage $build_dir eco
