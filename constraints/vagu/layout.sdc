# Layout times the functional clock with the scan enable free, so that repair also sees the shift paths
# from QN to SI and pads their hold, and buffers the enable's net. Sign-off holds scan_en by case analysis
# in every mode.
source constraints/vagu/func.sdc
unset_case_analysis [get_ports scan_en]

# test_mode is free as well, so that repair sees each pin reset through its synchronizer's test bypass
# against the reset's bound, as capture and shift time it.
unset_case_analysis [get_ports test_mode]
