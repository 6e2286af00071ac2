# TOLERANCE
# A model that is looser than the full top hides a violation at the next level, so it may differ by at
# most 2 ps that way, which covers table interpolation. A tighter model costs margin but hides nothing,
# and it may be up to 25 ps tighter.
set looser_limit 2.0
set tighter_limit 25.0

# The reset pins are bound by set_max_delay -ignore_clock_latency. The model's arcs from them are setup
# checks against the clock at its pin, insertion included, so their slack differs by design. They are
# printed and left out of the verdict.
set bound_ports {rst_n axi_rst_n trst_n}

proc fail {message} {
    puts "MODEL CHECK FAIL: $message"
    exit 1
}

proc read_table {file} {
    if {![file exists $file]} {
        fail "$file does not exist"
    }
    set table [dict create]
    set reader [open $file]
    while {[gets $reader line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        set fields [split $line "\t"]
        if {[llength $fields] != 4} {
            fail "$file: cannot read the line '$line'"
        }
        lassign $fields port direction setup hold
        foreach value [list $setup $hold] {
            if {$value ni {none unloaded} && ![string is double -strict $value]} {
                fail "$file: cannot read the slack '$value' of $port"
            }
        }
        dict set table $port [list $direction $setup $hold]
    }
    close $reader
    if {![dict size $table]} {
        fail "$file holds no ports"
    }
    return $table
}

proc group_of {port} {
    regsub {\[\d+\]$} $port {} group
    return $group
}

if {[llength $argv] == 0 || [llength $argv] % 3} {
    fail "give one or more triples of corner, full table and model table"
}

set mismatches {}
set compared 0
foreach {corner full_file model_file} $argv {
    set full [read_table $full_file]
    set model [read_table $model_file]
    foreach port [dict keys $model] {
        if {![dict exists $full $port]} {
            lappend mismatches "$corner $port: in the model only"
        }
    }

    # PER PORT
    set groups [dict create]
    foreach port [lsort -dictionary [dict keys $full]] {
        if {![dict exists $model $port]} {
            lappend mismatches "$corner $port: in the full top only"
            continue
        }
        set group [group_of $port]
        if {![dict exists $groups $group]} {
            dict set groups $group [dict create ports 0 setup_full {} setup_model {} hold_full {} hold_model {} \
                looser 0.0 looser_port {} tighter 0.0 tighter_port {}]
        }
        dict with groups $group { incr ports }
        foreach check {setup hold} index {1 2} {
            set a [lindex [dict get $full $port] $index]
            set b [lindex [dict get $model $port] $index]
            if {$a eq "unloaded"} {
                if {$b ne "none"} {
                    lappend mismatches "$corner $port $check: the port reaches no cell, but the model times it ($b ps)"
                }
                continue
            }
            if {$a eq "none" || $b eq "none"} {
                if {$a ne $b} {
                    lappend mismatches "$corner $port $check: full $a, model $b"
                }
                continue
            }
            dict with groups $group {
                set ${check}_full [expr {[llength [set ${check}_full]] ? min([set ${check}_full], $a) : $a}]
                set ${check}_model [expr {[llength [set ${check}_model]] ? min([set ${check}_model], $b) : $b}]
            }
            if {$port in $bound_ports} continue
            incr compared
            set difference [expr {$b - $a}]
            dict with groups $group {
                if {$difference > $looser} {
                    set looser $difference
                    set looser_port "$port $check"
                }
                if {-$difference > $tighter} {
                    set tighter [expr {-$difference}]
                    set tighter_port "$port $check"
                }
            }
            if {$difference > $looser_limit} {
                lappend mismatches [format "%s %s %s: full %.2f ps, model %.2f ps, looser by %.2f ps (limit %.1f)" \
                    $corner $port $check $a $b $difference $looser_limit]
            } elseif {-$difference > $tighter_limit} {
                lappend mismatches [format "%s %s %s: full %.2f ps, model %.2f ps, tighter by %.2f ps (limit %.1f)" \
                    $corner $port $check $a $b [expr {-$difference}] $tighter_limit]
            }
        }
    }

    # PER GROUP
    puts "corner $corner: $full_file against $model_file"
    puts [format "%-16s %5s  %9s %9s  %9s %9s  %7s %-22s %7s %s" group ports "setup top" model "hold top" model \
        looser at tighter at]
    dict for {group figures} $groups {
        dict with figures {
            set cells {}
            foreach value [list $setup_full $setup_model $hold_full $hold_model] {
                lappend cells [expr {[llength $value] ? [format %.1f $value] : "-"}]
            }
            if {$group in $bound_ports} {
                puts [format "%-16s %5d  %9s %9s  %9s %9s  %s" $group $ports {*}$cells "bound by set_max_delay, not compared"]
            } else {
                puts [format "%-16s %5d  %9s %9s  %9s %9s  %7.1f %-22s %7.1f %s" $group $ports {*}$cells \
                    $looser $looser_port $tighter $tighter_port]
            }
        }
    }
    puts ""
}

# VERDICT
foreach line $mismatches {
    puts "MISMATCH $line"
}
if {[llength $mismatches]} {
    fail "[llength $mismatches] port checks outside the tolerance (looser $looser_limit ps, tighter $tighter_limit ps)"
}
if {$compared == 0} {
    fail "no port check was compared"
}
puts "MODEL CHECK PASS: $compared port checks within the tolerance (looser $looser_limit ps, tighter $tighter_limit ps)"
