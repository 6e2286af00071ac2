# A copy of the top's timing model in which op_done_valid comes 50 ps later after clk. Every delay table
# of that pin is one of its clock-to-output arcs, early and late alike, so its setup slack at the next
# level falls by 50 ps and its hold slack rises by as much.
lassign $argv source target
set port op_done_valid
set added 50.0

set reader [open $source]
set lines [split [read $reader] "\n"]
close $reader

set output {}
set depth 0
set pin_depth -1
set table_depth -1
set changed 0
foreach line $lines {
    if {$pin_depth < 0 && [regexp "^\\s*pin\\(\"[string map {[ \\[ ] \\]} $port]\"\\)" $line]} {
        set pin_depth $depth
    } elseif {$pin_depth >= 0 && [regexp {^\s*cell_(rise|fall)\(} $line]} {
        set table_depth $depth
    }
    if {$table_depth >= 0 && [string first "\"" $line] >= 0} {
        set pieces [split $line "\""]
        for {set i 1} {$i < [llength $pieces]} {incr i 2} {
            lset pieces $i [join [lmap value [split [lindex $pieces $i] ,] {format %.2f [expr {$value + $added}]}] ,]
        }
        set line [join $pieces "\""]
        incr changed
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$table_depth >= 0 && $depth <= $table_depth} {
        set table_depth -1
    }
    if {$pin_depth >= 0 && $depth <= $pin_depth} {
        set pin_depth -1
    }
    lappend output $line
}

if {$changed == 0} {
    puts "no delay table of pin $port found in $source"
    exit 1
}
set writer [open $target w]
puts -nonewline $writer [join $output "\n"]
close $writer
puts "added $added ps to $changed table rows of $port in $target"
