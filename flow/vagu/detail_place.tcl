source flow/common/stage.tcl
source flow/vagu/settings.tcl
open_top scan_stitch {} layout
set_dont_use $dont_use

# PORT BUFFERS
# Every port meets a buffer before any logic. Ports that reach a gate or a flop directly get one here,
# kept out of the repairs' reach. The clock ports are left to the designed trunk, whose entry buffers
# take that place.
set port_buffer BUFx2_ASAP7_75t_R
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set buffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set bare 0
    foreach iterm [$net getITerms] {
        if {$input != [$iterm isOutputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
            -buffer_name port_buffer -net_name port_net]
        set_dont_touch $buffer
        lappend buffered [$bterm getName]
    }
}
puts "port buffers: [llength $buffered]"

# ELECTRICAL REPAIR
# The chains add long nets from each segment to its lane, and the lockup latches stand on their flops.
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose

# CHECKS
global_connect
check_macros
check_supplies

save_stage detail_place
