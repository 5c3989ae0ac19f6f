# IHP SG13G2 kit views

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Pick the corner
# Placement runs at the slow corner, and each timing view of the partition in a session of its own corner.
# A stage that repairs hold sets timing_corners to {slow fast} before this file, and then times both at once.
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![info exists timing_corners]} {
  set timing_corners {}
}

# Read technology and standard cells
# The technology LEF is the flow platform's, whose via rules sign-off reads back from the DEF.
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
if {[llength $timing_corners] > 0} {
  define_corners {*}$timing_corners
  foreach timing_corner $timing_corners {
    read_liberty -corner $timing_corner $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $timing_corner].lib
  }
} else {
  read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
}

# Read the SRAMs, which only the top instantiates
proc read_sram_views {names} {
  global kit_dir corner sram_corners timing_corners
  foreach name $names {
    read_lef $kit_dir/sg13g2_sram/lef/$name.lef
    if {[llength $timing_corners] > 0} {
      foreach timing_corner $timing_corners {
        read_liberty -corner $timing_corner $kit_dir/sg13g2_sram/lib/${name}_[dict get $sram_corners $timing_corner].lib
      }
    } else {
      read_liberty $kit_dir/sg13g2_sram/lib/${name}_[dict get $sram_corners $corner].lib
    }
  }
}

# Keep clock gates and bus holders out of repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# Draw tracks on the cell grid
# The routing pitch follows the 0.48 um site in x and a ninth of the 3.78 um row in y, so that every cell pin lies on a track.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Set wire parasitics
source $platform_dir/setRC.tcl

# Restore the technology LEF's via resistances, in ohms
# The platform's settings give each via 2 ohm, a tenth of the LEF's value, with which sign-off extracts. A long net
# through many vias then read a quarter of its resistance, and repair left its slew over the limit.
set via_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $via_resistances {
  if {$layer ne "Cont"} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}

# Extract the routed wires and annotate each timing corner
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one, with resistance
# unchanged. Each corner reads a copy of the file whose capacitance unit carries its factor.
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}
proc extract_wires {spef_file} {
  global platform_dir via_resistances corner_capacitance timing_corners corner
  set tech [ord::get_db_tech]
  dict for {layer ohms} $via_resistances {
    [$tech findLayer $layer] setResistance $ohms
  }
  if {![info exists ::wire_model_defined]} {
    define_process_corner -ext_model_index 0 nominal
    set ::wire_model_defined 1
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  set source [open $spef_file]
  set text [read $source]
  close $source
  set corners [expr {[llength $timing_corners] > 0 ? $timing_corners : [list $corner]}]
  foreach timing_corner $corners {
    set scaled [file rootname $spef_file]_$timing_corner.spef
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $corner_capacitance $timing_corner] PF" scaled_text] != 1} {
      error "extraction: $spef_file has no capacitance unit of 1 PF to scale"
    }
    set out [open $scaled w]
    puts -nonewline $out $scaled_text
    close $out
    if {[llength $timing_corners] > 0} {
      read_spef -corner $timing_corner $scaled
      read_spef -name wires_$timing_corner $scaled
    } else {
      read_spef $scaled
    }
  }
}

# Connect cell and SRAM supplies
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}
