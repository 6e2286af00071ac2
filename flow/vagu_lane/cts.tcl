source flow/common/stage.tcl
source flow/vagu_lane/settings.tcl
open_stage spares {slow fast} layout

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, but the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# REGISTER FILE CLOCKS
# The tree builder would give the register files a macro tree of their own, clocked apart from the flops.
# Their clock pins leave the clock net for the build and join the register tree's nearest leaf after it.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            lappend macro_clock_pins $iterm
            $iterm disconnect
        }
    }
}
puts "register file clock pins taken off the tree: [llength $macro_clock_pins]"

# TREE
# One drive strength of buffer keeps the branches alike. SLVT buffers keep the lane's insertion near the
# 150 ps that the top plans for, and skew is bounded so that the tree does not spend it on timing.
set clock_buffer BUFx12f_ASAP7_75t_SL
clock_tree_synthesis \
    -root_buf $clock_buffer \
    -buf_list $clock_buffer \
    -max_slew 50 \
    -max_skew 20

# LEAVES FOR THE REGISTER FILES
# Leaf nets are the tree's nets that reach flops through buffers alone, never through a clock gate.
proc leaf_nets {net} {
    set found {}
    set drives_flop 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]]} {
            set drives_flop 1
        } elseif {[string match BUF* [$master getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                set found [concat $found [leaf_nets $out]]
            }
        }
    }
    if {$drives_flop} {
        lappend found $net
    }
    return $found
}

set leaves {}
foreach net [leaf_nets $clock_net] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}
if {![llength $leaves]} {
    fail "the clock tree has no leaf net outside the clock gates"
}

# Each register file gets a buffer of its own on the net that feeds its nearest leaf buffer, so that its
# clock pins see one more buffer from the root, as the flops do.
set macro_pins_by_inst [dict create]
foreach iterm $macro_clock_pins {
    dict lappend macro_pins_by_inst [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $macro_pins_by_inst {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / double([llength $iterms])}]
        set y [expr {$y + $pin_y / double([llength $iterms])}]
    }
    set best ""
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_buffer ""
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_buffer [$iterm getInst]
        }
    }
    set parent [[$leaf_buffer findITerm A] getNet]
    set pins {}
    foreach iterm $iterms {
        $iterm connect $parent
        lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
    }
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name clkbuf_macro -net_name clknet_macro
    puts "$name clocked beside [$leaf_buffer getName], [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_timing layout
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set reports build/$design/cts
file mkdir $reports
report_corners $reports/before_repair.txt

# TIMING REPAIR
# Both corners are repaired together. Hold keeps 5 ps in hand, since the lane's hold reads a few ps worse
# when the top times it flat.
repair_design
repair_timing -setup -setup_margin $setup_margin_cts
repair_timing -hold -hold_margin 5

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
check_macros
check_supplies

save_stage cts

# REPORTS
estimate_parasitics -placement
report_corners $reports/summary.txt
set report [open $reports/clock.txt w]
foreach corner {slow fast} {
    puts $report "$corner: mean register clock arrival [format %.1f [mean_clock_arrival clk $corner]] ps"
}
close $report
foreach corner {slow fast} {
    report_clock_latency -scenes $corner >> $reports/clock.txt
    report_clock_skew -scenes $corner >> $reports/clock.txt
    report_checks -scenes $corner -path_delay max -group_path_count 10 -format end > $reports/setup_$corner.txt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -format end > $reports/hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area >> $reports/summary.txt
