# FOUR-STATE SIMULATION
# The project's own reset and scan checks run here. Registers start unknown, and netlists run without their
# cells' timing, so the result is the logic alone.
CHECK_THREADS := 4
CHECK_SECONDS := 900

# check_simulate(file list, bench top, log)
check_simulate = timeout $(CHECK_SECONDS) poppy sim -nospecify -f $(1) --top $(2) --seed 1 \
	--threads $(CHECK_THREADS) > $(3) 2>&1
