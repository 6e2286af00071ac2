# SYNTHESIS
# Threads are pinned so that a run repeats exactly.
SYNTH_THREADS := 4

# synthesize(level, sources)
synthesize = gatesyn tools/synth.tcl $(1) $(SYNTH_THREADS) $(2) > build/$(1)/synth/synth.log 2>&1 \
	|| { tail -n 20 build/$(1)/synth/synth.log; exit 1; }

# LAYOUT
LAYOUT_THREADS := 8
LAYOUT_HOOKS := tools/layout_hooks.tcl

run_layout = LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -n 30 $(2); exit 1; }

# EQUIVALENCE
empty :=
space := $(empty) $(empty)
comma := ,

# The checker refuses paths through links and inputs in its own folder, so it runs in the real build folder
# with its inputs one level below. Scan is held off and scan_out is left out on both sides.
EQUIV_THREADS := 4
KIT_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
	SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz))
MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# prove_equal(level, sources, netlist, synthesis stages folder, work folder)
define prove_equal
	rm -rf $(5) && mkdir -p $(5)/in
	cp $(3) $(5)/in/net.v
	cp -r $(4) $(5)/in/stages
	gatesyn ref --top $(1) $(addprefix --lib ,$(KIT_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
		--findings $(5)/in/findings.txt -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 \
		|| { tail -n 20 $(5)/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(KIT_LIBS) $(MACRO_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; } > $(5)/job.yaml
	cd $$(realpath $(5)) && eqcheck --config job.yaml > equiv.log 2>&1 \
		|| { tail -n 30 equiv.log; exit 1; }
	tail -n 5 $(5)/equiv.log
endef
