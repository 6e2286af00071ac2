ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/model/murphi
RUMUR ?= rumur
CC ?= cc
CFLAGS := -O2 -mcx16
THREADS ?= 4
TIME_LIMIT ?= 300

MODELS := queue_messages queue_pipeline queue_pipeline_eviction

.PHONY: all clean $(MODELS)

all: $(MODELS)

$(BUILD):
	mkdir -p $@

# A fourth request in flight is needed before a merge target can be evicted, so this size trades
# windows and bank credits for request tags.
$(BUILD)/queue_pipeline_eviction.m: queue_pipeline.m | $(BUILD)
	sed -e 's/^  IDS: 3;/  IDS: 4;/' -e 's/^  WINDOWS: 2;/  WINDOWS: 1;/' -e 's/^  BANK_CREDITS: 2;/  BANK_CREDITS: 1;/' $< > $@
	test $$(grep -c -e '^  IDS: 4;' -e '^  WINDOWS: 1;' -e '^  BANK_CREDITS: 1;' $@) -eq 3

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(MODELS): %: $(BUILD)/%.run
	timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 || { grep -v 'states explored' $(BUILD)/$@.log | tail -60; exit 1; }
	grep -A3 -e '^Status' -e '^State Space' $(BUILD)/$@.log | grep -e 'error' -e 'states,'
	grep -e "not hit" $(BUILD)/$@.log; test $$? -eq 1

clean:
	rm -rf $(BUILD)
