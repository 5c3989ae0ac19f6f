# Floorplan helpers

# Snap a length to a pitch, rounding down or up
proc snap {value pitch {direction down}} {
  set steps [expr {$value / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  expr {round($steps) * $pitch}
}

# Return the width and height of an instance's master in microns
proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Spread ports evenly along a stretch of one die edge
# Edges are north, south, east and west; start and end run west to east or south to north, in microns.
proc spread_pins {label ports edge start end layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set names [lsort -dictionary [lmap port $ports {get_full_name $port}]]
  set count [llength $names]
  if {$count == 0} {
    error "pins: no $label ports"
  }
  set pitch [expr {($end - $start) / $count}]
  set position [expr {$start + 0.5 * $pitch}]
  foreach name $names {
    switch $edge {
      north {set location [list $position [expr {double([$die yMax]) / $dbu}]]}
      south {set location [list $position [expr {double([$die yMin]) / $dbu}]]}
      west  {set location [list [expr {double([$die xMin]) / $dbu}] $position]}
      east  {set location [list [expr {double([$die xMax]) / $dbu}] $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  puts [format "pins: %-12s %3d on the %s edge, %.0f to %.0f um, pitch %.2f um" $label $count $edge $start $end $pitch]
}

# Return registers and the cells that feed them
# The walk goes back from each register's inputs through logic and stops at any register.
proc fanin_cone {seeds} {
  set block [ord::get_db_block]
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [[$block findInst [get_full_name $cell]] getName] 1
  }
  set cone {}
  foreach inst $seeds {
    dict set cone [$inst getName] 1
  }
  set queue $seeds
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set name [$source getName]
        if {[dict exists $cone $name] || [dict exists $registers $name]} {
          continue
        }
        dict set cone $name 1
        lappend queue $source
      }
    }
  }
  return [dict keys $cone]
}

# Return the registers of one clock and the cells that feed them
proc clock_cone {clock} {
  set block [ord::get_db_block]
  fanin_cone [lmap cell [all_registers -clock [get_clocks $clock] -cells] {$block findInst [get_full_name $cell]}]
}

# Return the registers whose names match a pattern and the cells that feed them
proc unit_cone {pattern} {
  set block [ord::get_db_block]
  set seeds {}
  foreach cell [all_registers -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[regexp $pattern [$inst getName]]} {
      lappend seeds $inst
    }
  }
  fanin_cone $seeds
}

# Return registers whose names match a pattern and the cells that they drive, through logic up to any register
proc unit_fanout {pattern} {
  set block [ord::get_db_block]
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [[$block findInst [get_full_name $cell]] getName] 1
  }
  set reached {}
  set queue {}
  foreach name [dict keys $registers] {
    if {[regexp $pattern $name]} {
      dict set reached $name 1
      lappend queue [$block findInst $name]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach load [$net getITerms] {
        set sink [$load getInst]
        set name [$sink getName]
        if {![$load isInputSignal] || [dict exists $reached $name] || [dict exists $registers $name] || [[$sink getMaster] isBlock]} {
          continue
        }
        dict set reached $name 1
        lappend queue $sink
      }
    }
  }
  return [dict keys $reached]
}

# Return the instances of a master, in the order of the first number in their names
# A copy's index is that number (u_carrier2, site_2.u_smp_hist).
proc find_copies {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      regexp {[0-9]+} [$inst getName] index
      lappend found [list $index $inst]
    }
  }
  lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

# Hold cells to a box for global placement
proc guide_cells {name names x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach cell $names {
    $group addInst [$block findInst $cell]
  }
  puts [format "guide: %-12s %5d cells in %.0f,%.0f to %.0f,%.0f um" $name [llength $names] $x0 $y0 $x1 $y1]
}

# Guide one clock's registers and the logic that feeds them to the south of the core, all other cells to the north
# The boundary falls on a row, at the south cells' share of the cell area.
proc split_core_by_clock {clock north_name south_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {double([$core xMin]) / $dbu}]
  set y0 [expr {double([$core yMin]) / $dbu}]
  set x1 [expr {double([$core xMax]) / $dbu}]
  set y1 [expr {double([$core yMax]) / $dbu}]
  set south_cells [clock_cone $clock]
  set south {}
  foreach name $south_cells {
    dict set south $name 1
  }
  set north_cells {}
  set south_area 0.0
  set total_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set total_area [expr {$total_area + $area}]
    if {[dict exists $south [$inst getName]]} {
      set south_area [expr {$south_area + $area}]
    } else {
      lappend north_cells [$inst getName]
    }
  }
  set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
  set boundary [expr {$y0 + $row_height * round(($y1 - $y0) * $south_area / $total_area / $row_height)}]
  guide_cells $north_name $north_cells $x0 $boundary $x1 $y1
  guide_cells $south_name $south_cells $x0 $y0 $x1 $boundary
}

# Drop every placement guide
proc release_guides {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  puts "guide: released"
}
