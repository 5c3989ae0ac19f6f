# ECO steps on a routed database

# Return each cell's master and place, by name
proc note_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Return the cells that are new, resized or moved since the note
proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalize the new and resized cells around the cells that kept their master and place
proc legalize_changed {before} {
  set changed [changed_cells $before]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off every net whose pins changed or moved, and return their number
proc unroute_changed {before} {
  set touched {}
  foreach inst [changed_cells $before] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $touched]
}
