# Carrier partition metal-only ECO

set timing_corners {slow fast}
source flow/carrier/setup.tcl
source flow/eco/metal_eco.tcl
set eco_dir build/eco/carrier
file mkdir $eco_dir/reports

# Read the released partition
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
set before [eco_note_cells]

# Find the miss count and the gates that read it
# The compare gate gives locked && misses != 3, the count gate the high bit's next value and the nor4 the low
# bit's. With the hunt at the third miss, the compare takes the inverted low bit, the count gate reads
# misses == 1 and the nor4 reads misses != 0.
set misses_low [eco_pin_net [eco_register u_frame_sync.misses\[0\]] Q]
set misses_high [eco_pin_net [eco_register u_frame_sync.misses\[1\]] Q]
set compare [eco_find_sink "miss compare" sg13g2_a21oi_* [list A1 $misses_low A2 $misses_high]]
set count [eco_find_sink "high bit count" sg13g2_o21ai_* [list A1 $misses_high A2 $misses_low]]
set low_bit [eco_find_sink "low bit count" sg13g2_nor4_* [list A $misses_low]]

# Pick the nearest unused spare group with an inverter, a nor2 and a mux2
lassign [eco_centre [list $compare $count $low_bit]] centre_x centre_y
set groups [eco_spare_groups {spare} {inv nor2 mux2} $centre_x $centre_y]
if {[llength $groups] == 0} {
  error "eco: no unused spare group has an inverter, a nor2 and a mux2"
}
lassign [lindex $groups 0] distance group
puts [format "eco: spare group %s, %.1f um from the miss logic, nearest of %d unused" $group $distance [llength $groups]]
set block [ord::get_db_block]
set inverter [$block findInst ${group}_inv]
set nor [$block findInst ${group}_nor2]
set mux [$block findInst ${group}_mux2]

# Edit on the global routes
set_routing_layers -signal $min_layer-$max_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Invert the low bit
eco_take_spare $inverter
set low_inverted [eco_new_net eco_misses_low_inverted]
eco_connect $inverter A $misses_low
eco_connect $inverter Y $low_inverted

# Decode misses == 1
eco_take_spare $nor
set one_miss [eco_new_net eco_one_miss]
eco_connect $nor A $low_inverted
eco_connect $nor B $misses_high
eco_connect $nor Y $one_miss

# Decode misses != 0 with the mux, which passes the low bit when it is set and the high bit otherwise
eco_take_spare $mux
set any_miss [eco_new_net eco_any_miss]
eco_connect $mux S $misses_low
eco_connect $mux A0 $misses_high
eco_connect $mux A1 $misses_low
eco_connect $mux X $any_miss

# Move the three gates onto the new decodes
eco_connect $compare A1 $low_inverted
eco_connect $count A1 $one_miss
eco_connect $count A2 $one_miss
eco_connect $low_bit A $any_miss

# Route the touched nets again, and nothing else
eco_unroute_touched
global_route -end_incremental
detailed_route -output_drc $eco_dir/reports/eco_drc.rpt -verbose 1

# Check the result
eco_check_cells $before
check_placement -verbose
check_antennas -report_file $eco_dir/reports/eco_antenna.rpt
check_supplies

# Time the extracted wires
extract_wires $eco_dir/final.spef
report_timing_summary eco
puts "limits: [count_limit_misses] slew, capacitance and fanout misses"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $eco_dir/reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $eco_dir/reports/final_hold.rpt
report_checks -through [$low_inverted getName] -path_delay min_max -digits 3 > $eco_dir/reports/eco_paths.rpt
save_stage $eco_dir final
write_verilog $eco_dir/final.v
