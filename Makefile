SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/checks.mk
include tools/sim.mk
include flow/vagu/top.mk

# The top's synthesis times the lanes by their slow view once the lane has written it, so the view is one
# of its inputs. Without it the top synthesizes against the lane's RTL ports alone, to another netlist.
$(TOP)/synth/inputs.sha256: $(wildcard build/vagu_lane/views/vagu_lane_slow.lib)

LANE := build/vagu_lane
LANE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/vagu_lane.json"))["files"]))')
LANE_SETTINGS := flow/common/stage.tcl flow/vagu_lane/settings.tcl $(sort $(wildcard constraints/vagu_lane/*.sdc)) \
	tools/tools.mk tools/layout_hooks.tcl

.PHONY: synth-lane floorplan-lane place-lane cts-lane route-lane eco-lane gds-lane views-lane signoff-lane ci-flow \
	equiv-lane check-floorplan check-floorplan-bad check-constrained-bad pictures-lane early-lane clean FORCE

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
cts-lane: $(LANE)/cts/cts.odb
route-lane: $(LANE)/route/route.odb
eco-lane: $(LANE)/final/final.odb
gds-lane: $(LANE)/final/final.gds
views-lane: $(LANE)/views/vagu_lane.lef $(foreach corner,slow typical fast,$(LANE)/views/vagu_lane_$(corner).lib)

$(LANE)/floorplan/inputs.sha256: $(LANE)/synth/synth.v flow/vagu_lane/floorplan.tcl $(LANE_SETTINGS)
$(LANE)/pdn/inputs.sha256: $(LANE)/floorplan/floorplan.odb flow/vagu_lane/pdn.tcl $(LANE_SETTINGS)
$(LANE)/scan_swap/inputs.sha256: $(LANE)/pdn/pdn.odb flow/vagu_lane/scan_swap.tcl $(LANE_SETTINGS)
$(LANE)/place/inputs.sha256: $(LANE)/scan_swap/scan_swap.odb flow/vagu_lane/place.tcl $(LANE_SETTINGS)
$(LANE)/scan_stitch/inputs.sha256: $(LANE)/place/place.odb flow/vagu_lane/scan_stitch.tcl $(LANE_SETTINGS)
# Synthesis writes its threshold report beside the netlist; the spares are sized from its cell count.
$(LANE)/synth/vt_share.txt: $(LANE)/synth/synth.v ;
$(LANE)/detail_place/inputs.sha256: $(LANE)/scan_stitch/scan_stitch.odb flow/vagu_lane/detail_place.tcl $(LANE_SETTINGS)
$(LANE)/spares/inputs.sha256: $(LANE)/detail_place/detail_place.odb $(LANE)/synth/vt_share.txt flow/vagu_lane/spares.tcl \
	flow/common/spares.tcl $(LANE_SETTINGS)
$(LANE)/cts/inputs.sha256: $(LANE)/spares/spares.odb flow/vagu_lane/cts.tcl $(LANE_SETTINGS)
$(LANE)/route/inputs.sha256: $(LANE)/cts/cts.odb flow/vagu_lane/route.tcl $(LANE_SETTINGS)

define layout_stage
$(LANE)/$(1)/$(1).odb: $(LANE)/$(1)/inputs.sha256
	$$(call run_layout,flow/vagu_lane/$(1).tcl,$(LANE)/$(1)/$(1).log)
endef
$(foreach stage,floorplan pdn scan_swap place scan_stitch detail_place spares cts route,$(eval $(call layout_stage,$(stage))))

# ECO
# The last repairs run as a script on the routed database and write the final one.
$(LANE)/final/inputs.sha256: $(LANE)/route/route.odb flow/vagu_lane/eco.tcl $(LANE_SETTINGS)

$(LANE)/final/final.odb: $(LANE)/final/inputs.sha256
	$(call run_layout,flow/vagu_lane/eco.tcl,$(LANE)/final/eco.log)

# GDS
# The register files have no layout of their own and stay empty cells.
KIT := $(FLOW_HOME)/platforms/asap7
LANE_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT)/lef/fakeregfile_64x64.lef $(KIT)/lef/fakeregfile_128x64.lef
LANE_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LANE)/gds/inputs.sha256: $(LANE)/final/final.odb flow/vagu_lane/gds.py

$(LANE)/final/final.gds: $(LANE)/gds/inputs.sha256
	klayout -zz -rd design=vagu_lane -rd def_file=$(LANE)/final/final.def -rd tech_file=$(KIT)/KLayout/asap7.lyt \
		-rd lef_files="$(LANE_LEFS)" -rd gds_files="$(LANE_GDS)" -rd allow_empty="fakeregfile_.*" \
		-rd out_file=$@ -r flow/vagu_lane/gds.py > $(LANE)/final/gds.log 2>&1 || { tail -n 20 $(LANE)/final/gds.log; exit 1; }

# VIEWS
# The abstract, netlist and parasitics first, then one timing model a corner, each in a session of its own.
$(LANE)/views/inputs.sha256: $(LANE)/final/final.odb flow/vagu_lane/views.tcl $(LANE_SETTINGS)

$(LANE)/views/vagu_lane.lef: $(LANE)/views/inputs.sha256
	VIEW=abstract $(call run_layout,flow/vagu_lane/views.tcl,$(LANE)/views/abstract.log)

$(LANE)/views/vagu_lane_%.lib: $(LANE)/views/vagu_lane.lef
	VIEW=$* $(call run_layout,flow/vagu_lane/views.tcl,$(LANE)/views/$*.log)

# SIGN-OFF
# One whole run at a time on this machine. With nothing open, a run is made with the release bars.
SIGNOFF_JOBS ?= 10
SIGNOFF_ARGS ?= --release

signoff-lane: $(LANE)/final/final.gds views-lane
	signoff run signoff/vagu_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/vagu_lane

# CONTINUOUS INTEGRATION
# Synthesis through global placement and scan stitching. The stages stop on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
ci-flow: $(LANE)/scan_stitch/scan_stitch.odb

equiv-lane: $(LANE)/scan_stitch/scan_stitch.odb
	$(call prove_equal,vagu_lane,$(LANE_RTL),$(LANE)/scan_stitch/scan_stitch_equiv.v,$(LANE)/synth/stages,$(LANE)/equiv)

early-lane: $(LANE)/scan_stitch/scan_stitch.odb
	signoff run signoff/vagu_lane.toml --early $(LANE)/scan_stitch/scan_stitch.def

# FLOORPLAN CHECK
CHECK_DEF ?= $(LANE)/spares/spares.def

check-floorplan: $(LANE)/spares/spares.odb
	FLOORPLAN_DEF=$(CHECK_DEF) openroad -no_splash -exit scripts/check_floorplan.tcl

# A damaged copy of the placed lane must be refused, for the reason the case names.
check-floorplan-bad: $(LANE)/spares/spares.odb
	FLOORPLAN_DEF=$(CHECK_DEF) FLOORPLAN_PATCH=tests/cases/floorplan_bad_orientation.tcl \
		openroad -no_splash -exit scripts/check_floorplan.tcl > $(LANE)/check_floorplan_bad.log 2>&1; \
	status=$$?; grep "^MISS\|^FLOORPLAN" $(LANE)/check_floorplan_bad.log; \
	if [ $$status -eq 0 ] || ! grep -q "turns its pins (west) to the core edge" $(LANE)/check_floorplan_bad.log; then \
		echo "the floorplan check did not refuse the turned index buffer"; exit 1; \
	fi

# The timing setup check lets only spare flops' clock pins go unclocked: a function flop clocked from a spare
# tie net must be refused.
check-constrained-bad: $(LANE)/spares/spares.odb
	@( $(call run_layout,tests/cases/constrained_unclocked_flop.tcl,$(LANE)/check_constrained_bad.log) ) > /dev/null; \
	status=$$?; grep "FLOW FAIL\|CASE\|unclocked" $(LANE)/check_constrained_bad.log; \
	if [ $$status -eq 0 ] || ! grep -q 'u_queue.pending\[6\]$$_DFF_P_/CLK' $(LANE)/check_constrained_bad.log \
		|| ! grep -q "^FLOW FAIL: timing setup is not clean" $(LANE)/check_constrained_bad.log; then \
		echo "the timing setup check did not refuse an unclocked function flop"; exit 1; \
	fi; echo "refused as it should be"

# PICTURES
pictures-lane: runs/vagu_lane_place.png runs/vagu_lane_place_paths.txt runs/vagu_lane.png

runs/vagu_lane_place.png: $(LANE)/detail_place/detail_place.odb flow/vagu_lane/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LANE)/detail_place/detail_place.def PICTURE=$@ \
		openroad -no_splash -exit flow/vagu_lane/picture.tcl > $(LANE)/detail_place/picture.log 2>&1

runs/vagu_lane.png: $(LANE)/final/final.odb flow/vagu_lane/picture_route.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LANE)/final/final.def PICTURE=$@ \
		openroad -no_splash -exit flow/vagu_lane/picture_route.tcl > $(LANE)/final/picture.log 2>&1

runs/vagu_lane_place_paths.txt: $(LANE)/detail_place/detail_place.odb
	{ head -n 2 $(LANE)/detail_place/summary.txt; echo; cat $(LANE)/detail_place/paths_summary.txt; } > $@

clean:
	rm -rf $(LANE) $(TOP)

include checks.mk
include bist.mk
include measure.mk
include ci.mk

# QUEUE MODEL CHECK
# Both Murphi models of the bank queue; outside CI, a few minutes on 4 threads.
.PHONY: model
model:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model/murphi all

# SIGN-OFF
# Both levels from their sources to GDS and their sign-off runs, the lane first since the top takes its
# views, then the project's own checks on the final netlists. Outside CI.
.PHONY: signoff
signoff:
	$(MAKE) signoff-lane
	$(MAKE) signoff-top
	$(MAKE) measure
	$(MAKE) scan-shift-lane scan-shift-top netlist-report-lane netlist-report-top xcheck-lane xcheck-top \
		bist-netlist $(FINAL_NETLISTS)
	$(MAKE) handoff
	$(MAKE) -j 4 check-model-top check-handoff-sdc prove-crossbar-marker

# The lane's final netlist is the one its views were written with.
FINAL_NETLISTS := SCAN_LANE_NETLIST=build/vagu_lane/views/vagu_lane.v SCAN_TOP_NETLIST=build/vagu/final/final.v \
	SCAN_TOP_LANE_NETLIST=build/vagu_lane/views/vagu_lane.v XCHECK_LANE_NETLISTS=build/vagu_lane/views/vagu_lane.v \
	XCHECK_TOP_NETLIST=build/vagu/final/final.v XCHECK_TOP_LANE_NETLIST=build/vagu_lane/views/vagu_lane.v \
	SCAN_LANE_CHAINS=build/handoff/chains/vagu_lane.chains SCAN_TOP_CHAINS=build/handoff/chains/vagu.chains

# HAND-OFF
# The constraints, chain descriptions and test program join the views, so that the manifest lists them.
include handoff_sdc.mk
HANDOFF_EXTRA := $(CHAINS_DIR)/vagu.chains $(CHAINS_DIR)/vagu_lane.chains $(BIST_SVF) \
	$(foreach level,$(HANDOFF_SDC_LEVELS),$(call handoff_sdc_files,$(level),build/handoff/$(level)/sdc/,.sdc))
include handoff.mk
include formal.mk
