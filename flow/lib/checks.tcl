# Flow gates and stage output

# Read constraints and stop on any that match nothing
proc read_checked_sdc {file} {
  sta::redirect_string_begin
  set status [catch {read_sdc $file} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$status} {
    error "constraints $file: $message"
  }
  set misses [regexp -all -line {(not found|does nothing|matches nothing)} $log]
  if {$misses > 0} {
    error "constraints $file: $misses commands match nothing"
  }
  puts "constraints $file: every object found"
}

# Stop on untimed endpoints and unclocked registers
# An endpoint counts as timed where a clock leaves (a forwarded clock) or where a set_max_delay bounds it, as in sign-off.
proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -no_clock -generated_clocks -loops
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {[regexp {Warning} $log]} {
    error "constraints leave registers unclocked or clocks unjoined"
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set log [sta::redirect_string_end]
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set untimed {}
  foreach line [split $log \n] {
    if {![regexp {^\s+(\S+)$} $line -> name] || $name in $sources} {
      continue
    }
    set pattern [string map {[ \\[ ] \\]} $name]
    set endpoint [get_pins -quiet $pattern]
    if {$endpoint eq ""} {
      set endpoint [get_ports -quiet $pattern]
    }
    sta::redirect_string_begin
    report_checks -to $endpoint -path_delay max -format end
    if {![regexp {max_delay} [sta::redirect_string_end]]} {
      lappend untimed $name
    }
  }
  if {[llength $untimed] > 0} {
    puts "untimed endpoints: [join [lrange $untimed 0 19] {, }]"
    error "constraints leave [llength $untimed] endpoints untimed"
  }
  puts "constraints: every endpoint timed"
}

# Stop on a cell or macro supply pin off its net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        if {$open < 10} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "supplies: every supply pin on its grid"
}

# Stop on a macro that is unplaced, off grid, outside the core or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    foreach {other other_corner} $boxes {
      lassign $other_corner x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        puts "macro $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name $corner
  }
  if {$faults > 0} {
    error "$faults macro placement faults"
  }
  puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Report standard-cell utilization of the core, less the macros
proc report_utilization {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macro_area}]
  set percent [expr {100.0 * $cell_area / $core_area}]
  puts [format "utilization %s: cells %.0f um2, core less macros %.0f um2, %.1f%%" $label $cell_area $core_area $percent]
  return $percent
}

# Write the database and its DEF
proc save_stage {directory stage} {
  file mkdir $directory
  write_db $directory/$stage.odb
  write_def $directory/$stage.def
  puts "saved $directory/$stage.odb and $stage.def"
}

# Report setup and hold at each loaded corner, in ns
proc report_timing_summary {label} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "timing %s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $label $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
}

# Report the earliest and latest clock arrival at the registers of each clock
proc report_clock_tree_latency {} {
  foreach scene [sta::scenes] {
    foreach clock [all_clocks] {
      puts "clock [get_name $clock] at the [$scene name] corner"
      report_clock_latency -clock $clock -scenes [$scene name] -digits 3
    }
  }
}

# Return the number of pins over their slew, capacitance or fanout limit
proc count_limit_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set log [sta::redirect_string_end]
  regexp -all {VIOLATED} $log
}
