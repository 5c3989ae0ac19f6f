# Slack by clock pair

source scripts/flat_design.tcl

# Keep the worst path end of each endpoint
proc worst_ends {path_ends} {
  set worst {}
  foreach path_end $path_ends {
    set endpoint [get_full_name [$path_end pin]]
    if {![dict exists $worst $endpoint] || [$path_end slack] < [[dict get $worst $endpoint] slack]} {
      dict set worst $endpoint $path_end
    }
  }
  return [dict values $worst]
}

# List the slacks of path ends, in ns
proc slacks_ns {path_ends} {
  return [lmap path_end $path_ends {expr {[$path_end slack] * 1e9}}]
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
# A path end under set_max_delay is timed against that bound, which the timer
# gives as its target clock time, so the bound is written beside the slack.
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set table [open $out_dir/slack.tsv w]
foreach check {setup hold} side {max min} {
  foreach launch $clocks {
    foreach capture $clocks {
      set path_ends [worst_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]]
      if {![llength $path_ends]} {
        continue
      }
      set slacks [slacks_ns $path_ends]
      set worst [format %.3f [tcl::mathfunc::min {*}$slacks]]

      # Collect the max-delay bounds
      set bounded 0
      set bounds {}
      foreach path_end $path_ends {
        if {[$path_end is_path_delay]} {
          incr bounded
          lappend bounds [format %.3f [expr {[$path_end target_clk_time] * 1e9}]]
        }
      }
      set bounds [expr {$bounded ? [join [lsort -unique -real $bounds] ,] : "-"}]

      set row [list $mode $corner $check $launch $capture $worst [llength $slacks] [failing $slacks] $bounded $bounds]
      puts $table [join $row \t]
      puts "pair: $check $launch to $capture, worst $worst ns over [llength $slacks] endpoints,\
        $bounded under set_max_delay"
    }
  }
}
close $table

# Sum up every endpoint, clocked or not
set summary [open $out_dir/summary.tsv w]
foreach check {setup hold} side {max min} {
  set path_ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
  set slacks [slacks_ns [worst_ends $path_ends]]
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
