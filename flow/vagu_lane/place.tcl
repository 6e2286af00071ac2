source flow/common/stage.tcl
source flow/vagu_lane/settings.tcl
open_stage scan_swap

# GLOBAL PLACEMENT
# Scan inputs are still open here, so their flops are timed on the data path alone.
global_placement -timing_driven -density $placement_density
estimate_parasitics -placement
report_worst_slack -max
report_tns

# CHECKS
check_macros
check_supplies unplaced

save_stage place
