HANDOFF_SDC_LEVELS := vagu_lane vagu
HANDOFF_SDC_MODES := func shift capture bist
HANDOFF_SDC_CORNERS := slow fast
HANDOFF_SDC_CHECK := build/checks/handoff_sdc
HANDOFF_SDC_THREADS := 2
HANDOFF_SDC_TOLERANCE := 0.1

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-bad

# HAND-OFF CONSTRAINTS
# One timing session for each level, mode and corner writes the constraints as resolved from the final layout,
# and the port slacks that the project's constraints give there. Only the layouts' DEF and parasitics are
# prerequisites. The databases and the lane's views have rules of their own, which could start a layout stage.
handoff_sdc_layout = $(if $(filter vagu,$(1)),build/vagu/final/final.def build/vagu/final/final.spef,\
	build/vagu_lane/final/final.def build/vagu_lane/views/vagu_lane.spef)

handoff_sdc_session = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) $(4) \
	nice -n 19 openroad -threads $(HANDOFF_SDC_THREADS) -no_splash -exit flow/common/handoff_sdc.tcl > $(5) 2>&1 \
	|| { tail -n 20 $(5); exit 1; }

# handoff_sdc_rules(level, mode, corner)
define handoff_sdc_rules
build/handoff/$(1)/sdc/$(1)_$(2)_$(3).sdc $(HANDOFF_SDC_CHECK)/$(1)/$(2)_$(3)_project.txt &: \
		$(call handoff_sdc_layout,$(1)) flow/common/handoff_sdc.tcl flow/common/stage.tcl \
		constraints/$(1)/$(2).sdc constraints/$(1)/interface.sdc
	@mkdir -p build/handoff/$(1)/sdc $(HANDOFF_SDC_CHECK)/$(1)
	$$(call handoff_sdc_session,$(1),$(2),$(3),HANDOFF_WRITE=build/handoff/$(1)/sdc/$(1)_$(2)_$(3).sdc \
		HANDOFF_SLACK=$(HANDOFF_SDC_CHECK)/$(1)/$(2)_$(3)_project.txt,$(HANDOFF_SDC_CHECK)/$(1)/$(2)_$(3)_project.log)

$(HANDOFF_SDC_CHECK)/$(1)/$(2)_$(3)_written.txt: build/handoff/$(1)/sdc/$(1)_$(2)_$(3).sdc
	$$(call handoff_sdc_session,$(1),$(2),$(3),HANDOFF_SDC=$$< HANDOFF_SLACK=$$@,$(HANDOFF_SDC_CHECK)/$(1)/$(2)_$(3)_written.log)
endef
$(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	$(eval $(call handoff_sdc_rules,$(level),$(mode),$(corner))))))

handoff_sdc_files = $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(2)$(1)_$(mode)_$(corner)$(3)))

handoff-sdc: $(foreach level,$(HANDOFF_SDC_LEVELS),$(call handoff_sdc_files,$(level),build/handoff/$(level)/sdc/,.sdc))

# PORT SLACK COMPARISON
# Every port of every level, mode and corner, with the project's constraints and with the written ones.
handoff_sdc_pairs = $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),\
	$(foreach corner,$(HANDOFF_SDC_CORNERS),$(foreach side,project written,\
	$(HANDOFF_SDC_CHECK)/$(level)/$(mode)_$(corner)_$(side).txt))))

check-handoff-sdc: $(handoff_sdc_pairs)
	tclsh scripts/compare_port_slack.tcl $(HANDOFF_SDC_TOLERANCE) $^ | tee $(HANDOFF_SDC_CHECK)/compare.txt; \
		exit $${PIPESTATUS[0]}

# A written lane file with one input delay changed must fail on that port alone.
HANDOFF_SDC_BAD := $(HANDOFF_SDC_CHECK)/bad
HANDOFF_SDC_BAD_CASE := tests/cases/handoff_sdc_input_delay.sed

check-handoff-sdc-bad: $(HANDOFF_SDC_CHECK)/vagu_lane/func_slow_project.txt build/handoff/vagu_lane/sdc/vagu_lane_func_slow.sdc
	@mkdir -p $(HANDOFF_SDC_BAD)
	sed -f $(HANDOFF_SDC_BAD_CASE) build/handoff/vagu_lane/sdc/vagu_lane_func_slow.sdc > $(HANDOFF_SDC_BAD)/vagu_lane_func_slow.sdc
	@changed=$$(diff build/handoff/vagu_lane/sdc/vagu_lane_func_slow.sdc $(HANDOFF_SDC_BAD)/vagu_lane_func_slow.sdc | grep -c '^>'); \
	if [ "$$changed" -ne 1 ]; then echo "the case changed $$changed lines, not one"; exit 1; fi
	$(call handoff_sdc_session,vagu_lane,func,slow,HANDOFF_SDC=$(HANDOFF_SDC_BAD)/vagu_lane_func_slow.sdc \
		HANDOFF_SLACK=$(HANDOFF_SDC_BAD)/func_slow_written.txt,$(HANDOFF_SDC_BAD)/func_slow_written.log)
	@tclsh scripts/compare_port_slack.tcl $(HANDOFF_SDC_TOLERANCE) $< $(HANDOFF_SDC_BAD)/func_slow_written.txt \
		> $(HANDOFF_SDC_BAD)/compare.txt; \
	status=$$?; cat $(HANDOFF_SDC_BAD)/compare.txt; \
	if [ $$status -eq 0 ]; then echo "the comparison passed a changed input delay"; exit 1; fi; \
	if [ "$$(grep -c '^PORT SLACK FAIL vagu_lane func slow ' $(HANDOFF_SDC_BAD)/compare.txt)" -ne 1 ] \
		|| ! grep -q '^PORT SLACK FAIL vagu_lane func slow bank_credit setup: ' $(HANDOFF_SDC_BAD)/compare.txt; then \
		echo "the comparison failed for another reason than the changed delay of bank_credit"; exit 1; fi; \
	echo "refused on bank_credit alone, as it should be"
