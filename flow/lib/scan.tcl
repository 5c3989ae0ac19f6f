# Scan flops and chains

# Return the location of an instance in microns
proc inst_location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
}

# Give a pin a net, making one for an output left open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Replace every plain flop by its scan twin, with the enable on scan_en
proc insert_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    error "scan: no net $scan_enable"
  }
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(df\w+)$} $master_name -> flop]} {
      continue
    }
    set twin [$db findMaster sg13g2_s$flop]
    if {$twin eq "NULL"} {
      error "scan: $master_name has no scan twin"
    }

    # Note the flop's connections, then rebuild it under the same name
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net

    # Loop the flop onto itself until the chains are stitched, so that no input floats
    [$scan_inst findITerm SCD] connect [pin_net $scan_inst Q]
    incr count
  }
  global_connect
  puts "scan: $count flops replaced"
  return $count
}

# Tell whether a flop may end a stretch of a chain, before a latch, a block or a port
# A synchronizer's first stage (names matching first_stage) may not, nor may a flop that drives a port.
proc may_end_stretch {inst first_stage} {
  set net [[$inst findITerm Q] getNet]
  expr {![regexp $first_stage [$inst getName]] && ($net eq "NULL" || [llength [$net getBTerms]] == 0)}
}

# Move the last flop of a stretch that may end it to its end
proc end_stretch {insts first_stage} {
  for {set i [expr {[llength $insts] - 1}]} {$i > 0} {incr i -1} {
    if {[may_end_stretch [lindex $insts $i] $first_stage]} {
      break
    }
  }
  if {$i < 0} {
    return $insts
  }
  concat [lreplace $insts $i $i] [list [lindex $insts $i]]
}

# Stitch chains by location, one clock after another
# Each chain takes a vertical slice of every clock's flops, in the order of the clocks given, and runs south through
# the first clock's slice and north through the next, so that a chain starts and ends near the north edge.
# With a head clock, each chain first takes that clock's flop nearest its scan input, out of its slice.
# A chain ends on its last flop, whose output also drives the scan output. The top puts the lockup latch behind the
# port, on the clock pin that times it.
# A synchronizer's first stage (register names matching first_stage) or a flop that drives a port never ends a chain.
proc stitch_scan_chains {scan_in scan_out clocks {head_clock ""} {first_stage {u_sync_[^.]*\.stage\\?\[0}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chains [llength $scan_in]

  # Take each chain's head flop, nearest its scan input
  set heads {}
  set taken {}
  if {$head_clock ne ""} {
    set candidates {}
    foreach cell [all_registers -clock [get_clocks $head_clock] -edge_triggered -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {[$inst findITerm SCD] ne "NULL" && ![regexp $first_stage [$inst getName]]} {
        lappend candidates [list $inst {*}[inst_location $inst]]
      }
    }
    for {set c 0} {$c < $chains} {incr c} {
      set box [[lindex [[$block findBTerm [lindex $scan_in $c]] getBPins] 0] getBBox]
      set pin_x [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
      set pin_y [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
      set nearest ""
      foreach entry $candidates {
        lassign $entry inst x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {![dict exists $taken [$inst getName]] && ($nearest eq "" || $distance < $best)} {
          set nearest $inst
          set best $distance
        }
      }
      dict set taken [$nearest getName] 1
      lappend heads $nearest
      puts [format "scan: chain %d starts on %s, %.1f um from its scan input" $c [$nearest getName] $best]
    }
  }

  # Sort each clock's scan flops into vertical slices
  set slices {}
  set direction -decreasing
  foreach clock $clocks {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {[$inst findITerm SCD] ne "NULL" && ![dict exists $taken [$inst getName]]} {
        lappend flops [list $inst {*}[inst_location $inst]]
      }
    }
    set flops [lsort -real -index 1 $flops]
    set size [expr {int(ceil([llength $flops] / double($chains)))}]
    for {set c 0} {$c < $chains} {incr c} {
      set slice [lrange $flops [expr {$c * $size}] [expr {($c + 1) * $size - 1}]]
      dict lappend slices $c {*}[lsort -real $direction -index 2 $slice]
    }
    puts "scan: clock $clock, [llength $flops] flops in $chains slices"
    set direction [expr {$direction eq "-decreasing" ? "-increasing" : "-decreasing"}]
  }

  for {set c 0} {$c < $chains} {incr c} {

    # Link the chain from its input port through its flops
    set order [end_stretch [lmap entry [dict get $slices $c] {lindex $entry 0}] $first_stage]
    if {$head_clock ne ""} {
      set order [linsert $order 0 [lindex $heads $c]]
    }
    set previous [[$block findBTerm [lindex $scan_in $c]] getNet]
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [pin_net $inst Q]
    }

    # Drive the output port from the last flop
    drive_port [lindex $scan_out $c] $previous
    puts "scan: chain $c has [llength $order] flops, last [[lindex $order end] getName]"
  }
  global_connect
}

# Return the clock pin that times an output of a hardened block
proc related_clock_pin {inst output} {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && [llength [get_timing_edges -from $pin -to [get_pins "$name/$output"]]] > 0} {
      return $iterm
    }
  }
  error "scan: no clock pin of $name times $output"
}

# Add a lockup latch behind a chain element, open while its clock is low, and return its output net
proc add_lockup_latch {name data_net clock_net x y} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
  set high_net [odb::dbNet_create $block "${name}_high"]
  set out_net [odb::dbNet_create $block "${name}_q"]
  [$tie findITerm L_HI] connect $high_net
  [$latch findITerm RESET_B] connect $high_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm Q] connect $out_net
  foreach cell [list $latch $tie] {
    $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $cell setPlacementStatus PLACED
  }
  return $out_net
}

# Drive an output port from a net, removing the tie or buffer that held it
proc drive_port {port_name net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect
    set loads [llength [$old_net getBTerms]]
    foreach iterm [$old_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        if {[regexp {^sg13g2_(buf|tie)} [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  $port connect $net
}

# Return a list of flops cut into bands by y, each band ordered along x (-increasing or -decreasing)
proc scan_bands {flops count direction} {
  set flops [lsort -real -index 2 $flops]
  set size [expr {int(ceil([llength $flops] / double($count)))}]
  set bands {}
  for {set c 0} {$c < $count} {incr c} {
    lappend bands [lsort -real $direction -index 1 [lrange $flops [expr {$c * $size}] [expr {($c + 1) * $size - 1}]]]
  }
  return $bands
}

# Stitch the chains of a top through its partitions, by location
# Chain c starts at its input port, runs east to west through its band of the trunk-clocked flops in the west box,
# back east through its band of the separate clock's flops (the register port's), then through chain c of each
# partition from west to east, and back west through every eighth flop of the north band to its output port.
# A lockup latch follows each change between the separate clock's flops and trunk-clocked flops, and each
# partition's scan output. The separate clock's flops come second, so that the input port's clock times the
# first hop in the functional mode too. One trunk-clocked flop of the west box follows them, so that the hop into
# the first partition starts on a synchronous clock and no crossing from the separate clock reaches a partition.
# A synchronizer's first stage (register names matching first_stage) never ends a stretch of one clock domain, nor
# the chain.
proc stitch_top_scan_chains {scan_in scan_out partitions west_box separate_clock {first_stage {u_sync_[^.]*\.stage\\?\[0}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chains [llength $scan_in]
  lassign $west_box west_x0 west_y0 west_x1 west_y1

  # Sort the scan flops into the separate clock's, the west box's and the band's
  set separate {}
  foreach cell [all_registers -clock [get_clocks $separate_clock] -edge_triggered -cells] {
    dict set separate [[$block findInst [get_full_name $cell]] getName] 1
  }
  set separate_flops {}
  set west_flops {}
  set band_flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    lassign [inst_location $inst] x y
    if {[dict exists $separate [$inst getName]]} {
      lappend separate_flops [list $inst $x $y]
    } elseif {$x >= $west_x0 && $x <= $west_x1 && $y >= $west_y0 && $y <= $west_y1} {
      lappend west_flops [list $inst $x $y]
    } else {
      lappend band_flops [list $inst $x $y]
    }
  }
  puts "scan: [llength $separate_flops] $separate_clock flops, [llength $west_flops] other west flops, [llength $band_flops] band flops"
  set west_bands [scan_bands $west_flops $chains -decreasing]
  set separate_bands [scan_bands $separate_flops $chains -increasing]
  set band_flops [lsort -real -decreasing -index 1 $band_flops]

  for {set c 0} {$c < $chains} {incr c} {

    # Take the west box's easternmost flop that may end a stretch out of its band, to follow the separate clock's
    set west [lmap entry [lindex $west_bands $c] {lindex $entry 0}]
    for {set i 0} {$i < [llength $west] - 1} {incr i} {
      if {[may_end_stretch [lindex $west $i] $first_stage]} {
        break
      }
    }
    set bridge [list [lindex $west $i]]
    set west [lreplace $west $i $i]
    set separate [lmap entry [lindex $separate_bands $c] {lindex $entry 0}]
    set tail {}
    for {set i $c} {$i < [llength $band_flops]} {incr i $chains} {
      lappend tail [lindex $band_flops $i 0]
    }

    # List the chain's elements in order: kind, instance, clock domain (1 for the separate clock)
    set elements {}
    foreach {domain stretch} [list 0 $west 1 $separate 0 $bridge] {
      foreach inst [end_stretch $stretch $first_stage] {
        lappend elements [list flop $inst $domain]
      }
    }
    foreach partition $partitions {
      lappend elements [list partition $partition 0]
    }
    foreach inst [end_stretch $tail $first_stage] {
      lappend elements [list flop $inst 0]
    }

    # Link the elements from the input port, with a lockup latch at each change of clock and behind each partition
    set port [$block findBTerm [lindex $scan_in $c]]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[lindex $scan_in $c]_chain"]
      $port connect $previous
    }
    set flops 0
    set latches 0
    for {set i 0} {$i < [llength $elements]} {incr i} {
      lassign [lindex $elements $i] kind inst domain
      if {$kind eq "flop"} {
        [$inst findITerm SCD] connect $previous
        set previous [pin_net $inst Q]
        set clock_net [[$inst findITerm CLK] getNet]
        lassign [inst_location $inst] x y
        incr flops
      } else {
        set input [$inst findITerm "scan_in\[$c\]"]
        $input disconnect
        $input connect $previous
        set previous [pin_net $inst "scan_out\[$c\]"]
        set clock_pin [related_clock_pin $inst "scan_out\[$c\]"]
        set clock_net [$clock_pin getNet]

        # Put the latch beside the partition's clock pin, not its scan output
        # By the scan outputs, the latches were the only sinks of the site's gated tree at the partition's far
        # corner, and the tree that reached them came out of routing up to 0.27 ns late.
        set box [$clock_pin getBBox]
        set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
        set y [expr {double([[$inst getBBox] yMax]) / $dbu + 8.0}]

        # Put a latch that feeds the next partition beside that partition's scan input, on its site's clock
        # The hop from the latch has half a clk_smp period, and the wire along the band from the previous
        # partition took 0.7 ns of it. The data side has the other half period.
        set next [expr {$i + 1 < [llength $elements] ? [lindex $elements [expr {$i + 1}]] : ""}]
        if {[lindex $next 0] eq "partition"} {
          set next_inst [lindex $next 1]
          set clock_pin [related_clock_pin $next_inst "scan_out\[$c\]"]
          set clock_net [$clock_pin getNet]
          set box [[$next_inst findITerm "scan_in\[$c\]"] getBBox]
          set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
          set y [expr {double([[$next_inst getBBox] yMax]) / $dbu + 8.0}]
        }
      }
      set next_domain [expr {$i + 1 < [llength $elements] ? [lindex $elements [expr {$i + 1}] 2] : $domain}]
      if {$kind eq "partition" || $next_domain != $domain} {
        set previous [add_lockup_latch "scan_lockup_${c}_$latches" $previous $clock_net $x $y]
        incr latches
      }
    }
    drive_port [lindex $scan_out $c] $previous
    puts "scan: chain $c has $flops top flops, [llength $partitions] partitions and $latches lockup latches"
  }

  # Take the partitions' scan inputs off the tie cells that held them
  set ties 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ties
        break
      }
    }
  }
  puts "scan: $ties tie cells left without loads removed"
  global_connect
}

# Cut a list of {item x y} into groups of at most size items, halving it across its longer side
proc location_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [location_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [location_groups [lrange $sorted $half end] $size]
}

# Drive the loads of a port's net through a tree of buffers, at most fanout loads a driver, grouped by location
proc build_buffer_tree {port_name buffer_cell fanout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  set root [[$block findBTerm $port_name] getNet]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  set sinks [llength $loads]

  # Add a level of buffers until the port drives few enough
  set level 0
  set buffers 0
  while {[llength $loads] > $fanout} {
    set next {}
    set index 0
    foreach group [location_groups $loads $fanout] {
      set name "${port_name}_tree_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_x"]
      [$buffer findITerm X] connect $net
      foreach entry $group {
        [lindex $entry 0] disconnect
        [lindex $entry 0] connect $net
      }
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
      $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $buffer setPlacementStatus PLACED
      set input [$buffer findITerm A]
      $input connect $root
      lappend next [list $input $x $y]
      incr index
    }
    incr buffers $index
    incr level
    set loads $next
  }
  global_connect
  puts "buffer tree: $port_name drives $sinks pins through $buffers buffers in $level levels"
}
