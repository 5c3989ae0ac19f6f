# Worst slack by unit

source scripts/flat_design.tcl

# Name an endpoint's unit: a partition's unit over the four copies, a top unit or the ports
proc unit_of {name} {
  set level demod
  if {[regexp {^u_carrier\d+/(.*)$} $name -> name]} {
    set level carrier
  } elseif {[string first / $name] < 0} {
    return "demod ports"
  }
  if {[string match spare_* $name]} {
    return "$level spares"
  }
  if {[string match scan_lockup_* $name]} {
    return "$level scan lockups"
  }
  if {[regexp {^([^./]+)\.} $name -> unit]} {
    return "$level $unit"
  }
  return "$level own registers"
}

# Keep the worst slack of each unit, setup at the slow and typical corners, hold at the fast one
set side [expr {$corner eq "fast" ? "min" : "max"}]
set check [expr {$corner eq "fast" ? "hold" : "setup"}]
set worst {}
set count {}
foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
  set endpoint [get_full_name [$path_end pin]]
  set unit [unit_of $endpoint]
  set slack [expr {[$path_end slack] * 1e9}]
  dict incr count $unit
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $endpoint]
  }
}

# Write the table
set table [open $out_dir/units.tsv w]
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack endpoint
  puts $table [format "%s\t%s\t%s\t%s\t%.3f\t%d\t%s" $mode $corner $check $unit $slack [dict get $count $unit] $endpoint]
}
close $table
puts "units: [dict size $worst] units in $out_dir/units.tsv"
