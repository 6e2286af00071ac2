SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/vagu/top.mk

LANE := build/vagu_lane
LANE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/vagu_lane.json"))["files"]))')
LANE_SETTINGS := flow/common/stage.tcl flow/vagu_lane/settings.tcl $(sort $(wildcard constraints/vagu_lane/*.sdc)) \
	tools/tools.mk tools/layout_hooks.tcl

.PHONY: synth-lane floorplan-lane place-lane ci-flow equiv-lane check-floorplan check-floorplan-bad pictures-lane \
	early-lane clean FORCE

# STAGE INPUTS
# Each stage keeps a hash of its inputs' content. The hash file is rewritten only when the content changes,
# so a stage reruns after a real change and never for a new date alone.
%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
synth-lane: $(LANE)/synth/synth.v

$(LANE)/synth/inputs.sha256: designs/vagu_lane.json $(LANE_RTL) tools/synth.tcl tools/tools.mk $(sort $(wildcard constraints/vagu_lane/*.sdc))

$(LANE)/synth/synth.v: $(LANE)/synth/inputs.sha256
	rm -rf $(LANE)/synth/stages
	$(call synthesize,vagu_lane,$(LANE_RTL))
	cat $(LANE)/synth/vt_share.txt
	head -n 5 $(LANE)/synth/results.txt

# LAYOUT STAGES
floorplan-lane: $(LANE)/floorplan/floorplan.odb
place-lane: $(LANE)/detail_place/detail_place.odb

$(LANE)/floorplan/inputs.sha256: $(LANE)/synth/synth.v flow/vagu_lane/floorplan.tcl $(LANE_SETTINGS)
$(LANE)/pdn/inputs.sha256: $(LANE)/floorplan/floorplan.odb flow/vagu_lane/pdn.tcl $(LANE_SETTINGS)
$(LANE)/scan_swap/inputs.sha256: $(LANE)/pdn/pdn.odb flow/vagu_lane/scan_swap.tcl $(LANE_SETTINGS)
$(LANE)/place/inputs.sha256: $(LANE)/scan_swap/scan_swap.odb flow/vagu_lane/place.tcl $(LANE_SETTINGS)
$(LANE)/scan_stitch/inputs.sha256: $(LANE)/place/place.odb flow/vagu_lane/scan_stitch.tcl $(LANE_SETTINGS)
$(LANE)/detail_place/inputs.sha256: $(LANE)/scan_stitch/scan_stitch.odb flow/vagu_lane/detail_place.tcl $(LANE_SETTINGS)

define layout_stage
$(LANE)/$(1)/$(1).odb: $(LANE)/$(1)/inputs.sha256
	$$(call run_layout,flow/vagu_lane/$(1).tcl,$(LANE)/$(1)/$(1).log)
endef
$(foreach stage,floorplan pdn scan_swap place scan_stitch detail_place,$(eval $(call layout_stage,$(stage))))

# CONTINUOUS INTEGRATION
# Synthesis through global placement and scan stitching. The stages stop on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
ci-flow: $(LANE)/scan_stitch/scan_stitch.odb

equiv-lane: $(LANE)/scan_stitch/scan_stitch.odb
	$(call prove_equal,vagu_lane,$(LANE_RTL),$(LANE)/scan_stitch/scan_stitch_equiv.v,$(LANE)/synth/stages,$(LANE)/equiv)

early-lane: $(LANE)/scan_stitch/scan_stitch.odb
	signoff run signoff/vagu_lane.toml --early $(LANE)/scan_stitch/scan_stitch.def

# FLOORPLAN CHECK
CHECK_DEF ?= $(LANE)/detail_place/detail_place.def

check-floorplan: $(LANE)/detail_place/detail_place.odb
	FLOORPLAN_DEF=$(CHECK_DEF) openroad -no_splash -exit scripts/check_floorplan.tcl

# A damaged copy of the placed lane must be refused, for the reason the case names.
check-floorplan-bad: $(LANE)/detail_place/detail_place.odb
	FLOORPLAN_DEF=$(CHECK_DEF) FLOORPLAN_PATCH=tests/cases/floorplan_bad_orientation.tcl \
		openroad -no_splash -exit scripts/check_floorplan.tcl > $(LANE)/check_floorplan_bad.log 2>&1; \
	status=$$?; grep "^MISS\|^FLOORPLAN" $(LANE)/check_floorplan_bad.log; \
	if [ $$status -eq 0 ] || ! grep -q "turns its pins (west) to the core edge" $(LANE)/check_floorplan_bad.log; then \
		echo "the floorplan check did not refuse the turned index buffer"; exit 1; \
	fi

# PICTURES
pictures-lane: runs/vagu_lane_place.png runs/vagu_lane_place_paths.txt

runs/vagu_lane_place.png: $(LANE)/detail_place/detail_place.odb flow/vagu_lane/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LANE)/detail_place/detail_place.def PICTURE=$@ \
		openroad -no_splash -exit flow/vagu_lane/picture.tcl > $(LANE)/detail_place/picture.log 2>&1

runs/vagu_lane_place_paths.txt: $(LANE)/detail_place/detail_place.odb
	{ head -n 2 $(LANE)/detail_place/summary.txt; echo; cat $(LANE)/detail_place/paths_summary.txt; } > $@

clean:
	rm -rf $(LANE) $(TOP)
