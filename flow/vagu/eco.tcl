source flow/common/stage.tcl
source flow/vagu/settings.tcl
set ::clock_tree_built 1
open_top route {slow fast} layout

set reports build/$design/final
file mkdir $reports
set block [ord::get_db_block]

# PARASITICS
# Extracted as sign-off extracts them, for both corners.
extract_wires $reports/before_eco.spef
report_corners $reports/before_eco.txt

# VIOLATIONS
# A repair starts on any miss, or on a hold end that extraction puts under the hold margin of the clock tree
# and route stages (one scan end came out of detailed routing at +1.3 ps), and then keeps that margin.
# Setup keeps a margin as well, because sign-off's slack has come out up to 6 ps from this extraction's.
set hold_margin 5
set setup_margin 10
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set electrical_count [regexp -all -line {\(VIOLATED\)} $electrical]
puts [format "before the ECO: setup %.1f ps, hold %.1f ps, %d slew, capacitance or fanout violations" \
    $setup_worst $hold_worst $electrical_count]

if {$setup_worst >= $setup_margin && $hold_worst >= $hold_margin && $electrical_count == 0} {
    puts "nothing to mend: the routed database is the final one"
    save_stage final
    write_verilog $reports/final.v
    file copy -force $reports/before_eco.spef $reports/final.spef
    report_corners $reports/summary.txt
    exit
}

# STATE BEFORE REPAIR
# Each cell's master and place, and each net's pins, tell afterwards what the repair touched.
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

remove_fillers
set cells_before [cell_state]
set pins_before [net_pins]

# REPAIR
# Electrical repair runs only on a slew, capacitance or fanout miss. Without one it still buffers long
# nets, and on the lane-to-coalescer wires three such buffers took 12 ps of setup slack.
global_route -start_incremental
if {$electrical_count > 0} {
    repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

# PLACEMENT OF NEW AND RESIZED CELLS
# Cells that the repair left alone are locked, so only new and resized cells move.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $name
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts "cells added or resized: [llength $changed]"

# WIRES OF TOUCHED NETS
# The repair takes the wires off the nets that it changes. Any net that still has a wire, though its pins
# changed or one of its cells moved, loses it here and is routed again.
set cells_after [cell_state]
set pins_after [net_pins]
set moved {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [lrange [dict get $cells_before $name] 1 2] ne [lrange $state 1 2]} {
        dict set moved $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
            set touched 1
        }
    }
    if {$touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "nets routed again: $rerouted"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -verbose 1

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# CHECKS
check_macros
check_supplies

save_stage final
write_verilog $reports/final.v

# REPORTS
detailed_route -check_only -output_drc $reports/drc_final.rpt
extract_wires $reports/final.spef
report_corners $reports/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
