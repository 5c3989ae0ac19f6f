# All-layer ECO steps

# Legalize the new and changed cells with every other cell locked, whatever its status, and restore the status
# Cells that an earlier repair left FIRM would otherwise give way to the new ones.
proc legalize_new {before} {
  set changed {}
  foreach inst [changed_cells $before] {
    dict set changed [$inst getName] 1
  }
  set statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    if {![dict exists $changed [$inst getName]] && $status ni {FIXED LOCKED COVER}} {
      lappend statuses $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
}

# Return each signal net's pins, by net name
proc note_net_pins {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

# Return a net's pins as a sorted list of cell and pin names
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# Return the names of the signal nets that are new or whose pins changed since the note
proc changed_nets {before} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $before $name] || [dict get $before $name] ne [net_pins $net])} {
      lappend changed $name
    }
  }
  return $changed
}

# Return the names of the noted nets whose pins are unchanged
proc unchanged_nets {before} {
  set block [ord::get_db_block]
  set unchanged {}
  dict for {name pins} $before {
    set net [$block findNet $name]
    if {$net ne "NULL" && [net_pins $net] eq $pins} {
      lappend unchanged $name
    }
  }
  return $unchanged
}

# Read a list of names, one a line
proc read_names {file} {
  set source [open $file]
  set names [split [string trim [read $source]] \n]
  close $source
  return $names
}

# Keep the start cells and the unchanged start nets from repair, and return what was kept
# Start cells are also locked in place, since the repair's own legalization moves neighbours of the cells that it
# adds. Cells and nets that were kept already stay so.
proc keep_from_repair {start_cells start_nets} {
  set block [ord::get_db_block]
  set kept {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      lappend kept [list $inst [$inst isDoNotTouch] [$inst getPlacementStatus]]
      $inst setDoNotTouch 1
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  foreach name $start_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: start net $name is missing"
    }
    lappend kept [list $net [$net isDoNotTouch]]
    $net setDoNotTouch 1
  }
  puts "eco: [llength $kept] start cells and nets kept from repair"
  return $kept
}

# Release what keep_from_repair kept
proc release_from_repair {kept} {
  foreach entry $kept {
    lassign $entry object touch status
    $object setDoNotTouch $touch
    if {$status ne ""} {
      $object setPlacementStatus $status
    }
  }
}

# Stop if a start cell is missing, resized or moved
proc check_start_cells {start_cells} {
  set block [ord::get_db_block]
  set changed 0
  set names {}
  dict for {name note} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation]] ne $note} {
      incr changed
      lappend names [expr {$inst eq "NULL" ? "$name (removed)" : "$name ([[$inst getMaster] getName])"}]
    }
  }
  if {$changed > 0} {
    error "eco: $changed start cells moved, resized or removed, such as [lrange $names 0 9]"
  }
  puts "eco: every one of [dict size $start_cells] start cells in its place"
}

# Escape the brackets of a synthesized name, as the database holds them
# Unescaped brackets read as bus bits, and a netlist written from the DEF then names the cell otherwise than the SPEF.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# Return the net on a cell's pin, or stop
proc net_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: pin $pin of $inst_name is not connected"
  }
  return [$iterm getNet]
}

# Return the one cell driving a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no cell driver"
}

# Make a cell and place it at a point in microns
proc add_cell {name master_name x y} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    error "eco: a cell named $name exists already"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name of $master_name could not be made"
  }
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Make a net with a name that is not taken
proc add_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: a net named $name exists already"
  }
  odb::dbNet_create $block $name
}

# Move a pin to a net
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Return the centre of some cells in microns
proc cells_centre {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + 0.5 * ([$box xMin] + [$box xMax])}]
    set y [expr {$y + 0.5 * ([$box yMin] + [$box yMax])}]
  }
  list [expr {$x / [llength $insts] / $dbu}] [expr {$y / [llength $insts] / $dbu}]
}

# Return a net that is high when every net of ones is high and every net of zeros low
# Zeros go into nor gates of up to four inputs, and their outputs and the ones into an and tree.
proc and_of_literals {prefix ones zeros x y} {
  set index 0
  set terms $ones
  for {set first 0} {$first < [llength $zeros]} {incr first 4} {
    set group [lrange $zeros $first [expr {$first + 3}]]
    set size [llength $group]
    set master [dict get {1 sg13g2_inv_1 2 sg13g2_nor2_1 3 sg13g2_nor3_1 4 sg13g2_nor4_1} $size]
    set inst [add_cell ${prefix}_[incr index] $master $x $y]
    foreach pin [lrange {A B C D} 0 [expr {$size - 1}]] net $group {
      [$inst findITerm $pin] connect $net
    }
    set output [add_net ${prefix}_[incr index]_y]
    [$inst findITerm Y] connect $output
    lappend terms $output
    lappend ::eco_read_cells $inst
  }
  while {[llength $terms] > 1} {
    set group [lrange $terms 0 3]
    set size [llength $group]
    set master [dict get {2 sg13g2_and2_1 3 sg13g2_and3_1 4 sg13g2_and4_1} $size]
    set inst [add_cell ${prefix}_[incr index] $master $x $y]
    foreach pin [lrange {A B C D} 0 [expr {$size - 1}]] net $group {
      [$inst findITerm $pin] connect $net
    }
    set output [add_net ${prefix}_[incr index]_x]
    [$inst findITerm X] connect $output
    set terms [concat [lrange $terms 4 end] [list $output]]
    lappend ::eco_read_cells $inst
  }
  lindex $terms 0
}

# Return every net of a buffer tree below a net, buffers only
proc buffer_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend nets {*}[buffer_tree_nets [[[$iterm getInst] findITerm X] getNet]]
    }
  }
  return $nets
}

# Return the net of a list whose nearest load lies nearest a point in microns
proc nearest_net {nets x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set distance [expr {abs($pin_x / double($dbu) - $x) + abs($pin_y / double($dbu) - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $net
      }
    }
  }
  return $nearest
}

# OR a term into a register's data input with an a21o beside it, X = (A1 and A2) or B1
proc or_into_data {register term_a term_b name} {
  set old [[$register findITerm D] getNet]
  lassign [cells_centre [list $register]] x y
  set gate [add_cell $name sg13g2_a21o_1 $x $y]
  set new [add_net ${name}_x]
  [$gate findITerm A1] connect $term_a
  [$gate findITerm A2] connect $term_b
  [$gate findITerm B1] connect $old
  [$gate findITerm X] connect $new
  move_pin $register D $new
  lappend ::eco_read_cells $gate
}

# Return the nets of a clock tree below a net, through buffers and inverters
proc clock_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[clock_tree_nets [$output getNet]]
        }
      }
    }
  }
  return $nets
}

# Return the next flop on a chain from a flop's scan input, or an empty string
proc scan_driver {inst} {
  set net [[$inst findITerm SCD] getNet]
  set driver [driver_of $net]
  if {[string match sg13g2_sdf* [[$driver getMaster] getName]]} {
    return $driver
  }
  return ""
}
