BIST := build/bist
BIST_THREADS := 2
BIST_SVF := build/handoff/bist/vagu_mbist.svf
BIST_TOP_NETLIST ?= build/vagu/final/final.v
BIST_LANE_NETLIST ?= build/vagu_lane/views/vagu_lane.v

# The test program's memory BIST, an SVF file written from the TAP and BIST RTL, is replayed through the TAP
# on a bench whose dut is built from the final netlists of both levels. The cells are functional models
# that Yosys makes from the typical Liberty files, without timing, and the lane stays a module, so the
# macro paths that the fault plusargs name are unchanged.
.PHONY: bist-svf bist-svf-rtl bist-svf-bad bist-netlist bist-netlist-bad bist-netlist-build bist-rtl-build

# TEST PROGRAM
BIST_SOURCES := scripts/bist_svf.py rtl/vagu_tap.v rtl/vagu_mbist_ctrl.v rtl/vagu_lane_mbist.v rtl/vagu.v

bist-svf: $(BIST_SVF)

$(BIST_SVF): $(BIST_SOURCES)
	@python3 scripts/bist_svf.py write --output $@

# A bit held at 1 in word 5 of lane 2's high queue half. The generator gives the mismatches that the replay
# must show for it, and the plusargs that put it into the register file model.
BIST_FAULT := u_lane2.u_queue.u_store_high.u_macro:5

$(BIST)/svf/stuck.expected: $(BIST_SOURCES)
	@python3 scripts/bist_svf.py expect --fault $(BIST_FAULT) --output $@ --plusargs $(BIST)/svf/stuck.plusargs

# BENCH BUILDS
# The build is skipped while the netlists or the RTL and the bench are those it was made from. A missing
# netlist or a cell without a model fails it.
bist-netlist-build:
	@python3 scripts/bist_netlist.py build --work $(BIST)/netlist --threads $(BIST_THREADS) \
		--top-netlist $(BIST_TOP_NETLIST) --lane-netlist $(BIST_LANE_NETLIST)

bist-rtl-build:
	@python3 scripts/bist_netlist.py build --rtl --work $(BIST)/rtl --threads $(BIST_THREADS)

# REPLAY
bist-netlist: bist-netlist-build $(BIST_SVF)
	@python3 scripts/bist_netlist.py replay --work $(BIST)/netlist --svf $(BIST_SVF) --log $(BIST)/netlist/replay.log

bist-svf-rtl: bist-rtl-build $(BIST_SVF)
	@python3 scripts/bist_netlist.py replay --work $(BIST)/rtl --svf $(BIST_SVF) --log $(BIST)/rtl/replay.log

# The same SVF file on the netlists with the stuck bit must fail, with exactly the expected mismatches.
bist-netlist-bad: bist-netlist-build $(BIST_SVF) $(BIST)/svf/stuck.expected
	@if python3 scripts/bist_netlist.py replay --work $(BIST)/netlist --svf $(BIST_SVF) \
		--plusargs-file $(BIST)/svf/stuck.plusargs --log $(BIST)/netlist/stuck.log > /dev/null; then \
		echo "the replay passed a macro with a stuck bit"; exit 1; fi; \
	grep "^MACRO.*FAIL\|^MISMATCH\|^PROBLEM\|^BIST SVF" $(BIST)/netlist/stuck.log.report; \
	if grep -q "^PROBLEM" $(BIST)/netlist/stuck.log.report \
		|| ! grep "^MISMATCH" $(BIST)/netlist/stuck.log.report | cmp -s - $(BIST)/svf/stuck.expected; then \
		echo "the replay did not fail with the mismatches in $(BIST)/svf/stuck.expected"; exit 1; fi; \
	echo "refused as it should be"

# An SVF file that expects macro 13's fail bit set must fail on the clean netlists at that bit alone.
bist-svf-bad: bist-netlist-build $(BIST_SVF)
	@mkdir -p $(BIST)/svf_bad
	@sed -f tests/cases/bist_svf_flipped_tdo.sed $(BIST_SVF) > $(BIST)/svf_bad/flipped.svf
	@test "$$(diff $(BIST_SVF) $(BIST)/svf_bad/flipped.svf | grep -c '^>')" = 1 \
		|| { echo "the case did not change exactly one line of $(BIST_SVF)"; exit 1; }
	@if python3 scripts/bist_netlist.py replay --work $(BIST)/netlist --svf $(BIST)/svf_bad/flipped.svf \
		--log $(BIST)/svf_bad/replay.log > /dev/null; then \
		echo "the replay passed an SVF file with a flipped TDO bit"; exit 1; fi; \
	grep "^MACRO.*FAIL\|^MISMATCH\|^PROBLEM\|^BIST SVF" $(BIST)/svf_bad/replay.log.report; \
	test "$$(grep '^MISMATCH\|^PROBLEM' $(BIST)/svf_bad/replay.log.report)" = \
		"MISMATCH MBIST_STATUS bit 37 expected 1 read 0" \
		|| { echo "the replay failed for another reason"; exit 1; }; \
	echo "refused as it should be"
