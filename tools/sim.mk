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

# TOP SYNTHESIZED NETLIST IN THE SIMULATOR
# Every top bench run on the top's synthesized netlist (build/vagu/synth/synth.v) with the lanes' RTL, in
# Poppy, four-state from X with seed 1, beside sign-off's two-state gate simulation of the same netlist.
# The kit ships cell models for RVT only; the same
# functions serve the LVT and SLVT cells, so the models are written again under those names in the build
# folder, never into the repository.
SIM_KIT_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v)
SIM_SYNTH_TOP := $(SIM_DIR)/vagu_synth

.PHONY: sim-synth-top sim-synth-top-bad

$(SIM_SYNTH_TOP)/cells.v: $(SIM_KIT_CELLS)
	@mkdir -p $(@D)
	@for vt in R L SL; do sed -E "s/^(module [A-Za-z0-9]+_ASAP7_75t_)R /\1$$vt /" $^; done > $@

sim-synth-top: $(SIM_SYNTH_TOP)/cells.v build/vagu/synth/synth.v
	@python3 -c 'import glob, json; d = json.load(open("design.json")); \
		print("\n".join([f for p in d["files"] for f in sorted(glob.glob(p)) if f != "rtl/vagu.v"] \
		+ ["build/vagu/synth/synth.v"] + d["bench"]["files"] + sorted(glob.glob("tb/models/*.v"))))' > $(SIM_SYNTH_TOP)/files.f
	@$(call sim_list,design.json,runs) > $(SIM_SYNTH_TOP)/runs.txt
	@failed=0; \
	while read -r run; do \
		name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
		log=$(SIM_SYNTH_TOP)/$$name.log; \
		timeout $(SIM_SECONDS) poppy sim -f $(SIM_SYNTH_TOP)/files.f -v $(SIM_SYNTH_TOP)/cells.v -nospecify --top vagu_tb \
			--seed 1 $$run +period_ns=0.909 < /dev/null > $$log 2>&1; \
		if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
			echo "PASS vagu synthesized netlist $$name"; \
		else \
			echo "FAIL vagu synthesized netlist $$name: $$(grep -m 1 'BENCH ERROR\|error' $$log)"; \
			failed=1; \
		fi; \
	done < $(SIM_SYNTH_TOP)/runs.txt; \
	exit $$failed

# The same run must fail on a damaged netlist: every RVT INVx1 of the synthesized top made a buffer.
sim-synth-top-bad: $(SIM_SYNTH_TOP)/cells.v build/vagu/synth/synth.v
	@mkdir -p $(SIM_SYNTH_TOP)/bad
	@sed -E 's/^(\s+)INVx1_ASAP7_75t_R /\1BUFx2_ASAP7_75t_R /' build/vagu/synth/synth.v > $(SIM_SYNTH_TOP)/bad/synth.v
	@grep -q BUFx2_ASAP7_75t_R $(SIM_SYNTH_TOP)/bad/synth.v && ! cmp -s build/vagu/synth/synth.v $(SIM_SYNTH_TOP)/bad/synth.v
	@sed 's#^build/vagu/synth/synth.v$$#$(SIM_SYNTH_TOP)/bad/synth.v#' $(SIM_SYNTH_TOP)/files.f > $(SIM_SYNTH_TOP)/bad/files.f
	@timeout $(SIM_SECONDS) poppy sim -f $(SIM_SYNTH_TOP)/bad/files.f -v $(SIM_SYNTH_TOP)/cells.v -nospecify --top vagu_tb \
		--seed 1 +test=axi +period_ns=0.909 < /dev/null > $(SIM_SYNTH_TOP)/bad/axi.log 2>&1; \
	if grep -q '^BENCH PASS' $(SIM_SYNTH_TOP)/bad/axi.log; then \
		echo "the damaged netlist passed: the run does not judge the netlist"; exit 1; \
	fi; echo "damaged netlist refused: $$(grep -m 1 'BENCH ERROR\|BENCH FAIL' $(SIM_SYNTH_TOP)/bad/axi.log)"
