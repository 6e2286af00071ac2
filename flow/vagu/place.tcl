source flow/common/stage.tcl
source flow/vagu/settings.tcl
read_lane_timing
open_stage pdn
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $dont_use

# BLOCKAGES
# The top's cells stand in the spine and the strips only. Hard blockages cover each lane and its
# halo. Soft ones cover the channels between the lanes, which placement leaves to repeaters.
set block [ord::get_db_block]
set lane_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vagu_lane"} continue
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    create_blockage -region [list [expr {$x0 - $lane_halo}] [expr {$y0 - $lane_halo}] [expr {$x1 + $lane_halo}] [expr {$y1 + $lane_halo}]]
    lappend lane_boxes [list $x0 $y0 $x1 $y1]
}

foreach box $lane_boxes {
    lassign $box x0 y0 x1 y1
    foreach other $lane_boxes {
        lassign $other left bottom right top
        if {$bottom == $y0 && $left > $x1 && $left - $x1 < 2 * $channel} {
            create_blockage -soft -region [list [expr {$x1 + $lane_halo}] $y0 [expr {$left - $lane_halo}] $y1]
        }
    }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $placement_density

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

save_stage place
