lassign $argv level threads
set sources [lrange $argv 2 end]
set out build/$level/synth
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# Slow corner of every threshold flavour. The first file sets the time unit, so the register files,
# whose Liberty counts in ns, come last.
foreach vt {RVT LVT SLVT} {
    set lib $platform/lib/NLDM
    read_liberty $lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
    read_liberty $platform/lib/NLDM/$macro.lib
}

# A hardened lane at the top is timed by its own view once the lane is laid out.
set lane_view build/vagu_lane/views/vagu_lane_slow.lib
if {$level eq "vagu" && [file exists $lane_view]} {
    read_liberty $lane_view
}

# CELLS
# Plain flops only where a scan twin exists: DFFHQN becomes SDFH after the floorplan, and the Q-output
# flops have none. Scan flops come from the flow, never from synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# REGISTERS
# Every register of the RTL stays under its name, so that equivalence and the rtl check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
if {$level eq "vagu"} {
    read_rtl -top vagu -blackbox vagu_lane $sources
} else {
    read_rtl -top $level $sources
}
link_design $level
set_thread_count $threads

# Instantiated clock gates stay, including any whose enable synthesis could prove constant.
set clock_gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# The reset synchronizers' test bypass stays as written, so that case analysis on test_mode cuts the
# pin's reset from the logic.
set reset_bypass [get_cells -hierarchical -filter "full_name =~ *u_bypass*"]
if {[llength $reset_bypass]} {
    set_dont_touch $reset_bypass
}

read_sdc -read_dir /opt/signoff constraints/$level/func.sdc

# SYNTHESIS
file mkdir $out
synthesize -stages $out/stages
write_netlist $out/synth.v

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
report_worst_slack -max > $out/worst_slack.txt

# Threshold share counted on the written netlist, since the sign-off limit is a share of cells.
set netlist [open $out/synth.v]
set text [read $netlist]
close $netlist
set counts [dict create R 0 L 0 SL 0]
foreach {match flavour} [regexp -all -inline {\m[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)\s} $text] {
    dict incr counts $flavour
}
set total 0
foreach count [dict values $counts] {
    incr total $count
}
set report [open $out/vt_share.txt w]
dict for {flavour count} $counts {
    puts $report [format "%-3s %7d %6.2f%%" $flavour $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts $report [format "all %7d" $total]
close $report
