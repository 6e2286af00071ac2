source flow/common/stage.tcl
source flow/vagu/settings.tcl
open_top place

set block [ord::get_db_block]
set db [ord::get_db]
set latch_master [$db findMaster $lockup_latch]

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK GROUPS
# The clock tree gives each clock gate a tree of its own and hangs every ungated clk sink from the tap of
# its lane column. Flops of one group share the tree down to its leaves, and flops of two groups only the
# trunk above the taps, so a shift between groups sees the skew and OCV of the whole tree below the taps.
# A chain therefore keeps to one group as long as it can, and a lockup latch takes each change.
set columns [lane_clock_columns]

proc clock_group {iterm x} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            set port [$bterm getName]
            if {$port eq "clk"} {
                return "clk_column_[nearest_column $x $::columns]"
            }
            return $port
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                return [$inst getName]
            } elseif {[regexp {^(BUF|INV)} $master]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

# SCAN FLOPS BY PLACE AND CLOCK
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni {clk aclk}} {
        fail "scan flop [$inst getName] is clocked by '$clock', not by clk or aclk"
    }
    lassign [centre [$inst getBBox]] x y
    set group [clock_group [$inst findITerm CLK] [ord::dbu_to_microns $x]]
    lappend flops [list $inst $x $y $clock $group]
}
set count [llength $flops]
set groups [lsort -unique [lmap flop $flops {lindex $flop 4}]]
puts "top scan flops: $count, of them [llength [lsearch -all -index 3 $flops aclk]] on aclk, in [llength $groups] clock groups"

# LANE SCAN INPUTS
# Each lane's scan inputs, west to east along its spine edge.
set lane_inputs [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vagu_lane"} continue
    regexp {(\d+)$} [$inst getName] -> lane
    set pins {}
    for {set bit 0} {$bit < $lane_chains} {incr bit} {
        set iterm [$inst findITerm "scan_in\[$bit\]"]
        lassign [$iterm getAvgXY] found x y
        lappend pins [list $bit $x $y $iterm]
    }
    dict set lane_inputs $lane [lsort -integer -index 1 $pins]
}

# REGIONS
# The flops are cut by place into eight equal groups, one for each lane: four columns west to east, each
# split into its north half for the north lane and its south half for the south lane.
proc cut {items parts} {
    set pieces {}
    set total [llength $items]
    for {set part 0} {$part < $parts} {incr part} {
        lappend pieces [lrange $items [expr {$part * $total / $parts}] [expr {($part + 1) * $total / $parts - 1}]]
    }
    return $pieces
}

set regions [dict create]
set column 0
foreach column_flops [cut [lsort -integer -index 1 $flops] 4] {
    lassign [cut [lsort -integer -decreasing -index 2 $column_flops] 2] north south
    dict set regions $column $north
    dict set regions [expr {$column + 4}] $south
    incr column
}

# ORDER IN A REGION
# Clock groups follow each other west to east by their mean x. Within a group the flops run in bands of
# rows, alternately east and west, so that neighbours on a chain sit close and mostly share a leaf of the
# tree.
set band [expr {round($scan_band * [$block getDbUnitsPerMicron])}]

proc band_order {group_flops} {
    set keyed {}
    foreach flop $group_flops {
        lassign $flop inst x y
        set row [expr {$y / $::band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed {lindex $entry 2}]
}

proc region_order {region_flops} {
    set members [dict create]
    foreach flop $region_flops {
        dict lappend members [lindex $flop 4] $flop
    }
    set keyed {}
    dict for {group group_flops} $members {
        set sum 0.0
        foreach flop $group_flops {
            set sum [expr {$sum + [lindex $flop 1]}]
        }
        lappend keyed [list [expr {$sum / [llength $group_flops]}] $group]
    }
    set order {}
    foreach entry [lsort -real -index 0 $keyed] {
        lappend order {*}[band_order [dict get $members [lindex $entry 1]]]
    }
    return $order
}

# SYNCHRONIZER FIRST STAGES
# A synchronizer's first stage may feed nothing but its second stage and the next flop on its chain, so
# no lockup latch may follow it. A segment never ends on one, and one that ends its clock group's run takes
# the group of the flop after it, so that the latch comes before it.
proc first_stage {flop} {
    foreach pattern $::sync_first_stages {
        if {[string match $pattern [[lindex $flop 0] getName]]} {
            return 1
        }
    }
    return 0
}

proc keep_first_stages_inside {piece} {
    if {[first_stage [lindex $piece end]]} {
        set piece [lreplace $piece end-1 end [lindex $piece end] [lindex $piece end-1]]
    }
    for {set index [expr {[llength $piece] - 2}]} {$index >= 0} {incr index -1} {
        if {[first_stage [lindex $piece $index]]} {
            lset piece $index 4 [lindex $piece [expr {$index + 1}] 4]
        }
    }
    return $piece
}

# SEGMENTS
# Each region's order is cut into eight equal segments, which feed the lane's scan inputs west to east.
# A segment runs towards the end nearer its lane input.
set segments [dict create]
dict for {lane region_flops} $regions {
    foreach piece [cut [region_order $region_flops] $lane_chains] pin [dict get $lane_inputs $lane] {
        lassign $pin bit pin_x pin_y iterm
        lassign [lindex $piece 0] first first_x first_y
        lassign [lindex $piece end] last last_x last_y
        if {abs($first_x - $pin_x) + abs($first_y - $pin_y) < abs($last_x - $pin_x) + abs($last_y - $pin_y)} {
            set piece [lreverse $piece]
        }
        dict set segments [expr {$lane * $lane_chains + $bit}] [list [keep_first_stages_inside $piece] $iterm]
    }
}

# LOCKUP LATCHES
# A latch open while its clock is low holds the bit of a rising-edge flop for half a cycle, against
# the skew to the next clock group. It takes the clock net of the flop before it, and stands beside it.
set latches 0
proc lockup {flop net} {
    global block latch_master latches
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
    incr latches
    [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
    [$latch findITerm D] connect $net
    set box [$flop getBBox]
    $latch setLocation [$box xMin] [$box yMin]
    $latch setPlacementStatus PLACED
    return [output_net $latch Q]
}

# STITCHING
# scan_in[k], top segment k with a lockup latch at each change of clock group, a lockup latch, then lane
# k/8 chain k mod 8, whose scan_out[k mod 8] already drives scan_out[k].
file mkdir build/$design/scan_stitch
set report [open build/$design/scan_stitch/chains.txt w]
set hops {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [dict get $segments $chain] piece lane_input
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    $lane_input disconnect
    set previous_flop ""
    set previous_group ""
    set changes 0
    foreach flop $piece {
        lassign $flop inst x y clock group
        if {$previous_group ne "" && $group ne $previous_group} {
            set previous [lockup $previous_flop $previous]
            incr changes
        } elseif {$previous_group ne ""} {
            lappend hops [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
        }
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        set previous_flop $inst
        set previous_group $group
        set previous_x $x
        set previous_y $y
    }
    $lane_input connect [lockup $previous_flop $previous]
    puts $report [format "chain %2d: %3d top flops, %d clock group changes, %s to %s, then [[$lane_input getInst] getName]/[[$lane_input getMTerm] getName]" \
        $chain [llength $piece] $changes [[lindex $piece 0 0] getName] [[lindex $piece end 0] getName]]
}
close $report
set dbu [$block getDbUnitsPerMicron]
set long [llength [lmap hop $hops {if {$hop > 20 * $dbu} {set hop} else continue}]]
set mean [expr {[tcl::mathop::+ {*}$hops] / double([llength $hops]) / $dbu}]
puts [format "lockup latches: %d; hops within a clock group: %d, mean %.1f um, %d over 20 um" $latches [llength $hops] $mean $long]

# CHECKS
# The first timing update warns of the lanes' tied pins (lane number, scan enable), which the
# check of unconstrained endpoints would take for a finding.
with_output_to_variable tied_pins { report_worst_slack -max }
puts $tied_pins
check_constrained
global_connect
check_macros
check_supplies unplaced

save_stage scan_stitch
write_verilog build/$design/scan_stitch/scan_stitch.v
