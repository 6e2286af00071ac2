source flow/common/stage.tcl
source flow/vagu/settings.tcl
open_top scan_stitch {} layout
set_dont_use $dont_use

# ELECTRICAL REPAIR
# The chains add long nets from each segment to its lane, and the lockup latches stand on their flops.
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose

# CHECKS
check_macros
check_supplies

save_stage detail_place
