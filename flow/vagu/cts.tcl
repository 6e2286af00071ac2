source flow/common/stage.tcl
source flow/vagu/settings.tcl
open_top spares {slow fast} layout
set_dont_use $dont_use

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, but the trunk and the trees run on M5 to M7 at 12 to 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set clock_buffer BUFx12f_ASAP7_75t_SL
set buffer_master [$db findMaster $clock_buffer]
set trunk_step 90.0

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# A buffer of the designed tree at a place in microns, driving a new net. Its cell and net are kept
# from every later repair.
proc tree_buffer {name x y input} {
    global block buffer_master dbu
    set inst [odb::dbInst_create $block $buffer_master $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $output
}

# A straight run of buffers from one point to another, one every trunk step; it returns the last net.
proc trunk {name from to input} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / $::trunk_step)))}]
    set net $input
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
        set net [tree_buffer ${name}_$step $x $y $net]
    }
    return $net
}

# Sinks of a port's net: every pin it drives. The port must drive them directly.
proc port_sinks {port} {
    set net [[$::block findBTerm $port] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            fail "clock port $port drives [[$iterm getInst] getName] through a cell before the tree"
        }
        lappend sinks $iterm
    }
    return [list $net $sinks]
}

# GEOMETRY
# Lane clock pins stand in the middle of each lane's spine edge. The spine's middle line carries the
# trunk east and the H-tree, the west strip the trunk north from the clock entry.
set lane_pins [dict create]
set spine_bottom 0
set spine_top 1e9
set lanes_west 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vagu_lane"} continue
    regexp {(\d+)$} [$inst getName] -> lane
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] found x y
    dict set lane_pins $lane [list [um $x] [um $y] $iterm]
    set box [$inst getBBox]
    if {$lane < 4} {
        set spine_top [expr {min($spine_top, [um [$box yMin]])}]
    } else {
        set spine_bottom [expr {max($spine_bottom, [um [$box yMax]])}]
    }
    set lanes_west [expr {min($lanes_west, [um [$box xMin]])}]
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set trunk_x [expr {$lanes_west / 2}]
set die_height [um [[$block getDieArea] yMax]]
set columns {}
for {set column 0} {$column < 4} {incr column} {
    lappend columns [lindex [dict get $lane_pins $column] 0]
}
set centre [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]
set branches [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]

# CORE CLOCK SINKS
# The lanes' clock pins hang from the H-tree. Every other sink of clk (flops, clock gates, lockup
# latches) goes to the tap of its column, the one nearest along the spine.
lassign [port_sinks clk] clock_net clock_sinks
set lane_iterms [lmap {lane entry} $lane_pins {lindex $entry 2}]
set column_sinks [dict create 0 {} 1 {} 2 {} 3 {}]
foreach iterm $clock_sinks {
    if {$iterm in $lane_iterms} continue
    set box [[$iterm getInst] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    dict lappend column_sinks [nearest_column $x $columns] $iterm
}
foreach iterm $clock_sinks {
    $iterm disconnect
}

# CORE CLOCK TRUNK AND H-TREE
# From the entry in the south west corner north in the west strip to the spine's middle, east to the
# centre between lanes 1 and 2, then in two steps to the four column taps. Each tap drives the facing
# pair of lanes and a tap net for the top's own sinks of its column.
set clock_port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set entry_x [um [$clock_port_box xMin]]
set net [tree_buffer clk_entry $entry_x 1.0 $clock_net]
set net [trunk clk_trunk_north [list $entry_x 1.0] [list $trunk_x $spine_middle] $net]
set net [trunk clk_trunk_east [list $trunk_x $spine_middle] [list $centre $spine_middle] $net]
set tree_nets {}
set top_taps {}
foreach side {0 1} branch $branches {
    set branch_net [trunk clk_branch_$side [list $centre $spine_middle] [list $branch $spine_middle] $net]
    foreach column [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
        set column_net [trunk clk_column_$column [list $branch $spine_middle] [list [lindex $columns $column] $spine_middle] $branch_net]
        foreach lane [list $column [expr {$column + 4}]] {
            [lindex [dict get $lane_pins $lane] 2] connect $column_net
        }
        set tap_net [tree_buffer clk_top_$column [lindex $columns $column] $spine_middle $column_net]
        foreach iterm [dict get $column_sinks $column] {
            $iterm connect $tap_net
        }
        lappend top_taps $column $tap_net
        lappend tree_nets $tap_net
        puts "column $column: lanes $column and [expr {$column + 4}], [llength [dict get $column_sinks $column]] top sinks"
    }
}

# AXI4-LITE CLOCK TRUNK
# aclk enters beside clk and runs north in the west strip beside the core trunk, then east in the north
# strip to its registers, whose tap stands at their middle.
lassign [port_sinks aclk] interface_net interface_sinks
set x 0.0
set y 0.0
foreach iterm $interface_sinks {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + [um [expr {([$box xMin] + [$box xMax]) / 2}]] / [llength $interface_sinks]}]
    set y [expr {$y + [um [expr {([$box yMin] + [$box yMax]) / 2}]] / [llength $interface_sinks]}]
    $iterm disconnect
}
set interface_port_box [[lindex [[$block findBTerm aclk] getBPins] 0] getBBox]
set entry_x [um [$interface_port_box xMin]]
set net [tree_buffer aclk_entry $entry_x 1.0 $interface_net]
set net [trunk aclk_trunk_north [list $entry_x 1.0] [list [expr {$trunk_x + 2}] $y] $net]
set net [trunk aclk_trunk_east [list [expr {$trunk_x + 2}] $y] [list $x $y] $net]
set interface_tap [tree_buffer aclk_top $x $y $net]
foreach iterm $interface_sinks {
    $iterm connect $interface_tap
}
lappend tree_nets $interface_tap
puts "aclk: [llength $interface_sinks] sinks, tap at [format {%.1f %.1f} $x $y]"

# LEGAL PLACES FOR THE DESIGNED TREE
detailed_placement
global_connect
set designed {}
foreach inst [$block getInsts] {
    if {[regexp {^a?clk_(entry|trunk|branch|column|top)} [$inst getName]]} {
        lappend designed [$inst getName]
        $inst setPlacementStatus FIRM
    }
}
puts "designed tree: [llength $designed] buffers"
set trunk_nets [lmap name [lsearch -all -inline -not -regexp $designed {_top(_\d+)?$}] {string cat $name _net}]
set_dont_touch [get_cells $designed]
set_dont_touch [get_nets $trunk_nets]

# TREES
# The tree builder builds the top's trees below every clock gate and for tck first, then below the taps,
# where each gate is a sink with its own tree behind it, so that gated and free registers are balanced.
# The lanes' pins and the trunk stay as designed.
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
        lappend gated_nets [$gated getName]
    }
}
lappend gated_nets [[[$block findBTerm tck] getNet] getName]
clock_tree_synthesis \
    -clk_nets $gated_nets \
    -root_buf $clock_buffer \
    -buf_list $clock_buffer \
    -max_slew 50 \
    -max_skew 20
clock_tree_synthesis \
    -clk_nets [lmap net $tree_nets {$net getName}] \
    -root_buf $clock_buffer \
    -buf_list $clock_buffer \
    -max_slew 50 \
    -max_skew 20

# The gated branches still come late, so the trees are evened out by skew alone.
repair_clock_tree -max_skew 20 -no_timing

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
read_timing layout
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ARRIVALS
# Mean of early and late clock arrival over a list of pins at a corner, from the timer's report.
proc mean_arrival {pins corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {[regexp {\((?:a?clk) \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set sum [expr {$sum + ($early + $late) / 2}]
            incr count
        }
    }
    if {!$count} {
        fail "no clock arrival found at [llength $pins] pins"
    }
    return [expr {$sum / $count}]
}

# The lane's own insertion from its timing view: the middle of its shortest and longest clock tree
# paths, at the middle of their slew tables.
proc lane_insertion {corner} {
    set file [open $::lane_views/vagu_lane_$corner.lib]
    set text [read $file]
    close $file
    set values {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([^"]*)"} $kind]
        if {![regexp $pattern $text -> row]} {
            fail "the lane's timing view for $corner has no ${kind}_clock_tree_path"
        }
        lappend values [lindex [split $row ,] 3]
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# BALANCE
# The lanes' registers are reached at the arrival at their clock pin plus their own insertion. Each
# column's lanes and top sinks are held to the latest of all of them at the slow corner: whichever side
# is early gets buffers on its tap until it is within half a buffer.
set insertion_slow [lane_insertion slow]
set insertion_fast [lane_insertion fast]
puts [format "lane insertion: slow %.1f ps, fast %.1f ps" $insertion_slow $insertion_fast]
file mkdir build/$design/cts
set report [open build/$design/cts/balance.txt w]
unset_dont_touch [get_nets [lsearch -all -inline $trunk_nets clk_column_*]]
set column_pins [dict create]
set target 0.0
foreach {column tap_net} $top_taps {
    set lane_clock_pins [list [get_pins u_lane$column/clk] [get_pins u_lane[expr {$column + 4}]/clk]]
    set top_pins {}
    foreach iterm [dict get $column_sinks $column] {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend top_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    set step [expr {max(1, [llength $top_pins] / 200)}]
    set sample {}
    for {set index 0} {$index < [llength $top_pins]} {incr index $step} {
        lappend sample [lindex $top_pins $index]
    }
    dict set column_pins $column [list $lane_clock_pins $sample]
    set lanes [expr {[mean_arrival $lane_clock_pins slow] + $insertion_slow}]
    set top [mean_arrival $sample slow]
    set target [expr {max($target, $lanes, $top)}]
}
puts $report [format "target %.1f ps" $target]
dict for {column pins} $column_pins {
    lassign $pins lane_clock_pins sample
    for {set round 0} {$round < 16} {incr round} {
        set lanes [expr {[mean_arrival $lane_clock_pins slow] + $insertion_slow}]
        set top [mean_arrival $sample slow]
        puts $report [format "column %d round %d: lanes %.1f ps, top %.1f ps" $column $round $lanes $top]
        if {$target - $top < 8.0 && $target - $lanes < 8.0} break
        if {$target - $top >= 8.0} {
            set load_pins [get_pins -of_objects [get_nets clk_top_${column}_net] -filter "direction == input"]
            insert_buffer -buffer_cell $clock_buffer -load_pins $load_pins -buffer_name clk_delay_top_$column -net_name clk_delay_top_$column
        }
        if {$target - $lanes >= 8.0} {
            insert_buffer -buffer_cell $clock_buffer -load_pins $lane_clock_pins -load_pins_on_diff_nets \
                -buffer_name clk_delay_lanes_$column -net_name clk_delay_lanes_$column
        }
        estimate_parasitics -placement
    }
}

# The AXI4-Lite registers are held to the core clock's registers in the same unit, with which they
# exchange data. aclk is the shorter way, so its tap takes the buffers.
set interface_pins {}
set crossing_pins {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] && ![string match DFF* [[$inst getMaster] getName]]} continue
    if {![string match u_axi_regs.* [$inst getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    if {[clock_port [$inst findITerm CLK]] eq "aclk"} {
        lappend interface_pins $pin
    } else {
        lappend crossing_pins $pin
    }
}
for {set round 0} {$round < 24} {incr round} {
    set core [mean_arrival $crossing_pins slow]
    set interface [mean_arrival $interface_pins slow]
    puts $report [format "aclk round %d: clk %.1f ps, aclk %.1f ps" $round $core $interface]
    if {$core - $interface < 8.0} break
    set load_pins [get_pins -of_objects [get_nets aclk_top_net] -filter "direction == input"]
    insert_buffer -buffer_cell $clock_buffer -load_pins $load_pins -buffer_name aclk_delay -net_name aclk_delay
    estimate_parasitics -placement
}
close $report
set_dont_touch [get_nets [lsearch -all -inline $trunk_nets clk_column_*]]

set reports build/$design/cts
report_corners $reports/before_repair.txt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $reports/before_repair_hold.txt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $reports/before_repair_setup.txt
report_checks -path_delay min -digits 1 >> $reports/before_repair_hold.txt

# TIMING REPAIR
# Both corners are repaired together. Hold keeps 5 ps in hand, since the lanes' hold reads a few ps
# worse in flat timing than in their views.
repair_design
repair_timing -setup -setup_margin 10
repair_hold 5

# Hold cells and the cells they moved leave some scan enable branches long. Their repair puts small
# buffers on long wires too, so setup is repaired once more after it.
repair_design
repair_timing -setup

# LEGALIZATION
detailed_placement
global_connect
check_placement -verbose

# CHECKS
check_macros
check_supplies

save_stage cts

# REPORTS
estimate_parasitics -placement
report_corners $reports/summary.txt
foreach corner {slow fast} {
    report_clock_latency -scenes $corner >> $reports/clock.txt
    report_checks -scenes $corner -path_delay max -group_path_count 10 -format end > $reports/setup_$corner.txt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -format end > $reports/hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area >> $reports/summary.txt
