if {$argc != 3} {
    puts stderr "usage: tclsh mutate.tcl SOURCE TARGET STATEMENT"
    exit 1
}
lassign $argv source target statement

set target_line {marker[b] = marker_armed[b] & !bank_present[b];}
set header {module vagu_crossbar (}

set file [open $source]
set lines [split [read -nonewline $file] \n]
close $file

set matches 0
set headers 0
set output {}
foreach line $lines {
    if {[string trim $line] eq $target_line} {
        regexp {^\s*} $line indent
        set line "$indent$statement"
        incr matches
    } elseif {$line eq $header} {
        set line {module vagu_crossbar_mutant (}
        incr headers
    }
    lappend output $line
}

if {$matches != 1 || $headers != 1} {
    puts stderr "mutate: $source has $matches copies of the marker line and $headers module headers, expected one each"
    exit 1
}

file mkdir [file dirname $target]
set file [open $target w]
puts $file [join $output \n]
close $file
puts "mutate: $target has `$statement` in place of `$target_line`"
