source flow/common/stage.tcl
suppress_msg 1212

# One level, mode and corner a session. Without HANDOFF_SDC the project's constraints are read as the
# sign-off reads them and written out resolved, and with it the written file is read alone.
set design $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set lane_views build/vagu_lane/views

# LIBRARIES AND LAYOUT
# The database is read from its DEF, since openroad can't read the router's .odb. At the top each lane is
# a macro with the timing model of the session's corner, as the sign-off times it.
read_libraries [list $corner]
read_physical
if {$design eq "vagu"} {
    foreach view [list $lane_views/vagu_lane_$corner.lib $lane_views/vagu_lane.lef] {
        if {![file exists $view]} {
            fail "lane view $view is missing"
        }
    }
    read_liberty -corner $corner $lane_views/vagu_lane_$corner.lib
    read_lef $lane_views/vagu_lane.lef
    set spef build/vagu/final/final.spef
} else {
    set spef $lane_views/vagu_lane.spef
}
read_def build/$design/final/final.def
read_spef $spef

# CONSTRAINTS
# read_timing is not used because its message capture evaluates the read in another frame in openroad,
# where the mode is unknown, and the failure is caught silently.
proc read_constraints {file} {
    with_output_to_variable messages [list read_sdc $file]
    puts -nonewline $messages
    if {[regexp {not found|does nothing|ERROR} $messages]} {
        fail "$file: a constraint was refused or matches nothing"
    }
    if {![llength [all_clocks]]} {
        fail "$file created no clock"
    }
}

# A file for integration must read in any timer: bare SDC commands, no Tcl of its own.
set sdc_commands {
    current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_propagated_clock set_clock_groups set_clock_transition set_input_delay set_output_delay set_load
    set_driving_cell set_input_transition set_case_analysis set_timing_derate set_max_transition
    set_max_capacitance set_max_fanout set_max_delay set_min_delay set_false_path set_multicycle_path
    set_disable_timing set_units
}
proc check_standalone {file} {
    global sdc_commands
    set input [open $file]
    set number 0
    set command ""
    while {[gets $input line] >= 0} {
        incr number
        append command $line
        if {[string index $command end] eq "\\"} {
            set command [string range $command 0 end-1]
            continue
        }
        if {![regexp {^\s*(#|$)} $command] && [lindex [regexp -inline {^\s*(\S+)} $command] 1] ni $sdc_commands} {
            fail "$file line $number is not a plain SDC command: $command"
        }
        set command ""
    }
    close $input
}

# The written file carries its own propagated clocks and reference pins, so nothing is set around it.
# Each corner gets a file of its own. The port delays count from the register whose clock arrives nearest
# the mean at the session's corner, and the other corner picks another register, so a file read at the
# wrong corner shifts every port budget by the difference between the two registers' latencies.
if {[info exists ::env(HANDOFF_SDC)] && $::env(HANDOFF_SDC) ne ""} {
    check_standalone $::env(HANDOFF_SDC)
    read_constraints $::env(HANDOFF_SDC)
} else {
    set ::clock_tree_built 1
    read_constraints constraints/$design/$mode.sdc
    set_propagated_clock [all_clocks]
    file mkdir [file dirname $::env(HANDOFF_WRITE)]
    write_sdc -no_timestamp -digits 4 $::env(HANDOFF_WRITE)
    check_standalone $::env(HANDOFF_WRITE)
}

# PORT SLACK
# Worst setup and hold slack in ps at each input and output, from the timer's slack at the port. A clock
# source, a port held by case analysis, an input that drives nothing and a port with no path get "none":
# the timer's figure at those pins is no port slack.
set clock_sources {}
foreach clock [all_clocks] {
    lappend clock_sources {*}[lmap source [get_property $clock sources] { get_full_name $source }]
}

proc port_slack {port side} {
    global clock_sources
    set pin [sta::get_port_pin $port]
    if {[get_full_name $port] in $clock_sources || [sta::pin_sim_logic_value $pin] in {0 1}} {
        return none
    }
    if {[get_property $port direction] eq "input"} {
        set edges [[lindex [$pin vertices] 0] out_edge_iterator]
        set loaded [$edges has_next]
        $edges finish
        if {!$loaded} {
            return none
        }
    }
    set slack [get_property $port slack_$side]
    return [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : "none"}]
}

file mkdir [file dirname $::env(HANDOFF_SLACK)]
set out [open $::env(HANDOFF_SLACK).new w]
puts $out "# $design $mode $corner"
foreach port [concat [all_inputs] [all_outputs]] {
    puts $out [format "%s %s %s %s" [get_full_name $port] [get_property $port direction] \
        [port_slack $port max] [port_slack $port min]]
}
close $out
file rename -force $::env(HANDOFF_SLACK).new $::env(HANDOFF_SLACK)
