# LIBRARIES AND LAYOUT
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(LANE_LEF)
read_def $::env(PICTURE_DEF)

# PLACEMENT VIEW
# Cells, lanes and pins, without wires, taps or the supply grid. The display controls exist only
# inside a window, so the view is drawn in an offscreen one.
proc draw_placement {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 2200 $::env(PICTURE)
}
gui::show draw_placement false
