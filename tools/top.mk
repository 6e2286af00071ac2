# LANE PORTS
# Before the lane has a floorplan of its own, the top's early abstract takes the lane's ports from its
# RTL header alone, read as a black box.
lane_ports = yosys -q -p "read_verilog -lib $(1); write_verilog -blackboxes $(2)" > $(2).log 2>&1 \
	|| { tail -n 20 $(2).log; exit 1; }

# MODEL WRITER PROBE
# Not a check: the model's setup at one input port beside the timer's own figure in the same session,
# with the delays of the named cells on the port's worst path assigned, or with loads set at outputs once
# the model is written, for example
#   make probe-model-top PROBE_PORT='vrf_valid[0]' PROBE_CELLS='hold65162'
#   make probe-model-top PROBE_PORT='vrf_valid[0]' PROBE_LOADS='vrf_ready[0]=88.78'
.PHONY: probe-model-top
PROBE_PORT ?=
PROBE_CELLS ?=
PROBE_LOADS ?=
PROBE_CORNER ?= slow
probe-model-top: build/vagu/final/final.odb build/vagu/final/final.spef
	@test -n "$(PROBE_PORT)" || { echo "PROBE_PORT is not given"; exit 1; }
	@mkdir -p build/vagu/model_probe
	VIEW=$(PROBE_CORNER) PROBE_PORT='$(PROBE_PORT)' PROBE_CELLS='$(PROBE_CELLS)' PROBE_LOADS='$(PROBE_LOADS)' PROBE_OUT=build/vagu/model_probe \
		$(TOP_LAYOUT_ENV) $(call run_layout,tools/model_probe.tcl,build/vagu/model_probe/probe.log)
	@grep '^assigned\|^load\|^PROBE' build/vagu/model_probe/probe.log
