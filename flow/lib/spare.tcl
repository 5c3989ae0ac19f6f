# Spare cells

# Gates of a spare group, with the tie level of each input
set spare_gates {
  inv   sg13g2_inv_2   {A low}
  nand2 sg13g2_nand2_2 {A high B high}
  nor2  sg13g2_nor2_2  {A low B low}
  mux2  sg13g2_mux2_2  {A0 low A1 high S high}
  buf   sg13g2_buf_2   {A low}
}
set spare_flop sg13g2_sdfrbpq_1

# Return the blocked x spans of each row, in database units
# Placement blockages, fixed cells and macros with their halos block a row wherever they overlap it.
proc spare_obstacles {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
  set spans {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set blocked {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$y0 < [$row_box yMax] && $y1 > [$row_box yMin]} {
        lappend blocked [list $x0 $x1]
      }
    }
    dict set spans [$row getName] $blocked
  }
  return $spans
}

# Find a place for a strip of the given width on a row within a box, nearest to a point
# Returns {row x} in database units, or an empty list where no row has room.
proc spare_place {obstacles width box x y} {
  lassign $box box_x0 box_y0 box_x1 box_y1
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $box_y0 || [$row_box yMax] > $box_y1} {
      continue
    }
    set low [expr {max([$row_box xMin], $box_x0)}]
    set high [expr {min([$row_box xMax], $box_x1)}]
    set site [[$row getSite] getWidth]
    set origin [$row_box xMin]

    # Cut the row's stretch at each obstacle, and try every free piece
    set pieces [list [list $low $high]]
    foreach span [dict get $obstacles [$row getName]] {
      lassign $span cut_low cut_high
      set kept {}
      foreach piece $pieces {
        lassign $piece piece_low piece_high
        if {$cut_high <= $piece_low || $cut_low >= $piece_high} {
          lappend kept $piece
          continue
        }
        if {$cut_low > $piece_low} {
          lappend kept [list $piece_low $cut_low]
        }
        if {$cut_high < $piece_high} {
          lappend kept [list $cut_high $piece_high]
        }
      }
      set pieces $kept
    }
    foreach piece $pieces {
      lassign $piece piece_low piece_high
      set start [expr {$origin + $site * int(ceil(double($piece_low - $origin) / $site))}]
      set end [expr {$origin + $site * int(floor(double($piece_high - $width - $origin) / $site))}]
      if {$end < $start} {
        continue
      }
      set wanted [expr {$origin + $site * round(double($x - $width / 2 - $origin) / $site)}]
      set left [expr {min(max($wanted, $start), $end)}]
      set distance [expr {abs($left + $width / 2 - $x) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row $left]
      }
    }
  }
  lrange $best 1 end
}

# Return a library cell by name
proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare: no cell $name in the library"
  }
  return $master
}

# Create one cell of a spare group at a place on a row
proc spare_cell {name master_name row x} {
  set master [spare_master $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "spare: an instance named $name exists already"
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# Add spare groups on a grid of columns by rows over a region of the core, in microns
# Every other group, in a checkerboard, also gets a scan flop on the clock net (none leaves the flops out) and on the
# scan enable, since a flop takes as much area as the five gates. The flops are not dont_touch, because the tree
# builder and the chain stitcher must connect them. Each loops its scan input onto its output until it is stitched.
proc add_spare_groups {prefix region columns rows {clock_name none} {scan_enable none}} {
  global spare_gates spare_flop
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Find the nets that the flops take
  set clock_net NULL
  if {$clock_name ne "none"} {
    set clock_net [$block findNet $clock_name]
    set enable_net [$block findNet $scan_enable]
    if {$clock_net eq "NULL"} {
      error "spare: no clock net $clock_name"
    }
    if {$scan_enable eq "none"} {
      error "spare: flops need a scan enable net"
    }
    if {$enable_net eq "NULL"} {
      error "spare: no scan enable net $scan_enable"
    }
  }

  # Measure the groups
  set gate_width 0
  foreach {kind master_name ties} [concat $spare_gates {tie_high sg13g2_tiehi {} tie_low sg13g2_tielo {}}] {
    incr gate_width [[spare_master $master_name] getWidth]
  }
  set flop_width [[spare_master $spare_flop] getWidth]

  # Find a place at each grid point
  lassign [lmap value $region {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set step_x [expr {($x1 - $x0) / $columns}]
  set step_y [expr {($y1 - $y0) / $rows}]
  set obstacles [spare_obstacles]
  set places {}
  set skipped {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set with_flop [expr {$clock_net ne "NULL" && ($i + $j) % 2 == 0}]
      set width [expr {$gate_width + ($with_flop ? $flop_width : 0)}]
      set box [list [expr {$x0 + $i * $step_x}] [expr {$y0 + $j * $step_y}] \
        [expr {$x0 + ($i + 1) * $step_x}] [expr {$y0 + ($j + 1) * $step_y}]]
      set place [spare_place $obstacles $width $box [expr {$x0 + ($i + 0.5) * $step_x}] [expr {$y0 + ($j + 0.5) * $step_y}]]
      if {[llength $place] == 0} {
        lappend skipped "$i,$j"
      } else {
        lappend places [list {*}$place $with_flop]
      }
    }
  }
  if {[llength $places] == 0} {
    error [format "spare: no free row for any of %d groups in %.2f %.2f %.2f %.2f um" \
      [expr {$columns * $rows}] {*}$region]
  }

  # Stop on a name in use before any cell is made
  for {set index 0} {$index < [llength $places]} {incr index} {
    foreach kind [concat tie_high tie_low high low [lmap {kind master_name ties} $spare_gates {set kind}] flop flop_q] {
      if {[$block findInst ${prefix}_${index}_$kind] ne "NULL" || [$block findNet ${prefix}_${index}_$kind] ne "NULL"} {
        error "spare: the name ${prefix}_${index}_$kind is in use"
      }
    }
  }

  # Note the standard cell area before the spares
  set block_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
      set block_area [expr {$block_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }

  set index 0
  set cells 0
  set flops 0
  set area 0.0
  foreach place $places {
    lassign $place row x with_flop
    set name ${prefix}_$index

    # Place the tie cells and gates side by side
    # Tie nets are named apart from their tie cells, since a Verilog netlist cannot hold a net and a cell of one name.
    set tie_nets {}
    set members {}
    foreach {level master_name pin} {high sg13g2_tiehi L_HI low sg13g2_tielo L_LO} {
      set tie [spare_cell ${name}_tie_$level $master_name $row $x]
      set net [odb::dbNet_create $block ${name}_$level]
      [$tie findITerm $pin] connect $net
      dict set tie_nets $level $net
      lappend members $tie
      incr x [[$tie getMaster] getWidth]
    }
    foreach {kind master_name ties} $spare_gates {
      set gate [spare_cell ${name}_$kind $master_name $row $x]
      foreach {pin level} $ties {
        [$gate findITerm $pin] connect [dict get $tie_nets $level]
      }
      lappend members $gate
      incr x [[$gate getMaster] getWidth]
    }

    # Hold the flop at zero after its first clock edge
    if {$with_flop} {
      set flop [spare_cell ${name}_flop $spare_flop $row $x]
      set output [odb::dbNet_create $block ${name}_flop_q]
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm D] connect [dict get $tie_nets low]
      [$flop findITerm RESET_B] connect [dict get $tie_nets high]
      [$flop findITerm SCE] connect $enable_net
      [$flop findITerm Q] connect $output
      [$flop findITerm SCD] connect $output
      incr cells
      incr flops
      set area [expr {$area + double([[$flop getMaster] getWidth]) * [[$flop getMaster] getHeight]}]
    }

    # Keep the gates, tie cells and their nets out of repair
    foreach inst $members {
      $inst setDoNotTouch 1
      set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
    dict for {level net} $tie_nets {
      $net setDoNotTouch 1
    }
    incr cells [llength $members]
    incr index
  }
  global_connect

  puts [format "spare: %d of %d groups placed, %d cells (%d flops), %.0f um2, %.2f%% of %.0f um2 of standard cells" \
    $index [expr {$columns * $rows}] $cells $flops [expr {$area / $dbu / $dbu}] \
    [expr {100.0 * $area / $block_area}] [expr {$block_area / $dbu / $dbu}]]
  if {[llength $skipped] > 0} {
    puts "spare: no room at [llength $skipped] grid points (column,row): [join $skipped { }]"
  }
  return $index
}
