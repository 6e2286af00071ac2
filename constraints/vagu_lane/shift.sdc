# CLOCK
# The tester shifts at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have only a typical view, so they get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# MODE
# In shift every scan flop takes its scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]
# Test mode on, as the top holds it in this mode. The lane itself reads no test_mode.
set_case_analysis 1 [get_ports test_mode]

# INTERFACE
# Scan ports get half the shift period each. The top's lockup latch passes the chain head on the falling
# edge, and the chain tail crosses the top to its port in the other half.
set port_budget 500
set scan_budget 5000
source constraints/vagu_lane/interface.sdc
