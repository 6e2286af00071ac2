source flow/common/stage.tcl

# SOURCE
# The newest database of the lane's own flow gives the abstract. Before the lane has a floorplan,
# the top plans with the lane of the floorplan table: its ports from the RTL, the outline, the
# pins by edge and the supply straps on M6.
set found ""
foreach stage {detail_place place pdn floorplan} {
    if {$found eq "" && [file exists build/vagu_lane/$stage/$stage.odb]} {
        set found build/vagu_lane/$stage/$stage.odb
    }
}
if {$found ne ""} {
    puts "lane abstract from $found"
    read_db $found
    file mkdir [file dirname $::env(LANE_LEF)]
    write_abstract_lef -bloat_occupied_layers $::env(LANE_LEF)
    exit
}

puts "lane abstract from the planned outline"
read_physical
read_verilog $::env(LANE_PORTS)
link_design vagu_lane

set width $::env(LANE_WIDTH)
set height $::env(LANE_HEIGHT)
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# PINS
# The south edge of the master faces the spine, and the index fill and the bank buses leave north.
# Pins are spread evenly along each edge on M5, in the order of their names.
proc spread_pins {names y} {
    set count [llength $names]
    set pitch [expr {($::width - 4.0) / $count}]
    set x 2.0
    foreach name [lsort -dictionary $names] {
        place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

set outer {}
set spine {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {[string match vrf_* $name] || [string match bank_* $name]} {
        lappend outer $name
    } else {
        lappend spine $name
    }
}
spread_pins $spine 0
spread_pins $outer $height

# SUPPLY STRAPS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name lane -pins {M6}
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M5}
add_pdn_connect -grid lane -layers {M5 M6}
pdngen

# ABSTRACT
file mkdir [file dirname $::env(LANE_LEF)]
write_abstract_lef -bloat_occupied_layers $::env(LANE_LEF)
