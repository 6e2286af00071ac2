BIST := build/bist
BIST_THREADS := 4

# The bench's memory BIST runs with the dut built from the final netlists of both levels. The cells are
# functional models that Yosys makes from the typical Liberty files, without timing, and the lane stays a
# module, so the macro paths that the bench's fault plusargs name are unchanged.
.PHONY: bist-netlist bist-netlist-bad bist-netlist-build

# The build is skipped while both netlists are those it was made from. A missing netlist or a cell without
# a model fails it.
bist-netlist-build:
	@python3 scripts/bist_netlist.py build --work $(BIST)/netlist --threads $(BIST_THREADS)

bist-netlist: bist-netlist-build
	@status=0; \
	for test in mbist mbist_faults; do \
		python3 scripts/bist_netlist.py run --work $(BIST)/netlist --test $$test \
			--log $(BIST)/netlist/$$test.log || status=1; \
	done; \
	exit $$status

# A stuck bit in lane 2's high queue half, which the plain run does not expect, must fail it at MBIST_STATUS.
bist-netlist-bad: bist-netlist-build
	@if python3 scripts/bist_netlist.py run --work $(BIST)/netlist --test mbist \
		--plusarg +stuck1=u_lane2.u_queue.u_store_high.u_macro --plusarg +stuck1_word=5 \
		--log $(BIST)/netlist/mbist_stuck.log; then \
		echo "the netlist BIST run passed a macro with a stuck bit"; exit 1; fi; \
	grep -q "MBIST_STATUS .* expected every macro done and passing" $(BIST)/netlist/mbist_stuck.log \
		|| { echo "the netlist BIST run failed for another reason"; exit 1; }; \
	echo "refused as it should be"
