# ELECTRICAL
# The kit sets no fanout limit, so 32 keeps the buffer trees of repair shallow.
set_max_transition 320 [current_design]
set_max_fanout 32 [current_design]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Every lane port is one flop-to-flop cycle with a top register, so both sides count from the mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# spine edge inputs
# lane_id is a different constant in each copy, so it is timed like any other input.
set spine_inputs [get_ports {rst_n lane_id* bist_own bist_start seq_valid seq_data* req_credit xbar_valid xbar_data* tlb_rsp_* cfg_*}]
set_input_delay {*}$outside -max $port_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# spine edge outputs
set spine_outputs [get_ports {bist_done* bist_fail* bist_diag* seq_credit req_valid req_data* xbar_credit tlb_req_* stat_*}]
set_output_delay {*}$outside -max $port_budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# outer edge inputs
set outer_inputs [get_ports {vrf_valid vrf_data* bank_credit}]
set_input_delay {*}$outside -max $port_budget $outer_inputs
set_input_delay {*}$outside -min 0 $outer_inputs

# outer edge outputs
set outer_outputs [get_ports {vrf_credit bank_valid bank_data*}]
set_output_delay {*}$outside -max $port_budget $outer_outputs
set_output_delay {*}$outside -min 0 $outer_outputs

# scan chains
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
