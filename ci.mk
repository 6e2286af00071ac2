# CONTINUOUS INTEGRATION
# Function of both levels from the sources, the lane's flow through global placement with its own
# checks, equivalence of that netlist, the constraints of both levels against their limits, and the
# floorplan and reset checks. Each step stops the run on failure.
CI_OUT := build/ci

.PHONY: ci ci-function ci-layout check-bumps check-bumps-bad

ci: ci-function ci-layout

ci-function: check-bumps check-bumps-bad
	signoff run signoff/vagu_lane.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/vagu_lane_function
	signoff run signoff/vagu.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/vagu_function

ci-layout:
	$(MAKE) ci-flow
	$(MAKE) equiv-lane
	$(MAKE) check-floorplan check-floorplan-bad
	$(MAKE) early-lane early-top
	$(MAKE) xcheck-lane xcheck-lane-bad scan-shift-lane scan-shift-lane-bad scan-shift-lane-swapped \
		netlist-report-lane netlist-report-lane-bad

# The top's IR feed points must be those that the grid settings give, and a moved point must be refused.
check-bumps:
	python3 signoff/bump_sources.py --check

check-bumps-bad:
	@mkdir -p $(CI_OUT)
	sed '0,/\["M9", 49.2, 42.2\]/s//["M9", 49.2, 42.4]/' signoff/vagu.bumps.toml > $(CI_OUT)/bumps_moved.toml
	@if cmp -s signoff/vagu.bumps.toml $(CI_OUT)/bumps_moved.toml; then echo "the bad copy of the bump points is unchanged"; exit 1; fi
	@if BUMP_TOML=$(CI_OUT)/bumps_moved.toml python3 signoff/bump_sources.py --check > $(CI_OUT)/bumps_moved.log 2>&1; then \
		echo "the bump check did not refuse a moved feed point"; exit 1; fi
	grep "differs from what settings.tcl gives" $(CI_OUT)/bumps_moved.log
