# Gate-level synthesis

# Arguments: top, output folder, constraints, threads, black boxes, resets, sources
lassign $argv top out sdc threads boxes resets
set sources [lrange $argv 6 end]
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
puts "synth: $top from [llength $sources] sources, $threads threads"
set_thread_count $threads

# Read the slow corner, SRAMs last, from the views that layout and sign-off read
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the wires and cell outlines
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Bar the cells that the layout flow bars
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}

# Keep registers by name and polarity for the RTL comparison
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clear unknown start values at each synchronous reset, for four-state gate simulation
set_reset_inputs $resets
set_reset_gates -where_needed

# Read the sources
set options [list -top $top]
foreach box $boxes {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$sources

# Keep every instantiated clock gate, also one that is always open
link_design
set gates [get_cells -quiet -of_objects [get_pins -quiet */GCLK]]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# Constrain and build
read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out/stages
report_results

# Write the netlist
write_netlist $out/synth.v

# Count cells as sign-off does, buffers and ties aside
set all 0
set logic 0
set buffers 0
foreach cell [get_cells *] {
    incr all
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {![string match sg13g2_tie* [get_property $cell ref_name]]} {
        incr logic
    }
}
set registers [llength [all_registers -cells]]
set counts [open $out/cells.txt w]
puts $counts "design $top"
puts $counts "logic_cells $logic"
puts $counts "buffers $buffers"
puts $counts "all_cells $all"
puts $counts "registers $registers"
close $counts
report_cell_usage > $out/cell_usage.txt
puts "synth: $top has $logic logic cells ($all in all, $registers registers)"
