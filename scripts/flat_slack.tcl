# Slack by clock pair

source scripts/flat_design.tcl

# Keep the worst slack of each endpoint, in ns
proc endpoint_slacks {path_ends} {
  set worst {}
  foreach path_end $path_ends {
    set endpoint [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e9}]
    if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
      dict set worst $endpoint $slack
    }
  }
  return [dict values $worst]
}

# Count the slacks below zero
proc failing {slacks} {
  set count 0
  foreach slack $slacks {
    if {$slack < 0} {
      incr count
    }
  }
  return $count
}

# Time every launch and capture clock pair
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set table [open $out_dir/slack.tsv w]
foreach check {setup hold} side {max min} {
  foreach launch $clocks {
    foreach capture $clocks {
      set path_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
        -group_path_count 10000000 -endpoint_path_count 1]
      set slacks [endpoint_slacks $path_ends]
      if {![llength $slacks]} {
        continue
      }
      set worst [format %.3f [tcl::mathfunc::min {*}$slacks]]
      puts $table [join [list $mode $corner $check $launch $capture $worst [llength $slacks] [failing $slacks]] \t]
      puts "pair: $check $launch to $capture, worst $worst ns over [llength $slacks] endpoints"
    }
  }
}
close $table

# Sum up every endpoint, clocked or not
set summary [open $out_dir/summary.tsv w]
foreach check {setup hold} side {max min} {
  set slacks [endpoint_slacks [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]]
  set worst none
  if {[llength $slacks]} {
    set worst [format %.3f [tcl::mathfunc::min {*}$slacks]]
  }
  puts $summary [join [list $mode $corner $check $worst [llength $slacks] [failing $slacks]] \t]
  puts "total: $check worst $worst ns over [llength $slacks] endpoints, [failing $slacks] failing"
}
close $summary

# Write the worst paths of each group
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out_dir/hold.rpt
puts "flat: done"
