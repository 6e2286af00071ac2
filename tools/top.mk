# LANE PORTS
# Before the lane has a floorplan of its own, the top's early abstract takes the lane's ports from its
# RTL header alone, read as a black box.
lane_ports = yosys -q -p "read_verilog -lib $(1); write_verilog -blackboxes $(2)" > $(2).log 2>&1 \
	|| { tail -n 20 $(2).log; exit 1; }
