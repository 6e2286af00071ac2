FORMAL := build/formal/crossbar_marker
MARKER_SBY := tests/formal/crossbar_marker/crossbar_marker.sby
MARKER_MUTATE := tclsh tests/formal/crossbar_marker/mutate.tcl rtl/vagu_crossbar.v
MARKER_INPUTS := rtl/vagu_crossbar.v rtl/vagu_clock_gate.v $(wildcard tests/formal/crossbar_marker/*)

.PHONY: prove-crossbar-marker prove-crossbar-marker-bad

# CROSSBAR MARKER MUTANT
# The surviving mutant of line 159 holds !bank_present[b] at 1. Its copy is made from the RTL at run
# time, and the proof compares it with the RTL by k-induction. A cover run first shows that the
# miter's assumptions still let requests and end markers through. The .sby file reads the copies from
# $(FORMAL)/mutants.
prove-crossbar-marker: $(MARKER_INPUTS)
	@mkdir -p $(FORMAL)
	$(MARKER_MUTATE) $(FORMAL)/mutants/marker_kept.v 'marker[b] = marker_armed[b];'
	nice -n 19 sby -f -d $(FORMAL)/cover $(MARKER_SBY) cover > $(FORMAL)/cover.log 2>&1 \
		|| { tail -n 20 $(FORMAL)/cover.log; exit 1; }
	@grep -E "reached cover statement" $(FORMAL)/cover.log
	nice -n 19 sby -f -d $(FORMAL)/proof $(MARKER_SBY) proof > $(FORMAL)/proof.log 2>&1 \
		|| { tail -n 20 $(FORMAL)/proof.log; exit 1; }
	@grep -E "summary: (Elapsed|engine_0|successful)|DONE" $(FORMAL)/proof.log

# Markers never sent must give a base-case counterexample on an output, from reset.
prove-crossbar-marker-bad: $(MARKER_INPUTS) tests/cases/crossbar_marker_cleared.txt
	@mkdir -p $(FORMAL)
	$(MARKER_MUTATE) $(FORMAL)/mutants/marker_cleared.v "$$(cat tests/cases/crossbar_marker_cleared.txt)"
	@if nice -n 19 sby -f -d $(FORMAL)/bad $(MARKER_SBY) bad > $(FORMAL)/bad.log 2>&1; then \
		echo "the miter passed a mutant that never sends end markers"; exit 1; fi
	@grep -E "summary: |DONE" $(FORMAL)/bad.log
	@grep -q "DONE (FAIL, rc=2)" $(FORMAL)/bad.log \
		&& grep -q "returned FAIL" $(FORMAL)/bad.log \
		&& grep -q "failed assertion crossbar_marker_miter.output_" $(FORMAL)/bad.log \
		&& test -s $(FORMAL)/bad/engine_0/trace.vcd \
		|| { echo "the miter did not fail on an output with a trace"; exit 1; }
	@echo "prove-crossbar-marker-bad: counterexample on an output as expected"
