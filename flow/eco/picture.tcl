# ECO area picture

set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_PNG)

# Read the views that the DEF places
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach lef [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}] {
  read_lef $lef
}
read_def $def_file

# Find the nets that the ECO made, and the box around their pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set names {}
foreach net [$block getNets] {
  if {[string match $::env(PICTURE_NETS) [$net getName]]} {
    lappend names [$net getName]
  }
}
if {[llength $names] == 0} {
  error "picture: no net matches $::env(PICTURE_NETS)"
}
set x0 {}
foreach name $names {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}

# Draw the box with a margin, with only the ECO's wires
# The picture is drawn from memory, so the other nets' wires are taken off here and nowhere else.
foreach net [$block getNets] {
  if {[$net getName] ni $names && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set margin [expr {10.0 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  {expr {double($value) / $dbu}}]
save_image -area $area -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/Metal1 false} $image_file
puts [format "picture: %s, %.0f x %.0f um around %d nets" $image_file [expr {[lindex $area 2] - [lindex $area 0]}] \
  [expr {[lindex $area 3] - [lindex $area 1]}] [llength $names]]
