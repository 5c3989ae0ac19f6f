# Top metal-only ECO

set timing_corners {slow fast}
set design demod
set build_dir build/demod
set sdc_file constraints/demod_func.sdc
set eco_dir build/eco/demod
set partition_views build/eco/carrier
source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/eco/metal_eco.tcl
file mkdir $eco_dir/reports

# Read the SRAMs and the partition after its own ECO
# The partition's LEF is that of release 1.0, and its timing views are new.
read_sram_views {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_lef $partition_views/carrier.lef
foreach timing_corner $timing_corners {
  read_liberty -corner $timing_corner $partition_views/carrier_$timing_corner.lib
}

# Read the released top
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
extract_wires $eco_dir/release.spef
report_timing_summary release
set before [eco_note_cells]

# Find the read data registers of bits 0 and 1 and the address registers
set block [ord::get_db_block]
set data_low [eco_register u_reg_port.cfg_rdata\[0\]]
set data_high [eco_register u_reg_port.cfg_rdata\[1\]]
set next_low [eco_pin_net $data_low D]
set next_high [eco_pin_net $data_high D]
set address {}
foreach bit {0 1 2} {
  lappend address [eco_pin_net [eco_register u_reg_port.address\[$bit\]] Q]
}

# Find take_global, the select of the global read data in bit 0's input logic
# Bit 0's input is an a21oi whose A2 comes from an a22oi. That gate's B1 carries the global read data and its B2 the
# buffered take_global, which also loads every other bit.
set select_gate [eco_driver [eco_pin_net [eco_driver $next_low sg13g2_a21oi_*] A2] sg13g2_a22oi_*]
set take_global [eco_unbuffered [eco_pin_net $select_gate B2]]
puts "eco: take_global is [$take_global getName], driven by [[eco_driver $take_global sg13g2_nor2_*] getName]"

# Pick the two nearest unused spare groups
# The first gives the address decode, the select and bit 0's mux, the second the take_global decode and bit 1's mux.
lassign [eco_centre [list $data_low $data_high]] centre_x centre_y
set groups [eco_spare_groups {spare_west spare_strip} {inv nor2 nand2 mux2} $centre_x $centre_y]
if {[llength $groups] == 0} {
  error "eco: no unused spare group has an inverter, a nor2, a nand2 and a mux2"
}
lassign [lindex $groups 0] distance first
set groups [lsearch -all -inline -not -index 1 [eco_spare_groups {spare_west spare_strip} {nor2 mux2} $centre_x $centre_y] $first]
if {[llength $groups] == 0} {
  error "eco: no second unused spare group has a nor2 and a mux2"
}
lassign [lindex $groups 0] second_distance second
puts [format "eco: spare groups %s and %s, %.1f and %.1f um from the read data registers" \
  $first $second $distance $second_distance]

# Edit on the global routes
set_routing_layers -signal Metal2-TopMetal1
foreach {layer adjustment} {Metal2 0.4 Metal3 0.1 Metal4 0.05 Metal5 0.05 TopMetal1 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Decode address bits 1 and 0 at zero
set low_zero [eco_new_net eco_address_low_zero]
eco_take_spare [$block findInst ${first}_nor2]
eco_connect [$block findInst ${first}_nor2] A [lindex $address 0]
eco_connect [$block findInst ${first}_nor2] B [lindex $address 1]
eco_connect [$block findInst ${first}_nor2] Y $low_zero

# Decode take_global with address bit 2 at zero
set global_inverted [eco_new_net eco_take_global_inverted]
eco_take_spare [$block findInst ${first}_inv]
eco_connect [$block findInst ${first}_inv] A $take_global
eco_connect [$block findInst ${first}_inv] Y $global_inverted
set global_low [eco_new_net eco_take_global_low]
eco_take_spare [$block findInst ${second}_nor2]
eco_connect [$block findInst ${second}_nor2] A [lindex $address 2]
eco_connect [$block findInst ${second}_nor2] B $global_inverted
eco_connect [$block findInst ${second}_nor2] Y $global_low

# Select the ID read, low while the port takes ID
set reading [eco_new_net eco_id_read_inverted]
eco_take_spare [$block findInst ${first}_nand2]
eco_connect [$block findInst ${first}_nand2] A $low_zero
eco_connect [$block findInst ${first}_nand2] B $global_low
eco_connect [$block findInst ${first}_nand2] Y $reading

# Clear bit 0 on an ID read, passing the select's own low level
set new_low [eco_new_net eco_rdata_next_low]
eco_take_spare [$block findInst ${first}_mux2]
eco_connect [$block findInst ${first}_mux2] S $reading
eco_connect [$block findInst ${first}_mux2] A0 $reading
eco_connect [$block findInst ${first}_mux2] A1 $next_low
eco_connect [$block findInst ${first}_mux2] X $new_low
eco_connect $data_low D $new_low

# Set bit 1 on an ID read to bit 0's old input, which is high unless the port is in reset
set new_high [eco_new_net eco_rdata_next_high]
eco_take_spare [$block findInst ${second}_mux2]
eco_connect [$block findInst ${second}_mux2] S $reading
eco_connect [$block findInst ${second}_mux2] A0 $next_low
eco_connect [$block findInst ${second}_mux2] A1 $next_high
eco_connect [$block findInst ${second}_mux2] X $new_high
eco_connect $data_high D $new_high

# Take the metal fill off, route the touched nets again and fill anew
# The fill would block the new wires, and each metal gets its fill back by the same rules.
set fills [$block getFills]
puts "eco: [llength $fills] fill shapes removed"
foreach fill $fills {
  odb::dbFill_destroy $fill
}
eco_unroute_touched
global_route -end_incremental
detailed_route -output_drc $eco_dir/reports/eco_drc.rpt -verbose 1
density_fill -rules $platform_dir/fill.json
puts "eco: [llength [$block getFills]] fill shapes added"

# Check the result
eco_check_cells $before
check_placement -verbose
check_antennas -report_file $eco_dir/reports/eco_antenna.rpt
check_supplies
check_macros

# Time the extracted wires
extract_wires $eco_dir/final.spef
report_timing_summary eco
puts "limits: [count_limit_misses] slew, capacitance and fanout misses"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $eco_dir/reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $eco_dir/reports/final_hold.rpt
report_checks -through [$reading getName] -path_delay min_max -digits 3 > $eco_dir/reports/eco_paths.rpt
save_stage $eco_dir final
write_verilog $eco_dir/final.v
