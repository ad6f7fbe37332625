# Protocol models, checked with rumur

BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
override THREADS := 2
TIME_LIMIT ?= 300

.PHONY: all messages walker-rule pipeline reservation-rule clean
all: messages walker-rule pipeline

$(BUILD):
	mkdir -p $@

$(BUILD)/messages.c: messages.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

# Same model with the walker keeping its walks over an mclk reset
$(BUILD)/messages_keep_walks.m: messages.m | $(BUILD)
	sed 's/^  WALKER_DISCARDS: 1;/  WALKER_DISCARDS: 0;/' $< > $@
	grep -q '^  WALKER_DISCARDS: 0;' $@

$(BUILD)/messages_keep_walks.c: $(BUILD)/messages_keep_walks.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/pipeline.c: pipeline.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

# Same model with no cycle reserved for a waiting scan or replay read
$(BUILD)/pipeline_no_reserve.m: pipeline.m | $(BUILD)
	sed 's/^  SCAN_RESERVE: 1;/  SCAN_RESERVE: 0;/' $< > $@
	grep -q '^  SCAN_RESERVE: 0;' $@

$(BUILD)/pipeline_no_reserve.c: $(BUILD)/pipeline_no_reserve.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -pthread -o $@ $<

messages: $(BUILD)/messages
	timeout $(TIME_LIMIT) $< > $(BUILD)/messages.log 2>&1
	grep -q 'No error found' $(BUILD)/messages.log
	tail -n 3 $(BUILD)/messages.log

# Passes only when the checker finds a trace through an mclk reset.
walker-rule: $(BUILD)/messages_keep_walks
	! timeout $(TIME_LIMIT) $< > $(BUILD)/messages_keep_walks.log 2>&1
	grep -q 'error trace for the error' $(BUILD)/messages_keep_walks.log
	grep -q 'Rule "mclk reset" fired' $(BUILD)/messages_keep_walks.log
	grep -A2 'error trace for the error' $(BUILD)/messages_keep_walks.log

pipeline: $(BUILD)/pipeline
	timeout $(TIME_LIMIT) $< > $(BUILD)/pipeline.log 2>&1
	grep -q 'No error found' $(BUILD)/pipeline.log
	tail -n 3 $(BUILD)/pipeline.log

# Passes only when the checker finds the scan starved by fills.
reservation-rule: $(BUILD)/pipeline_no_reserve
	! timeout $(TIME_LIMIT) $< > $(BUILD)/pipeline_no_reserve.log 2>&1
	grep -q 'scan runs past its bound' $(BUILD)/pipeline_no_reserve.log
	grep -A2 'error trace for the error' $(BUILD)/pipeline_no_reserve.log

clean:
	rm -rf $(BUILD)
