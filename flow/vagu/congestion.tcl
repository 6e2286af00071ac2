source flow/common/stage.tcl
source flow/vagu/settings.tcl
open_top detail_place
set_routing_layers -signal $routing_layers -clock $clock_layers

# GLOBAL ROUTE
# One pass to judge the spine. Congestion is accepted and reported, not repaired.
set reports build/$design/reports
file mkdir $reports
with_output_to_variable route_log {
    global_route -allow_congestion -verbose -guide_file $reports/route.guide
}
puts $route_log

# SPINE
# The spine lies between the two lane rows. The script counts the nets whose guides cross it from west to
# east on each horizontal layer, at the centre and at the quarter points, against its tracks there.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set spine_bottom 1e9
set spine_top 0
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vagu_lane"} continue
    set box [$inst getBBox]
    set low [ord::dbu_to_microns [$box yMin]]
    set high [ord::dbu_to_microns [$box yMax]]
    if {[$inst getOrient] eq "MX"} {
        set spine_bottom [expr {min($spine_bottom, $high)}]
    } else {
        set spine_top [expr {max($spine_top, $low)}]
    }
}
set dbu [$block getDbUnitsPerMicron]
set cuts [list [expr {$die_width / 4}] [expr {$die_width / 2}] [expr {3 * $die_width / 4}]]

set crossings [dict create]
set guides [open $reports/route.guide]
while {[gets $guides line] >= 0} {
    if {[llength $line] != 5} continue
    lassign $line x0 y0 x1 y1 layer
    set y0 [expr {double($y0) / $dbu}]
    set y1 [expr {double($y1) / $dbu}]
    if {$y1 <= $spine_bottom || $y0 >= $spine_top} continue
    foreach cut $cuts {
        if {$x0 < $cut * $dbu && $x1 > $cut * $dbu} {
            dict incr crossings "$layer $cut"
        }
    }
}
close $guides

set summary [open $reports/congestion.txt w]
foreach pattern {{*Overflow of the first routes*} {*Tightest area*}} {
    set found ""
    foreach line [split $route_log "\n"] {
        if {[string match $pattern [string trim $line]]} {
            set found [string trim $line]
        }
    }
    puts $summary $found
}
set table [string range $route_log [string first "Final congestion report" $route_log] end]
puts $summary [join [lrange [split $table "\n"] 0 12] "\n"]
puts $summary [format "spine from %.2f to %.2f um" $spine_bottom $spine_top]
puts $summary "layer  tracks  nets at x = [join [lmap cut $cuts {format %.0f $cut}] {, }] um"
foreach layer {M2 M4 M6} {
    set pitch [ord::dbu_to_microns [[$tech findLayer $layer] getPitch]]
    set tracks [expr {int(($spine_top - $spine_bottom) / $pitch)}]
    set counts [lmap cut $cuts { expr {[dict exists $crossings "$layer $cut"] ? [dict get $crossings "$layer $cut"] : 0} }]
    puts $summary [format "%-6s %6d  %s" $layer $tracks [join $counts {, }]]
}
close $summary
