source flow/vagu_lane/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOORPLAN_DEF)

# A test case may damage the design here, to show that the checks see it.
if {[info exists ::env(FLOORPLAN_PATCH)]} {
    source $::env(FLOORPLAN_PATCH)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc miss {text} {
    global failures
    puts "MISS $text"
    incr failures
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# UTILIZATION
set cell_area 0
set macros {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set placed_utilization [expr {$cell_area / $core_area}]
puts [format "utilization %.1f%% (target %.0f%%, band %.0f points)" [expr {100 * $placed_utilization}] \
    [expr {100 * $utilization}] [expr {100 * $utilization_band}]]
if {abs($placed_utilization - $utilization) > $utilization_band} {
    miss "utilization [format %.1f%% [expr {100 * $placed_utilization}]] is outside the band"
}

# MACROS
# Each macro stands flush with a core edge and turns its pin edge to the logic, away from every core edge.
set halo [expr {round($macro_halo * $dbu)}]
set flush [expr {round(0.05 * $dbu)}]
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    set touching [dict create west 0 east 0 south 0 north 0]
    set pins 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        incr pins
        if {[$pin xMin] - [$box xMin] <= $flush} { dict incr touching west }
        if {[$box xMax] - [$pin xMax] <= $flush} { dict incr touching east }
        if {[$pin yMin] - [$box yMin] <= $flush} { dict incr touching south }
        if {[$box yMax] - [$pin yMax] <= $flush} { dict incr touching north }
    }
    set sides {}
    dict for {side count} $touching {
        if {$count > $pins / 2} {
            lappend sides $side
        }
    }
    set on_core {}
    if {[$box xMin] - [$core xMin] <= $flush} { lappend on_core west }
    if {[$core xMax] - [$box xMax] <= $flush} { lappend on_core east }
    if {[$box yMin] - [$core yMin] <= $flush} { lappend on_core south }
    if {[$core yMax] - [$box yMax] <= $flush} { lappend on_core north }
    puts "macro $name [$macro getOrient]: pins on $sides, flush with core $on_core"
    if {![llength $on_core]} {
        miss "macro $name is not flush with a core edge"
    }
    foreach side $sides {
        if {$side in $on_core} {
            miss "macro $name turns its pins ($side) to the core edge instead of the logic"
        }
    }

    # keep-out
    set x0 [expr {[$box xMin] - $halo + 1}]
    set y0 [expr {[$box yMin] - $halo + 1}]
    set x1 [expr {[$box xMax] + $halo - 1}]
    set y1 [expr {[$box yMax] + $halo - 1}]
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < $x1 && $x0 < [$cell xMax] && [$cell yMin] < $y1 && $y0 < [$cell yMax]} {
            incr intruders
        }
    }
    if {$intruders} {
        miss "$intruders cells inside the [format %.2f $macro_halo] um keep-out of macro $name"
    }
}

# PINS
foreach {group edge from to patterns} $pin_groups {
    set low [expr {[$die xMin] + $from * [$die dx] - 0.1 * $dbu}]
    set high [expr {[$die xMin] + $to * [$die dx] + 0.1 * $dbu}]
    set edge_y [expr {$edge eq "bottom" ? [$die yMin] : [$die yMax]}]
    set count 0
    foreach bterm [$block getBTerms] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set matched 1
            }
        }
        if {!$matched} continue
        incr count
        set pin [$bterm getBBox]
        set on_edge [expr {$edge eq "bottom" ? [$pin yMin] == $edge_y : [$pin yMax] == $edge_y}]
        if {!$on_edge || [$pin xMin] < $low || [$pin xMax] > $high} {
            miss "pin [$bterm getName] of group $group is off its stretch of the $edge edge"
        }
    }
    puts "pin group $group: $count pins on the $edge edge"
}

# ROUTING LAYERS
# Pins and supply wires stay within the lane's layers, so that the top can reach them from above.
lassign [split $routing_layers -] lowest highest
set tech [ord::get_db_tech]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
if {$routing_layers ne "M2-M6"} {
    miss "routing layers are $routing_layers, not M2-M6"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $highest_level} {
                miss "pin [$bterm getName] is on [$layer getName], above $highest"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $highest_level} {
                miss "supply net [$net getName] has wires on [$layer getName], above $highest"
                break
            }
        }
    }
}
puts "routing layers $routing_layers"

# SCAN CHAINS
# Each chain is traced from scan_in to scan_out through the flops' SI and QN pins.
# A scan enable is followed back through the buffers and inverter pairs that repair put in, up to its port.
proc port_behind_buffers {net} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [expr {$inversions % 2 ? "" : [$bterm getName]}]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [[$driver getMaster] getName]
        if {[string match INV* $cell]} {
            incr inversions
        } elseif {![string match BUF* $cell]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Repair may put buffers or inverter pairs on a chain net, so each step looks through them.
proc loads_behind_buffers {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            lappend loads [list port [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $cell]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend loads [list flop $inst]
            }
        }
    }
    return $loads
}

set on_chain {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set ended 0
    while {$net ne "NULL" && !$ended} {
        set next "NULL"
        foreach load [loads_behind_buffers $net] {
            lassign $load kind object
            if {$kind eq "port" && $object eq "scan_out\[$chain\]"} {
                set ended 1
            } elseif {$kind eq "flop"} {
                if {[dict exists $on_chain [$object getName]]} {
                    miss "flop [$object getName] is on two chains"
                    continue
                }
                dict set on_chain [$object getName] $chain
                if {[port_behind_buffers [[$object findITerm SE] getNet]] ne "scan_en"} {
                    miss "flop [$object getName] has SE off scan_en"
                }
                set next [[$object findITerm QN] getNet]
                incr length
            }
        }
        if {!$ended} {
            set net $next
        }
    }
    if {!$ended} {
        miss "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $length
}
# Spare flops (spare_<cluster>_flop_<n>) are scan flops kept for a later change and stay off the chains,
# with their clocks tied low; every other scan flop is on a chain.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [regexp {^spare_c\d+_flop_\d+$} [$inst getName]]} {
        incr spare_flops
        if {[dict exists $on_chain [$inst getName]]} {
            miss "spare flop [$inst getName] is on chain [dict get $on_chain [$inst getName]]"
        }
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $on_chain [$inst getName]]} {
            miss "scan flop [$inst getName] is on no chain"
        }
    }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan chains: $lengths ($scan_flops scan flops, $spare_flops spare flops off the chains)"
if {$shortest == 0 || $longest > (1 + $scan_balance) * $shortest} {
    miss "chains are not balanced within [expr {round(100 * $scan_balance)}]%: shortest $shortest, longest $longest"
}

# RESULT
if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures misses"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
