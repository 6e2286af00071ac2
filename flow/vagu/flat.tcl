source flow/common/stage.tcl
source flow/vagu/settings.tcl

# One corner a session. The top and the eight lanes are read as one netlist, each lane with its own
# extracted parasitics, so that clock insertion and skew count the top's and the lanes' registers together.
# The lane's abstract is not read, so that its instances link to its netlist.
set corner $::env(CORNER)
set reports build/$design/final
read_physical
read_libraries [list $corner]
read_verilog $lane_views/vagu_lane.v
read_verilog $reports/final.v
link_design -hier $design

set ::clock_tree_built 1
read_timing func
read_spef $reports/final.spef
foreach lane {0 1 2 3 4 5 6 7} {
    read_spef -path u_lane$lane $lane_views/vagu_lane.spef
}

# INSERTION AND SKEW
# Arrival at every register clock pin of the core clock, midway between early and late, from the
# timer's own report of each pin.
set arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {[regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend arrivals [list [expr {($early + $late) / 2}] [get_full_name $pin]]
    }
}
set arrivals [lsort -real -index 0 $arrivals]
set out [open $reports/flat_$corner.txt w]
set top {}
set lanes {}
foreach entry $arrivals {
    if {[string match u_lane* [lindex $entry 1]]} {
        lappend lanes [lindex $entry 0]
    } else {
        lappend top [lindex $entry 0]
    }
}
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
puts $out [format "corner %s, clk register clock pins: %d in the top, %d in the lanes" $corner [llength $top] [llength $lanes]]
puts $out [format "top registers:  earliest %.1f ps, mean %.1f ps, latest %.1f ps" [tcl::mathfunc::min {*}$top] [mean $top] [tcl::mathfunc::max {*}$top]]
puts $out [format "lane registers: earliest %.1f ps, mean %.1f ps, latest %.1f ps" [tcl::mathfunc::min {*}$lanes] [mean $lanes] [tcl::mathfunc::max {*}$lanes]]
puts $out [format "together: insertion %.1f ps at the latest, skew %.1f ps (%s to %s)" [lindex $arrivals end 0] \
    [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}] [lindex $arrivals 0 1] [lindex $arrivals end 1]]

# FLAT SLACK
puts $out [format "setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "hold WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $out
report_checks -path_delay max -group_path_count 5 -format end >> $reports/flat_$corner.txt
report_checks -path_delay min -group_path_count 5 -format end >> $reports/flat_$corner.txt
