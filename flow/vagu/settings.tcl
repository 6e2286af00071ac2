set design vagu

# FLOORPLAN
# Lanes in two rows of four. Strips at every die edge, the spine between the rows and plain
# channels between the lanes.
set strip 15.0
set spine 36.0
set channel 10.0
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set lane_halo 1.0

# LANE VIEWS
# The lane's own abstract replaces the early one as soon as the lane is laid out.
set lane_lef $::env(LANE_LEF)
set lane_timing build/vagu_lane/views/vagu_lane_slow.lib

# ROUTING
set routing_layers M2-M7
set clock_layers M4-M7

# CELLS
# As in synthesis, no tiny drives and no flop without a scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*}

# PLACEMENT
set placement_density 0.55

# A lane has no timing view before its own layout, and the top then cannot time paths into or out of it.
proc read_lane_timing {} {
    global lane_timing
    if {[file exists $lane_timing]} {
        read_liberty $lane_timing
    } else {
        puts "lane timing view $lane_timing not found: paths into and out of the lanes are not timed"
    }
}
