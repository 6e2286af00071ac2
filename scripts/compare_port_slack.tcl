set tolerance [lindex $argv 0]
set failures 0

proc fail {message} {
    global failures
    puts "PORT SLACK FAIL $message"
    incr failures
}

if {![string is double -strict $tolerance] || [llength $argv] < 3 || [llength $argv] % 2 == 0} {
    puts "PORT SLACK FAIL usage: compare_port_slack.tcl TOLERANCE_PS PROJECT WRITTEN \[PROJECT WRITTEN ...\]"
    exit 1
}

proc show {slack} {
    expr {$slack eq "none" ? "no timed path" : [format "%.4f ps" $slack]}
}

# {title {port {direction setup hold}}}
proc read_slacks {file} {
    if {[catch {open $file} input]} {
        fail "$file can't be read"
        return {}
    }
    set title ""
    set slacks {}
    set number 0
    set number_or_none {(-?[0-9]+\.[0-9]+(?:e[-+]?[0-9]+)?|none)}
    while {[gets $input line] >= 0} {
        incr number
        if {$number == 1 && [regexp {^# (\S+ \S+ \S+)$} $line -> title]} continue
        if {[regexp "^(\\S+) (input|output) $number_or_none $number_or_none\$" $line -> port direction setup hold]
                && $title ne "" && ![dict exists $slacks $port]} {
            dict set slacks $port [list $direction $setup $hold]
            continue
        }
        fail "$file line $number unparsed: $line"
    }
    close $input
    if {![dict size $slacks]} {
        fail "$file holds no port"
    }
    return [list $title $slacks]
}

# COMPARISON
# Each pair is one level, mode and corner, timed with the project's constraints and with the written ones.
# Every port must be in both, with both slacks within the tolerance or both untimed.
foreach {project written} [lrange $argv 1 end] {
    set before $failures
    lassign [read_slacks $project] title reference
    lassign [read_slacks $written] written_title candidate
    if {$failures > $before} continue
    if {$title ne $written_title} {
        fail "$written is for $written_title, not $title"
        continue
    }
    set largest 0.0
    set timed 0
    set worst {setup none hold none}
    dict for {port values} $reference {
        if {![dict exists $candidate $port]} {
            fail "$title $port is missing with the written constraints"
            continue
        }
        lassign $values direction setup hold
        lassign [dict get $candidate $port] other_direction other_setup other_hold
        if {$direction ne $other_direction} {
            fail "$title $port is an $direction with the project's constraints and an $other_direction with the written ones"
            continue
        }
        foreach check {setup hold} expected [list $setup $hold] found [list $other_setup $other_hold] {
            if {$expected eq "none" || $found eq "none"} {
                if {$expected ne $found} {
                    fail "$title $port $check: [show $expected] with the project's constraints, [show $found] with the written ones"
                }
                continue
            }
            set difference [expr {abs($expected - $found)}]
            set largest [expr {max($largest, $difference)}]
            if {$difference > $tolerance} {
                fail "$title $port $check: [show $expected] with the project's constraints, [show $found] with the written ones"
            }
            if {[dict get $worst $check] eq "none" || $expected < [dict get $worst $check]} {
                dict set worst $check $expected
            }
        }
        if {$setup ne "none" || $hold ne "none"} {
            incr timed
        }
    }
    dict for {port values} $candidate {
        if {![dict exists $reference $port]} {
            fail "$title $port is missing with the project's constraints"
        }
    }
    if {$failures == $before} {
        set worst [dict map {check slack} $worst { expr {$slack eq "none" ? "none" : [format %.1f $slack]} }]
        puts [format "PORT SLACK PASS %s: %d ports, %d timed, worst setup %s ps, worst hold %s ps, largest difference %.4f ps" \
            $title [dict size $reference] $timed [dict get $worst setup] [dict get $worst hold] $largest]
    }
}

if {$failures} {
    puts "PORT SLACK FAIL $failures differences or faults"
    exit 1
}
