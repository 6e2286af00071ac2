set platform $::env(FLOW_HOME)/platforms/asap7

# With a list of corners each gets its own libraries (slow SS, typical TT, fast FF); without one the slow
# corner stands alone. The register files have a typical view only, which every corner takes.
proc read_libraries {{corners {}}} {
    global platform
    set lib $platform/lib/NLDM
    if {[llength $corners]} {
        define_corners {*}$corners
    }
    foreach corner [expr {[llength $corners] ? $corners : "slow"}] {
        set process [dict get {slow SS typical TT fast FF} $corner]
        set options {}
        if {[llength $corners]} {
            set options [list -corner $corner]
        }
        foreach vt {RVT LVT SLVT} {
            read_liberty {*}$options $lib/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
            read_liberty {*}$options $lib/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
            read_liberty {*}$options $lib/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
            read_liberty {*}$options $lib/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
            read_liberty {*}$options $lib/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        }
        foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
            read_liberty {*}$options $lib/$macro.lib
        }
    }
}

proc read_physical {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
        read_lef $platform/lef/$macro.lef
    }
}

# Timing view of a stage: constraints, wire values and the tool's own settings, if the make include gives any.
# A constraint that names nothing is an error here, since it would leave its paths untimed. Behind a clock
# tree (::clock_tree_built set before the constraints are read) the clocks are propagated.
proc read_timing {{mode func}} {
    global design platform
    with_output_to_variable messages { read_sdc constraints/$design/$mode.sdc }
    puts -nonewline $messages
    if {[regexp {not found|does nothing} $messages]} {
        fail "a constraint in constraints/$design/$mode.sdc matches nothing"
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $platform/setRC.tcl
    set_dont_use $::dont_use
    if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
        source $::env(LAYOUT_HOOKS)
    }
}

proc open_stage {stage {corners {}} {mode func}} {
    global design
    read_libraries $corners
    read_db build/$design/$stage/$stage.odb
    read_timing $mode
}

proc save_stage {stage} {
    global design
    file mkdir build/$design/$stage
    write_db build/$design/$stage/$stage.odb
    write_def build/$design/$stage/$stage.def
}

proc fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

# CHECKS
# The spare flops' clocks are tied low, so their clock pins are the one kind of unclocked register pin
# allowed; the warning is left out when every pin that it lists is one of them, and kept in full otherwise.
proc check_constrained {} {
    with_output_to_variable report { check_setup -verbose }
    set kept {}
    set spares 0
    set section {}
    foreach line [concat [split $report "\n"] {{}}] {
        if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} {
            set section [list $line]
            continue
        }
        if {[llength $section]} {
            if {[string trim $line] ne ""} {
                lappend section $line
                continue
            }
            set pins [lrange $section 1 end]
            if {[llength $pins] && [llength [lsearch -all -inline -regexp $pins {^\s+spare_c\d+_flop_\d+/CLK$}]] == [llength $pins]} {
                set spares [llength $pins]
            } else {
                lappend kept {*}$section
            }
            set section {}
        }
        lappend kept $line
    }
    if {$spares} {
        puts "check_setup: $spares spare flop clock pins tied low, unclocked by design"
    }
    set report [join $kept "\n"]
    if {[string trim $report] ne ""} {
        puts $report
        fail "timing setup is not clean: unconstrained endpoints, missing clocks or loops"
    }
}

# Macros must be fixed inside the core, on the manufacturing grid and apart from each other.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isFixed]} {
            fail "macro $name is not fixed"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            fail "macro $name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        foreach {other x0 y0 x1 y1} $boxes {
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                fail "macro $name overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Before legalization the cells are off their rows, so only the grid itself is checked then.
proc check_supplies {{cells placed}} {
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr unconnected
            }
        }
    }
    if {$unconnected} {
        fail "$unconnected supply pins unconnected"
    }
    set options {}
    if {$cells ne "placed"} {
        set options -floorplanning
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$options}]} {
            fail "supply net $net does not reach every pin"
        }
    }
}

# REPORTS
# Worst and total slack, setup and hold, at each corner of the session.
proc report_corners {file} {
    set out [open $file w]
    foreach scene [sta::scenes] {
        foreach {side check} {max setup min hold} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            puts $out [format "%-8s %-6s WNS %8.1f TNS %10.1f" [$scene name] $check $worst $total]
        }
    }
    close $out
}

# Parasitics as sign-off extracts them: the platform's rules, with the via resistances of its setRC.tcl,
# which the technology LEF lacks. Extraction drops the router's patches, so a stage saves its database first.
proc extract_wires {spef} {
    global platform
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
