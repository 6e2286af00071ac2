source flow/common/stage.tcl
source flow/vagu/settings.tcl
read_lane_timing
open_stage place
set_dont_use $dont_use

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose

save_stage detail_place
