# Protocol models, checked with rumur

BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
TIME_LIMIT ?= 300

.PHONY: all messages walker-rule clean
all: messages walker-rule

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

clean:
	rm -rf $(BUILD)
