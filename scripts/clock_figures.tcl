# Clock skew and insertion delay

source scripts/flat_design.tcl

# Tell a clock gate by its clock output
proc drives_clock {instance} {
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# Find the nominal arrival of the rising clock edge at every sink.
# Early and late arrivals differ only by the 5% derates, so their mean is the arrival without variation.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  if {[drives_clock $instance]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> clock]} {
          dict lappend times $clock [$path arrival]
        }
      }
      $paths finish
    }
  }
  set kind [expr {[get_property [get_lib_cells -of_objects $instance] is_memory] ? "macro" : "register"}]
  dict for {clock values} $times {
    set edge [lindex [[sta::find_clock $clock] waveform] 0]
    set nominal [expr {(([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 - $edge) * 1e9}]
    dict set sinks [get_full_name $instance] $clock [list [get_full_name $pin] $kind $nominal]
  }
}
set counts {register 0 macro 0}
dict for {instance clocks} $sinks {
  dict for {clock sink} $clocks {
    dict incr counts [lindex $sink 1]
  }
}
puts "clocks: [dict get $counts register] register and [dict get $counts macro] macro clock pins"

# Keep the earliest and latest sink of a set
proc spread {entries} {
  set sorted [lsort -real -index 1 $entries]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

# Name two sinks with their arrivals
proc between {first last} {
  format "from %s at %.3f ns to %s at %.3f ns" {*}$first {*}$last
}

# Gather the sinks of each clock, by partition and in all
if {$level eq "demod"} {
  set groups {u_carrier0 u_carrier1 u_carrier2 u_carrier3}
} else {
  set groups [list ""]
}
dict for {instance clocks} $sinks {
  dict for {clock sink} $clocks {
    lassign $sink pin kind nominal
    lappend clock_sinks($clock) [list $pin $nominal]
    if {$kind ne "register"} {
      continue
    }
    lappend register_sinks($clock) [list $pin $nominal]
    foreach group $groups {
      if {$group eq "" || [string match $group/* $instance]} {
        lappend partition_registers($group,$clock) [list $pin $nominal]
      }
    }
  }
}

# Write one figure
set figures [open $out_dir/figures.tsv w]
proc figure {name scope clock value detail} {
  global figures
  puts $figures [join [list $name $scope $clock [format %.3f $value] $detail] \t]
  puts "figure: $name $scope $clock [format %.3f $value] ns, $detail"
}

# Measure insertion from the clock pin to every sink
foreach clock {clk_smp clk_sym clk_adp} {
  if {![info exists clock_sinks($clock)]} {
    continue
  }
  lassign [spread $clock_sinks($clock)] first last
  figure insertion all $clock [lindex $last 1] "at [lindex $last 0]"
}

# Measure skew within each partition
foreach group $groups {
  set scope [expr {$group eq "" ? $level : $group}]
  foreach clock [lsort [array names register_sinks]] {
    if {![info exists partition_registers($group,$clock)]} {
      continue
    }
    lassign [spread $partition_registers($group,$clock)] first last
    figure partition_skew $scope $clock [expr {[lindex $last 1] - [lindex $first 1]}] [between $first $last]
  }
}

# Measure skew of each clock across the hierarchy
foreach clock [lsort [array names register_sinks]] {
  lassign [spread $register_sinks($clock)] first last
  figure clock_skew all $clock [expr {[lindex $last 1] - [lindex $first 1]}] [between $first $last]
}

# Measure skew between clk_smp and each divided clock at the registers of every crossing
foreach divided {clk_sym clk_adp} {
  if {[llength [get_clocks -quiet $divided]] == 0} {
    continue
  }
  set worst {0.0 "no crossing"}
  foreach {launch capture} [list clk_smp $divided $divided clk_smp] {
    set ends {}
    foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                        -group_path_count 10000000 -endpoint_path_count 1] {
      dict set ends [get_full_name [$path_end pin]] [$path_end pin]
    }
    dict for {name endpoint} $ends {
      set capture_instance [get_full_name [$endpoint instance]]
      if {![dict exists $sinks $capture_instance $capture]} {
        continue
      }
      lassign [dict get $sinks $capture_instance $capture] capture_pin kind capture_time
      if {$kind ne "register"} {
        continue
      }
      foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
        set launch_instance [get_full_name [$start instance]]
        if {![dict exists $sinks $launch_instance $launch]} {
          continue
        }
        lassign [dict get $sinks $launch_instance $launch] launch_pin kind launch_time
        if {$kind ne "register"} {
          continue
        }
        set skew [expr {$capture_time - $launch_time}]
        if {abs($skew) > abs([lindex $worst 0])} {
          set worst [list $skew [format "%s %s at %.3f ns to %s %s at %.3f ns" $launch $launch_pin $launch_time \
            $capture $capture_pin $capture_time]]
        }
      }
    }
  }
  figure crossing_skew all $divided [expr {abs([lindex $worst 0])}] [lindex $worst 1]
}

# Record the reference that the port budgets count from, as the constraints compute it
foreach clock {clk_smp clk_cfg} {
  if {[llength [get_clocks -quiet $clock]] == 1} {
    figure reference all $clock [mean_clock_arrival $clock] "mean_clock_arrival of the constraints"
  }
}
close $figures

# Write the spread and mean of one set of sinks
set insertion [open $out_dir/insertion.tsv w]
proc insertion_row {clock name entries} {
  global insertion
  if {[llength $entries] == 0} {
    puts "clocks: $clock $name: no sinks"
    return
  }
  set values [lmap entry $entries {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set row [list $clock $name [format %.3f [tcl::mathfunc::min {*}$values]] [format %.3f $mean] \
             [format %.3f [tcl::mathfunc::max {*}$values]] [llength $values]]
  puts $insertion [join $row \t]
  puts "insertion: [join $row { }]"
}

# Pick the registers of a clock that start or end a path at the given ports
proc port_registers {clock ports direction} {
  global sinks
  if {$direction eq "in"} {
    set pins [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $ports -startpoints_only -flat]
  }
  set entries [dict create]
  foreach pin $pins {
    set instance [get_full_name [$pin instance]]
    if {[dict exists $sinks $instance $clock] && [lindex [dict get $sinks $instance $clock] 1] eq "register"} {
      lassign [dict get $sinks $instance $clock] sink_pin kind nominal
      dict set entries $sink_pin [list $sink_pin $nominal]
    }
  }
  return [dict values $entries]
}

# Measure every register of each clock
foreach clock [lsort [array names register_sinks]] {
  insertion_row $clock registers $register_sinks($clock)
}

# Measure the top's own clk_smp registers, the only ones that the top's sign-off sees
if {$level eq "demod"} {
  set top_registers {}
  foreach entry $register_sinks(clk_smp) {
    if {![string match u_carrier*/* [lindex $entry 0]]} {
      lappend top_registers $entry
    }
  }
  insertion_row clk_smp top_registers $top_registers

  # Measure the registers that capture the sample ports
  set sample_ports [get_ports -quiet {smp*_data* smp*_valid}]
  insertion_row clk_smp sample_registers [port_registers clk_smp $sample_ports in]
}

# Measure the registers that drive the LLR outputs
set llr_ports [get_ports -quiet {llr*_data* llr*_valid llr*_sof}]
insertion_row clk_sym llr_registers [port_registers clk_sym $llr_ports out]

# Measure the forwarded clock at its output pin
set llr_clock_port [get_ports -quiet llr_clk]
if {[llength $llr_clock_port] == 1} {
  set vertex [lindex [[sta::get_port_pin $llr_clock_port] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ llr_clk \^ \(clock} [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] > 0} {
    set nominal [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e9}]
    insertion_row llr_clk pin [list [list llr_clk $nominal]]
  }
}
close $insertion
puts "clocks: done"
