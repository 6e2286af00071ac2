source flow/common/stage.tcl
source flow/vagu/settings.tcl
open_top detail_place
estimate_parasitics -placement

# TIMING AT PLACEMENT
# Slow corner with the SDC's derates and uncertainty, wires estimated from placement.
set reports build/$design/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/place_hold.txt
report_checks -path_delay max -format end -group_path_count 200 -digits 1 > $reports/place_setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
with_output_to_variable unconstrained { check_setup -verbose }
set file [open $reports/place_check_setup.txt w]
puts $file $unconstrained
close $file

# SUMMARY
with_output_to_variable setup_worst { report_worst_slack -max -digits 1 }
with_output_to_variable setup_total { report_tns -max -digits 1 }
with_output_to_variable hold_worst { report_worst_slack -min -digits 1 }
with_output_to_variable hold_total { report_tns -min -digits 1 }
with_output_to_variable area { report_design_area }
set summary [open $reports/place_summary.txt w]
puts $summary "setup [string trim $setup_worst], [string trim $setup_total]"
puts $summary "hold [string trim $hold_worst], [string trim $hold_total]"
puts $summary [string trim $area]
if {[file exists $lane_views/vagu_lane_slow.lib]} {
    puts $summary "lanes timed by $lane_views/vagu_lane_slow.lib"
} else {
    puts $summary "lanes without a timing view: paths into and out of the lanes are not timed"
}
puts $summary [lindex [split [string trim $unconstrained] "\n"] 0]
close $summary

# WORST PATHS
with_output_to_variable ends { report_checks -path_delay max -format end -group_path_count 12 -digits 1 }
with_output_to_variable worst { report_checks -path_delay max -path_group clk -fields {fanout} -digits 1 }
set excerpt [open $reports/paths_excerpt.txt w]
puts $excerpt [string trim $ends]
puts $excerpt ""
puts $excerpt [string trim $worst]
close $excerpt
