source flow/common/stage.tcl
source flow/vagu/settings.tcl

# DESIGN
read_physical
read_lef $lane_lef
read_lane_timing
read_libraries
read_verilog build/$design/synth/synth.v
link_design $design
read_timing

# LANE OUTLINE
set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == vagu_lane"] {get_full_name $cell}]]
set lane_master [[[ord::get_db_block] findInst [lindex $lanes 0]] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]

# UNITS BY STRIP
# Each strip's units are found by their register names, and their cells as they will stand after the
# scan swap, repair and the tree.
set block [ord::get_db_block]
set claimed [dict create]
set unit_area [dict create]
foreach {side patterns} $strip_units {
    set cells [unit_cells $patterns $claimed]
    set claimed [dict merge $claimed $cells]
    dict set unit_area $side [expr {$strip_growth * [scan_area $cells]}]
    puts [format "%-5s strip units: %6d cells, %8.1f um2 with scan and growth" $side [dict size $cells] [dict get $unit_area $side]]
}

# STRIP WIDTHS
# A strip takes the larger of its wires' width and its cells' area at the strip utilization over its
# length. The east and west strips run the full height, the north and south strips between them, so the
# widths are found together in a few rounds.
set site_width 0.054
set row_height 0.270
set widths [dict create west $strip_least east $strip_least north $strip_least south $strip_least]
for {set round 0} {$round < 8} {incr round} {
    set height [expr {[dict get $widths north] + [dict get $widths south] + 2 * $lane_height + $spine}]
    set width [expr {[dict get $widths west] + [dict get $widths east] + 4 * $lane_width + 3 * $channel}]
    foreach side {west east north south} {
        set length [expr {$side in {west east} ? $height : $width - [dict get $widths west] - [dict get $widths east]}]
        set by_wires [expr {[dict get $strip_wires $side] / $wires_per_um}]
        set by_area [expr {[dict get $unit_area $side] / ($strip_utilization * $length)}]
        dict set widths $side [expr {max($strip_least, $by_wires, $by_area)}]
        dict set reasons $side [format "wires %.1f um, cells %.1f um" $by_wires $by_area]
    }
}

# The lanes and the spine set the height. The east and west strips share what the width lacks of the
# aspect goal, so that the bank buses and the register-file buses have room to turn their corners.
set height [expr {[dict get $widths north] + [dict get $widths south] + 2 * $lane_height + $spine}]
set width [expr {[dict get $widths west] + [dict get $widths east] + 4 * $lane_width + 3 * $channel}]
set short [expr {$aspect_goal * $height - $width}]
if {$short > 0} {
    foreach side {west east} {
        dict set widths $side [expr {[dict get $widths $side] + $short / 2}]
    }
}
foreach side {west east} {
    dict set widths $side [expr {ceil([dict get $widths $side] / $site_width) * $site_width}]
}
foreach side {north south} {
    dict set widths $side [expr {ceil([dict get $widths $side] / $row_height) * $row_height}]
}
foreach side {west east north south} {
    puts [format "%-5s strip %6.2f um (%s)" $side [dict get $widths $side] [dict get $reasons $side]]
}
set west [dict get $widths west]
set east [dict get $widths east]
set north [dict get $widths north]
set south [dict get $widths south]

# DIE
set width [expr {$west + $east + 4 * $lane_width + 3 * $channel}]
set height [expr {$north + $south + 2 * $lane_height + $spine}]
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]
lassign $frozen_die frozen_width frozen_height
if {$width > $frozen_width + 1e-6 || $height > $frozen_height + 1e-6} {
    error [format "the strips need a die of %.3f x %.3f um, larger than the frozen %.3f x %.3f um" \
        $width $height $frozen_width $frozen_height]
}
puts [format "strips need %.3f x %.3f um; die held at the frozen %.3f x %.3f um" $width $height $frozen_width $frozen_height]
set width $frozen_width
set height $frozen_height
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers

# LANES
# Lanes 0 to 3 form the north row, unturned, so the spine edge of the master faces south. Lanes 4
# to 7 form the south row, mirrored, spine edge north. Lane n and lane n+4 share a column. Each row
# of lanes starts on a row boundary. A lane's edge pins stand on the M5 tracks, so each column starts
# on that pitch: the first at or beyond the west strip, each next one at or below one channel from the
# lane before it, so that no channel is wider than the plan's.
set south_row [expr {round($south / $row_height) * $row_height}]
set north_row [expr {round(($height - $north - $lane_height) / $row_height) * $row_height}]
set spine_bottom [expr {$south_row + $lane_height}]
set spine_top $north_row
set lane_pitch_x [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M5] getPitch]]
set column_x [list [expr {ceil($west / $lane_pitch_x - 1e-6) * $lane_pitch_x}]]
for {set column 1} {$column < 4} {incr column} {
    set next [expr {[lindex $column_x end] + $lane_width + $channel}]
    lappend column_x [expr {floor($next / $lane_pitch_x + 1e-6) * $lane_pitch_x}]
}
set east [expr {$width - [lindex $column_x end] - $lane_width}]
foreach lane $lanes {
    regexp {(\d+)$} $lane -> number
    set column [expr {$number % 4}]
    set x [lindex $column_x $column]
    if {$number < 4} {
        place_macro -macro_name $lane -location [list $x $north_row] -orientation R0
    } else {
        place_macro -macro_name $lane -location [list $x $south_row] -orientation MX
    }
}

foreach lane $lanes {
    [[ord::get_db_block] findInst $lane] setPlacementStatus FIRM
}
check_macros

# ROWS AND TAPS
# Rows are cut a halo wide around each lane.
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $lane_halo \
    -halo_width_y $lane_halo

# PINS
proc bits {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}
proc names {patterns} {
    return [lsort -unique -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]]
}
set middle [expr {$width / 2}]

# operation and completion, west at the spine where the sequencer sits
set_io_pin_constraint -pin_names [names {op_* op_done_*}] -region left:$spine_bottom-$spine_top -group -order

# Each lane's register-file port and bank port face its own row. Lanes 0 to 3 share the edge beside
# the north row, north to south, and lanes 4 to 7 the edge beside the south row.
proc lane_span {lane} {
    global height spine_top spine_bottom
    set north [expr {($height - $spine_top - 1) / 4}]
    set south [expr {($spine_bottom - 1) / 4}]
    if {$lane < 4} {
        set top [expr {$height - 1 - $lane * $north}]
        return "[expr {$top - $north}]-$top"
    }
    set top [expr {$spine_bottom - ($lane - 4) * $south}]
    return "[expr {$top - $south}]-$top"
}

# register file, west
for {set lane 0} {$lane < 8} {incr lane} {
    set port [concat "vrf_valid\[$lane\]" "vrf_ready\[$lane\]" [bits vrf_data [expr {64 * $lane}] [expr {64 * $lane + 63}]]]
    set_io_pin_constraint -pin_names $port -region left:[lane_span $lane] -group -order
}

# cache banks, east, bank b beside lane b
for {set bank 0} {$bank < 8} {incr bank} {
    set port [concat "bank_valid\[$bank\]" "bank_ready\[$bank\]" [bits bank_data [expr {112 * $bank}] [expr {112 * $bank + 111}]]]
    set_io_pin_constraint -pin_names $port -region right:[lane_span $bank] -group -order
}

# TLB refill, north middle beside the arbiter
set_io_pin_constraint -pin_names [names {tlb_*}] -region top:[expr {$middle - 30}]-[expr {$middle + 30}]

# AXI4-Lite, north west half
set_io_pin_constraint -pin_names [names {s_axi_*}] -region top:$west-[expr {$middle - 40}]

# clocks and resets, south west corner where the clock spine of the core arrives
set_io_pin_constraint -pin_names {clk aclk rst_n axi_rst_n} -region bottom:1-$west

# test access port and scan control, south beside the clock entry
set_io_pin_constraint -pin_names {tck tms tdi tdo trst_n scan_en test_mode} -region bottom:$west-[expr {$west + 10}]

# Chain k runs through lane k/8, so each column of lanes gets the scan ports of its two lanes.
for {set column 0} {$column < 4} {incr column} {
    set port {}
    foreach lane [list $column [expr {$column + 4}]] {
        set port [concat $port [bits scan_in [expr {8 * $lane}] [expr {8 * $lane + 7}]] [bits scan_out [expr {8 * $lane}] [expr {8 * $lane + 7}]]]
    }
    set left [expr {[lindex $column_x $column] + 20}]
    set right [expr {$left + $lane_width - 40}]
    set_io_pin_constraint -pin_names $port -region bottom:$left-$right
}

# The vias from the M7 straps to the edge rows would short pins on the top and bottom edges, so those
# pins stand between the straps, in their regions but not as one group.
set excluded {}
lassign [m7_straps $column_x $lane_width $width] strap_pitch strap_offset strap_count strap_extra
set pairs $strap_extra
for {set k 0} {$k < $strap_count} {incr k} {
    lappend pairs [expr {$strap_offset + $k * $strap_pitch}]
}
foreach pair $pairs {
    foreach x [list $pair [expr {$pair + $strap_width + $strap_spacing}]] {
        set low [expr {max(0, $x - $strap_width / 2 - $strap_clearance)}]
        set high [expr {min($width, $x + $strap_width / 2 + $strap_clearance)}]
        lappend excluded -exclude top:$low-$high -exclude bottom:$low-$high
    }
}
place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 1 {*}$excluded

puts [format "lane %.3f x %.3f um, die %.3f x %.3f um (%.2f:1), strips west %.2f east %.2f north %.2f south %.2f um" \
    $lane_width $lane_height $width $height [expr {$width / $height}] $west $east $north $south]
save_stage floorplan
