# CLOCKS
create_clock -name clk -period 909 [get_ports clk]

# The core's clock generator divides clk by two for AXI4-Lite, rising edges aligned with every
# other clk edge, and sends the result in on its own port. No path joins the two ports inside
# the block, so the timer takes the source latency of aclk as zero.
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]

create_clock -name tck -period 40000 [get_ports tck]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# PHASE BETWEEN CLK AND ACLK
# The two pins come from one generator, and chip integration may leave up to 20 ps of phase error
# between them either way. The paths between the two clocks get it on top of their own uncertainty,
# so that layout repairs and sign-off times them for aclk early and late.
set pin_phase_error 20
set_clock_uncertainty -setup [expr {27 + $pin_phase_error}] -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup [expr {27 + $pin_phase_error}] -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {8 + $pin_phase_error}] -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold [expr {8 + $pin_phase_error}] -from [get_clocks aclk] -to [get_clocks clk]

# CASE ANALYSIS
# Memory BIST runs at the functional clock with the scan muxes on their data inputs.
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# INTERFACE
# The tester drives and strobes the chains at the shift clock. Their ports get 30% of the mode's
# clk period, so that the at-speed modes keep them registered near the south edge as well.
set scan_budget 273
source constraints/vagu/interface.sdc
