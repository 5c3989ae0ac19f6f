# Top clock tree

set timing_corners {slow fast}
source flow/demod/setup.tcl

# Read the placed top
# The functional constraints make the mode func, so that the shift mode can join it for the hold repair below.
read_db $build_dir/placed.odb
set_mode func
read_checked_sdc $sdc_file
set_routing_layers -signal $min_layer-$max_layer -clock $trunk_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the clock sites
# Every cell on the clk_smp pin's net that is no register cuts leaves at a site. Cells under site_k belong to the
# band site k, the others (the west gates and the test clock mux) to the west site.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[$block findInst [get_full_name $cell]] getName] 1
}
set pin_net [[$block findBTerm clk_smp] getNet]
set site_pins {}
set ungated {}
foreach iterm [$pin_net getITerms] {
  set name [[$iterm getInst] getName]
  if {[dict exists $registers $name]} {
    lappend ungated $iterm
  } elseif {[regexp {^(site_[0-9]+)\.} $name -> site]} {
    dict lappend site_pins $site $iterm
  } else {
    dict lappend site_pins west $iterm
  }
}
set sites [lsort -dictionary [dict keys $site_pins]]
if {[llength $sites] != 5} {
  error "clock: found the sites $sites, expected the west site and four band sites"
}

# Find the load gates behind each site's cells
# A clock gate that a site cell drives stops a group of registers that loads seldom. It goes beside the site's
# cells, at the head of its branch, and is a head of its own when the branches are evened out.
set gate_heads {}
foreach site $sites {
  foreach iterm [dict get $site_pins $site] {
    foreach output [[$iterm getInst] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[[$load getInst] getMaster] eq [[ord::get_db] findMaster sg13g2_slgcp_1] && [$load getMTerm] ne "NULL"
            && [[$load getMTerm] getName] eq "CLK"} {
          dict lappend gate_heads $site [$load getInst]
        }
      }
    }
  }
}
set gate_nets {}
dict for {site gates} $gate_heads {
  puts "clock: site $site drives [llength $gates] load gates: [lmap gate $gates {$gate getName}]"
  foreach gate $gates {
    dict set gate_nets [$gate getName] [[$gate findITerm CLK] getNet]
  }
}

# Place each site's cells at the centre of their loads
# Band sites sit on the middle line of the logic strip, between the partitions and the SRAMs.
set partition_top [expr {double([[[lindex [find_copies carrier] 0] getBBox] yMax]) / $dbu}]
set sram_bottom [expr {double([[[lindex [find_copies RM_IHPSG13_2P_256x32*] 0] getBBox] yMin]) / $dbu}]
set strip_y [snap [expr {0.5 * ($partition_top + $sram_bottom)}] 0.42]
set site_location {}
foreach site $sites {
  set cells [lmap iterm [dict get $site_pins $site] {$iterm getInst}]
  lassign [load_centre $cells] x y
  if {$site ne "west"} {
    set y $strip_y
  }
  move_cells $cells $x $y
  if {[dict exists $gate_heads $site]} {
    move_cells [dict get $gate_heads $site] $x $y
  }
  dict set site_location $site [list $x $y]
  puts [format "clock: site %-7s at %7.1f, %5.1f um, %d cells" $site $x $y [llength $cells]]
}

# Take every sink off the pin's net
foreach iterm [$pin_net getITerms] {
  $iterm disconnect
}

# Run the trunk root along the strip from the pin to the centre between the outermost sites
set pin_box [[lindex [[$block findBTerm clk_smp] getBPins] 0] getBBox]
set pin_x [expr {0.5 * ([$pin_box xMin] + [$pin_box xMax]) / $dbu}]
set site_xs [lmap site $sites {lindex [dict get $site_location $site] 0}]
set centre_x [expr {0.5 * ([tcl::mathfunc::min {*}$site_xs] + [tcl::mathfunc::max {*}$site_xs])}]
set root_count [expr {max(1, round(($centre_x - $pin_x) / $trunk_spacing))}]
set split_net [add_repeater_chain clock_trunk_root $trunk_buffer $pin_net \
  [path_points $pin_x $strip_y $centre_x $strip_y $root_count]]
puts [format "clock: trunk root of %d repeaters to %.1f um" $root_count $centre_x]

# Split the trunk at the centre into one branch a site, each with the same number of repeaters
set branch_count 1
foreach site $sites {
  lassign [dict get $site_location $site] x y
  set length [expr {abs($x - $centre_x) + abs($y - $strip_y)}]
  set branch_count [expr {max($branch_count, round($length / $trunk_spacing))}]
}
set tap_nets {}
foreach site $sites {
  lassign [dict get $site_location $site] x y
  set tap_net [add_repeater_chain clock_trunk_$site $trunk_buffer $split_net \
    [path_points $centre_x $strip_y $x $y $branch_count]]
  dict set tap_nets $site $tap_net
  foreach iterm [dict get $site_pins $site] {
    $iterm connect $tap_net
  }
}
puts "clock: [llength $sites] branches of $branch_count repeaters, the last one the site's tap"

# Hang each register on the pin's net on a leaf buffer at its nearest site
set leaf_nets {}
foreach site $sites {
  lassign [dict get $site_location $site] x y
  dict set leaf_nets $site [add_trunk_buffer clock_leaf_$site $leaf_buffer [dict get $tap_nets $site] $x $y]
}
set hung {}
foreach iterm $ungated {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach site $sites {
    lassign [dict get $site_location $site] site_x site_y
    set distance [expr {abs($x / $dbu - $site_x) + abs($y / $dbu - $site_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $site
      set best $distance
    }
  }
  $iterm connect [dict get $leaf_nets $nearest]
  dict incr hung $nearest
}
puts "clock: registers on the ungated leaf by site: $hung"

# Keep the trunk as it is drawn, down to the taps
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} {
    set_dont_touch [$inst getName]
    set_dont_touch [[[$inst findITerm X] getNet] getName]
  }
}
detailed_placement

# Build the trees behind the site cells and the leaf buffers
# Each gated tree holds a partition's clock pin, which it drives early by the partition's own insertion delay.
# No tree waits to spare hold buffers, and the clock gates of the RTL are not copied.
set tree_nets [lmap net [dict values $leaf_nets] {$net getName}]
set heads {}
foreach site $sites {
  dict set heads clock_leaf_$site $site
  set gates [expr {[dict exists $gate_heads $site] ? [dict get $gate_heads $site] : {}}]
  foreach inst [concat [lmap iterm [dict get $site_pins $site] {$iterm getInst}] $gates] {
    dict set heads [$inst getName] $site
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend tree_nets [[$output getNet] getName]
      }
    }
  }
}
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew \
  -no_tree_balance -no_gate_clones

# Hang each load gate straight on its site cell
# The tree builder puts a load gate at a leaf of the site cell's tree, where the gate and the tree behind it made
# its registers the latest of the site by 0.5 ns. At the root they end with the other leaves.
dict for {name root_net} $gate_nets {
  set clock_pin [[$block findInst $name] findITerm CLK]
  set leaf_net [$clock_pin getNet]
  if {$leaf_net eq $root_net} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $root_net
  while {[llength [$leaf_net getITerms]] == 1} {
    set buffer [[lindex [$leaf_net getITerms] 0] getInst]
    set input_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf_net
    set leaf_net $input_net
  }
  puts "clock: $name on the root net [$root_net getName]"
}
global_connect
detailed_placement

# Read the partition's own tree delay behind each of its clock pins
set partition_insertion {}
foreach pin {clk_smp clk_sym} {
  dict set partition_insertion $pin [view_insertion $partition_views/carrier_$budget_corner.lib $pin]
  puts [format "clock: partition tree behind %s %.3f ns" $pin [dict get $partition_insertion $pin]]
}

# Even out the branches and the sites
# The gated trees that hold a partition end latest, the others and the west site's end early. Each round first
# delays whole sites with buffers ahead of their taps, until every site's latest branch meets the latest of all,
# and then each branch with buffers ahead of its gate or leaf buffer, all at the budget corner.
# A partition's registers count at its clock pin, later by the partition's own tree. The tree builder drives the pin
# early by the view's insertion delay, which left the partitions' registers up to 0.4 ns ahead of the top's after
# routing, so a pin that is still early gets buffers ahead of it, beyond those of its gate.
# A site or branch is delayed only by whole buffers that it is early. Rounded up, a buffer overshot the latest, made
# its site the latest, and the sites chased each other through every round, so that no branch was evened out.
set balance_rounds 12
for {set round 0} {$round < $balance_rounds} {incr round} {
  estimate_parasitics -placement
  set arrivals [head_register_arrivals $heads {clk_smp clk_sym clk_adp} $budget_corner]
  set means {}
  set site_latest {}
  dict for {head values} $arrivals {
    dict set means $head [list_mean $values]
  }
  set pin_heads {}
  foreach partition [find_copies carrier] {
    foreach pin {clk_smp clk_sym} {
      set name [$partition getName]/$pin
      set arrival [clock_arrival [get_pins $name] $budget_corner]
      dict set means $name [expr {$arrival + [dict get $partition_insertion $pin]}]
      dict set pin_heads $name [feeding_head [$partition findITerm $pin] $heads]
    }
  }
  dict for {name root_net} $gate_nets {
    dict set pin_heads $name [feeding_head [[$block findInst $name] findITerm CLK] $heads]
  }
  dict for {head value} $means {
    set site [dict get $heads [expr {[dict exists $pin_heads $head] ? [dict get $pin_heads $head] : $head}]]
    if {![dict exists $site_latest $site] || $value > [dict get $site_latest $site]} {
      dict set site_latest $site $value
    }
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  dict for {site value} $site_latest {
    set count [expr {int(floor(($target - $value) / $delay_step))}]
    if {$count > 0} {
      puts [format "clock: round %d, site %s %.3f ns early, %d buffers ahead of its tap" $round $site [expr {$target - $value}] $count]
      delay_ahead [[dict get $tap_nets $site] getFirstDriverInst] A $delay_buffer $count clock_trunk_${site}_delay_$round
      incr added $count
    }
  }
  if {$added == 0} {
    set early {}
    dict for {head value} $means {
      dict set early $head [expr {int(floor(($target - $value) / $delay_step))}]
    }
    # Delay a head that feeds other heads no more than the least early of them, since its buffers delay them too
    set counts $early
    dict for {head feeder} $pin_heads {
      if {[dict exists $counts $feeder] && [dict exists $early $head]} {
        dict set counts $feeder [expr {min([dict get $counts $feeder], [dict get $early $head])}]
      }
    }
    dict for {head feeder} $pin_heads {
      if {[dict exists $counts $feeder] && [dict exists $early $head]} {
        dict set counts $head [expr {[dict get $early $head] - max(0, [dict get $counts $feeder])}]
      }
    }
    # Delay the own registers of a site cell that feeds only load gates behind its root net, leaving the gates
    # The gates cap what the cell itself may take, and the cell's own registers, on the tree builder's short branch
    # of the root net, were left up to 0.8 ns ahead of the gates' registers.
    set feeders {}
    dict for {head feeder} $pin_heads {
      dict lappend feeders $feeder $head
    }
    dict for {feeder children} $feeders {
      set only_gates [dict exists $early $feeder]
      foreach child $children {
        if {![dict exists $gate_nets $child]} {
          set only_gates 0
        }
      }
      set own [expr {$only_gates ? [dict get $early $feeder] - max(0, [dict get $counts $feeder]) : 0}]
      if {$own > 0} {
        # Keep the gates and the buffers already ahead of them on the root net
        set root_net [dict get $gate_nets [lindex $children 0]]
        set kept $children
        foreach iterm [$root_net getITerms] {
          if {[string match clock_branch_* [[$iterm getInst] getName]]} {
            lappend kept [[$iterm getInst] getName]
          }
        }
        set moved [delay_behind $root_net $kept $delay_buffer $own clock_own_${round}_[regsub -all {\W} $feeder _]]
        puts [format "clock: round %d, %s own registers %.3f ns early, %d buffers ahead of its %d other loads" \
          $round $feeder [expr {$target - [dict get $means $feeder]}] $own $moved]
        incr added $own
      }
    }
    dict for {head value} $means {
      set count [dict get $counts $head]
      puts [format "clock: round %d, %-26s mean arrival %.3f ns, %.3f ns early, %d buffers added" \
        $round $head $value [expr {$target - $value}] [expr {max($count, 0)}]]
      if {$count > 0} {
        if {[dict exists $pin_heads $head] && [string match */clk_* $head]} {
          lassign [split $head /] inst_name pin
          set inst [$block findInst $inst_name]
        } else {
          set inst [$block findInst $head]
          set pin [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        }
        delay_ahead $inst $pin $delay_buffer $count clock_branch_${round}_[regsub -all {\W} $head _]
        incr added $count
      }
    }
  }
  if {$added == 0} {
    break
  }
  global_connect
  detailed_placement
}
if {$round == $balance_rounds} {
  error "clock: the branches were still being evened out after $balance_rounds rounds"
}

# Time the built tree
# The port budgets follow the tree's mean arrival once the constraints are read again.
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_timing_summary built
report_clock_latency -scenes $budget_corner -include_internal_latency -digits 3
save_stage $build_dir tree

# Take out the buffers that placement's repair put on long and loaded nets
# Setup repair redoes such buffering only when it gains slack, and a lockup latch that borrows holds the worst slack
# at zero, so otherwise these chains stay and crowd the strip at the first site.
set placement_buffers {}
foreach cell [get_cells -quiet {load_slew* max_cap* max_length* fanout*}] {
  lappend placement_buffers [get_full_name $cell]
}
puts "clock: [llength $placement_buffers] buffers of placement's repair taken out"
if {[llength $placement_buffers] > 0} {
  remove_buffers {*}$placement_buffers
}

# Repair slew and capacitance, then setup and hold at both corners
# Pin swaps and rebuilt logic cones are left out, so that the netlist stays close to the synthesized one.
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# Repair hold in the shift mode as well, at both corners
# The register port's flops take the west clk_smp leaf in the shift mode and the clk_cfg pin in the functional
# mode, so only the shift mode shows the hold of their inputs.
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
  define_scene shift_$timing_corner -mode shift -liberty $libraries
}
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -placement
report_timing_summary shift
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose
check_supplies
check_macros

# Report the repaired tree
estimate_parasitics -placement
report_timing_summary repaired
file mkdir $build_dir/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build_dir/reports/clock_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $build_dir/reports/clock_hold.rpt
report_clock_latency -scenes $budget_corner -include_internal_latency -digits 3
report_clock_skew -scenes $budget_corner -include_internal_latency -digits 3
report_utilization clock
save_stage $build_dir clock
