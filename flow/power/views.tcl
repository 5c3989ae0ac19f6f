# Power views of a stage

set level $::env(POWER_LEVEL)
set stage $::env(POWER_STAGE)
set power_dir $::env(POWER_DIR)

# Read the stage at the typical corner
set ::env(FLOW_CORNER) typ
source flow/$level/setup.tcl
read_db $build_dir/$stage.odb
read_checked_sdc $sdc_file
file mkdir $power_dir

# Write the netlist that the workload runs on
write_verilog $power_dir/netlist.v
puts "power: $level $stage netlist in $power_dir/netlist.v"

# Write its wires at the typical corner
# A stage before routing gets placement estimates. A routed stage takes the extraction that the flow wrote for it,
# and is extracted here where the flow wrote none.
set wires_file $power_dir/wires.spef
set stage_spef $build_dir/$stage.spef
if {$stage in {scan global placed clock tree}} {
  estimate_parasitics -placement -spef_file $wires_file
  puts "power: wires estimated from the placement"
} elseif {[file exists $stage_spef]} {
  file copy -force $stage_spef $wires_file
  puts "power: wires of $stage_spef"
} else {
  extract_wires $wires_file
  puts "power: wires extracted"
}
