# Equivalence job for eqcheck

# Arguments: work folder, top, netlist, liberty, clocks, held inputs, removed outputs, wall seconds, threads
lassign $argv work top netlist liberty clocks held removed wall threads
puts "equivalence: $top, netlist $netlist"

# Copy the netlist without the removed outputs, which become plain wires
set channel [open $netlist]
set text [read $channel]
close $channel
foreach port $removed {
    if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\);" $text match list]} {
        error "equivalence: no header of module $top in $netlist"
    }
    lassign $list first last
    set ports [lmap word [split [string range $text $first $last] ","] {string trim $word}]
    if {$port ni $ports} {
        error "equivalence: $netlist has no port $port"
    }
    set kept [lsearch -all -inline -not -exact $ports $port]
    set text [string replace $text $first $last [join $kept ", "]]
    set count [regsub -all "(^|\\n)(\\s*)output(\\s+(\\\[\[^\]\]*\\\])?\\s*)$port\\s*;" $text "\\1\\2wire\\3$port;" text]
    if {$count != 1} {
        error "equivalence: no single declaration of output $port in $netlist"
    }
}
set channel [open $work/in/net.v w]
puts -nonewline $channel $text
close $channel

# Quote a list for the job file
proc quoted {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

# Write the job: both designs with the reference's black boxes, every clock, scan held off
set constants [join [lmap {name value} $held {string cat "$name: $value"}] ", "]
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job {  - ['in/ref.v', 'in/ref.v.boxes']}
puts $job {  - ['in/net.v', 'in/ref.v.boxes']}
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted [list $liberty]]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"
# Turn the control rule off, since it takes one clock; sign-off judges the crossings
puts $job "control_rule: off"
puts $job "constants: {$constants}"
puts $job {hints: ['in/stages']}
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
puts $job "budget_wall_s: $wall"
puts $job "threads: $threads"
close $job
puts "equivalence: job written to $work/job.yaml"
