# Clock arrivals of the launch and capture registers of a top database's worst setup paths at SS, for
# comparing two layouts at one stage. Run from a checkout whose flow built the database:
#   ARRIVALS_STAGE=cts ARRIVALS_PATHS=40 ARRIVALS_OUT=file.tsv [ARRIVALS_ENDPOINTS=file.tsv] <router> scripts/clock_arrivals.tcl
# With ARRIVALS_ENDPOINTS, the paths are the worst into each endpoint of that file's list instead.
# The timing is the stage's own: layout constraints behind the tree, clock wires on M5, placement estimates.
source flow/common/stage.tcl
source flow/vagu/settings.tcl
set ::clock_tree_built 1
open_top $::env(ARRIVALS_STAGE) {slow fast} layout
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc ps {value} { return [format %.1f [sta::time_sta_ui $value]] }

# Late clock arrival at the clock pin of the cell that launches from a pin: a register's CLK, or a lane's
# clk. A port has none ("port").
proc launch_arrival {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { return port }
    set inst [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {$clock_pin eq ""} { set clock_pin [get_pins -quiet [get_full_name $inst]/clk] }
    if {$clock_pin eq ""} { return none }
    with_output_to_variable text { report_arrival -scene slow -digits 3 $clock_pin }
    if {[regexp {\((?:a?clk) \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [format %.1f $late]
    }
    return none
}

if {[info exists ::env(ARRIVALS_ENDPOINTS)]} {
    set ends {}
    set handle [open $::env(ARRIVALS_ENDPOINTS)]
    gets $handle
    while {[gets $handle line] >= 0} {
        lappend ends [lindex [split $line "\t"] 1]
    }
    close $handle
    set path_ends {}
    foreach end $ends {
        set pin [get_pins -quiet $end]
        if {$pin eq ""} { set pin [get_ports -quiet $end] }
        if {$pin eq ""} { puts "ARRIVALS missing endpoint $end"; continue }
        lappend path_ends {*}[find_timing_paths -path_delay max -to $pin -corner slow -group_path_count 1]
    }
} else {
    set path_ends [find_timing_paths -path_delay max -corner slow -sort_by_slack \
        -group_path_count $::env(ARRIVALS_PATHS) -endpoint_path_count 1]
}
set out [open $::env(ARRIVALS_OUT) w]
puts $out "startpoint\tendpoint\tslack_ps\tlaunch_clock_ps\tcapture_clock_ps\tdata_arrival_ps\trequired_ps"
foreach path_end $path_ends {
    set points [$path_end points]
    set first [lindex $points 0]
    set start [get_full_name [$first pin]]
    set end [get_full_name [[$path_end vertex] pin]]
    puts $out [join [list $start $end [ps [$path_end slack]] [launch_arrival $start] \
        [ps [$path_end target_clk_delay]] [ps [$path_end data_arrival_time]] [ps [$path_end data_required_time]]] "\t"]
}
close $out
puts "ARRIVALS DONE [llength $path_ends] paths"
