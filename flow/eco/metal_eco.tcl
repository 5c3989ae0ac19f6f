# Metal-only ECO steps

# Nets whose pins change, by name
set ::eco_touched {}

# Return a net by name, or stop
proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# Return a cell by name, or stop
proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

# Return the net on a cell's pin, or stop
proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: pin $pin of [$inst getName] is not connected"
  }
  return [$iterm getNet]
}

# Follow buffers back from a net to the net that its first logic gate drives
proc eco_unbuffered {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [eco_pin_net $driver A]
  }
}

# Return the one cell on a net whose master matches a pattern, with the given pins on the given nets
# Stops unless exactly one cell matches, so that a changed netlist cannot be edited by mistake.
proc eco_find_sink {label master_pattern pins} {
  set found {}
  set first_net [lindex $pins 1]
  foreach iterm [$first_net getITerms] {
    set inst [$iterm getInst]
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set matches 1
    foreach {pin net} $pins {
      set other [$inst findITerm $pin]
      if {$other eq "NULL" || [$other getNet] ne $net} {
        set matches 0
      }
    }
    if {$matches && $inst ni $found} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: $label matches [llength $found] cells, not one"
  }
  set inst [lindex $found 0]
  puts "eco: $label is [$inst getName] ([[$inst getMaster] getName])"
  return $inst
}

# Return the centre of some cells, in database units
proc eco_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Tell whether a spare cell is unused, with every input on its group's tie nets and no output load
proc eco_spare_unused {inst prefix} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![regexp "^${prefix}_(high|low)\$" [$net getName]]} {
      return 0
    }
  }
  return 1
}

# Return the unused spare groups that hold every gate kind asked for, nearest first, as {distance prefix}
# Group prefixes are a group name and its number, such as spare_west_4.
proc eco_spare_groups {group_names kinds x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach group_name $group_names {
    for {set index 0} {[$block findInst ${group_name}_${index}_tie_low] ne "NULL"} {incr index} {
      set prefix ${group_name}_$index
      set usable 1
      foreach kind $kinds {
        set inst [$block findInst ${prefix}_$kind]
        if {$inst eq "NULL" || ![eco_spare_unused $inst $prefix]} {
          set usable 0
        }
      }
      if {!$usable} {
        continue
      }
      lassign [eco_centre [list [$block findInst ${prefix}_$kind]]] group_x group_y
      lappend groups [list [expr {double(abs($group_x - $x) + abs($group_y - $y)) / $dbu}] $prefix]
    }
  }
  lsort -real -index 0 $groups
}

# Note a net as touched
proc eco_touch {net} {
  dict set ::eco_touched [$net getName] $net
}

# Take a spare cell into use: its inputs leave the tie nets
# Spares and their tie nets are kept from repair, so each is released for the edit and the tie net kept again.
proc eco_take_spare {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      eco_touch $net
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch $kept
    }
  }
  set box [$inst getBBox]
  puts [format "eco: spare %s (%s) at %.2f %.2f um taken" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}] \
    [expr {double([$box yMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Connect a pin to a net, moving it off its old net
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_touch $old
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
  puts "eco: [$inst getName]/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

# Make a new net for a spare cell's output
proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: a net named $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  eco_touch $net
  return $net
}

# Take the wires off every touched net
proc eco_unroute_touched {} {
  dict for {name net} $::eco_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $::eco_touched] nets to route again: [join [dict keys $::eco_touched] { }]"
}

# Return each cell's master, place and orientation, by name
proc eco_note_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Stop if any cell was added, removed, resized, moved or turned since the note
proc eco_check_cells {before} {
  set after [eco_note_cells]
  set changed {}
  dict for {name note} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $note} {
      lappend changed $name
    }
  }
  dict for {name note} $after {
    if {![dict exists $before $name]} {
      lappend changed $name
    }
  }
  if {[llength $changed] > 0} {
    error "eco: [llength $changed] cells changed master, place or presence: [lrange $changed 0 9]"
  }
  puts "eco: all [dict size $after] cells keep their master and place"
}

# Return a register by its RTL name, whatever the synthesis appended
# Tie cells of a register's reset carry its name too, so only sequential cells count.
proc eco_register {name} {
  set found {}
  set length [string length $name]
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] isSequential] && ($plain eq $name || [string range $plain 0 $length] eq "${name}\$")} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: register $name matches [llength $found] cells, not one"
  }
  return [lindex $found 0]
}

# Return the driver of a net, which must match a master pattern
proc eco_driver {net master_pattern} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match $master_pattern [[$inst getMaster] getName]]} {
        error "eco: [$net getName] is driven by [[$inst getMaster] getName], not $master_pattern"
      }
      return $inst
    }
  }
  error "eco: [$net getName] has no driver"
}
