source flow/common/stage.tcl
source flow/vagu_lane/settings.tcl
open_stage scan_stitch

# PORT BUFFERS
# Every port meets a buffer before any logic, so the top sees one small load or driver at each pin. Ports
# that reach a gate or a flop directly, such as the credit inputs and the chain tails, get one here, kept
# out of the repairs' reach.
# The clock port is left to the tree, whose root buffer takes that place.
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
puts "port buffers: [llength $buffered] ([join $buffered {, }])"

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
check_constrained
check_macros
check_supplies

save_stage detail_place

# REPORTS
set reports build/$design/detail_place
estimate_parasitics -placement
report_worst_slack -max > $reports/summary.txt
report_tns >> $reports/summary.txt
report_worst_slack -min >> $reports/summary.txt
report_design_area >> $reports/summary.txt

# Threshold share of the placed cells, taps and fill aside, against the sign-off limit on SLVT.
set flavours [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match TAPCELL* $cell]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
        dict incr flavours $flavour
    }
}
set placed_cells [tcl::mathop::+ {*}[dict values $flavours]]
set report [open $reports/summary.txt a]
dict for {flavour count} $flavours {
    puts $report [format "%-3s %7d %6.2f%%" $flavour $count [expr {100.0 * $count / $placed_cells}]]
}
close $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format summary > $reports/paths_summary.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/paths_end.txt
