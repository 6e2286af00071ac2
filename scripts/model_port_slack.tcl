source flow/common/stage.tcl
suppress_msg 1212

# One corner a session, on either the full top (its netlist and parasitics, the lanes as cells of their
# own timing view) or its timing model inside a wrapper whose ports pass straight through to it. Both
# read the functional constraints and write the worst setup and hold slack at every port.
proc stop {message} {
    puts "MODEL CHECK FAIL: $message"
    exit 1
}

foreach name {PORT_SIDE PORT_CORNER PORT_NETLIST PORT_LIB PORT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not given"
    }
}
set side $::env(PORT_SIDE)
set corner $::env(PORT_CORNER)
set netlist $::env(PORT_NETLIST)
set library $::env(PORT_LIB)
set out $::env(PORT_OUT)
set sources [list $netlist $library constraints/vagu/func.sdc]
if {$side eq "full"} {
    if {![info exists ::env(PORT_SPEF)] || $::env(PORT_SPEF) eq ""} {
        stop "PORT_SPEF is not given"
    }
    lappend sources $::env(PORT_SPEF)
} elseif {$side ne "model"} {
    stop "PORT_SIDE must be full or model, not $side"
}
foreach file $sources {
    if {![file exists $file]} {
        stop "$file does not exist"
    }
}
file mkdir [file dirname $out]

# LOAD
read_libraries [list $corner]
read_liberty -corner $corner $library
if {$side eq "full"} {
    read_verilog $netlist
    link_design vagu
    foreach lane {0 1 2 3 4 5 6 7} {
        set cell [get_cells -quiet u_lane$lane]
        if {[llength $cell] != 1 || [get_property [get_property $cell liberty_cell] name] ne "vagu_lane"} {
            stop "u_lane$lane did not link to the lane's timing view in $library"
        }
    }
} else {
    # The wrapper takes its ports from the top netlist's header.
    set ports {}
    set reader [open $netlist]
    while {[gets $reader line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+);} $line -> direction range name]} {
            lappend ports [list $direction $range $name]
        } elseif {[regexp {^\s*wire\s} $line] && [llength $ports]} {
            break
        }
    }
    close $reader
    if {![llength $ports]} {
        stop "no port declarations found in $netlist"
    }
    set wrapper [file rootname $out]_wrapper.v
    set writer [open $wrapper w]
    puts $writer "module vagu_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
        puts $writer "  [lindex $port 0] [lindex $port 1] [lindex $port 2];"
    }
    puts $writer "  vagu u_vagu ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $writer "endmodule"
    close $writer
    read_verilog $wrapper
    link_design vagu_wrapper
    set model [get_cells -quiet u_vagu]
    if {[llength $model] != 1 || [get_property [get_property $model liberty_cell] name] ne "vagu"} {
        stop "u_vagu did not link to the timing model in $library"
    }
}

# CONSTRAINTS
# Read before the clocks are propagated, so that every port delay counts from the clock edge at its
# pin. The wrapper has no registers to refer a delay to, and on both sides the same reference keeps the
# slacks comparable.
unset -nocomplain ::clock_tree_built
with_output_to_variable messages { read_sdc constraints/vagu/func.sdc }
puts -nonewline $messages
if {[regexp {not found|does nothing} $messages]} {
    stop "a constraint in constraints/vagu/func.sdc matches nothing"
}
set_propagated_clock [all_clocks]

if {$side eq "full"} {
    read_spef $::env(PORT_SPEF)
    # A driver that the extraction left out is an error only where its net has a load.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set loaded {}
    foreach {- name} [regexp -all -inline -line {^\s+(\S+/\S+)\s*$} $annotation] {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend loaded $name
        }
    }
    if {[llength $loaded]} {
        stop "[llength $loaded] loaded drivers have no parasitics in $::env(PORT_SPEF), [lindex $loaded 0] first"
    }
}

# PORT SLACK
# Clock ports carry no data. A port without a timed path is written as none, and a port of the full top
# that reaches no cell as unloaded.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
proc slack_of {port side} {
    set value [get_property $port slack_$side]
    if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
        return none
    }
    return [format %.2f $value]
}
proc drives_anything {port} {
    foreach vertex [[sta::find_pin $port] vertices] {
        set edges [$vertex out_edge_iterator]
        set found [$edges has_next]
        $edges finish
        if {$found} {
            return 1
        }
    }
    return 0
}

set writer [open $out w]
puts $writer "# side $side, corner $corner, netlist $netlist, library $library"
set count 0
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port in $clock_ports} continue
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {$side eq "full" && $direction eq "input" && ![drives_anything $port]} {
        set slacks {unloaded unloaded}
    } else {
        set slacks [list [slack_of $object max] [slack_of $object min]]
    }
    puts $writer [join [list $port $direction {*}$slacks] "\t"]
    incr count
}
close $writer
puts "wrote setup and hold slack of $count ports to $out"
