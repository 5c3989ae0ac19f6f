# Workload power estimate

source flow/lib/checks.tcl

set level $::env(POWER_LEVEL)
set stage $::env(POWER_STAGE)
set power_dir $::env(POWER_DIR)
set saif_file $::env(POWER_SAIF)
set annotation_floor 0.95

# Read the typical views and the stage's netlist
foreach liberty_file $::env(POWER_LIBERTY) {
  read_liberty $liberty_file
}
read_verilog $power_dir/netlist.v
link_design $level
read_checked_sdc $::env(POWER_SDC)

# Time the clocks through their tree once one is built
if {$stage in {scan global placed}} {
  puts "power: $stage has no clock tree, clocks stay ideal"
} else {
  set_propagated_clock [all_clocks]
  puts "power: clocks propagated through the tree"
}
read_spef $power_dir/wires.spef

# Read the workload's activity
if {![file exists $saif_file]} {
  error "power: no activity file $saif_file"
}
read_saif -scope $::env(POWER_SCOPE) $saif_file

# Count the cell pins that the activity file reaches, clock pins included
sta::redirect_string_begin
report_activity_annotation -report_unannotated
set annotation_report [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation_report "\n"] {
  set line [string trim $line]
  if {[string first / $line] > 0} {
    dict set unannotated $line 1
  }
}
set cell_pins 0
set annotated_pins 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "internal"} {
    continue
  }
  incr cell_pins
  if {![dict exists $unannotated [get_full_name $pin]]} {
    incr annotated_pins
  }
}
if {$cell_pins == 0} {
  error "power: $level at $stage has no cell pins"
}
set annotated_share [expr {double($annotated_pins) / $cell_pins}]
puts [format "power: %d of %d cell pins annotated (%.1f%%, at least %.0f%%)" \
  $annotated_pins $cell_pins [expr {100.0 * $annotated_share}] [expr {100.0 * $annotation_floor}]]
if {$annotated_share < $annotation_floor} {
  error "power: $saif_file reaches too few cell pins of $level at $stage"
}

# Write the power of every instance
set scene [lindex [sta::scenes] 0]
set table [open $power_dir/instances.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} "\t"]
foreach inst [get_cells *] {
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [concat [list $name [get_property $inst ref_name]] [sta::instance_power $inst $scene]] "\t"]
}
close $table

# Write the activity that the analysis used on every port and cell pin
set activity_file [open $power_dir/activity.tcl w]
foreach object [concat [get_ports *] [get_pins -hierarchical *]] {
  if {[get_property $object direction] eq "internal"} {
    continue
  }
  set name [string map {\\ {} / .} [get_full_name $object]]
  lassign [get_property $object activity] density duty
  puts $activity_file "set \"::so::activity([string map {\[ \\\[ \] \\\] \$ \\\$} $name])\" {$density $duty}"
}
close $activity_file

report_power
puts "power: $level $stage, instance power and pin activity in $power_dir"
