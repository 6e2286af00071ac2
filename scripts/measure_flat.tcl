source flow/common/stage.tcl
suppress_msg 1212

# One mode and one corner a session, on the top and its eight lanes read as one netlist, each lane with
# its own extracted parasitics. Every figure goes to files that the verdict scripts read.
proc stop {message} {
    puts "MEASURE FAIL flat: $message"
    exit 1
}

foreach name {MEASURE_MODE MEASURE_CORNER MEASURE_OUT MEASURE_TOP_NETLIST MEASURE_TOP_SPEF MEASURE_LANE_NETLIST MEASURE_LANE_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not given (no final data found for it)"
    }
}
set mode $::env(MEASURE_MODE)
set corner $::env(MEASURE_CORNER)
set out $::env(MEASURE_OUT)
set top_netlist $::env(MEASURE_TOP_NETLIST)
set top_spef $::env(MEASURE_TOP_SPEF)
set lane_netlist $::env(MEASURE_LANE_NETLIST)
set lane_spef $::env(MEASURE_LANE_SPEF)
set design vagu
set lanes {0 1 2 3 4 5 6 7}
foreach file [list $top_netlist $top_spef $lane_netlist $lane_spef constraints/vagu/$mode.sdc] {
    if {![file exists $file]} {
        stop "$file does not exist"
    }
}
file mkdir $out

# LOAD
read_libraries [list $corner]
read_verilog $lane_netlist
read_verilog $top_netlist
link_design vagu

# A lane that links to an empty module would leave its registers out without an error.
foreach lane $lanes {
    set cells [get_cells -quiet u_lane$lane/*]
    if {[llength $cells] < 1000} {
        stop "u_lane$lane has [llength $cells] cells: the lane netlist did not link into it"
    }
}

# CONSTRAINTS AND PARASITICS
# The constraints come before the parasitics, so that their port loads are timed with the wires.
set ::clock_tree_built 1
read_sdc constraints/vagu/$mode.sdc
if {[llength [all_clocks]] == 0} {
    stop "constraints/vagu/$mode.sdc made no clock"
}
set_propagated_clock [all_clocks]

# The register files inside the lanes have only a typical view, so they keep the doubled derate that the
# lane's own constraints give them.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

read_spef $top_spef
foreach lane $lanes {
    read_spef -path u_lane$lane $lane_spef
}
with_output_to_variable annotation { report_parasitic_annotation }
set unannotated 0
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set file [open $out/slack.txt w]
puts $file "mode $mode"
puts $file "corner $corner"
puts $file "top_netlist [expr {[info exists ::env(MEASURE_TOP_SOURCE)] ? $::env(MEASURE_TOP_SOURCE) : $top_netlist}]"
puts $file "top_spef $top_spef"
puts $file "lane_netlist [expr {[info exists ::env(MEASURE_LANE_SOURCE)] ? $::env(MEASURE_LANE_SOURCE) : $lane_netlist}]"
puts $file "lane_spef $lane_spef"
puts $file "unannotated_drivers $unannotated"
puts $file [format "setup_ps %.1f" $setup]
puts $file [format "setup_total_ps %.1f" $setup_total]
puts $file [format "hold_ps %.1f" $hold]
puts $file [format "hold_total_ps %.1f" $hold_total]

# CLK AND ACLK
# Worst slack of the paths between the two clocks, each way, from which the allowed phase error between
# their pins follows. A direction with no path is written as none.
foreach {from to} {clk aclk aclk clk} {
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1]
        if {[llength $ends]} {
            puts $file [format "crossing_%s_%s_%s_ps %.1f" $check $from $to [get_property [lindex $ends 0] slack]]
        } else {
            puts $file "crossing_${check}_${from}_${to}_ps none"
        }
    }
}
close $file

with_output_to_variable text { report_checks -path_delay max -group_path_count 10 -format end }
with_output_to_variable worst_setup { report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 }
with_output_to_variable worst_hold { report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1 }
set file [open $out/paths.txt w]
puts $file $text
report_checks -path_delay min -group_path_count 10 -format end > $out/paths_hold.txt
puts $file $worst_setup
puts $file $worst_hold
close $file

# CLOCK ARRIVALS
# Rising arrival at every register clock pin, late and early as the derates give them. Macro clock pins
# are kept apart from the flops. The tree is judged in the functional mode alone.
if {$mode ne "func"} {
    puts "MEASURE DONE flat $mode $corner setup $setup ps hold $hold ps"
    exit 0
}
set file [open $out/arrivals.tsv w]
puts $file "kind\tclock\tpin\tlate_ps\tearly_ps"
foreach clock {clk aclk} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fakeregfile* $cell]} continue
        set kind [expr {[string match u_lane* $name] ? "lane" : "top"}]
        puts $file [format "%s\t%s\t%s\t%.2f\t%.2f" $kind $clock $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {![get_property $pin is_clock]} continue
        set late [get_property $pin arrival_max_rise]
        if {$late eq ""} continue
        puts $file [format "macro\tclk\t%s\t%.2f\t%.2f" [get_full_name $pin] $late [get_property $pin arrival_min_rise]]
    }
}
close $file

# SKEW ON TIMED PATHS
# The timer's own skew between launch and capture clock pins, over the paths it times.
report_clock_skew -setup -digits 1 > $out/skew_setup.txt
report_clock_skew -hold -digits 1 > $out/skew_hold.txt

puts "MEASURE DONE flat $mode $corner setup $setup ps hold $hold ps"
