set design vagu

# FLOORPLAN
# Lanes in two rows of four, the spine between the rows and plain channels between the lanes. Each
# strip is as wide as the larger of its wires and its units' cells need. The spine and the channels are
# wider than the plan's 36 and 10 um: the first global route overflowed at the spine's centre, where the
# coalescer and crossbar meet every lane's request and crossbar wires, and in the channel above it.
set spine 44.0
set channel 12.0
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set lane_halo 1.0
set aspect_goal 2.0

# The die outline declared at RTL freeze, in um. The strips are still sized from the netlist, and the
# floorplan stops if they no longer fit; the east strip takes what the outline leaves over.
set frozen_die {472.122 236.250}

# Wires that cross each strip at its busiest cut, as counted from the spine and strip buses in the
# specification, and the wires a micron that M4 and M6 (or M5 and M7) carry together after derating.
set strip_wires {north 609 south 420 west 264 east 356}
set wires_per_um 27.0

# Units by the names of their registers, and the strip each stands in. The units' cells are found from
# their registers' input cones. Cells grow by the scan flops and by a fifth for repair and the tree
# before routing, and a strip is filled to the strip utilization.
set strip_units {
    west  {u_sequencer* g_slice*.u_vrf_slice*}
    east  {g_slice*.u_bank_slice*}
    north {u_tlb_arbiter* u_axi_regs*}
    south {u_tap* u_mbist_ctrl* u_trst_sync*}
}
set strip_growth 1.2
set strip_utilization 0.55
set strip_least 10.0

# Units held to their strip by a region during the first global placement. The sequencer and register-file
# slices stay free, because fenced into the west strip their paths to the east lanes grew longer.
set fenced_units {east north south}

# LANE VIEWS
# The lane's own abstract replaces the early one as soon as the lane is laid out.
set lane_lef $::env(LANE_LEF)
set lane_views build/vagu_lane/views

# SUPPLY STRAPS
# M7 straps of both rails reach down to the rails at every row, the die's edge rows too, so top and
# bottom pins keep clear of them. They stand in pairs, VSS then VDD 1.1 um apart, nine pairs to a lane
# column, and one pair straddles the middle of each lane, where the lane's M6 supply pins have their
# centres. Sign-off draws a block's current at the centre of each of its supply pins, so the pair there
# takes a lane's current through 0.55 um of M6 (the first layout had up to 4.1 um, and VSS dropped 1.97%).
set strap_width 0.544
set strap_spacing 0.556
set strap_pairs_per_lane 9
set strap_clearance 0.6

# No M7 strap comes nearer than this to the die's east and west edges, whose pins on M4 and M6 need the
# room: a pair 0.3 um from the east edge, with its via stacks at every row, hemmed in 96 edge pins.
set strap_edge_margin 5.0

# m7_straps(columns, lane_width, die_width): the M7 strap pairs from the lanes' columns, which must stand
# equally far apart, as {pitch offset count extra}: count pairs every pitch from offset, and a pair at each
# offset in extra, one beside each edge where the regular pairs end more than a micron inside the margin.
# The first strap of a pair (VSS) is centred on its offset.
proc m7_straps {columns lane_width die_width} {
    global strap_width strap_spacing strap_pairs_per_lane strap_edge_margin
    set step [expr {[lindex $columns 1] - [lindex $columns 0]}]
    for {set i 1} {$i < [llength $columns]} {incr i} {
        if {abs([lindex $columns $i] - [lindex $columns [expr {$i - 1}]] - $step) > 0.001} {
            error "lane columns $columns are not equally far apart"
        }
    }
    set pitch [expr {round(1000.0 * $step / $strap_pairs_per_lane) / 1000.0}]
    set pair [expr {$strap_width + $strap_spacing}]
    set first [expr {[lindex $columns 0] + $lane_width / 2 - $pair / 2}]
    set offset [expr {round(1000.0 * ($first - floor($first / $pitch) * $pitch)) / 1000.0}]
    if {$offset - $strap_width / 2 < $strap_edge_margin} {
        set offset [expr {$offset + $pitch}]
    }
    set last [expr {$die_width - $strap_edge_margin - $pair - $strap_width / 2}]
    set count [expr {int(floor(($last - $offset) / $pitch + 1e-6)) + 1}]
    set extra {}
    set west [expr {$strap_edge_margin + $strap_width / 2}]
    if {$offset - $west > 1.0 && $offset - $west >= $pair + $strap_spacing} {
        lappend extra [format %.3f $west]
    }
    set end [expr {$offset + ($count - 1) * $pitch}]
    if {$last - $end > 1.0 && $last - $end >= $pair + $strap_spacing} {
        lappend extra [format %.3f $last]
    }
    return [list $pitch $offset $count $extra]
}

# Bumps stand on a 50 um pitch for each rail, VDD and VSS 25 um apart on both axes, each on a 16 um pad
# whose cuts land on the M9 straps of its own rail beneath it. M8 and M9 carry the supply alone, as
# alternating VDD and VSS straps of the widest M9 the rules allow (2 um), 1 um apart, so each rail has a
# third of each layer. The M9 straps of VDD pass through the VDD bumps' centres.
set bump_pitch 50.0
set bump_offset {VDD 49.2 VSS 24.2}
set bump_pad 16.0
set upper_strap_width 2.0
set upper_strap_spacing 1.0
set upper_strap_pitch 6.0
set upper_strap_offset 4.2

# ROUTING
set routing_layers M2-M7
set clock_layers M4-M7

# CELLS
# As in synthesis, no tiny drives and no flop without a scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# PLACEMENT
set placement_density 0.55

# HOLD REPAIR
# The kit's hold buffers give about twice the delay of BUFx4 on the same footprint, so hold repair may use
# them, although the tiny-drive pattern above bars them from every other step. Every end is repaired up to
# the margin, and an end that already meets it gets no padding beyond it.
set hold_cells {HB*xp67_ASAP7_75t_*}

proc repair_hold {margin} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin -hold_missed_only
    set_dont_use $::hold_cells
}

# SCAN
# TAP flops run on tck with an asynchronous reset, and reset synchronizer stages have one too; neither has
# a scan twin, and the tester drives both directly.
set scan_chains 64
set lane_chains 8
set scan_exclude {u_tap.* *reset_sync.* u_trst_sync.*}
set sync_first_stages {*sync*stage1*}
set lockup_latch DLLx1_ASAP7_75t_R

# Height of the bands of rows in which a chain runs through a clock group, about two leaf clusters of the tree
set scan_band 5.0

# Timing views of the lane, one a corner, read before the database so that the lanes link to them.
proc read_lane_timing {{corners {}}} {
    global lane_views
    foreach corner [expr {[llength $corners] ? $corners : "slow"}] {
        set view $lane_views/vagu_lane_$corner.lib
        if {![file exists $view]} {
            puts "lane timing view $view not found: paths into and out of the lanes are not timed"
            continue
        }
        if {[llength $corners]} {
            read_liberty -corner $corner $view
        } else {
            read_liberty $view
        }
    }
}

proc open_top {stage {corners {}} {mode func}} {
    global design
    read_libraries $corners
    read_lane_timing $corners
    read_db build/$design/$stage/$stage.odb
    read_timing $mode
}

# Cells of the units whose registers match the patterns: the registers and every cell of their input
# cones up to other registers, ports and lanes. A cell shared by two units goes to the first.
proc unit_cells {patterns {claimed {}}} {
    set block [ord::get_db_block]
    set found [dict create]
    set stack {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict set found [$inst getName] $inst
                lappend stack $inst
                break
            }
        }
    }
    while {[llength $stack]} {
        set inst [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                set master [$source getMaster]
                set name [$source getName]
                if {[$master isSequential] || [$master isBlock] || [dict exists $found $name] || [dict exists $claimed $name]} continue
                dict set found $name $source
                lappend stack $source
            }
        }
    }
    return $found
}

# Area of a set of cells once each flop is its scan twin.
proc scan_area {cells} {
    set db [ord::get_db]
    set area 0.0
    dict for {name inst} $cells {
        set master [$inst getMaster]
        if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size flavour]} {
            set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
        }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# CLOCK COLUMNS
# The core clock reaches the top's own sinks through one tap a lane column, placed at the x of the column's
# lane clock pins. A sink hangs from the tap nearest in x, ties going west.
proc lane_clock_columns {} {
    set columns {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "vagu_lane"} continue
        regexp {(\d+)$} [$inst getName] -> lane
        if {$lane >= 4} continue
        lassign [[$inst findITerm clk] getAvgXY] found x y
        lappend columns [list $lane [ord::dbu_to_microns $x]]
    }
    return [lmap entry [lsort -integer -index 0 $columns] {lindex $entry 1}]
}

proc nearest_column {x columns} {
    set nearest 0
    for {set column 1} {$column < [llength $columns]} {incr column} {
        if {abs($x - [lindex $columns $column]) < abs($x - [lindex $columns $nearest])} {
            set nearest $column
        }
    }
    return $nearest
}

# The clock port behind a flop's clock pin, through clock gates and buffers.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set next [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV)} $master]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

# SPARE CELLS
# At least this share of the synthesized cells as spares, in clusters chosen so that no point of a row
# that holds logic lies further than the distance from one (um). Sites are chosen for the smaller target,
# as legalization still moves the cells. The whole core is one tile: around the lanes the distance, not
# the density of logic, sets how many clusters there are (32 against 38 from tiles of 60 to 120 um).
set spare_share 0.01
set spare_distance 50.0
set spare_target 46.0
set spare_tile 480.0
# Every row counts, not only those that hold logic at this stage: the route stage's repair puts repeaters in
# channel rows that were empty, and with logic rows alone one of them ended 49.9 um from its nearest cluster.
set spare_all_rows 1
