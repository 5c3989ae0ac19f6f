# Carrier partition views after the ECO

source flow/carrier/setup.tcl
set eco_dir build/eco/carrier

# Read the partition after its ECO
read_db $eco_dir/final.odb

# Write the outline, pins and blocked layers, which the ECO must leave as released
write_abstract_lef -bloat_occupied_layers $eco_dir/$design.lef

# Write the corner's timing view from constraints without input drivers
# Driving cells would be counted into every input arc, and the top times its own drivers.
set constraints [open $sdc_file]
set view_sdc $eco_dir/abstract_$corner.sdc
set out [open $view_sdc w]
foreach line [split [read $constraints] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $out $line
  }
}
close $constraints
close $out

# Time the built tree on the extracted wires
set ::clock_tree_built 1
read_checked_sdc $view_sdc
set_propagated_clock [all_clocks]
extract_wires $eco_dir/abstract_$corner.spef
report_timing_summary abstract
write_timing_model -library_name ${design}_$corner $eco_dir/${design}_$corner.lib
puts "abstract: $eco_dir/$design.lef and ${design}_$corner.lib"
