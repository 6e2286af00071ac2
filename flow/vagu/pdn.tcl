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
# M9 straps run north-south and M8 straps east-west, VDD and VSS alternating (settings.tcl), so that
# every bump feeds a mesh of a third of both layers. The first layout fed the lanes from M8 straps 50 um
# apart through 0.544 um M7 straps, and dropped 6.1% of VDD at a lane's supply pins: M8 and M9 have 0.4
# ohm a square, and the M7 straps carried a lane's current over up to 25 um. Now M7 carries it at most
# 3 um. M7 straps (pairs, settings.tcl) reach down to the top's rails, which exist only in the strips, channels and spine, and
# over the lanes to their M6 supply pins.
define_pdn_grid -name top
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set columns {}
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    lappend columns [ord::dbu_to_microns [lindex [[[ord::get_db_block] findInst $lane] getLocation] 0]]
}
set lane_width [ord::dbu_to_microns [[[[ord::get_db_block] findInst u_lane0] getMaster] getWidth]]
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
lassign [m7_straps $columns $lane_width $die_width] strap_pitch strap_offset strap_count strap_extra
puts [format "M7 strap pairs: %d every %.3f um from %.3f um, and at %s" $strap_count $strap_pitch $strap_offset $strap_extra]
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset -number_of_straps $strap_count
foreach pair $strap_extra {
    add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
        -offset $pair -number_of_straps 1
}
foreach layer {M8 M9} {
    add_pdn_stripe -grid top -layer $layer -width $upper_strap_width -spacing $upper_strap_spacing \
        -pitch $upper_strap_pitch -offset $upper_strap_offset
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M7 M8}

# Default via arrays between M6 and M7 stand 34 nm apart, under V6's 45 nm spacing, and those
# between M8 and M9 break the spacing rule of V8. Between M8 and M9 every other cut of the rule's pitch
# serves: each crossing carries little current in the dense mesh.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.228 0.228}

# LANE GRID
# Cuts on the rule's pitch in both directions (46 and 48 nm apart), 21 to each crossing of a lane pin.
define_pdn_grid -name lanes -macro -cells vagu_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.08}

pdngen

# CHECKS
check_supplies

save_stage pdn
