# Clock trunk helpers

# Place a buffer driven by a net, and return the net that it drives
proc add_trunk_buffer {name cell input_net x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block "${name}_x"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Run a chain of buffers from a net through a list of points, and return the net that the last one drives
proc add_repeater_chain {name cell input_net points} {
  set net $input_net
  set index 0
  foreach point $points {
    set net [add_trunk_buffer ${name}_$index $cell $net {*}$point]
    incr index
  }
  return $net
}

# Return evenly spaced points along an L-shaped path, first along x, then along y, ending at its far end
proc path_points {x0 y0 x1 y1 count} {
  set run_x [expr {abs($x1 - $x0)}]
  set run_y [expr {abs($y1 - $y0)}]
  set total [expr {$run_x + $run_y}]
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$total * $i / double($count)}]
    if {$along <= $run_x} {
      lappend points [list [expr {$x0 + ($x1 >= $x0 ? $along : -$along)}] $y0]
    } else {
      set down [expr {$along - $run_x}]
      lappend points [list $x1 [expr {$y0 + ($y1 >= $y0 ? $down : -$down)}]]
    }
  }
  return $points
}

# Return the mean location of the input pins on the nets that the instances drive
proc load_centre {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lassign [$load getAvgXY] found x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    error "clock: [llength $insts] cells drive no loads"
  }
  list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]
}

# Move instances to a location; legalization spreads them
proc move_cells {insts x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst $insts {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
}

# Return the clock arrival at a pin, midway between early and late, of the first clock's rising edge
proc clock_arrival {pin {scene ""}} {
  sta::redirect_string_begin
  if {$scene eq ""} {
    report_arrival -digits 4 $pin
  } else {
    report_arrival -scene $scene -digits 4 $pin
  }
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {0.5 * ($early + $late)}
}

# Return the name of the first of the head cells met going back from a clock pin through the tree's buffers
proc feeding_head {iterm heads} {
  for {set step 0} {$step < 100} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    if {[dict exists $heads [$driver getName]]} {
      return [$driver getName]
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Return, for each head cell, the clock arrivals at the registers behind it, at one scene or the only one
proc head_register_arrivals {heads clocks {scene ""}} {
  set block [ord::get_db_block]
  set arrivals {}
  set seen {}
  foreach clock $clocks {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set head [feeding_head [$inst findITerm [string range $name [expr {$slash + 1}] end]] $heads]
      set arrival [clock_arrival $pin $scene]
      if {$head ne "" && $arrival ne ""} {
        dict lappend arrivals $head $arrival
      }
    }
  }
  return $arrivals
}

# Return the clock tree delay behind a hardened block's clock pin, as its timing view gives it
# The value is midway between the shortest and the longest path, at the middle slew of the view's table.
proc view_insertion {lib_file pin} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "clock: $lib_file has no pin $pin"
  }
  set next [string first "pin(" $text [expr {$start + 1}]]
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type;" $text $start]
    if {$at < 0 || ($next >= 0 && $at > $next)
        || ![regexp -start $at {cell_rise\([^)]*\)\s*\{\s*values\("([^"]*)"\)} $text -> values]} {
      error "clock: $lib_file gives no $type for $pin"
    }
    set values [split $values ,]
    lappend delays [lindex $values [expr {[llength $values] / 2}]]
  }
  list_mean $delays
}

# Return the mean of a list of numbers
proc list_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Put a chain of buffers between a net and all its loads but the kept cells, beside the driver, named from a prefix
# The new buffers and nets are kept as they are drawn, like the net that they leave.
proc delay_behind {net kept_names cell count prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set kept [$net isDoNotTouch]
  set driver [$net getFirstDriverInst]
  set box [$driver getBBox]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $kept_names} {
      lappend loads $iterm
    }
  }
  $net setDoNotTouch 0
  set cells {}
  set nets {}
  set input_net $net
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $master ${prefix}_$i]
    set next [odb::dbNet_create $block ${prefix}_${i}_x]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $next
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend cells $buffer
    lappend nets $next
    set input_net $next
  }
  foreach iterm $loads {
    set load_kept [[$iterm getInst] isDoNotTouch]
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input_net
    [$iterm getInst] setDoNotTouch $load_kept
  }
  foreach item [concat $cells $nets [list $net]] {
    $item setDoNotTouch $kept
  }
  return [llength $loads]
}

# Put a chain of buffers ahead of a cell's or a block's clock pin, beside the pin, named from a prefix
# The new buffers and nets are kept as they are drawn, like the net that they join.
proc delay_ahead {inst pin cell count prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set input [$inst findITerm $pin]
  set net [$input getNet]
  set kept [$net isDoNotTouch]
  set inst_kept [$inst isDoNotTouch]
  set box [$input getBBox]
  set cells {}
  set nets [list $net]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $master ${prefix}_$i]
    set next [odb::dbNet_create $block ${prefix}_${i}_x]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend cells $buffer
    lappend nets $next
    set net $next
  }
  $input disconnect
  $input connect $net
  foreach cell $cells {
    $cell setDoNotTouch $kept
  }
  foreach net $nets {
    $net setDoNotTouch $kept
  }
  $inst setDoNotTouch $inst_kept
}
