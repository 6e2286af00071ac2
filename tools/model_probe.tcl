# MODEL WRITER PROBE
# A layout tool session, not a check: it prints figures and gives no verdict. It loads the top's final
# database for one corner as flow/vagu/views.tcl does, and compares the timing model's setup at one input
# port with the timer's own figure in the same session, at the model's first table entry (0 ps slew at the
# port and at clk). It uses set_assigned_delay, the layout tool's own command, so it stays in this folder.
#
# PROBE_PORT   the input port, for example vrf_valid[0]
# PROBE_CELLS  instances on the port's worst setup path whose arc on that path takes the timer's delay as
#              an assigned one before the model is written; empty for none
# PROBE_LOADS  output ports and loads in fF (port=load, space-separated), set after the model is written
#              for a second timer figure, for example the load that the model assumes at an output that
#              logic inside also reads; empty for none
# PROBE_OUT    folder for the probe's model
#
# The timer's figure is the model's quantity, data delay plus setup less the capture clock latency. With
# the setup uncertainty of clk set to 0 it is the capture edge less the required time, plus the data delay
# from the port. Anything that the probe cannot find or read stops it with PROBE FAIL.
source flow/common/stage.tcl
source flow/vagu/settings.tcl

proc probe_fail {message} {
    puts "PROBE FAIL: $message"
    exit 1
}
foreach name {VIEW PROBE_PORT PROBE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        probe_fail "$name is not given"
    }
}
set view $::env(VIEW)
set port $::env(PROBE_PORT)
set cells [expr {[info exists ::env(PROBE_CELLS)] ? $::env(PROBE_CELLS) : ""}]
set loads [expr {[info exists ::env(PROBE_LOADS)] ? $::env(PROBE_LOADS) : ""}]
set out $::env(PROBE_OUT)
file mkdir $out

# LOAD, as for the timing view of this corner
if {![file exists $lane_views/vagu_lane_$view.lib]} {
    probe_fail "no lane timing view for the $view corner in $lane_views"
}
read_libraries [list $view]
read_lane_timing [list $view]
read_db build/$design/final/final.odb
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_timing func
read_spef build/$design/final/final.spef

if {[llength [get_ports -quiet $port]] != 1} {
    probe_fail "no port $port"
}
set loaded {}
foreach pair $loads {
    if {![regexp {^([^=]+)=([0-9.]+)$} $pair -> load_port load]} {
        probe_fail "cannot read the load '$pair'"
    }
    if {[llength [get_ports -quiet $load_port]] != 1 || [get_property [get_ports $load_port] direction] ne "output"} {
        probe_fail "no output port $load_port"
    }
    lappend loaded [list $load_port $load]
}
set clock [get_clocks clk]
set period [get_property $clock period]
set_clock_uncertainty -setup 0 $clock

# PATHS
# The worst setup path from the port rising and from it falling: its points, the data delay from the port
# and the timer's figure.
proc port_path {port edge} {
    set path [find_timing_paths -${edge}_from [get_ports $port] -path_delay max]
    if {[llength $path] != 1} {
        probe_fail "no setup path from $port $edge"
    }
    return $path
}
proc timer_figure {port edge period} {
    set path [port_path $port $edge]
    set start ""
    set end ""
    foreach point [get_property $path points] {
        if {$start eq ""} {
            set start [get_property $point arrival]
        }
        set end [get_property $point arrival]
    }
    set required [get_property $path required]
    if {$start eq "" || $end eq "" || $required eq ""} {
        probe_fail "the $edge path from $port has no arrival or required time"
    }
    return [expr {($end - $start) + $period - $required}]
}

# ASSIGNED DELAYS
# Each named instance takes, for both edges, the delay that its arc has on the rising port's path.
set assigned {}
if {[llength $cells]} {
    set path [port_path $port rise]
    set previous ""
    set previous_time 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        if {$previous ne ""} {
            set instance [get_full_name [get_cells -quiet -of_objects $pin]]
            set before [get_full_name [get_cells -quiet -of_objects $previous]]
            if {$instance ne "" && $instance eq $before && [lsearch -exact $cells $instance] >= 0} {
                set delay [expr {$time - $previous_time}]
                set_assigned_delay -cell -from $previous -to $pin $delay
                lappend assigned $instance
                puts [format "assigned %s %s to %s: %.2f ps" $instance [get_full_name $previous] \
                    [get_full_name $pin] $delay]
            }
        }
        set previous $pin
        set previous_time $time
    }
    foreach instance $cells {
        if {[lsearch -exact $assigned $instance] < 0} {
            probe_fail "$instance is not on the worst setup path from $port"
        }
    }
}

set timer_rise [timer_figure $port rise $period]
set timer_fall [timer_figure $port fall $period]

# MODEL
set library $out/vagu_$view.lib
write_timing_model -library_name vagu_$view -cell_name vagu $library
set reader [open $library]
set text [read $reader]
close $reader
set begin [string first "pin(\"$port\")" $text]
if {$begin < 0} {
    probe_fail "no pin $port in $library"
}
set next [string first "pin(\"" $text [expr {$begin + 1}]]
set block [string range $text $begin [expr {$next < 0 ? "end" : $next - 1}]]
set setup [string first "timing_type : setup_rising;" $block]
if {$setup < 0} {
    probe_fail "no setup arc at $port in $library"
}
set block [string range $block $setup end]
foreach edge {rise fall} {
    set pattern "${edge}_constraint\\(\[^)\]*\\)\\s*\\x7b\\s*values\\(\"(\[-0-9.eE\]+),"
    if {![regexp $pattern $block -> value]} {
        probe_fail "no ${edge}_constraint table at $port in $library"
    }
    set model_$edge $value
}

foreach edge {rise fall} {
    set timer [set timer_$edge]
    set model [set model_$edge]
    puts [format "PROBE %s %s corner %s, assigned {%s}: timer %.2f ps, model %.2f ps, model less timer %.2f ps" \
        $port $edge $view [join $assigned " "] $timer $model [expr {$model - $timer}]]
}

# LOADS
# The model is written by now, so the loads reach only the timer's second figure.
if {[llength $loaded]} {
    foreach item $loaded {
        lassign $item load_port load
        set_load $load [get_ports $load_port]
        puts [format "load %s: %.2f fF" $load_port $load]
    }
    foreach edge {rise fall} {
        set timer [timer_figure $port $edge $period]
        set model [set model_$edge]
        puts [format "PROBE %s %s corner %s, loads {%s}: timer %.2f ps, model %.2f ps, model less timer %.2f ps" \
            $port $edge $view $loads $timer $model [expr {$model - $timer}]]
    }
}
