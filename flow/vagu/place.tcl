source flow/common/stage.tcl
source flow/vagu/settings.tcl
open_top scan_swap
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $dont_use

# LANES AND STRIPS
# The strips lie between the lanes and the die edge, the spine between the two rows.
set block [ord::get_db_block]
set die [$block getDieArea]
set lane_boxes {}
set lanes_west 1e9
set lanes_east 0
set lanes_south 1e9
set lanes_north 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vagu_lane"} continue
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    lappend lane_boxes [list $x0 $y0 $x1 $y1]
    set lanes_west [expr {min($lanes_west, $x0)}]
    set lanes_east [expr {max($lanes_east, $x1)}]
    set lanes_south [expr {min($lanes_south, $y0)}]
    set lanes_north [expr {max($lanes_north, $y1)}]
}
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set strip_boxes [dict create \
    west [list 0 0 [expr {$lanes_west - $lane_halo}] $height] \
    east [list [expr {$lanes_east + $lane_halo}] 0 $width $height] \
    north [list 0 [expr {$lanes_north + $lane_halo}] $width $height] \
    south [list 0 0 $width [expr {$lanes_south - $lane_halo}]]]

# BLOCKAGES
# The top's cells stand in the spine and the strips only. Hard blockages cover each lane and its
# halo. Soft ones cover the channels between the lanes, which placement leaves to repeaters.
foreach box $lane_boxes {
    lassign $box x0 y0 x1 y1
    create_blockage -region [list [expr {$x0 - $lane_halo}] [expr {$y0 - $lane_halo}] [expr {$x1 + $lane_halo}] [expr {$y1 + $lane_halo}]]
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

# REGIONS
# Each fenced strip holds its units, registers and input cones together, so that no path is stretched
# between a register in the strip and its logic elsewhere. Other cells may stand in the strip too.
set dbu [$block getDbUnitsPerMicron]
set claimed [dict create]
foreach {side patterns} $strip_units {
    set cells [unit_cells $patterns $claimed]
    set claimed [dict merge $claimed $cells]
    if {$side ni $fenced_units} continue
    set region [odb::dbRegion_create $block "${side}_strip"]
    lassign [dict get $strip_boxes $side] x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region "${side}_units"]
    dict for {name inst} $cells {
        $group addInst $inst
    }
    puts [format "%s strip region %.1f %.1f %.1f %.1f um: %d cells" $side $x0 $y0 $x1 $y1 [dict size $cells]]
}

# GLOBAL PLACEMENT
# Cells are spread where the routes crowd, which is at the spine's centre.
global_placement -timing_driven -routability_driven -density $placement_density

# The buffers that timing-driven placement adds join no region and are kept out of the fenced strips,
# so they crowd the strips' edges. Once the units stand in their strips the regions are dissolved, and
# placement goes on from there with every cell free.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
global_placement -incremental -timing_driven -routability_driven -density $placement_density

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

save_stage place
