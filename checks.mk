CHECKS := build/checks
CHECK_LANE := build/vagu_lane
CHECK_TOP := build/vagu

# CELL AND MACRO MODELS
# The kit has behavioural models for its RVT cells only. The LVT and SLVT copies differ in name alone, so
# they are made from the RVT ones at run time.
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODEL_FILES := $(addprefix $(KIT_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CELL_MODELS := $(CHECKS)/cells/asap7_R.v $(CHECKS)/cells/asap7_L.v $(CHECKS)/cells/asap7_SL.v
MACRO_MODELS := tb/models/fakeregfile_64x64.v tb/models/fakeregfile_128x64.v

$(CHECKS)/cells/asap7_R.v: $(KIT_MODEL_FILES)
	@mkdir -p $(@D)
	@cat $^ > $@

$(CHECKS)/cells/asap7_%.v: $(CHECKS)/cells/asap7_R.v
	@sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

# SOURCES AND NETLISTS
CHECK_LANE_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/vagu_lane.json"))["files"]))')
CHECK_TOP_SOURCES := $(sort $(wildcard rtl/*.v))

XCHECK_LANE_NETLISTS ?= $(CHECK_LANE)/synth/synth.v $(CHECK_LANE)/scan_stitch/scan_stitch.v
XCHECK_TOP_NETLIST ?= $(CHECK_TOP)/synth/synth.v
XCHECK_TOP_LANE_NETLIST ?= $(CHECK_LANE)/synth/synth.v
SCAN_LANE_NETLIST ?= $(CHECK_LANE)/scan_stitch/scan_stitch.v
SCAN_TOP_NETLIST ?= $(CHECK_TOP)/scan_stitch/scan_stitch.v
SCAN_TOP_LANE_NETLIST ?= $(CHECK_LANE)/scan_stitch/scan_stitch.v

.PHONY: xcheck-lane xcheck-lane-bad xcheck-top xcheck-top-bad scan-shift-lane scan-shift-lane-bad \
	scan-shift-top scan-shift-top-bad scan-shift-case netlist-report-lane netlist-report-lane-bad

# RESET CHECK
# xcheck(label, bench, work folder, design files)
xcheck = { rm -rf $(3) && mkdir -p $(3) \
	&& python3 scripts/xcheck.py files --label "$(1)" --output $(3)/files.f \
		$(CELL_MODELS) $(4) $(MACRO_MODELS) tests/xcheck/$(2).sv \
	&& { $(call check_simulate,$(3)/files.f,$(2),$(3)/sim.log); \
		python3 scripts/xcheck.py verdict --label "$(1)" --log $(3)/sim.log --status $$?; }; }

xcheck-lane: $(CELL_MODELS) $(CHECK_LANE)/synth/synth.v $(CHECK_LANE)/scan_stitch/scan_stitch.odb
	@status=0; \
	$(call xcheck,vagu_lane rtl,vagu_lane_xcheck_tb,$(CHECKS)/xcheck_lane/rtl,$(CHECK_LANE_SOURCES)) || status=1; \
	$(foreach netlist,$(XCHECK_LANE_NETLISTS),$(call xcheck,vagu_lane $(netlist),vagu_lane_xcheck_tb, \
		$(CHECKS)/xcheck_lane/$(notdir $(basename $(netlist))),$(netlist)) || status=1;) \
	exit $$status

xcheck-top: $(CELL_MODELS)
	@status=0; \
	$(call xcheck,vagu rtl,vagu_xcheck_tb,$(CHECKS)/xcheck_top/rtl,$(CHECK_TOP_SOURCES)) || status=1; \
	$(call xcheck,vagu $(XCHECK_TOP_NETLIST) with $(XCHECK_TOP_LANE_NETLIST),vagu_xcheck_tb, \
		$(CHECKS)/xcheck_top/netlist,$(XCHECK_TOP_NETLIST) $(XCHECK_TOP_LANE_NETLIST)) || status=1; \
	exit $$status

# A lane netlist whose rst_n input drives nothing must leave its control outputs unknown.
xcheck-lane-bad: $(CELL_MODELS) $(CHECK_LANE)/synth/synth.v
	@mkdir -p $(CHECKS)/xcheck_lane_bad
	@python3 scripts/xcheck.py cut $(CHECK_LANE)/synth/synth.v vagu_lane rst_n $(CHECKS)/xcheck_lane_bad/cut.v
	@if $(call xcheck,vagu_lane without reset,vagu_lane_xcheck_tb,$(CHECKS)/xcheck_lane_bad/run, \
		$(CHECKS)/xcheck_lane_bad/cut.v); then \
		echo "the reset check passed a lane whose reset drives nothing"; exit 1; fi; \
	grep -q "^XCHECK FAIL vagu_lane unknown [1-9]" $(CHECKS)/xcheck_lane_bad/run/sim.log \
		|| { echo "the reset check failed for another reason"; exit 1; }; \
	echo "refused as it should be"

# The same for the top RTL, with rst_n cut inside vagu.
xcheck-top-bad: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/xcheck_top_bad
	@python3 scripts/xcheck.py cut rtl/vagu.v vagu rst_n $(CHECKS)/xcheck_top_bad/vagu.v
	@if $(call xcheck,vagu without reset,vagu_xcheck_tb,$(CHECKS)/xcheck_top_bad/run, \
		$(filter-out rtl/vagu.v,$(CHECK_TOP_SOURCES)) $(CHECKS)/xcheck_top_bad/vagu.v); then \
		echo "the reset check passed a top whose reset drives nothing"; exit 1; fi; \
	grep -q "^XCHECK FAIL vagu unknown [1-9]" $(CHECKS)/xcheck_top_bad/run/sim.log \
		|| { echo "the reset check failed for another reason"; exit 1; }; \
	echo "refused as it should be"

# CHAIN DESCRIPTION
# Every chain of each level for the test program, from the final netlists and DEFs. The resets are held
# apart from the constraints: rst_n and axi_rst_n high, so that capture sees the function, and trst_n low,
# which keeps the TAP in Test-Logic-Reset and memory BIST unowned. A lane alone holds its BIST inputs low.
CHAINS_DIR := build/handoff/chains
CHAIN_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHAIN_SCRIPTS := scripts/chain_description.py scripts/scan_chains.py
LANE_CHAIN_ARGS := --top vagu_lane --chains 8 --shift-sdc constraints/vagu_lane/shift.sdc \
	--capture-sdc constraints/vagu_lane/capture.sdc --scan-clock clk --hold rst_n=1 --hold bist_own=0 \
	--hold bist_start=0
TOP_CHAIN_ARGS := --top vagu --chains 64 --shift-sdc constraints/vagu/shift.sdc \
	--capture-sdc constraints/vagu/capture.sdc --scan-clock clk --scan-clock aclk --hold rst_n=1 \
	--hold axi_rst_n=1 --hold trst_n=0 --hold tck=0

.PHONY: chain-description scan-shift-lane-swapped

chain-description: $(CHAINS_DIR)/vagu.chains $(CHAINS_DIR)/vagu_lane.chains

# The lane's views stage writes its final netlist, and each final database its DEF.
$(CHAINS_DIR)/vagu_lane.chains: $(CHECK_LANE)/views/vagu_lane.lef $(CHECK_LANE)/final/final.odb $(CHAIN_SCRIPTS) \
		constraints/vagu_lane/shift.sdc constraints/vagu_lane/capture.sdc
	@mkdir -p $(@D)
	python3 scripts/chain_description.py write $(LANE_CHAIN_ARGS) --def build/vagu_lane/final/final.def \
		$(addprefix --lef ,$(CHAIN_LEFS)) --output $@ build/vagu_lane/views/vagu_lane.v

$(CHAINS_DIR)/vagu.chains: $(CHECK_TOP)/final/final.odb $(CHECK_LANE)/views/vagu_lane.lef $(CHECK_LANE)/final/final.odb \
		$(CHAIN_SCRIPTS) constraints/vagu/shift.sdc constraints/vagu/capture.sdc
	@mkdir -p $(@D)
	python3 scripts/chain_description.py write $(TOP_CHAIN_ARGS) --def build/vagu/final/final.def \
		--def build/vagu_lane/final/final.def $(addprefix --lef ,$(CHAIN_LEFS)) --output $@ \
		build/vagu/final/final.v build/vagu_lane/views/vagu_lane.v

# Runs on other netlists than the final ones describe them afresh, without placement.
SCAN_LANE_CHAINS ?= $(CHECKS)/chains/vagu_lane.chains
SCAN_TOP_CHAINS ?= $(CHECKS)/chains/vagu.chains

$(CHECKS)/chains/vagu_lane.chains: FORCE
	@mkdir -p $(@D)
	@python3 scripts/chain_description.py write $(LANE_CHAIN_ARGS) --output $@ $(SCAN_LANE_NETLIST)

$(CHECKS)/chains/vagu.chains: FORCE
	@mkdir -p $(@D)
	@python3 scripts/chain_description.py write $(TOP_CHAIN_ARGS) --output $@ $(SCAN_TOP_NETLIST) $(SCAN_TOP_LANE_NETLIST)

# SCAN SHIFT
# scan_shift(top, chains, clock ports, work folder, netlists, chain description)
# Every clock port takes the shift clock, so the interface clock runs undivided as it does in shift. With a
# chain description, its shift settings drive the ports instead, and every flop it names is read after each
# shift edge.
scan_shift = { rm -rf $(4) && mkdir -p $(4) \
	&& python3 scripts/scan_shift.py prepare --top $(1) --chains $(2) $(addprefix --clock ,$(3)) --work $(4) \
		$(addprefix --description ,$(6)) $(5) \
	&& printf '%s\n' $(CELL_MODELS) $(5) $(MACRO_MODELS) $(4)/scan_chains_pkg.sv $(4)/scan_flops.sv \
		$(4)/scan_dut.sv tests/scan/scan_shift_tb.sv > $(4)/files.f \
	&& { $(call check_simulate,$(4)/files.f,scan_shift_tb,$(4)/sim.log); \
		python3 scripts/scan_shift.py verdict --work $(4) --log $(4)/sim.log --status $$? --label $(1) \
			--report $(4)/report.txt; }; }

scan-shift-lane: $(CELL_MODELS) $(CHECK_LANE)/scan_stitch/scan_stitch.odb $(SCAN_LANE_CHAINS)
	@$(call scan_shift,vagu_lane,8,clk,$(CHECKS)/scan_shift_lane,$(SCAN_LANE_NETLIST),$(SCAN_LANE_CHAINS))

scan-shift-top: $(CELL_MODELS) $(SCAN_TOP_CHAINS)
	@$(call scan_shift,vagu,64,clk aclk,$(CHECKS)/scan_shift_top,$(SCAN_TOP_NETLIST) $(SCAN_TOP_LANE_NETLIST), \
		$(SCAN_TOP_CHAINS))

# A copy of the lane's description with two neighbouring flops of one chain traded must fail on exactly
# those two, while every chain still flushes at its length.
SWAP_CASE := tests/cases/scan_chain_swap.txt
SWAP_WORK := $(CHECKS)/scan_shift_lane_swapped

scan-shift-lane-swapped: $(CELL_MODELS) $(CHECK_LANE)/scan_stitch/scan_stitch.odb $(SCAN_LANE_CHAINS) $(SWAP_CASE)
	@mkdir -p $(SWAP_WORK)
	@python3 scripts/chain_description.py swap --case $(SWAP_CASE) --output $(SWAP_WORK)/vagu_lane.chains \
		$(SCAN_LANE_CHAINS)
	@if $(call scan_shift,vagu_lane,8,clk,$(SWAP_WORK)/run,$(SCAN_LANE_NETLIST),$(SWAP_WORK)/vagu_lane.chains); then \
		echo "the scan shift check passed a description with two flops traded"; exit 1; fi; \
	chain=$$(awk '$$1 == "chain" {print $$2}' $(SWAP_CASE)); \
	set -- $$(awk '$$1 == "swap" {print $$2, $$3}' $(SWAP_CASE)); \
	log=$(SWAP_WORK)/run/sim.log; grep "^FLOP WRONG\|^FLOPS $$chain " $$log; \
	grep -q "^FLOP WRONG chain $$chain position $$1 " $$log && grep -q "^FLOP WRONG chain $$chain position $$2 " $$log \
		&& test $$(grep -c "^FLOP WRONG" $$log) -eq 2 && test $$(grep -c "^FLOPS .* FAIL$$" $$log) -eq 1 \
		&& test $$(grep -c "^CHAIN .* PASS$$" $$log) -eq 8 \
		|| { echo "the scan shift check failed for another reason"; exit 1; }; \
	echo "refused as it should be, on the two traded flops of chain $$chain alone"

# scan_shift_bad(top, chains, clock ports, work folder, netlist, other netlists)
# A copy with one flop's scan enable tied low in chain 2 must fail in that chain alone.
scan_shift_bad = mkdir -p $(4) \
	&& python3 scripts/scan_shift.py damage --mode scan-enable --top $(1) --chains $(2) --chain 2 \
		--output $(4)/damaged.v $(5) $(6) \
	&& if $(call scan_shift,$(1),$(2),$(3),$(4)/run,$(4)/damaged.v $(6)); then \
		echo "the scan shift check passed a chain with a flop out of shift"; exit 1; fi \
	&& grep -q "^CHAIN 2 .* FAIL$$" $(4)/run/sim.log \
	&& test $$(grep -c "^CHAIN .* FAIL$$" $(4)/run/sim.log) -eq 1 \
	&& echo "refused as it should be, in chain 2 alone"

scan-shift-lane-bad: $(CELL_MODELS) $(CHECK_LANE)/scan_stitch/scan_stitch.odb
	@$(call scan_shift_bad,vagu_lane,8,clk,$(CHECKS)/scan_shift_lane_bad,$(SCAN_LANE_NETLIST))

scan-shift-top-bad: $(CELL_MODELS)
	@$(call scan_shift_bad,vagu,64,clk aclk,$(CHECKS)/scan_shift_top_bad,$(SCAN_TOP_NETLIST),$(SCAN_TOP_LANE_NETLIST))

# NETLIST REPORT
netlist-report-lane: $(CHECK_LANE)/scan_stitch/scan_stitch.odb
	@mkdir -p $(CHECKS)
	@python3 scripts/netlist_report.py --top vagu_lane --chains 8 --report $(CHECKS)/netlist_report_lane.txt \
		$(SCAN_LANE_NETLIST)

# A copy whose chain 0 ends at nine tenths of its length must fail on balance and on flops left off.
netlist-report-lane-bad: $(CHECK_LANE)/scan_stitch/scan_stitch.odb
	@mkdir -p $(CHECKS)/netlist_report_lane_bad
	@python3 scripts/scan_shift.py damage --mode short-chain --top vagu_lane --chains 8 --chain 0 \
		--output $(CHECKS)/netlist_report_lane_bad/damaged.v $(SCAN_LANE_NETLIST)
	@if python3 scripts/netlist_report.py --top vagu_lane --chains 8 \
		--report $(CHECKS)/netlist_report_lane_bad/report.txt $(CHECKS)/netlist_report_lane_bad/damaged.v; then \
		echo "the netlist report passed a short chain"; exit 1; fi; \
	grep -q "^misses: balance .*scan flops on no chain" $(CHECKS)/netlist_report_lane_bad/report.txt \
		|| { echo "the netlist report failed for another reason"; exit 1; }; \
	echo "refused as it should be"

# A small hierarchical netlist with a change between the core and interface clocks, lockup latches, an inverter
# and buffers in its chains, as the top's chains will have.
scan-shift-case: $(CELL_MODELS)
	@$(call scan_shift,scan_lockup_top,2,clk aclk,$(CHECKS)/scan_shift_case,tests/cases/scan_lockup_top.v)
