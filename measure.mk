# INPUTS
MEASURE := build/measure
MEASURE_THREADS := 4
MEASURE_LANE_SIGNOFF := build/signoff/vagu_lane
MEASURE_TOP_SIGNOFF := build/signoff/vagu

# A level's sign-off files are taken once its run has finished, and otherwise the flow's final files, so that
# a netlist and its parasitics always come from one source. A level with neither fails every measurement
# that needs it.
# first_file(candidates): the first that exists, or nothing
first_file = $(firstword $(wildcard $(1)))
MEASURE_LANE_SIGNED := $(wildcard $(MEASURE_LANE_SIGNOFF)/report.json)
MEASURE_TOP_SIGNED := $(wildcard $(MEASURE_TOP_SIGNOFF)/report.json)

MEASURE_LANE_NETLIST ?= $(if $(MEASURE_LANE_SIGNED),$(MEASURE_LANE_SIGNOFF)/layout/final.v,$(call first_file,build/vagu_lane/views/vagu_lane.v))
MEASURE_TOP_NETLIST ?= $(if $(MEASURE_TOP_SIGNED),$(MEASURE_TOP_SIGNOFF)/layout/final.v,$(call first_file,build/vagu/final/final.v))
MEASURE_LANE_DEF ?= $(if $(MEASURE_LANE_SIGNED),$(MEASURE_LANE_SIGNOFF)/layout/final.def,$(call first_file,build/vagu_lane/final/final.def))
MEASURE_TOP_DEF ?= $(if $(MEASURE_TOP_SIGNED),$(MEASURE_TOP_SIGNOFF)/layout/final.def,$(call first_file,build/vagu/final/final.def))
MEASURE_LANE_LEF ?= build/vagu_lane/views/vagu_lane.lef

# measure_lane_spef(corner), measure_top_spef(corner): sign-off extracts one set a corner, and the flow's
# final parasitics serve every corner.
measure_lane_spef = $(if $(MEASURE_LANE_SIGNED),$(MEASURE_LANE_SIGNOFF)/parasitics/$(1).spef,$(call first_file,build/vagu_lane/views/vagu_lane.spef))
measure_top_spef = $(if $(MEASURE_TOP_SIGNED),$(MEASURE_TOP_SIGNOFF)/parasitics/$(1).spef,$(call first_file,build/vagu/final/final.spef))

# Tighter limits for the cases that must fail
MEASURE_CASE ?=
measure_case = $(if $(MEASURE_CASE),--limits $(MEASURE_CASE))

# ALL MEASUREMENTS
.PHONY: measure spares-pictures measure-clock measure-flat-timing measure-ir measure-floorplan measure-hold measure-spares measure-clock-bad \
	measure-flat-timing-bad measure-ir-bad measure-floorplan-bad measure-hold-bad measure-spares-bad

measure:
	@status=0; \
	for target in measure-clock measure-flat-timing measure-ir measure-floorplan measure-hold measure-spares; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# FLAT SESSIONS
# One mode and corner a session, top and lanes read together. A session reruns when an input changes, and
# every time while an input is missing, so that it fails again and never leaves an old result standing.
# The netlists are read without their fill, decap and tap cells.
MEASURE_MODES := func shift capture bist
MEASURE_FLAT_CORNERS := slow fast
MEASURE_SPEF_slow := SS
MEASURE_SPEF_fast := FF
MEASURE_FLAT_READY := $(if $(and $(MEASURE_TOP_NETLIST),$(MEASURE_LANE_NETLIST),$(call measure_top_spef,SS), \
	$(call measure_top_spef,FF),$(call measure_lane_spef,SS),$(call measure_lane_spef,FF)),,FORCE)
measure_flat_files = $(foreach mode,$(1),$(foreach corner,$(MEASURE_FLAT_CORNERS),$(MEASURE)/flat/$(mode)_$(corner)/slack.txt))

$(MEASURE)/netlists/vagu.v: $(MEASURE_TOP_NETLIST) $(MEASURE_FLAT_READY) scripts/measure_netlist.py
	@mkdir -p $(@D)
	@test -n "$(MEASURE_TOP_NETLIST)" || { echo "MEASURE FAIL flat: no final top netlist"; exit 1; }
	@python3 scripts/measure_netlist.py $(MEASURE_TOP_NETLIST) $@

$(MEASURE)/netlists/vagu_lane.v: $(MEASURE_LANE_NETLIST) $(MEASURE_FLAT_READY) scripts/measure_netlist.py
	@mkdir -p $(@D)
	@test -n "$(MEASURE_LANE_NETLIST)" || { echo "MEASURE FAIL flat: no final lane netlist"; exit 1; }
	@python3 scripts/measure_netlist.py $(MEASURE_LANE_NETLIST) $@

# flat_session(mode, corner)
define flat_session
$(MEASURE)/flat/$(1)_$(2)/slack.txt: $(MEASURE)/netlists/vagu.v $(MEASURE)/netlists/vagu_lane.v \
		$(call measure_top_spef,$(MEASURE_SPEF_$(2))) $(call measure_lane_spef,$(MEASURE_SPEF_$(2))) \
		$(MEASURE_FLAT_READY) scripts/measure_flat.tcl constraints/vagu/$(1).sdc constraints/vagu/interface.sdc
	@mkdir -p $$(@D) && rm -f $$@
	@MEASURE_MODE=$(1) MEASURE_CORNER=$(2) MEASURE_OUT=$$(@D) \
		MEASURE_TOP_NETLIST=$(MEASURE)/netlists/vagu.v MEASURE_TOP_SOURCE=$(MEASURE_TOP_NETLIST) \
		MEASURE_TOP_SPEF=$(call measure_top_spef,$(MEASURE_SPEF_$(2))) \
		MEASURE_LANE_NETLIST=$(MEASURE)/netlists/vagu_lane.v MEASURE_LANE_SOURCE=$(MEASURE_LANE_NETLIST) \
		MEASURE_LANE_SPEF=$(call measure_lane_spef,$(MEASURE_SPEF_$(2))) \
		sta -no_splash -threads $(MEASURE_THREADS) -exit scripts/measure_flat.tcl > $$(@D)/session.log 2>&1; \
	grep "^MEASURE" $$(@D)/session.log || tail -n 3 $$(@D)/session.log; \
	grep -q "^MEASURE DONE" $$(@D)/session.log || rm -f $$@
endef
$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# CLOCK INSERTION AND SKEW
measure-clock: $(call measure_flat_files,func)
	@python3 scripts/measure_clock.py --flat $(MEASURE)/flat $(measure_case) --report $(MEASURE)/clock.txt

# FLAT TIMING
measure-flat-timing: $(call measure_flat_files,$(MEASURE_MODES))
	@python3 scripts/measure_flat_timing.py --flat $(MEASURE)/flat $(measure_case) \
		--level vagu_lane=$(MEASURE_LANE_SIGNOFF)/report.json --level vagu=$(MEASURE_TOP_SIGNOFF)/report.json \
		--report $(MEASURE)/flat_timing.txt

# SCAN SHIFT POWER
# The lane's final netlist shifts random bits at 100 MHz with scan_en high. The chains are filled first and
# the next cycles are recorded. Their activity gives the power by the cells' Liberty tables at the typical
# corner, with the parasitics that sign-off computes power with. The lane's ratio of shift to workload
# power then decides the heavier load for both levels.
MEASURE_SHIFT_CYCLES := 400
MEASURE_SHIFT_lane := $(MEASURE)/shift_lane

# shift_vcd(level folder, top, chains, clock ports, netlists)
define shift_vcd
	@test -n "$(firstword $(5))" || { echo "MEASURE FAIL ir: no final netlist of $(2)"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)
	@python3 scripts/scan_shift.py prepare --top $(2) --chains $(3) $(addprefix --clock ,$(4)) --work $(1) $(5)
	@{ echo "package measure_shift_pkg;"; \
	  echo "  localparam int SEED = 1;"; \
	  echo "  localparam int FILL_MARGIN = 8;"; \
	  echo "  localparam int RECORDED_CYCLES = $(MEASURE_SHIFT_CYCLES);"; \
	  echo "  localparam string DUMP_FILE = \"$(abspath $(1))/shift.vcd.part\";"; \
	  echo "endpackage"; } > $(1)/measure_shift_pkg.sv
	@printf '%s\n' $(CELL_MODELS) $(5) $(MACRO_MODELS) $(1)/scan_chains_pkg.sv \
		$(1)/measure_shift_pkg.sv $(1)/scan_dut.sv tests/cases/measure_shift_power_tb.sv > $(1)/files.f
	@$(call check_simulate,$(1)/files.f,measure_shift_power_tb,$(1)/sim.log) \
		|| { tail -n 5 $(1)/sim.log; echo "MEASURE FAIL ir: the shift simulation of $(2) failed"; exit 1; }
	@grep "^SHIFT POWER RECORDED" $(1)/sim.log || { echo "MEASURE FAIL ir: the shift simulation of $(2) ended early"; exit 1; }
	@mv $(1)/shift.vcd.part $(1)/shift.vcd
endef

# shift_power(level folder, top, netlists, spef)
define shift_power
	@MEASURE_DESIGN=$(2) MEASURE_NETLISTS="$(3)" MEASURE_SPEF=$(4) MEASURE_VCD=$(1)/shift.vcd \
		MEASURE_SCOPE=measure_shift_power_tb/dut/dut MEASURE_OUT=$(1)/power.txt.part MEASURE_PERIOD_NS=10 \
		sta -no_splash -threads $(MEASURE_THREADS) -exit scripts/measure_shift_power.tcl > $(1)/power.log 2>&1 \
		|| { grep "MEASURE FAIL\|^Error" $(1)/power.log | head -n 3; exit 1; }
	@mv $(1)/power.txt.part $(1)/power.txt
endef

$(MEASURE_SHIFT_lane)/shift.vcd: $(CELL_MODELS) $(MEASURE_LANE_NETLIST) tests/cases/measure_shift_power_tb.sv
	$(call shift_vcd,$(@D),vagu_lane,8,clk,$(MEASURE_LANE_NETLIST))

$(MEASURE_SHIFT_lane)/power.txt: $(MEASURE_SHIFT_lane)/shift.vcd scripts/measure_shift_power.tcl
	$(call shift_power,$(@D),vagu_lane,$(MEASURE_LANE_NETLIST),$(call measure_lane_spef,TT))

# IR DROP AT THE HEAVIER LOAD
measure-ir:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(MEASURE_SHIFT_lane)/power.txt || true
	@python3 scripts/measure_ir.py --shift vagu_lane=$(MEASURE_SHIFT_lane)/power.txt $(measure_case) \
		--level vagu_lane=$(MEASURE_LANE_SIGNOFF)/report.json --level vagu=$(MEASURE_TOP_SIGNOFF)/report.json \
		--report $(MEASURE)/ir.txt

# THRESHOLD SHARE, UTILIZATION AND CHANNELS
measure-floorplan:
	@python3 scripts/measure_floorplan.py --lane-def "$(MEASURE_LANE_DEF)" --lane-synth build/vagu_lane/synth/synth.v \
		--lane-report $(MEASURE_LANE_SIGNOFF)/report.json --top-def "$(MEASURE_TOP_DEF)" --lane-lef $(MEASURE_LANE_LEF) \
		$(measure_case) --report $(MEASURE)/floorplan.txt

# HOLD CELLS
# Each level's hold cells on its final netlist, by the pin that they delay (SI, D or other) and by unit.
measure_hold_levels = --level vagu=$(MEASURE_TOP_NETLIST) --level vagu_lane=$(MEASURE_LANE_NETLIST)

measure-hold:
	@python3 scripts/measure_hold.py $(measure_hold_levels) $(measure_case) --report $(MEASURE)/hold.txt

# SPARE CELLS
# Each level's spare cells on its final DEF by kind and cluster, their ties, and the largest distance from a
# row that holds logic to the nearest cluster.
measure_spares_levels = --level vagu=$(MEASURE_TOP_DEF) --level vagu_lane=$(MEASURE_LANE_DEF) \
	--synth vagu=build/vagu/synth/vt_share.txt --synth vagu_lane=build/vagu_lane/synth/vt_share.txt --lane-lef $(MEASURE_LANE_LEF)

measure-spares:
	@python3 scripts/measure_spares.py $(measure_spares_levels) $(measure_case) --report $(MEASURE)/spares.txt

# The figures of the specification's spare-cell section, written from each level's final DEF.
spares-pictures:
	python3 scripts/spares_picture.py --def $(MEASURE_LANE_DEF) --limit 25 --scale 6 --out doc/vagu_lane_spares.svg \
		--title "vagu_lane: spare clusters (red), 25 um around each (dashed), rows that hold logic (blue), register files (grey)"
	python3 scripts/spares_picture.py --def $(MEASURE_TOP_DEF) --lane-lef $(MEASURE_LANE_LEF) --limit 50 --scale 2 \
		--out doc/vagu_spares.svg --title "vagu: spare clusters (red), 50 um around each (dashed), lanes (grey)"

# CASES THAT MUST FAIL
# Each verdict runs again on the measured figures with limits tightened by a case file, and must fail with
# the miss that the case provokes.
# must_fail(name, verdict command, case, expected miss)
must_fail = mkdir -p $(MEASURE)/bad && { $(2) --limits $(3) --report $(MEASURE)/bad/$(1).txt > $(MEASURE)/bad/$(1).log 2>&1; \
	status=$$?; cat $(MEASURE)/bad/$(1).log; \
	if [ $$status -eq 0 ] || ! grep -q "$(4)" $(MEASURE)/bad/$(1).log; then \
		echo "the $(1) measurement did not refuse $(3)"; exit 1; \
	fi; echo "refused as it should be"; }

measure-clock-bad: $(call measure_flat_files,func)
	@$(call must_fail,clock,python3 scripts/measure_clock.py --flat $(MEASURE)/flat, \
		tests/cases/measure_clock_tight.toml,misses: insertion .* over 200 ps; skew .* over 5 ps)

measure-flat-timing-bad: $(call measure_flat_files,$(MEASURE_MODES))
	@$(call must_fail,flat_timing,python3 scripts/measure_flat_timing.py --flat $(MEASURE)/flat \
		--level vagu_lane=$(MEASURE_LANE_SIGNOFF)/report.json --level vagu=$(MEASURE_TOP_SIGNOFF)/report.json, \
		tests/cases/measure_flat_timing_tight.toml,func slow setup slack)
	@$(call must_fail,phase_error,python3 scripts/measure_flat_timing.py --flat $(MEASURE)/flat \
		--level vagu_lane=$(MEASURE_LANE_SIGNOFF)/report.json --level vagu=$(MEASURE_TOP_SIGNOFF)/report.json, \
		tests/cases/measure_flat_timing_tight.toml,aclk late by .* under 500 ps)

measure-ir-bad:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(MEASURE_SHIFT_lane)/power.txt || true
	@$(call must_fail,ir,python3 scripts/measure_ir.py --shift vagu_lane=$(MEASURE_SHIFT_lane)/power.txt \
		--level vagu_lane=$(MEASURE_LANE_SIGNOFF)/report.json --level vagu=$(MEASURE_TOP_SIGNOFF)/report.json, \
		tests/cases/measure_ir_tight.toml,vagu_lane drop .* over 0.30%)

measure-floorplan-bad:
	@$(call must_fail,floorplan,python3 scripts/measure_floorplan.py --lane-def "$(MEASURE_LANE_DEF)" \
		--lane-synth build/vagu_lane/synth/synth.v --lane-report $(MEASURE_LANE_SIGNOFF)/report.json \
		--top-def "$(MEASURE_TOP_DEF)" --lane-lef $(MEASURE_LANE_LEF), \
		tests/cases/measure_floorplan_tight.toml,vagu_lane SLVT .* over 2%.*channel u_lane0-u_lane1 .* over 8.0 um)

measure-hold-bad:
	@$(call must_fail,hold,python3 scripts/measure_hold.py $(measure_hold_levels), \
		tests/cases/measure_hold_tight.toml,vagu hold cells .* over 100; vagu SI hold cells .* over 10)

# The spare measurement must refuse tighter limits, and a lane DEF in which one spare input has left its tie net.
measure-spares-bad:
	@$(call must_fail,spares,python3 scripts/measure_spares.py $(measure_spares_levels), \
		tests/cases/measure_spares_tight.toml,vagu_lane has .* spare cells, under .*vagu_lane row point .* over 5)
	@mkdir -p $(MEASURE)/bad && sed -f tests/cases/measure_spares_loose_input.sed "$(MEASURE_LANE_DEF)" > $(MEASURE)/bad/spares_loose.def
	@$(call must_fail,spares_loose,python3 scripts/measure_spares.py --level vagu=$(MEASURE_TOP_DEF) \
		--level vagu_lane=$(MEASURE)/bad/spares_loose.def --synth vagu=build/vagu/synth/vt_share.txt \
		--synth vagu_lane=build/vagu_lane/synth/vt_share.txt --lane-lef $(MEASURE_LANE_LEF), \
		scripts/measure_limits.toml,vagu_lane spare_c00_nand2_0/A is on None)
