# Flat design for timing

# Read the session's inputs
source $::env(FLAT_SETTINGS)
puts "flat: $level, mode $mode, corner $corner"

# Read the kit views of the corner
set ::env(FLOW_CORNER) $corner
source flow/lib/kit.tcl
if {$level eq "demod"} {
  read_sram_views {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
}

# Read the netlists and link the top with its partitions
foreach netlist $netlists {
  puts "flat: netlist $netlist"
  read_verilog $netlist
}
link_design $level -hier

# Annotate each level's parasitics, a partition's at its instance
foreach {instance spef} $parasitics {
  if {$instance eq ""} {
    puts "flat: parasitics $spef"
    read_spef $spef
  } else {
    puts "flat: parasitics $spef at $instance"
    read_spef -path $instance $spef
  }
}

# Stop at a driver that has loads but no parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach name [split $annotation \n] {
  set pin [get_pins -quiet [string trim $name]]
  if {[llength $pin] != 1} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare [string trim $name]
  }
}
if {[llength $bare] > 0} {
  error "[llength $bare] loaded drivers have no parasitics, such as [lrange $bare 0 4]"
}
puts "flat: every loaded driver annotated"

# Read the mode's constraints behind the built tree
set ::clock_tree_built 1
foreach sdc $constraints {
  puts "flat: constraints $sdc"
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
