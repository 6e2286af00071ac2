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

# SCAN FLOPS BY PLACE AND CLOCK
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni {clk aclk}} {
        fail "scan flop [$inst getName] is clocked by '$clock', not by clk or aclk"
    }
    lappend flops [list $inst {*}[centre [$inst getBBox]] $clock]
}
set count [llength $flops]
puts "top scan flops: $count, of them [llength [lsearch -all -index 3 $flops aclk]] on aclk"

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

# SEGMENTS
# The flops are cut by place into eight equal groups, one for each lane: four columns west to east, each
# split into its north half for the north lane and its south half for the south lane. Each group is cut
# west to east into eight segments, which feed the lane's scan inputs in their order along its edge.
proc cut {items parts} {
    set pieces {}
    set total [llength $items]
    for {set part 0} {$part < $parts} {incr part} {
        lappend pieces [lrange $items [expr {$part * $total / $parts}] [expr {($part + 1) * $total / $parts - 1}]]
    }
    return $pieces
}

set segments [dict create]
set column 0
foreach column_flops [cut [lsort -integer -index 1 $flops] 4] {
    lassign [cut [lsort -integer -decreasing -index 2 $column_flops] 2] north south
    foreach lane [list $column [expr {$column + 4}]] group [list $north $south] {
        foreach strip [cut [lsort -integer -index 1 $group] $lane_chains] pin [dict get $lane_inputs $lane] {
            lassign $pin bit pin_x pin_y iterm
            dict set segments [expr {$lane * $lane_chains + $bit}] [list $strip $pin_x $pin_y $iterm]
        }
    }
    incr column
}

# ORDER IN A SEGMENT
# The aclk flops come first, so that a segment changes clock at most once. Within a clock the flops run
# from the farthest to the nearest to the lane's scan input, where the segment ends.
proc segment_order {strip pin_x pin_y} {
    set keyed {}
    foreach flop $strip {
        lassign $flop inst x y clock
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        lappend keyed [list [expr {$clock eq "aclk" ? 0 : 1}] $distance $inst $clock]
    }
    set keyed [lsort -integer -decreasing -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set order [lmap entry $keyed {lrange $entry 2 3}]

    # A segment that ended on a synchronizer's first stage would shift into a flop that may go
    # metastable in function, so such a flop trades places with the one before it.
    foreach pattern $::sync_first_stages {
        if {[string match $pattern [[lindex $order end 0] getName]]} {
            set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
        }
    }
    return $order
}

# LOCKUP LATCHES
# A latch open while its clock is low holds the bit of a rising-edge flop for half a cycle, against
# the skew to the next clock. It takes the clock net of the flop before it, and stands beside it.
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
# scan_in[k], top segment k, a lockup latch, then lane k/8 chain k mod 8, whose scan_out[k mod 8] already
# drives scan_out[k].
file mkdir build/$design/scan_stitch
set report [open build/$design/scan_stitch/chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [dict get $segments $chain] strip pin_x pin_y lane_input
    set order [segment_order $strip $pin_x $pin_y]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    $lane_input disconnect
    set previous_flop ""
    set previous_clock ""
    set changes 0
    foreach entry $order {
        lassign $entry inst clock
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            set previous [lockup $previous_flop $previous]
            incr changes
        }
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        set previous_flop $inst
        set previous_clock $clock
    }
    $lane_input connect [lockup $previous_flop $previous]
    puts $report [format "chain %2d: %3d top flops, %d clock changes, %s to %s, then [[$lane_input getInst] getName]/[[$lane_input getMTerm] getName]" \
        $chain [llength $order] $changes [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
close $report
puts "lockup latches: $latches"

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
