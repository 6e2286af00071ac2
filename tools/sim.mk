# BENCH RUNS IN THE SIMULATOR
# Every run of both benches in four states, as design.json and designs/vagu_lane.json list them. The clock
# gate and the reset bypass cells come from the kit's cell models and the register files from their bench
# models.
SIM_DIR := build/sim
SIM_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)
SIM_SECONDS := 600
SIM_JSON_vagu := design.json
SIM_JSON_vagu_lane := designs/vagu_lane.json

# sim_list(json, files | runs | top)
sim_list = python3 -c 'import glob, json, sys; d = json.load(open("$(1)")); b = d["bench"]; \
	files = [f for p in b["files"] + d["files"] for f in sorted(glob.glob(p))] + sorted(glob.glob("tb/models/*.v")); \
	print({"files": "\n".join(files), "runs": "\n".join(b["plusargs"]), "top": b["top"]}["$(2)"])'

.PHONY: sim-benches sim-vagu sim-vagu_lane

sim-benches: sim-vagu_lane sim-vagu

sim-vagu sim-vagu_lane: sim-%:
	@mkdir -p $(SIM_DIR)/$*
	@$(call sim_list,$(SIM_JSON_$*),files) > $(SIM_DIR)/$*/files.f
	@$(call sim_list,$(SIM_JSON_$*),runs) > $(SIM_DIR)/$*/runs.txt
	@top=$$($(call sim_list,$(SIM_JSON_$*),top)); failed=0; \
	while read -r run; do \
		name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
		log=$(SIM_DIR)/$*/$$name.log; \
		timeout $(SIM_SECONDS) poppy sim -f $(SIM_DIR)/$*/files.f $(addprefix -v ,$(SIM_CELLS)) -nospecify --top $$top --seed 1 \
			$$run < /dev/null > $$log 2>&1; \
		if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
			echo "PASS $* $$name"; \
		else \
			echo "FAIL $* $$name: $$(grep -m 1 'BENCH ERROR' $$log)"; \
			failed=1; \
		fi; \
	done < $(SIM_DIR)/$*/runs.txt; \
	exit $$failed
