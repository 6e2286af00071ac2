source flow/common/stage.tcl
suppress_msg 1212

# Power of one level in scan shift, from the activity of a gate-level shift simulation, at the corner and
# with the parasitics that sign-off computes its workload power with.
proc stop {message} {
    puts "MEASURE FAIL shift power: $message"
    exit 1
}

foreach name {MEASURE_DESIGN MEASURE_NETLISTS MEASURE_SPEF MEASURE_VCD MEASURE_SCOPE MEASURE_OUT MEASURE_PERIOD_NS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not given"
    }
}
set design $::env(MEASURE_DESIGN)
set vcd $::env(MEASURE_VCD)
set out $::env(MEASURE_OUT)
set period $::env(MEASURE_PERIOD_NS)
foreach file [concat $::env(MEASURE_NETLISTS) $::env(MEASURE_SPEF) $vcd constraints/$design/shift.sdc] {
    if {![file exists $file]} {
        stop "$file does not exist"
    }
}

# LOAD
read_libraries typical
foreach netlist $::env(MEASURE_NETLISTS) {
    read_verilog $netlist
}
link_design $design
read_sdc constraints/$design/shift.sdc
set_propagated_clock [all_clocks]
read_spef $::env(MEASURE_SPEF)

# ACTIVITY
read_vcd -scope $::env(MEASURE_SCOPE) $vcd

# The clock port must show one rise and one fall a shift period, or the file was read over the wrong span.
set clock_activity [get_property [get_ports clk] activity]
set density [lindex $clock_activity 0]
set expected [expr {2.0 / ($period * 1e-9)}]
if {$density eq "" || abs($density / $expected - 1.0) > 0.02} {
    stop "clock activity $density transitions/s against $expected expected for a $period ns shift clock"
}

# POWER
# Each leaf instance by its Liberty tables at the recorded activity, register files apart.
set totals {cells 0.0 macros 0.0}
set parts {internal 0.0 switching 0.0 leakage 0.0}
set macros 0
set unannotated 0
set pins 0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set group [expr {[string match fakeregfile* $cell] ? "macros" : "cells"}]
    if {$group eq "macros"} {
        incr macros
    }
    dict set totals $group [expr {[dict get $totals $group] + [lindex $power 3]}]
    foreach part {internal switching leakage} value [lrange $power 0 2] {
        dict set parts $part [expr {[dict get $parts $part] + $value}]
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "vcd"} {
            incr unannotated
        }
    }
}

set file [open $out w]
puts $file "design $design"
puts $file "vcd $vcd"
puts $file "shift_period_ns $period"
puts $file [format "clock_density_per_s %.4g" $density]
puts $file "pins $pins"
puts $file "pins_without_activity $unannotated"
puts $file "macros $macros"
puts $file [format "cells_mw %.4f" [expr {1000 * [dict get $totals cells]}]]
puts $file [format "macros_liberty_mw %.4f" [expr {1000 * [dict get $totals macros]}]]
foreach part {internal switching leakage} {
    puts $file [format "%s_mw %.4f" $part [expr {1000 * [dict get $parts $part]}]]
}
close $file
puts "MEASURE DONE shift power $design"
