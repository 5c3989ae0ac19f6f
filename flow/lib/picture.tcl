# Layout picture from a DEF

set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_PNG)

# Read the views that the DEF places
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach lef [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}] {
  read_lef $lef
}
read_def $def_file

# Drop the supply pins, whose markers would hide the cells
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    odb::dbBTerm_destroy $bterm
  }
}

# Draw the placement density without wires where PICTURE_DENSITY is set, since the top's grid hides its cells
set options {}
if {[info exists ::env(PICTURE_DENSITY)]} {
  set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Heat Maps/Placement Density} true}]
}

# Draw only the macros, the supply grid and the signal pins where PICTURE_OVERVIEW is set
if {[info exists ::env(PICTURE_OVERVIEW)]} {
  set options [list -display_option {Instances/StdCells/* false} -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} -display_option {Layers/Metal1 false}]
}

# Draw the whole die, 1,200 pixels wide unless PICTURE_WIDTH says otherwise
set pixels [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
set block [ord::get_db_block]
set die_width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$die_width / $pixels}] {*}$options $image_file
puts "picture: $image_file"
