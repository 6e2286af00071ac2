include tools/top.mk

TOP := build/vagu
TOP_SETTINGS := flow/common/stage.tcl flow/vagu/settings.tcl $(sort $(wildcard constraints/vagu/*.sdc)) \
	tools/tools.mk tools/top.mk tools/layout_hooks.tcl

# LANE VIEW
# The lane's own abstract once its layout has written one. Until then the top uses an early abstract
# of its own, from the lane's newest database or, before its floorplan, from its RTL ports and the
# planned outline.
TOP_LANE_VIEW := build/vagu_lane/views/vagu_lane.lef
TOP_LANE_LEF := $(if $(wildcard $(TOP_LANE_VIEW)),$(TOP_LANE_VIEW),$(TOP)/lane/vagu_lane.lef)
TOP_LANE_DATABASES := $(wildcard $(foreach stage,floorplan pdn place detail_place,build/vagu_lane/$(stage)/$(stage).odb))
TOP_LAYOUT_ENV := LANE_LEF=$(TOP_LANE_LEF)

.PHONY: synth-top lane-abstract-top floorplan-top place-top congestion-top early-top pictures-top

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

# The lane's databases are hashed but are no prerequisites, so that the top never starts the lane's flow.
$(TOP)/lane/inputs.sha256: $(TOP)/lane/vagu_lane_ports.v flow/vagu/lane_abstract.tcl flow/common/stage.tcl FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(TOP_LANE_DATABASES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/lane/vagu_lane.lef: $(TOP)/lane/inputs.sha256
	LANE_LEF=$@ LANE_PORTS=$(TOP)/lane/vagu_lane_ports.v LANE_WIDTH=95 LANE_HEIGHT=76 \
		$(call run_layout,flow/vagu/lane_abstract.tcl,$(TOP)/lane/abstract.log)

# LAYOUT STAGES
floorplan-top: $(TOP)/floorplan/floorplan.odb
place-top: $(TOP)/detail_place/detail_place.odb $(TOP)/reports/place_summary.txt
congestion-top: $(TOP)/reports/congestion.txt

$(TOP)/floorplan/inputs.sha256: $(TOP)/synth/synth.v $(TOP_LANE_LEF) flow/vagu/floorplan.tcl $(TOP_SETTINGS)
$(TOP)/pdn/inputs.sha256: $(TOP)/floorplan/floorplan.odb flow/vagu/pdn.tcl $(TOP_SETTINGS)
$(TOP)/place/inputs.sha256: $(TOP)/pdn/pdn.odb flow/vagu/place.tcl $(TOP_SETTINGS)
$(TOP)/detail_place/inputs.sha256: $(TOP)/place/place.odb flow/vagu/detail_place.tcl $(TOP_SETTINGS)

define top_stage
$(TOP)/$(1)/$(1).odb: $(TOP)/$(1)/inputs.sha256
	$(TOP_LAYOUT_ENV) $$(call run_layout,flow/vagu/$(1).tcl,$(TOP)/$(1)/$(1).log)
endef
$(foreach stage,floorplan pdn place detail_place,$(eval $(call top_stage,$(stage))))

# REPORTS AT PLACEMENT
$(TOP)/reports/place_summary.txt: $(TOP)/detail_place/detail_place.odb flow/vagu/report_place.tcl
	mkdir -p $(TOP)/reports
	$(TOP_LAYOUT_ENV) $(call run_layout,flow/vagu/report_place.tcl,$(TOP)/reports/report_place.log)
	cat $@

$(TOP)/reports/congestion.txt: $(TOP)/detail_place/detail_place.odb flow/vagu/congestion.tcl
	mkdir -p $(TOP)/reports
	$(TOP_LAYOUT_ENV) $(call run_layout,flow/vagu/congestion.tcl,$(TOP)/reports/congestion.log)
	cat $@

# EARLY SIGN-OFF
# Constraints against the limits, on the synthesized netlist with the lanes as black boxes.
early-top: $(TOP)/synth/synth.v
	signoff run signoff/vagu.toml --early $(TOP)/synth/synth.v --out $(TOP)/early

# PICTURES
pictures-top: runs/vagu_place.png runs/vagu_place_congestion.png runs/vagu_place_paths.txt

runs/vagu_place.png: $(TOP)/detail_place/detail_place.odb flow/vagu/picture.tcl
	QT_QPA_PLATFORM=offscreen LANE_LEF=$(TOP_LANE_LEF) PICTURE_DEF=$(TOP)/detail_place/detail_place.def PICTURE=$@ \
		openroad -no_splash -exit flow/vagu/picture.tcl > $(TOP)/detail_place/picture.log 2>&1

runs/vagu_place_congestion.png: $(TOP)/detail_place/detail_place.odb flow/vagu/congestion_picture.tcl
	QT_QPA_PLATFORM=offscreen LANE_LEF=$(TOP_LANE_LEF) PICTURE_DEF=$(TOP)/detail_place/detail_place.def PICTURE=$@ \
		openroad -no_splash -threads $(LAYOUT_THREADS) -exit flow/vagu/congestion_picture.tcl > $(TOP)/detail_place/congestion_picture.log 2>&1

runs/vagu_place_paths.txt: $(TOP)/reports/place_summary.txt
	cp $(TOP)/reports/paths_excerpt.txt $@
