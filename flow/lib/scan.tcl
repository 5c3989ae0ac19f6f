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

# Stitch chains by location, one clock after another, with a lockup latch at each output
# Each chain takes a vertical slice of every clock's flops, in the order of the clocks given, and runs south through
# the first clock's slice and north through the next, so that a chain starts and ends near the north edge.
# A synchronizer's first stage (register names matching first_stage) never ends a chain.
proc stitch_scan_chains {scan_in scan_out clocks {first_stage {u_sync_[^.]*\.stage\\?\[0}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set chains [llength $scan_in]
  set latch_master [$db findMaster sg13g2_dllrq_1]
  set tie_master [$db findMaster sg13g2_tiehi]

  # Sort each clock's scan flops into vertical slices
  set slices {}
  set direction -decreasing
  foreach clock $clocks {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {[$inst findITerm SCD] ne "NULL"} {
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

  # Link each chain from its input port through its flops
  for {set c 0} {$c < $chains} {incr c} {
    set order [dict get $slices $c]
    for {set i [expr {[llength $order] - 1}]} {$i > 0} {incr i -1} {
      if {![regexp $first_stage [[lindex $order $i 0] getName]]} {
        break
      }
    }
    set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    set previous [[$block findBTerm [lindex $scan_in $c]] getNet]
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SCD] connect $previous
      set previous [pin_net $inst Q]
    }

    # End the chain on a latch open while its clock is low
    set last [lindex $order end 0]
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$c"]
    set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$c"]
    set tie_net [odb::dbNet_create $block "scan_lockup_tie_$c"]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect $previous
    [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    lassign [inst_location $last] x y
    set dbu [$block getDbUnitsPerMicron]
    foreach cell [list $latch $tie] {
      $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $cell setPlacementStatus PLACED
    }

    # Take the output port off its tie cell and onto the latch
    set port [$block findBTerm [lindex $scan_out $c]]
    set out_net [$port getNet]
    set drivers {}
    set sinks [expr {[llength [$out_net getBTerms]] - 1}]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        incr sinks
      }
    }
    if {$sinks > 0} {
      $port disconnect
      set out_net [odb::dbNet_create $block "scan_out_chain_$c"]
      $port connect $out_net
    } else {
      foreach iterm $drivers {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
    }
    [$latch findITerm Q] connect $out_net
    puts "scan: chain $c has [llength $order] flops"
  }
  global_connect
}
