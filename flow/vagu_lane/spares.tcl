source flow/common/stage.tcl
source flow/vagu_lane/settings.tcl
source flow/common/spares.tcl
open_stage detail_place

# SPARE CELLS
# After global placement, scan stitching and legalization, so that the clusters stand among the placed
# logic and stay off the chains. Every cell already placed is locked while the spares are legalized into
# the free sites around their cluster's site, so that no function cell moves, and free again after.
file mkdir build/$design/spares
set locked [lock_placed]
lassign [insert_spares $spare_share $spare_distance $spare_target $spare_tile build/$design/spares/spares.txt] \
    clusters gates flops
detailed_placement
unlock_placed $locked
check_placement -verbose
puts "spares: $clusters clusters, $gates gates and ties kept from repair, $flops flops"

# CHECKS
check_constrained
check_macros
check_supplies

save_stage spares
