# Top ECO of release 3.1, change and placement

set timing_corners {slow fast}
source flow/demod/setup.tcl
source flow/eco/steps.tcl
set eco_dir build/eco/demod
file mkdir $eco_dir/reports

# Read the released top
read_db $build_dir/final.odb
set_mode func
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set start [note_cells]
puts "eco: released top has [dict size $start] cells"
set start_pins [note_net_pins]

# Take the metal fill and the filler cells out, to make room
set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
puts "eco: [llength $fills] fill shapes removed"
remove_fillers
set kept [note_cells]
puts "eco: [expr {[dict size $start] - [dict size $kept]}] filler cells removed"

# Read the change netlist
source $eco_dir/change.tcl
puts "eco: change of [llength $change_cells] cells and [llength $change_boundary] nets from released registers"

# Find the released registers' nets that the change reads
set nets {}
foreach entry $change_boundary {
  lassign $entry net_name register pin
  dict set nets $net_name [net_of [escaped $register] $pin]
}

# Make the change's own nets
# A name of the synthesized netlist is kept where the released top does not use it.
foreach entry $change_pins {
  set net_name [lindex $entry 2]
  if {![dict exists $nets $net_name]} {
    set name [expr {[string match _* $net_name] || [$block findNet [escaped $net_name]] ne "NULL" ? "error_power_net$net_name" : [escaped $net_name]}]
    dict set nets $net_name [add_net $name]
  }
}

# Count the free area of the core in square bins, with the fillers out
set bin_size 30.0
set core [$block getCoreArea]
set bin_columns [expr {int(ceil([$core dx] / double($dbu) / $bin_size))}]
set bin_rows [expr {int(ceil([$core dy] / double($dbu) / $bin_size))}]
set free {}
for {set column 0} {$column < $bin_columns} {incr column} {
  for {set row 0} {$row < $bin_rows} {incr row} {
    dict set free $column,$row [expr {$bin_size * $bin_size}]
  }
}
set bin_dbu [expr {$bin_size * $dbu}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set first_column [expr {max(0, int(([$box xMin] - [$core xMin]) / $bin_dbu))}]
  set last_column [expr {min($bin_columns - 1, int(([$box xMax] - [$core xMin] - 1) / $bin_dbu))}]
  set first_row [expr {max(0, int(([$box yMin] - [$core yMin]) / $bin_dbu))}]
  set last_row [expr {min($bin_rows - 1, int(([$box yMax] - [$core yMin] - 1) / $bin_dbu))}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set x0 [expr {max([$box xMin], [$core xMin] + round($column * $bin_dbu))}]
      set x1 [expr {min([$box xMax], [$core xMin] + round(($column + 1) * $bin_dbu))}]
      set y0 [expr {max([$box yMin], [$core yMin] + round($row * $bin_dbu))}]
      set y1 [expr {min([$box yMax], [$core yMin] + round(($row + 1) * $bin_dbu))}]
      if {$x1 > $x0 && $y1 > $y0} {
        dict set free $column,$row [expr {[dict get $free $column,$row] - double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
      }
    }
  }
}

# Find each site's monitor a place with room in the logic strip, nearest its error registers
# The monitor goes to the bin nearest the site's error registers whose block of 9 x 3 bins lies in the strip between
# the partitions' and the SRAMs' halos and has 1.2 times its cell area free, so that its cells legalize close
# together.
set site_area {}
foreach entry $change_cells {
  lassign $entry name master_name site
  set master [$db findMaster $master_name]
  if {![dict exists $site_area $site]} {
    dict set site_area $site 0.0
  }
  dict set site_area $site [expr {[dict get $site_area $site] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set strip_bottom [expr {[tcl::mathfunc::max {*}[lmap inst [find_copies carrier] {expr {[[$inst getBBox] yMax]}}]] / double($dbu) + $partition_halo}]
set strip_top [expr {[tcl::mathfunc::min {*}[lmap inst [find_copies RM_IHPSG13_2P_*] {expr {[[$inst getBBox] yMin]}}]] / double($dbu) - $sram_halo}]
set site_centre {}
dict for {site area} $site_area {
  set seeds [lmap bit {0 7 13} {$block findInst [escaped "$site.u_errors.history_data\[$bit\]\$_DFF_P_"]}]
  lassign [cells_centre $seeds] seed_x seed_y
  set best ""
  dict for {bin room} $free {
    lassign [split $bin ,] column row
    set bin_bottom [expr {[$core yMin] / double($dbu) + ($row - 1) * $bin_size}]
    set bin_top [expr {[$core yMin] / double($dbu) + ($row + 2) * $bin_size}]
    if {$bin_bottom < $strip_bottom || $bin_top > $strip_top} {
      continue
    }
    set sum 0.0
    for {set i -4} {$i <= 4} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        set neighbour [expr {$column + $i}],[expr {$row + $j}]
        if {[dict exists $free $neighbour]} {
          set sum [expr {$sum + [dict get $free $neighbour]}]
        }
      }
    }
    if {$sum < 1.2 * $area} {
      continue
    }
    set x [expr {[$core xMin] / double($dbu) + ($column + 0.5) * $bin_size}]
    set y [expr {[$core yMin] / double($dbu) + ($row + 0.5) * $bin_size}]
    set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      dict set site_centre $site [list $x $y]
    }
  }
  if {$best eq ""} {
    error "eco: no room for $site's monitor of [format %.0f $area] um2"
  }
  puts [format "eco: %s monitor of %.0f um2 at %.1f, %.1f um, %.1f um from its error registers" $site $area {*}[dict get $site_centre $site] $best]
}

# Make the cells at their site's place
# Registers keep their synthesized names and take their scan twins. The other cells take new names.
set site_cells {}
set cells {}
set site_registers {}
foreach entry $change_cells {
  lassign $entry name master_name site
  lassign [dict get $site_centre $site] x y
  if {[regexp {^sg13g2_(df\w+)$} $master_name -> flop]} {
    set inst [add_cell [escaped $name] sg13g2_s$flop $x $y]
    dict lappend site_registers $site $inst
  } else {
    set inst [add_cell error_power_cell$name $master_name $x $y]
  }
  dict set cells $name $inst
  dict lappend site_cells $site $inst
}
foreach entry $change_pins {
  lassign $entry name pin net_name
  [[dict get $cells $name] findITerm $pin] connect [dict get $nets $net_name]
}

# Tie each new register's reset high with a cell of its own, as synthesis does
dict for {site registers} $site_registers {
  foreach inst $registers {
    lassign [cells_centre [list $inst]] x y
    set tie [add_cell "[$inst getName]_tie" sg13g2_tiehi $x $y]
    set net [add_net "[$inst getName]_reset"]
    [$tie findITerm L_HI] connect $net
    [$inst findITerm RESET_B] connect $net
    dict lappend site_cells $site $tie
  }
}

# Spread the new cells from their sites' places with every start cell fixed
# The placer sees the start cells as blockages, so each monitor takes the free sites around its place at a density
# that leaves room for its wires. Stacked at one place and legalized, a monitor filled the strip around it and the
# global routes there asked for three times the tracks they had.
set fixed {}
foreach inst [$block getInsts] {
  if {[dict exists $kept [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
set eco_density 0.55
global_placement -skip_initial_place -density $eco_density -keep_resize_below_overflow 0
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# Legalize the new cells around the fixed start cells
legalize_new $kept
check_placement -verbose
check_start_cells $kept
puts "eco: [llength [changed_cells $kept]] cells placed, every start cell in its place"

# Read each site's result at offset 0xC of its block
# The released read data register takes 0 at that offset, so the term is ORed into its input. The term carries the
# read's qualifiers, offset 0xC of the site's block and no clk_adp reset, or it would also answer TAP_Q at 0x0C and
# every address from 0x3C up with the OR of all four results, and differ from the patched RTL in reset.
set ::eco_read_cells {}
set address_trees {}
for {set bit 0} {$bit < 8} {incr bit} {
  set root [$block findNet "u_register_bridge.rbus_address\[$bit\]"]
  if {$root eq "NULL"} {
    error "eco: no net u_register_bridge.rbus_address\[$bit\]"
  }
  dict set address_trees $bit [buffer_tree_nets $root]
}
foreach site [lsort [dict keys $site_registers]] {
  regexp {site_(\d+)} $site -> index
  set address [expr {((2 + $index) << 4) | 0xC}]
  set data_registers {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set register [$block findInst [escaped "$site.u_settings.rbus_rdata\[$bit\]\$_DFF_P_"]]
    if {$register eq "NULL"} {
      error "eco: no read data register $site.u_settings.rbus_rdata\[$bit\]"
    }
    lappend data_registers $register
  }
  lassign [cells_centre $data_registers] x y
  set ones {}
  set zeros [list [net_of "$site.rst_adp_retimed\$_DFF_P_" Q]]
  for {set bit 0} {$bit < 8} {incr bit} {
    set net [nearest_net [dict get $address_trees $bit] $x $y]
    if {($address >> $bit) & 1} {
      lappend ones $net
    } else {
      lappend zeros $net
    }
  }
  set select [and_of_literals ${site}_error_power_read $ones $zeros $x $y]
  for {set bit 0} {$bit < 16} {incr bit} {
    set result [net_of [escaped "$site.u_power.power\[$bit\]\$_DFFE_PP_"] Q]
    or_into_data [lindex $data_registers $bit] $select $result ${site}_error_power_read_bit$bit
  }
  puts [format "eco: %s reads its result at 0x%02X, beside its read data registers at %.1f, %.1f um" $site $address $x $y]
}

# Set ID bit 0 on a read of ID
# Bit 0 is 0 in the released ID, so the term take_global && address[2:0] == 0 && !rst is ORed into its input. The
# released input is an a21oi whose B1 is the port's reset and whose A2 comes from an a22oi, and that gate's B2 is
# take_global, the select of the global read data.
set id_register [$block findInst [escaped "u_reg_port.cfg_rdata\[0\]\$_SDFFE_PP0P_"]]
if {$id_register eq "NULL"} {
  error "eco: no register u_reg_port.cfg_rdata\[0\]"
}
set input_gate [driver_of [[$id_register findITerm D] getNet]]
if {![string match sg13g2_a21oi_* [[$input_gate getMaster] getName]]} {
  error "eco: ID bit 0 is driven by [[$input_gate getMaster] getName], not an a21oi"
}
set select_gate [driver_of [[$input_gate findITerm A2] getNet]]
if {![string match sg13g2_a22oi_* [[$select_gate getMaster] getName]]} {
  error "eco: the a21oi's A2 is driven by [[$select_gate getMaster] getName], not an a22oi"
}
set take_global [[$select_gate findITerm B2] getNet]
set port_reset [[$input_gate findITerm B1] getNet]
puts "eco: take_global is [$take_global getName] from [[driver_of $take_global] getName], the reset [$port_reset getName]"
set zeros [list $port_reset]
for {set bit 0} {$bit < 3} {incr bit} {
  lappend zeros [net_of [escaped "u_reg_port.address\[$bit\]\$_DFF_P_"] Q]
}
lassign [cells_centre [list $id_register]] x y
set id_select [and_of_literals id_read {} $zeros $x $y]
or_into_data $id_register $take_global $id_select id_read_bit0

# Hang the new registers on their site's clk_sym tree
# The tree behind the site's clk_sym gate ends in leaf buffers, which hang in small groups on parent nets, each driven
# by a buffer on a grandparent net. Each site's new registers get a branch of the same depth: a buffer of the parent
# kind on the grandparent net with room nearest the monitor, and behind it a leaf buffer of the leaf kind for each
# group of at most eight registers, so that they see about the insertion of their neighbours.
set leaf_fanout $clock_cluster_size
foreach site [lsort [dict keys $site_registers]] {
  set gate [$block findInst "$site.u_sym_gate.u_cell"]
  if {$gate eq "NULL"} {
    error "eco: no clk_sym gate $site.u_sym_gate.u_cell"
  }
  set grandparents {}
  foreach net [clock_tree_nets [[$gate findITerm GCLK] getNet]] {
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers == 0} {
      continue
    }
    set leaf [driver_of $net]
    set parent_net [[$leaf findITerm A] getNet]
    set parent [driver_of $parent_net]
    if {![regexp {^sg13g2_(buf|inv)_} [[$parent getMaster] getName]]} {
      continue
    }
    set grandparent_net [[$parent findITerm A] getNet]
    dict set grandparents [$grandparent_net getName] [list $grandparent_net [[$parent getMaster] getName] [[$leaf getMaster] getName]]
  }
  set registers [dict get $site_registers $site]
  lassign [cells_centre $registers] x y
  set best ""
  dict for {name entry} $grandparents {
    set grandparent_net [lindex $entry 0]
    set loads [llength [lmap iterm [$grandparent_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$loads >= $leaf_fanout} {
      continue
    }
    lassign [cells_centre [list [driver_of $grandparent_net]]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $entry
    }
  }
  if {$best eq ""} {
    error "eco: no grandparent net of $site's clk_sym leaves has room for another branch"
  }
  lassign $chosen grandparent_net parent_master leaf_master
  set branch [add_cell ${site}_error_power_clock $parent_master $x $y]
  set branch_net [add_net ${site}_error_power_clock_x]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect $grandparent_net
  [$branch findITerm [expr {[$branch findITerm X] ne "NULL" ? "X" : "Y"}]] connect $branch_net
  set index 0
  foreach group [location_groups [lmap inst $registers {list $inst {*}[cells_centre [list $inst]]}] $leaf_fanout] {
    set group_x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set group_y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    set leaf [add_cell ${site}_error_power_clock_$index $leaf_master $group_x $group_y]
    set leaf_net [add_net ${site}_error_power_clock_${index}_x]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $branch_net
    [$leaf findITerm [expr {[$leaf findITerm X] ne "NULL" ? "X" : "Y"}]] connect $leaf_net
    foreach item $group {
      [[lindex $item 0] findITerm CLK] connect $leaf_net
    }
    incr index
  }
  puts [format "eco: %s clk_sym branch of %d leaves on %s, %.1f um from its driver" $site $index [$grandparent_net getName] $best]
}

# Insert each site's new registers into a chain between two neighbours
# The chains take the band's flops in x order across every domain, so each site's new registers go between a flop of
# the site and the flop that feeds its scan input, never at a chain's tail, where they would lengthen the path to the
# scan output. The new registers shift in the order of a walk from the nearest to the next nearest.
set scan_enable_fanout 8
foreach site [lsort [dict keys $site_registers]] {
  set registers [dict get $site_registers $site]
  lassign [cells_centre $registers] x y
  set best ""
  foreach inst [$block getInsts] {
    if {![string match "$site.*" [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]
        || [dict exists $kept [$inst getName]] == 0 || [scan_driver $inst] eq ""} {
      continue
    }
    lassign [cells_centre [list $inst]] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set next $inst
    }
  }
  if {$best eq ""} {
    error "eco: $site has no flop whose scan input another flop drives"
  }
  set previous [scan_driver $next]
  set order {}
  set left $registers
  set here [cells_centre [list $previous]]
  while {[llength $left] > 0} {
    set nearest ""
    foreach inst $left {
      lassign [cells_centre [list $inst]] flop_x flop_y
      set distance [expr {abs($flop_x - [lindex $here 0]) + abs($flop_y - [lindex $here 1])}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
      }
    }
    lappend order $nearest
    set left [lsearch -all -inline -not -exact $left $nearest]
    set here [cells_centre [list $nearest]]
  }
  set shift_net [[$next findITerm SCD] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $shift_net
    set shift_net [[$inst findITerm Q] getNet]
  }
  move_pin $next SCD $shift_net
  puts "eco: $site shifts [llength $order] new registers between [$previous getName] and [$next getName]"

  # Drive the new scan enables from the net ahead of the next flop's enable buffer
  set enable_leaf [[$next findITerm SCE] getNet]
  set enable_parent [[[driver_of $enable_leaf] findITerm A] getNet]
  set root_buffer [add_cell ${site}_error_power_scan_enable $scan_enable_buffer {*}[cells_centre $registers]]
  set root_net [add_net ${site}_error_power_scan_enable_x]
  [$root_buffer findITerm A] connect $enable_parent
  [$root_buffer findITerm X] connect $root_net
  set index 0
  foreach group [location_groups [lmap inst $registers {list $inst {*}[cells_centre [list $inst]]}] $scan_enable_fanout] {
    set buffer [add_cell ${site}_error_power_scan_enable_$index $scan_enable_buffer {*}[cells_centre [lmap item $group {lindex $item 0}]]]
    set net [add_net ${site}_error_power_scan_enable_${index}_x]
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm X] connect $net
    foreach item $group {
      [[lindex $item 0] findITerm SCE] connect $net
    }
    incr index
  }
  puts "eco: $site scan enable from [$enable_parent getName] through [expr {$index + 1}] buffers"
}

# Legalize the clock and scan buffers
global_connect
legalize_new $kept
check_placement -verbose
check_start_cells $kept
puts "eco: [llength [changed_cells $kept]] cells added, every start cell in its place"

# Repair slew, capacitance and setup of the new and changed nets only
# Every start cell and every net whose pins the change left alone is kept from repair, so that the released logic
# stays as it is. The long nets are the result bits to the read terms and the branches of the clock and scan enable.
# Setup keeps 1 ns in hand on placement estimates, which the global routes of the strip take some of.
set eco_setup_margin 1.0
estimate_parasitics -placement
set held [keep_from_repair $kept [unchanged_nets $start_pins]]
repair_design -slew_margin 10 -cap_margin 10
check_start_cells $kept
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_cell_moves
check_start_cells $kept
release_from_repair $held
global_connect
legalize_new $kept
check_placement -verbose

# List the start cells, the nets to route again, which are new or have new pins, and the unchanged start nets
check_start_cells $kept
set touched [changed_nets $start_pins]
set out [open $eco_dir/touched.txt w]
puts $out [join [lsort $touched] \n]
close $out
set out [open $eco_dir/start_nets.txt w]
puts $out [join [lsort [unchanged_nets $start_pins]] \n]
close $out
set out [open $eco_dir/start_cells.txt w]
dict for {name note} $kept {
  puts $out [list $name {*}$note]
}
close $out
puts "eco: [llength $touched] nets to route, listed in $eco_dir/touched.txt"

# Time the placed change on placement estimates
estimate_parasitics -placement
report_timing_summary placed
puts "limits: [count_limit_misses] slew, capacitance and fanout misses"
report_checks -path_delay max -through [get_nets -hierarchical *u_power*] -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $eco_dir/reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $eco_dir/reports/placed_hold.rpt
report_utilization eco_placed
save_stage $eco_dir placed
