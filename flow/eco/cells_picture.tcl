# ECO cell picture

set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_PNG)

# Read the views that the DEF places
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach lef [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}] {
  read_lef $lef
}
read_def $def_file

# Keep the macros and the cells that the ECO added
# The picture is drawn from memory, so the start cells, fill and wires are taken off here and nowhere else.
set start {}
set source [open $::env(PICTURE_START)]
while {[gets $source line] >= 0} {
  dict set start [lindex $line 0] 1
}
close $source
set block [ord::get_db_block]
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $start [$inst getName]] || [string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  } else {
    incr added
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    odb::dbBTerm_destroy $bterm
  }
}

# Draw the area asked for, or the whole die
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [expr {[info exists ::env(PICTURE_AREA)] ? $::env(PICTURE_AREA) :
  [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]}]
save_image -area $area -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $image_file
puts "picture: $image_file, $added cells added"
