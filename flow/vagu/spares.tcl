source flow/common/stage.tcl
source flow/vagu/settings.tcl
source flow/common/spares.tcl
open_top detail_place

# Clusters stand in the spine and the strips, where the top's units sit, and not in the plain channels
# between two lanes of a row, which hold only repeaters.
set channels {}
set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "vagu_lane"} {
        set box [$inst getBBox]
        lappend lanes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
    }
}
foreach left $lanes {
    foreach right $lanes {
        lassign $left lx0 ly0 lx1 ly1
        lassign $right rx0 ry0 rx1 ry1
        if {$ly0 == $ry0 && $rx0 > $lx1 && $rx0 - $lx1 < 2 * $channel} {
            lappend channels [list $lx1 $ly0 $rx0 $ly1]
        }
    }
}
puts "spares kept out of [llength $channels] channels"
proc spare_allowed {x y} {
    foreach box $::channels {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    return 1
}

# SPARE CELLS
# After global placement, scan stitching and legalization, so that the clusters stand among the placed
# logic and stay off the chains. Every cell already placed is locked while the spares are legalized into
# the free sites around their cluster's site, so that no function cell moves, and free again after.
file mkdir build/$design/spares
set locked [lock_placed]
lassign [insert_spares $spare_share $spare_distance $spare_target $spare_tile build/$design/spares/spares.txt \
    $spare_all_rows] clusters gates flops
detailed_placement
unlock_placed $locked
check_placement -verbose
puts "spares: $clusters clusters, $gates gates and ties kept from repair, $flops flops"

# CHECKS
check_constrained
check_macros
check_supplies

save_stage spares
