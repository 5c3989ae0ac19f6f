# Antenna diodes at hardened blocks

# Put a diode beside each input pin of a block and beside each cell input that a block drives
# A block's abstract gives its own wires' antenna areas only roughly, so nets across its edge can break the rule
# in the GDS while the router's check passes. Block pins get their diode just outside the block's edge.
proc add_block_diodes {block_master diode_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $diode_cell]
  set pins 0
  set gates 0
  set index 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_master} {
      continue
    }
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set places {}
      if {[$iterm isInputSignal]} {

        # Step out of the block across the edge that the pin lies on
        set box [$iterm getBBox]
        set x [expr {0.5 * ([$box xMin] + [$box xMax])}]
        set y [expr {0.5 * ([$box yMin] + [$box yMax])}]
        set step [expr {round(4.0 * $dbu)}]
        if {[$box yMax] >= [$outline yMax]} {
          set y [expr {[$outline yMax] + $step}]
        } elseif {[$box yMin] <= [$outline yMin]} {
          set y [expr {[$outline yMin] - $step}]
        } elseif {[$box xMin] <= [$outline xMin]} {
          set x [expr {[$outline xMin] - $step}]
        } else {
          set x [expr {[$outline xMax] + $step}]
        }
        lappend places [list $x $y]
        incr pins
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lassign [$load getAvgXY] found x y
            lappend places [list $x $y]
            incr gates
          }
        }
      }
      foreach place $places {
        set diode [odb::dbInst_create $block $master "block_antenna_$index"]
        [$diode findITerm A] connect $net
        $diode setLocation {*}[lmap value $place {expr {int($value)}}]
        $diode setPlacementStatus PLACED
        incr index
      }
    }
  }
  puts "antenna: $index diodes, $pins at $block_master inputs and $gates at the cells that they drive"
}
