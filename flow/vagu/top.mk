# LANE PORTS
# Before the lane has a floorplan of its own, the top's early abstract takes the lane's ports from its
# RTL header alone, read as a black box.
lane_ports = yosys -q -p "read_verilog -lib $(1); write_verilog -blackboxes $(2)" > $(2).log 2>&1 \
	|| { tail -n 20 $(2).log; exit 1; }
include tools/top.mk

TOP := build/vagu
TOP_SETTINGS := flow/common/stage.tcl flow/vagu/settings.tcl $(sort $(wildcard constraints/vagu/*.sdc)) \
	tools/tools.mk tools/top.mk tools/layout_hooks.tcl

# LANE VIEWS
# The lane's own abstract, timing views, netlist and GDS once its layout has written them. Until then the
# top uses an early abstract of its own, from the lane's newest database or, before its floorplan, from its
# RTL ports and the planned outline. The lane's files are hashed but are no prerequisites, so that the top
# never starts the lane's flow.
TOP_LANE_VIEWS := build/vagu_lane/views
TOP_LANE_VIEW := $(TOP_LANE_VIEWS)/vagu_lane.lef
TOP_LANE_LEF := $(if $(wildcard $(TOP_LANE_VIEW)),$(TOP_LANE_VIEW),$(TOP)/lane/vagu_lane.lef)
TOP_LANE_FILES := $(wildcard $(TOP_LANE_VIEW) $(foreach corner,slow typical fast,$(TOP_LANE_VIEWS)/vagu_lane_$(corner).lib))
TOP_LANE_GDS := build/vagu_lane/final/final.gds
TOP_LANE_DATABASES := $(wildcard $(foreach stage,floorplan pdn place detail_place,build/vagu_lane/$(stage)/$(stage).odb))
TOP_LAYOUT_ENV := LANE_LEF=$(TOP_LANE_LEF)

.PHONY: synth-top lane-abstract-top floorplan-top place-top cts-top route-top eco-top gds-top congestion-top \
	early-top early-top-placed signoff-top netlist-report-top flat-top pictures-top

# SYNTHESIS
# The sources are those of design.json, and the lane's RTL among them is read as a black box.
TOP_RTL := $(sort $(wildcard $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')))

synth-top: $(TOP)/synth/synth.v

$(TOP)/synth/inputs.sha256: design.json $(TOP_RTL) tools/synth.tcl tools/tools.mk $(sort $(wildcard constraints/vagu/*.sdc))

$(TOP)/synth/synth.v: $(TOP)/synth/inputs.sha256
	rm -rf $(TOP)/synth/stages
	$(call synthesize,vagu,$(TOP_RTL))
	cat $(TOP)/synth/vt_share.txt
	head -n 5 $(TOP)/synth/results.txt

# EARLY LANE ABSTRACT
lane-abstract-top: $(TOP_LANE_LEF)

$(TOP)/lane/vagu_lane_ports.v: rtl/vagu_lane.v
	mkdir -p $(@D)
	$(call lane_ports,rtl/vagu_lane.v,$@)

$(TOP)/lane/inputs.sha256: $(TOP)/lane/vagu_lane_ports.v flow/vagu/lane_abstract.tcl flow/common/stage.tcl FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(TOP_LANE_DATABASES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/lane/vagu_lane.lef: $(TOP)/lane/inputs.sha256
	LANE_LEF=$@ LANE_PORTS=$(TOP)/lane/vagu_lane_ports.v LANE_WIDTH=95 LANE_HEIGHT=76 \
		$(call run_layout,flow/vagu/lane_abstract.tcl,$(TOP)/lane/abstract.log)

# LAYOUT STAGES
# The floorplan hashes the lane's views with its own inputs, so a new lane restarts the top from there.
floorplan-top: $(TOP)/floorplan/floorplan.odb
place-top: $(TOP)/detail_place/detail_place.odb $(TOP)/reports/place_summary.txt
cts-top: $(TOP)/cts/cts.odb
route-top: $(TOP)/route/route.odb
eco-top: $(TOP)/final/final.odb
congestion-top: $(TOP)/reports/congestion.txt

$(TOP)/floorplan/inputs.sha256: $(TOP)/synth/synth.v flow/vagu/floorplan.tcl $(TOP_SETTINGS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(TOP_LANE_LEF) $(TOP_LANE_FILES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/pdn/inputs.sha256: $(TOP)/floorplan/floorplan.odb flow/vagu/pdn.tcl $(TOP_SETTINGS)
$(TOP)/scan_swap/inputs.sha256: $(TOP)/pdn/pdn.odb flow/vagu/scan_swap.tcl $(TOP_SETTINGS)
$(TOP)/place/inputs.sha256: $(TOP)/scan_swap/scan_swap.odb flow/vagu/place.tcl $(TOP_SETTINGS)
$(TOP)/scan_stitch/inputs.sha256: $(TOP)/place/place.odb flow/vagu/scan_stitch.tcl $(TOP_SETTINGS)
$(TOP)/synth/vt_share.txt: $(TOP)/synth/synth.v ;
$(TOP)/detail_place/inputs.sha256: $(TOP)/scan_stitch/scan_stitch.odb flow/vagu/detail_place.tcl $(TOP_SETTINGS)
$(TOP)/spares/inputs.sha256: $(TOP)/detail_place/detail_place.odb $(TOP)/synth/vt_share.txt flow/vagu/spares.tcl \
	flow/common/spares.tcl $(TOP_SETTINGS)
$(TOP)/cts/inputs.sha256: $(TOP)/spares/spares.odb flow/vagu/cts.tcl $(TOP_SETTINGS)
$(TOP)/route/inputs.sha256: $(TOP)/cts/cts.odb flow/vagu/route.tcl $(TOP_SETTINGS)

define top_stage
$(TOP)/$(1)/$(1).odb: $(TOP)/$(1)/inputs.sha256
	$(TOP_LAYOUT_ENV) $$(call run_layout,flow/vagu/$(1).tcl,$(TOP)/$(1)/$(1).log)
endef
$(foreach stage,floorplan pdn scan_swap place scan_stitch detail_place spares cts route,$(eval $(call top_stage,$(stage))))

$(TOP)/scan_stitch/scan_stitch.v: $(TOP)/scan_stitch/scan_stitch.odb

# ECO
# The last repairs run as a script on the routed database and write the final one.
$(TOP)/final/inputs.sha256: $(TOP)/route/route.odb flow/vagu/eco.tcl $(TOP_SETTINGS)

$(TOP)/final/final.odb: $(TOP)/final/inputs.sha256
	$(TOP_LAYOUT_ENV) $(call run_layout,flow/vagu/eco.tcl,$(TOP)/final/eco.log)

# GDS
# The lanes' cells come from the lane's own GDS, merged under the top. The register files inside the
# lanes have no layout of their own and stay empty cells.
gds-top: $(TOP)/final/final.gds

TOP_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(abspath $(TOP_LANE_LEF))

$(TOP)/gds/inputs.sha256: $(TOP)/final/final.odb flow/vagu/gds.py flow/vagu/top.mk FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(TOP_LANE_GDS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/final/final.gds: $(TOP)/gds/inputs.sha256
	@test -f $(TOP_LANE_GDS) || { echo "no lane GDS at $(TOP_LANE_GDS)"; exit 1; }
	klayout -zz -rd design=vagu -rd def_file=$(TOP)/final/final.def -rd tech_file=$(KIT)/KLayout/asap7.lyt \
		-rd lef_files="$(TOP_LEFS)" -rd gds_files="$(LANE_GDS)" -rd lane_gds=$(TOP_LANE_GDS) \
		-rd allow_empty="fakeregfile_.*" -rd out_file=$@ -r flow/vagu/gds.py > $(TOP)/gds/gds.log 2>&1 \
		|| { tail -n 20 $(TOP)/gds/gds.log; exit 1; }

# REPORTS AT PLACEMENT
$(TOP)/reports/place_summary.txt: $(TOP)/detail_place/detail_place.odb flow/vagu/report_place.tcl
	mkdir -p $(TOP)/reports
	$(TOP_LAYOUT_ENV) $(call run_layout,flow/vagu/report_place.tcl,$(TOP)/reports/report_place.log)
	cat $@

$(TOP)/reports/congestion.txt: $(TOP)/detail_place/detail_place.odb flow/vagu/congestion.tcl
	mkdir -p $(TOP)/reports
	$(TOP_LAYOUT_ENV) $(call run_layout,flow/vagu/congestion.tcl,$(TOP)/reports/congestion.log)
	cat $@

# FLAT TIMING
# Top and lanes as one netlist with their own parasitics, one corner a session, for the clock insertion
# and skew over the registers of both levels.
flat-top: $(TOP)/final/flat_slow.txt $(TOP)/final/flat_fast.txt

$(TOP)/final/flat_%.txt: $(TOP)/final/final.odb flow/vagu/flat.tcl
	CORNER=$* $(TOP_LAYOUT_ENV) $(call run_layout,flow/vagu/flat.tcl,$(TOP)/final/flat_$*.log)
	head -n 6 $@

# SCAN
# The chains through the top's segments, lockup latches and the lanes, followed in both netlists.
netlist-report-top: $(TOP)/scan_stitch/scan_stitch.odb
	@mkdir -p $(CHECKS)
	@python3 scripts/netlist_report.py --top vagu --chains 64 --report $(CHECKS)/netlist_report_top.txt \
		$(SCAN_TOP_NETLIST) $(SCAN_TOP_LANE_NETLIST)

# EARLY SIGN-OFF
# Constraints against the limits, on the synthesized netlist and on the placed and stitched layout.
early-top: $(TOP)/synth/synth.v
	signoff run signoff/vagu.toml --early $(TOP)/synth/synth.v --out $(TOP)/early_synth

early-top-placed: $(TOP)/detail_place/detail_place.odb
	signoff run signoff/vagu.toml --early $(TOP)/detail_place/detail_place.def --out $(TOP)/early_placed

# SIGN-OFF
# One whole run at a time on this machine, after the lane's own.
signoff-top: $(TOP)/final/final.gds
	signoff run signoff/vagu.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/vagu

# PICTURES
pictures-top: runs/vagu_place.png runs/vagu_place_congestion.png runs/vagu_place_paths.txt runs/vagu.png

runs/vagu_place.png: $(TOP)/detail_place/detail_place.odb flow/vagu/picture.tcl
	QT_QPA_PLATFORM=offscreen LANE_LEF=$(TOP_LANE_LEF) PICTURE_DEF=$(TOP)/detail_place/detail_place.def PICTURE=$@ \
		openroad -no_splash -exit flow/vagu/picture.tcl > $(TOP)/detail_place/picture.log 2>&1

runs/vagu_place_congestion.png: $(TOP)/detail_place/detail_place.odb flow/vagu/congestion_picture.tcl
	QT_QPA_PLATFORM=offscreen LANE_LEF=$(TOP_LANE_LEF) PICTURE_DEF=$(TOP)/detail_place/detail_place.def PICTURE=$@ \
		openroad -no_splash -threads $(LAYOUT_THREADS) -exit flow/vagu/congestion_picture.tcl > $(TOP)/detail_place/congestion_picture.log 2>&1

runs/vagu_place_paths.txt: $(TOP)/reports/place_summary.txt
	cp $(TOP)/reports/paths_excerpt.txt $@

runs/vagu.png: $(TOP)/final/final.odb flow/vagu/picture_route.tcl
	QT_QPA_PLATFORM=offscreen LANE_LEF=$(TOP_LANE_LEF) PICTURE_DEF=$(TOP)/final/final.def PICTURE=$@ \
		openroad -no_splash -exit flow/vagu/picture_route.tcl > $(TOP)/final/picture.log 2>&1
