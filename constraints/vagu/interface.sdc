# ELECTRICAL
# The kit sets no fanout limit, so 32 keeps the buffer trees of repair shallow.
set_max_transition 320 [current_design]
set_max_fanout 32 [current_design]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Every budget counts from the mean clock arrival at the registers of its clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival aclk]
set jtag [at_mean_arrival tck]

# operation and completion
set inputs [get_ports -filter "direction == input" {op_*}]
set outputs [get_ports -filter "direction == output" {op_*}]
set_input_delay {*}$core -max 365 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 365 $outputs
set_output_delay {*}$core -min 0 $outputs

# register file
set inputs [get_ports -filter "direction == input" {vrf_*}]
set outputs [get_ports -filter "direction == output" {vrf_*}]
set_input_delay {*}$core -max 365 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 365 $outputs
set_output_delay {*}$core -min 0 $outputs

# cache banks
set inputs [get_ports -filter "direction == input" {bank_*}]
set outputs [get_ports -filter "direction == output" {bank_*}]
set_input_delay {*}$core -max 455 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 455 $outputs
set_output_delay {*}$core -min 0 $outputs

# TLB refill
set inputs [get_ports -filter "direction == input" {tlb_*}]
set outputs [get_ports -filter "direction == output" {tlb_*}]
set_input_delay {*}$core -max 410 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 410 $outputs
set_output_delay {*}$core -min 0 $outputs

# AXI4-Lite
set inputs [get_ports -filter "direction == input" {s_axi_*}]
set outputs [get_ports -filter "direction == output" {s_axi_*}]
set_input_delay {*}$axi -max 910 $inputs
set_input_delay {*}$axi -min 0 $inputs
set_output_delay {*}$axi -max 910 $outputs
set_output_delay {*}$axi -min 0 $outputs

# test access port
# TDO changes on the falling edge of TCK and the tester samples it on the next rising edge.
set_input_delay {*}$jtag -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$jtag -min 0 [get_ports {tms tdi}]
set_output_delay {*}$jtag -max 10000 [get_ports tdo]
set_output_delay {*}$jtag -min 0 [get_ports tdo]

# scan
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# RESETS
# Each reset is asserted at its pin without regard to any clock. We bound the pin to its
# synchronizer, and to the bypass mux in test mode, by the functional period of the reset's own
# clock. The synchronizer stages decide the release, so the pin has no hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
# asynchronous reset, bounded by one core period
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# release decided by the synchronizer
set_false_path -hold -from [get_ports rst_n]

set_input_delay -clock aclk 0 [get_ports axi_rst_n]
# asynchronous reset, bounded by one AXI4-Lite period
set_max_delay 1818 -ignore_clock_latency -from [get_ports axi_rst_n]
# release decided by the synchronizer
set_false_path -hold -from [get_ports axi_rst_n]

# TRST resets the TAP at once and reaches the core clock through a synchronizer, so its bound is
# the functional core clock period.
set_input_delay -clock tck 0 [get_ports trst_n]
# asynchronous reset, bounded by one core period
set_max_delay 909 -ignore_clock_latency -from [get_ports trst_n]
# release decided by the TAP state and the synchronizer
set_false_path -hold -from [get_ports trst_n]

# CROSSINGS
# TCK is asynchronous to the core clock. The memory BIST start toggle enters clk through a two-flop
# synchronizer, bounded by the functional core period so that its first stage sees the toggle
# within a cycle.
set_max_delay 909 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Memory BIST results are captured into the TAP only after the synchronized done, and they stay
# unchanged while they are shifted out. Half a TCK period bounds the skew between their bits.
set_max_delay 20000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
