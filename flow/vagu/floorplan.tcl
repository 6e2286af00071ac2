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

# DIE
# The die follows from the lane outline and the strip, spine and channel widths, rounded up to whole
# sites and rows.
set site_width 0.054
set row_height 0.270
set width [expr {2 * $strip + 4 * $lane_width + 3 * $channel}]
set height [expr {2 * $strip + 2 * $lane_height + $spine}]
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers

# LANES
# Lanes 0 to 3 form the north row, unturned, so the spine edge of the master faces south. Lanes 4
# to 7 form the south row, mirrored, spine edge north. Lane n and lane n+4 share a column. Each row
# of lanes starts on a row boundary, and place_macro moves each lane onto the tracks of its edge pins.
set south_row [expr {round($strip / $row_height) * $row_height}]
set north_row [expr {round(($height - $strip - $lane_height) / $row_height) * $row_height}]
set spine_bottom [expr {$south_row + $lane_height}]
set spine_top $north_row
foreach lane $lanes {
    regexp {(\d+)$} $lane -> number
    set column [expr {$number % 4}]
    set x [expr {$strip + $column * ($lane_width + $channel)}]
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
set_io_pin_constraint -pin_names [names {tlb_*}] -region top:[expr {$middle - 30}]-[expr {$middle + 30}] -group -order

# AXI4-Lite, north west half
set_io_pin_constraint -pin_names [names {s_axi_*}] -region top:$strip-[expr {$middle - 40}] -group -order

# clocks and resets, south west corner where the clock spine of the core arrives
set_io_pin_constraint -pin_names {clk aclk rst_n axi_rst_n} -region bottom:1-$strip -group -order

# test access port and scan control, south beside the clock entry
set_io_pin_constraint -pin_names {tck tms tdi tdo trst_n scan_en test_mode} -region bottom:$strip-[expr {$strip + 10}] -group -order

# Chain k runs through lane k/8, so each column of lanes gets the scan ports of its two lanes.
for {set column 0} {$column < 4} {incr column} {
    set port {}
    foreach lane [list $column [expr {$column + 4}]] {
        set port [concat $port [bits scan_in [expr {8 * $lane}] [expr {8 * $lane + 7}]] [bits scan_out [expr {8 * $lane}] [expr {8 * $lane + 7}]]]
    }
    set left [expr {$strip + $column * ($lane_width + $channel) + 20}]
    set right [expr {$left + $lane_width - 40}]
    set_io_pin_constraint -pin_names $port -region bottom:$left-$right -group -order
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 1

puts [format "lane %.3f x %.3f um, die %.3f x %.3f um" $lane_width $lane_height $width $height]
save_stage floorplan
