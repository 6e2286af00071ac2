# CONTINUOUS INTEGRATION
# Function of both levels from the sources, the lane's flow through global placement with its own
# checks, equivalence of that netlist, the constraints of both levels against their limits, and the
# floorplan and reset checks. Each step stops the run on failure.
CI_OUT := build/ci

.PHONY: ci ci-function ci-layout

ci: ci-function ci-layout

ci-function:
	signoff run signoff/vagu_lane.toml --only lock,design,bench,mutants --out $(CI_OUT)/vagu_lane_function
	signoff run signoff/vagu.toml --only lock,design,bench,mutants --out $(CI_OUT)/vagu_function

ci-layout:
	$(MAKE) ci-flow
	$(MAKE) equiv-lane
	$(MAKE) check-floorplan check-floorplan-bad
	$(MAKE) early-lane early-top
	$(MAKE) xcheck-lane xcheck-lane-bad scan-shift-lane scan-shift-lane-bad netlist-report-lane netlist-report-lane-bad
