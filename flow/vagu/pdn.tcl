source flow/common/stage.tcl
source flow/vagu/settings.tcl
open_top floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# TOP GRID
# Bumps stand on a 50 um pitch for each rail, VDD and VSS 25 um apart. M9 straps run under the
# bump columns and M8 straps under the bump rows. M7 straps reach down to the top's rails, which
# exist only in the strips, channels and spine, and over the lanes to their M6 supply pins.
define_pdn_grid -name top
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 23.4 -pitch 50 -offset 24.2
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 23.4 -pitch 50 -offset 24.2
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M7 M8}

# Default via arrays between M6 and M7 stand 34 nm apart, under V6's 45 nm spacing, and those
# between M8 and M9 break the spacing rule of V8.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANE GRID
define_pdn_grid -name lanes -macro -cells vagu_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# CHECKS
check_supplies

save_stage pdn
