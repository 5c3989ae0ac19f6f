# Floorplan and scan check

set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
puts "check: $level floorplan in $def_file"

# Record one result
set passed 0
set failed 0
proc judge {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "pass: $name: $detail"
  } else {
    incr failed
    puts "FAIL: $name: $detail"
  }
}

# Targets of the specification
# Utilization is held to 58% within one point: a row of the core is 0.4% of its height, and repair moves the cell
# area by under half a point between runs of one netlist, so a wider miss means that the netlist changed and the
# flow's growth factor must be measured again.
# Rebuilds keep the outlines of release 3.0 exactly, so that the partition drops into the same top.
set targets {
  carrier {utilization 58.0 utilization_tolerance 1.0 aspect 1.432 aspect_tolerance 0.15 width 1272.00 height 888.30
    top_layer Metal5 chains 8}
  demod {aspect 5.0 aspect_tolerance 0.5 width 5750.88 height 1202.04 top_layer TopMetal1 channel 30.0 sram_halo 10.0
    partition_halo 4.8 chains 8 partition_chains 4}
}
set target [dict get $targets $level]

# Read the flow's settings for this level
proc setting {name} {
  global level
  set file [open flow/$level/setup.tcl]
  set text [read $file]
  close $file
  if {![regexp -line "^set $name (\\S+)" $text -> value]} {
    error "setting $name is missing from flow/$level/setup.tcl"
  }
  return $value
}

# Read the views and the layout
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
if {$level eq "demod"} {
  foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $kit_dir/sg13g2_sram/lef/$sram.lef
  }
  read_lef build/carrier/carrier.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    lappend cells $inst
  }
}

# Check the outline aspect
set aspect [expr {[um [$die dx]] / [um [$die dy]]}]
set goal [dict get $target aspect]
judge outline [expr {abs($aspect - $goal) <= [dict get $target aspect_tolerance] * $goal}] \
  [format "%.1f x %.1f um, aspect %.2f against %.2f" [um [$die dx]] [um [$die dy]] $aspect $goal]
judge "outline size" [expr {abs([um [$die dx]] - [dict get $target width]) < 0.001 && abs([um [$die dy]] - [dict get $target height]) < 0.001}] \
  [format "%.2f x %.2f um against %.2f x %.2f um" [um [$die dx]] [um [$die dy]] [dict get $target width] [dict get $target height]]

# Check the routing layers
set top_layer [dict get $target top_layer]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
judge routing_layers [expr {[setting max_layer] eq $top_layer}] "flow routes up to [setting max_layer], target $top_layer"
set above {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend above [$bterm getName]
      }
    }
  }
}
judge pin_layers [expr {[llength $above] == 0}] "[llength $above] signal pins above $top_layer [lrange $above 0 4]"

# Return the edge that a pin lies on
proc pin_edge {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

# Check that each port group lies on its edge, within its stretch
# Arguments: group name, port pattern, edge, lowest and highest coordinate along the edge in microns.
proc check_pin_side {name pattern edge low high} {
  global block
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    incr count
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set along [expr {$edge in {north south} ? [um [$box xMin]] : [um [$box yMin]]}]
    if {[pin_edge $bterm] ne $edge || $along < $low || $along > $high} {
      lappend wrong [$bterm getName]
    }
  }
  judge "pins $name" [expr {$count > 0 && [llength $wrong] == 0}] \
    [format "%d ports on the %s edge between %.0f and %.0f um, %d elsewhere %s" $count $edge $low $high [llength $wrong] [lrange $wrong 0 3]]
}

# Check that no cell comes nearer a macro than its halo
proc check_keepout {macro_list halo name} {
  global cells
  set inside {}
  foreach macro $macro_list {
    set box [$macro getBBox]
    set x0 [expr {[um [$box xMin]] - $halo + 0.01}]
    set y0 [expr {[um [$box yMin]] - $halo + 0.01}]
    set x1 [expr {[um [$box xMax]] + $halo - 0.01}]
    set y1 [expr {[um [$box yMax]] + $halo - 0.01}]
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[um [$cell_box xMax]] > $x0 && [um [$cell_box xMin]] < $x1 && [um [$cell_box yMax]] > $y0 && [um [$cell_box yMin]] < $y1} {
        lappend inside "[$cell getName] by [$macro getName]"
      }
    }
  }
  judge "keep-out $name" [expr {[llength $inside] == 0}] "[llength $inside] cells within $halo um of [llength $macro_list] macros [lrange $inside 0 1]"
}

if {$level eq "carrier"} {
  # Check utilization on the placed, scanned and repaired partition
  set cell_area 0.0
  foreach cell $cells {
    set master [$cell getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
  judge utilization [expr {abs($utilization - [dict get $target utilization]) <= [dict get $target utilization_tolerance]}] \
    [format "%.1f%% against %.1f%% within %.1f" $utilization [dict get $target utilization] [dict get $target utilization_tolerance]]

  # Check the pin sides
  set width [um [$die dx]]
  foreach pattern {smp_* coef_* clk_* rst_* set_* stat_* err_* scan_* test_mode} {
    check_pin_side $pattern $pattern north 0 $width
  }
  check_pin_side llr_* llr_* south 0 $width
} else {
  # Find the partitions and SRAMs
  set partitions {}
  set srams {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "carrier"} {
      regexp {[0-9]+} [$macro getName] index
      lappend partitions [list $index $macro]
    } else {
      lappend srams $macro
    }
  }
  set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
  judge macros [expr {[llength $partitions] == 4 && [llength $srams] == 10}] "[llength $partitions] partitions and [llength $srams] SRAMs"

  # Check the partitions: one row, R0, channels within the limit
  set faults {}
  set channels {}
  for {set k 0} {$k < [llength $partitions]} {incr k} {
    set partition [lindex $partitions $k]
    if {[$partition getOrient] ne "R0"} {
      lappend faults "[$partition getName] is [$partition getOrient]"
    }
    if {$k > 0} {
      set west [[lindex $partitions [expr {$k - 1}]] getBBox]
      set east [$partition getBBox]
      lappend channels [um [expr {[$east xMin] - [$west xMax]}]]
      if {[$east yMin] != [$west yMin]} {
        lappend faults "[$partition getName] leaves the row"
      }
    }
  }
  judge "partition orientation" [expr {[llength $faults] == 0}] "[llength $partitions] partitions in a row, R0 [join $faults {, }]"
  set widest [tcl::mathfunc::max {*}$channels]
  judge channels [expr {$widest <= [dict get $target channel] && [tcl::mathfunc::min {*}$channels] > 0}] \
    [format "channels %s um, at most %.0f" [join [lmap c $channels {format %.2f $c}] ", "] [dict get $target channel]]

  # Check the macros of an ECO layout against its start
  # Once the tree is built and repaired, an SRAM's pins reach buffers beside them rather than their logic, so the
  # facing test holds for a placed layout only. The start's own check judges the orientation that an ECO keeps.
  if {[info exists ::env(CHECK_START)] && $::env(CHECK_START) ne ""} {
    set file [open $::env(CHECK_START)]
    set text [read $file]
    close $file
    set masters [join [lsort -unique [lmap macro $macros {[$macro getMaster] getName}]] |]
    set start {}
    foreach {-> name master x y orient} [regexp -all -inline -line \
      "^\\s*-\\s+(\\S+)\\s+($masters)\\s.*?\\+\\s+(?:FIXED|PLACED)\\s+\\(\\s*(-?\\d+)\\s+(-?\\d+)\\s*\\)\\s+(\\S+)" $text] {
      set orient [dict get {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90} $orient]
      dict set start [string map {\\ {}} $name] [list $master $x $y $orient]
    }
    set moved {}
    foreach macro $macros {
      lassign [$macro getLocation] x y
      set here [list [[$macro getMaster] getName] $x $y [$macro getOrient]]
      if {![dict exists $start [$macro getName]]} {
        lappend moved "[$macro getName] is not in the start"
      } elseif {[dict get $start [$macro getName]] ne $here} {
        lappend moved "[$macro getName] at $here, [dict get $start [$macro getName]] in the start"
      }
    }
    judge "macro placement" [expr {[dict size $start] == [llength $macros] && [llength $moved] == 0}] \
      "[llength $macros] macros, [dict size $start] in $::env(CHECK_START), [llength $moved] moved [lrange $moved 0 1]"
  } else {
    # Check that every SRAM's pins face the cells that they connect to
    # The kit's SRAMs have their signal pins on the bottom edge, which orientation turns.
    set facing_faults {}
    foreach sram $srams {
      set box [$sram getBBox]
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst ne $sram && ![[$inst getMaster] isBlock]} {
            set cell_box [$inst getBBox]
            set sum_x [expr {$sum_x + 0.5 * ([$cell_box xMin] + [$cell_box xMax])}]
            set sum_y [expr {$sum_y + 0.5 * ([$cell_box yMin] + [$cell_box yMax])}]
            incr count
          }
        }
      }
      set facing [dict get {R0 south MY south MX north R180 north R90 east MXR90 east R270 west MYR90 west} [$sram getOrient]]
      if {$count == 0} {
        lappend facing_faults "[$sram getName] connects to no cell"
        continue
      }
      set x [expr {$sum_x / $count}]
      set y [expr {$sum_y / $count}]
      set toward [dict get [list south [expr {$y < [$box yMin]}] north [expr {$y > [$box yMax]}] \
        east [expr {$x > [$box xMax]}] west [expr {$x < [$box xMin]}]] $facing]
      if {!$toward} {
        lappend facing_faults "[$sram getName] faces $facing, its logic lies at [format %.0f,%.0f [um $x] [um $y]]"
      }
    }
    judge "sram orientation" [expr {[llength $facing_faults] == 0}] "[llength $srams] SRAMs with pins toward their logic [lrange $facing_faults 0 1]"
  }

  # Check keep-outs
  check_keepout $srams [dict get $target sram_halo] srams
  check_keepout $partitions [dict get $target partition_halo] partitions

  # Check the pin sides: each carrier's ports over its partition, the rest on the west edge
  for {set k 0} {$k < [llength $partitions]} {incr k} {
    set box [[lindex $partitions $k] getBBox]
    check_pin_side smp$k "smp${k}_*" north [um [$box xMin]] [um [$box xMax]]
    check_pin_side llr$k "llr${k}_*" south [um [$box xMin]] [um [$box xMax]]
  }
  set partition_bottom [um [[[lindex $partitions 0] getBBox] yMin]]
  check_pin_side llr_clk llr_clk west 0 $partition_bottom
  foreach pattern {cfg_* clk_smp clk_cfg rst_n test_mode scan_*} {
    check_pin_side $pattern $pattern west 0 [um [$die dy]]
  }
}

# Check that every flop is a scan flop on the scan enable
set plain {}
set scan_flops {}
foreach cell $cells {
  set name [[$cell getMaster] getName]
  if {[regexp {^sg13g2_df} $name]} {
    lappend plain [$cell getName]
  } elseif {[regexp {^sg13g2_sdf} $name]} {
    lappend scan_flops $cell
  }
}
set open_enable 0
foreach flop $scan_flops {
  if {[[$flop findITerm SCE] getNet] eq "NULL"} {
    incr open_enable
  }
}
judge "scan flops" [expr {[llength $plain] == 0 && [llength $scan_flops] > 0 && $open_enable == 0}] \
  "[llength $scan_flops] scan flops, [llength $plain] plain flops, $open_enable enables open"

# Return the flops and latches whose scan input a net reaches through buffers, and the output ports it reaches
# A routed layout also holds hold-fix delay cells and inverter pairs on the chains, which are followed like buffers.
proc scan_loads {net} {
  set cells {}
  set ports {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in(\[[0-9]+\])$} $pin -> bit]} {
        lappend cells [list $inst "scan_out$bit"]
      } elseif {($pin eq "SCD" && [regexp {^sg13g2_sdf} $master]) || ($pin eq "D" && [regexp {^sg13g2_dllr} $master])} {
        lappend cells $inst
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
  }
  list $cells $ports
}

# Trace every chain from its scan input to its scan output
if {[dict exists $target chains]} {
  set chains [dict get $target chains]
  set visited {}
  set faults {}
  set lengths {}
  for {set c 0} {$c < $chains} {incr c} {
    set net [[$block findBTerm "scan_in\[$c\]"] getNet]
    set length 0
    set crossings 0
    while {1} {
      lassign [scan_loads $net] loads ports
      if {[llength $loads] == 0 && "scan_out\[$c\]" in $ports} {
        break
      }
      if {[llength $loads] != 1} {
        lappend faults "chain $c splits or stops after $length flops at [$net getName]"
        break
      }
      set next [lindex $loads 0]
      if {[llength $next] == 2} {
        lassign $next block_inst block_output
        incr crossings
        set net [[$block_inst findITerm $block_output] getNet]
        continue
      }
      if {[dict exists $visited [$next getName]]} {
        lappend faults "chain $c loops at [$next getName]"
        break
      }
      dict set visited [$next getName] 1
      if {[regexp {^sg13g2_sdf} [[$next getMaster] getName]]} {
        incr length
        set last_flop [$next getName]
      }
      set net [[$next findITerm Q] getNet]
    }
    if {$length > 0 && [regexp {u_sync_[^.]*\.stage\\?\[0} $last_flop]} {
      lappend faults "chain $c ends on the synchronizer stage $last_flop"
    }
    lappend lengths $length
    if {[dict exists $target partition_chains] && $crossings != [dict get $target partition_chains]} {
      lappend faults "chain $c passes $crossings partitions"
    }
  }
  set stitched [expr {[tcl::mathop::+ {*}$lengths]}]
  judge "scan chains" [expr {[llength $faults] == 0 && $stitched == [llength $scan_flops]}] \
    "$chains chains of [join $lengths {, }] flops, $stitched of [llength $scan_flops] scan flops [lrange $faults 0 2]"
} else {
  puts "not checked: scan chains, which the $level flow does not stitch yet"
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
