source flow/common/stage.tcl
source flow/vagu_lane/settings.tcl

# DESIGN
read_physical
read_libraries
read_verilog build/$design/synth/synth.v
link_design $design
read_timing

# CORE SIZE
# Flops count at the area of the scan twins that replace them after the floorplan, so that the placed
# lane, not only its synthesized netlist, stands at the target utilization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size flavour]} {
        set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

set site_width 0.054
set row_height 0.270
set core_height [expr {sqrt($core_area / $aspect)}]

# The two queue halves stand one above the other on the east edge, so the core must hold both and their halos.
set queue_height [expr {[[[ord::get_db] findMaster fakeregfile_128x64] getHeight] / double($dbu)}]
set least_height [expr {2 * $queue_height + 2 * $macro_halo + 4 * $row_height}]
if {$core_height < $least_height} {
    puts "core raised from [format %.2f $core_height] um to [format %.2f $least_height] um for the queue column"
    set core_height $least_height
}
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
puts [format "netlist core at %.0f%%: %.2f x %.2f um" [expr {100 * $utilization}] $core_width $core_height]

# frozen outline
lassign $frozen_core core_width core_height
set frozen_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($frozen_utilization - $utilization) > $utilization_band} {
    fail [format "the netlist fills %.1f%% of the frozen core, outside %.0f%% +/- %.0f%%" \
        [expr {100 * $frozen_utilization}] [expr {100 * $utilization}] [expr {100 * $utilization_band}]]
}
puts [format "frozen core %.3f x %.3f um at %.2f%% utilization" $core_width $core_height [expr {100 * $frozen_utilization}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

# MACROS
# The register files have every pin on their west edge, so each is turned to face the logic and stands flush
# with a core edge. Macro pins sit on a 0.048 um grid of M4 tracks, so macros snap to it inside the core.
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc on_track {value direction} {
    set pitch 0.048
    if {$direction eq "up"} {
        return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
    }
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

set queue_macros [macros_of fakeregfile_128x64]
set index_macros [macros_of fakeregfile_64x64]
if {[llength $queue_macros] != 2 || [llength $index_macros] != 1} {
    fail "expected two queue halves and one index buffer, found [llength $queue_macros] and [llength $index_macros]"
}

# queue halves on the east edge
# The half that holds the low word takes the spine end, beside the crossbar pins.
set queue_width [expr {[[[lindex $queue_macros 0] getMaster] getWidth] / double($dbu)}]
set queue_low [lindex $queue_macros 0]
set queue_high [lindex $queue_macros 1]
foreach inst $queue_macros {
    if {[string match -nocase "*high*" [$inst getName]]} {
        set queue_high $inst
    } elseif {[string match -nocase "*low*" [$inst getName]]} {
        set queue_low $inst
    }
}
set queue_x [expr {$core_right - $queue_width}]
place_macro -macro_name [$queue_low getName] -location [list $queue_x [on_track $core_bottom up]] -orientation R0
place_macro -macro_name [$queue_high getName] -location [list $queue_x [on_track [expr {$core_top - $queue_height}] down]] -orientation R0

# index buffer on the west edge, at the outer end beside the register-file pins
set index_macro [lindex $index_macros 0]
set index_height [expr {[[$index_macro getMaster] getHeight] / double($dbu)}]
place_macro -macro_name [$index_macro getName] -location [list $core_left [on_track [expr {$core_top - $index_height}] down]] -orientation MY

foreach inst [concat $queue_macros $index_macros] {
    $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# Rows are cut a halo wide around each macro, which keeps cells out of the keep-out.
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# PINS
# Every port belongs to a group, or it would float to any edge.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set grouped 0
    foreach {group edge from to patterns} $pin_groups {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set grouped 1
            }
        }
    }
    if {!$grouped} {
        fail "port [$bterm getName] is in no pin group"
    }
}

foreach {group edge from to patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    if {![llength $names]} {
        fail "pin group $group matches no port"
    }
    set start [expr {$from * $die_width}]
    set end [expr {$to * $die_width}]
    set_io_pin_constraint -pin_names $names -region $edge:$start-$end
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1 -min_distance_in_tracks

save_stage floorplan
