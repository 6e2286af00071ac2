source flow/common/stage.tcl
source flow/vagu_lane/settings.tcl
set ::clock_tree_built 1
open_stage cts {slow fast} layout
set_wire_rc -clock -layer M5

set reports build/$design/route
file mkdir $reports

# LAYERS
# The lane routes on M2 to M6 and leaves M7 to the top. Clocks keep to M4 and above, where wires are wider.
set_routing_layers -signal $routing_layers -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# GLOBAL ROUTE
# Routing stops here on any overflow, so a route that goes on has none.
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners $reports/global_route.txt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_route
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners $reports/global_route_repaired.txt

# Detailed routing moves setup by a few ps either way, so a route that still misses by more than 2% of the
# period stops here.
set period [get_property [get_clocks clk] period]
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_worst < -0.02 * $period} {
    fail "setup misses by [format %.1f [expr {-$setup_worst}]] ps on global routes"
}

# ANTENNAS
# The kit's technology LEF gives no antenna rules, so the check is expected to find nothing.
set antennas [check_antennas -report_file $reports/antenna.txt]
puts "antenna violations after global route: $antennas"
if {$antennas > 0} {
    repair_antennas -jumper_only
}

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -verbose 1

# FILL
# Plain fillers of each threshold flavour only: decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# CHECKS
check_macros
check_supplies

save_stage route

# REPORTS
detailed_route -check_only -output_drc $reports/drc_final.rpt
extract_wires $reports/route.spef
report_corners $reports/summary.txt
foreach corner {slow fast} {
    report_clock_latency -scenes $corner >> $reports/clock.txt
    report_clock_skew -scenes $corner >> $reports/clock.txt
    report_checks -scenes $corner -path_delay max -group_path_count 10 -format end > $reports/setup_$corner.txt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -format end > $reports/hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area >> $reports/summary.txt
