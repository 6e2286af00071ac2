# LIBRARIES AND LAYOUT
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(LANE_LEF)
read_def $::env(PICTURE_DEF)

# CONGESTION VIEW
# The heat map needs the routing grid of this session, so the placed layout is routed again here,
# inside the offscreen window.
proc draw_congestion {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route -allow_congestion -verbose
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    save_image -width 1600 $::env(PICTURE)
}
gui::show draw_congestion false
