source flow/common/stage.tcl
source flow/vagu/settings.tcl
open_top scan_stitch {} layout
set_dont_use $dont_use

# PORT BUFFERS
# Every input meets a buffer of its own, and every output that a gate drives, or that logic inside also
# reads, leaves through one. The buffers and the nets on their port side are kept out of the repairs'
# reach, so no hold cell or logic is hung on a port net later. An output read inside would make the
# timing model write every input check at the largest load that the output allows. The clock ports are
# left to the designed trunk, whose entry buffers take that place.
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
    set loads 0
    set gate_driver 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set gate_driver 1
            }
        } else {
            incr loads
        }
    }
    if {[$bterm getIoType] eq "INPUT"} {
        if {!$loads} continue
        set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
            -buffer_name port_buffer -net_name port_net]
    } elseif {$loads} {
        set buffer [insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell $port_buffer \
            -buffer_name port_buffer -net_name port_net]
    } elseif {$gate_driver} {
        set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
            -buffer_name port_buffer -net_name port_net]
    } else {
        continue
    }
    set_dont_touch $buffer
    set_dont_touch [get_nets [[$bterm getNet] getName]]
    lappend buffered [$bterm getName]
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
