HANDOFF := build/handoff
HANDOFF_CORNERS := slow typical fast

# Hand-off files that other rules write, the constraints and the chain and BIST descriptions among them.
# Each is named here as a file, so that make builds it before the manifest is written.
HANDOFF_EXTRA ?=

.PHONY: handoff views-top check-model-top check-model-top-bad

# TOP VIEWS
# The abstract first, then one timing model a corner, each in a session of its own. The lanes are cells of
# the lane's own timing view of the same corner.
TOP_VIEWS := $(TOP)/views

views-top: $(TOP_VIEWS)/vagu.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/vagu_$(corner).lib)

$(TOP_VIEWS)/inputs.sha256: $(TOP)/final/final.odb $(TOP)/final/final.spef flow/vagu/views.tcl $(TOP_SETTINGS) \
	$(foreach corner,$(HANDOFF_CORNERS),$(LANE)/views/vagu_lane_$(corner).lib)

$(TOP_VIEWS)/vagu.lef: $(TOP_VIEWS)/inputs.sha256
	time VIEW=abstract $(TOP_LAYOUT_ENV) $(call run_layout,flow/vagu/views.tcl,$(TOP_VIEWS)/abstract.log)

$(TOP_VIEWS)/vagu_%.lib: $(TOP_VIEWS)/inputs.sha256
	time VIEW=$* $(TOP_LAYOUT_ENV) $(call run_layout,flow/vagu/views.tcl,$(TOP_VIEWS)/$*.log)
	cat $(TOP_VIEWS)/vagu_$*.txt

# HAND-OFF FILES
# Copies of the final files of both levels under the names that integration reads. ASAP7 has one set of
# extraction rules, so each level's parasitics are the same file at every corner.
# handoff_copy(target, source, prerequisites)
define handoff_copy
$(1): $(3) $(2)
	@mkdir -p $$(@D)
	cp $(2) $$@

HANDOFF_FILES += $(1)
endef

HANDOFF_FILES :=
$(eval $(call handoff_copy,$(HANDOFF)/vagu/vagu.gds,$(TOP)/final/final.gds))
$(eval $(call handoff_copy,$(HANDOFF)/vagu/vagu.lef,$(TOP_VIEWS)/vagu.lef))
$(eval $(call handoff_copy,$(HANDOFF)/vagu/vagu.v,$(TOP)/final/final.v,$(TOP)/final/final.odb))
$(eval $(call handoff_copy,$(HANDOFF)/vagu_lane/vagu_lane.gds,$(LANE)/final/final.gds))
$(eval $(call handoff_copy,$(HANDOFF)/vagu_lane/vagu_lane.lef,$(LANE)/views/vagu_lane.lef))
$(eval $(call handoff_copy,$(HANDOFF)/vagu_lane/vagu_lane.v,$(LANE)/views/vagu_lane.v,$(LANE)/views/vagu_lane.lef))
$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_copy,$(HANDOFF)/vagu/vagu_$(corner).lib,$(TOP_VIEWS)/vagu_$(corner).lib)) \
	$(eval $(call handoff_copy,$(HANDOFF)/vagu/vagu_$(corner).spef,$(TOP)/final/final.spef,$(TOP)/final/final.odb)) \
	$(eval $(call handoff_copy,$(HANDOFF)/vagu_lane/vagu_lane_$(corner).lib,$(LANE)/views/vagu_lane_$(corner).lib)) \
	$(eval $(call handoff_copy,$(HANDOFF)/vagu_lane/vagu_lane_$(corner).spef,$(LANE)/views/vagu_lane.spef,$(LANE)/views/vagu_lane.lef)))

# MANIFEST
# Written again on every call, over every file found under the hand-off folder.
$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_FILES) $(HANDOFF_EXTRA) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py $(HANDOFF) $@

handoff: $(HANDOFF)/MANIFEST.tsv
	@for level in vagu vagu_lane; do \
		if cmp -s $(HANDOFF)/$$level/$${level}_slow.spef $(HANDOFF)/$$level/$${level}_typical.spef \
			&& cmp -s $(HANDOFF)/$$level/$${level}_slow.spef $(HANDOFF)/$$level/$${level}_fast.spef; then \
			echo "$$level: the SPEF files of all three corners are equal, from the kit's single set of extraction rules"; \
		else \
			echo "$$level: the SPEF files differ between corners"; \
		fi; \
	done

# MODEL CHECK
# The top's timing model inside a wrapper against the full top, at the slow and fast corners, both with
# the functional constraints. The tolerance stands in the comparison script.
MODEL_CHECK := $(TOP)/model_check
MODEL_CHECK_CORNERS := slow fast
MODEL_CHECK_THREADS := 2
MODEL_CHECK_SDC := constraints/vagu/func.sdc constraints/vagu/interface.sdc

# model_port_slack(side, corner, library, table)
model_port_slack = PORT_SIDE=$(1) PORT_CORNER=$(2) PORT_NETLIST=$(MODEL_CHECK)/vagu.v PORT_LIB=$(3) \
	PORT_SPEF=$(TOP)/final/final.spef PORT_OUT=$(4) \
	sta -no_splash -threads $(MODEL_CHECK_THREADS) -exit scripts/model_port_slack.tcl > $(basename $(4)).log 2>&1 \
	|| { tail -n 20 $(basename $(4)).log; exit 1; }

$(MODEL_CHECK)/vagu.v: $(TOP)/final/final.odb $(TOP)/final/final.v scripts/measure_netlist.py
	@mkdir -p $(@D)
	python3 scripts/measure_netlist.py $(TOP)/final/final.v $@

$(MODEL_CHECK)/full_%.tsv: $(MODEL_CHECK)/vagu.v $(LANE)/views/vagu_lane_%.lib $(TOP)/final/final.spef \
		scripts/model_port_slack.tcl flow/common/stage.tcl $(MODEL_CHECK_SDC)
	$(call model_port_slack,full,$*,$(LANE)/views/vagu_lane_$*.lib,$@)

$(MODEL_CHECK)/model_%.tsv: $(TOP_VIEWS)/vagu_%.lib $(MODEL_CHECK)/vagu.v scripts/model_port_slack.tcl \
		flow/common/stage.tcl $(MODEL_CHECK_SDC)
	$(call model_port_slack,model,$*,$<,$@)

model_check_tables = $(foreach corner,$(MODEL_CHECK_CORNERS),$(corner) $(MODEL_CHECK)/full_$(corner).tsv \
	$(MODEL_CHECK)/model_$(corner).tsv)

check-model-top: $(filter %.tsv,$(model_check_tables)) scripts/compare_model.tcl
	tclsh scripts/compare_model.tcl $(model_check_tables) | tee $(MODEL_CHECK)/compare.txt; exit $${PIPESTATUS[0]}

# A model with 50 ps more from clk to op_done_valid must fail on that port alone.
MODEL_CHECK_BAD := $(MODEL_CHECK)/bad
MODEL_CHECK_BAD_CASE := tests/cases/model_late_output.tcl

$(MODEL_CHECK_BAD)/vagu_slow.lib: $(TOP_VIEWS)/vagu_slow.lib $(MODEL_CHECK_BAD_CASE)
	@mkdir -p $(@D)
	tclsh $(MODEL_CHECK_BAD_CASE) $< $@

$(MODEL_CHECK_BAD)/model_slow.tsv: $(MODEL_CHECK_BAD)/vagu_slow.lib $(MODEL_CHECK)/vagu.v scripts/model_port_slack.tcl \
		flow/common/stage.tcl $(MODEL_CHECK_SDC)
	$(call model_port_slack,model,slow,$<,$@)

check-model-top-bad: $(MODEL_CHECK)/full_slow.tsv $(MODEL_CHECK_BAD)/model_slow.tsv scripts/compare_model.tcl
	@tclsh scripts/compare_model.tcl slow $(MODEL_CHECK)/full_slow.tsv $(MODEL_CHECK_BAD)/model_slow.tsv \
		> $(MODEL_CHECK_BAD)/compare.txt; \
	status=$$?; grep "^MISMATCH\|^MODEL CHECK" $(MODEL_CHECK_BAD)/compare.txt; \
	if [ $$status -eq 0 ]; then echo "the comparison passed a model with a late op_done_valid"; exit 1; fi; \
	if [ "$$(grep -c '^MISMATCH ' $(MODEL_CHECK_BAD)/compare.txt)" -ne 2 ] \
		|| [ "$$(grep -c '^MISMATCH slow op_done_valid \(setup\|hold\): ' $(MODEL_CHECK_BAD)/compare.txt)" -ne 2 ] \
		|| ! grep -q '^MODEL CHECK FAIL: 2 port checks outside the tolerance' $(MODEL_CHECK_BAD)/compare.txt; then \
		echo "the comparison failed for another reason than the late op_done_valid"; exit 1; fi; \
	echo "refused on op_done_valid alone, setup and hold, as it should be"
