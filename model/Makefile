# Protocol models, checked with rumur

BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
override THREADS := 2
TIME_LIMIT ?= 300

.PHONY: all messages walker-rule pipeline pipeline-progress pipeline-timing pipeline-timing-progress \
	reservation-rule forwarding-rule credit-rule second-cycle-rule clean
all: messages walker-rule pipeline pipeline-progress pipeline-timing pipeline-timing-progress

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

# Timing build: two engines with one request each, one slot between two
# slots of other requests, foreign fills and the scan and sweep bounds
$(BUILD)/pipeline_timing.m: pipeline.m | $(BUILD)
	sed -e 's/^  ENGINES: 1;/  ENGINES: 2;/' -e 's/^  TAGS: 3;/  TAGS: 1;/' \
	    -e 's/^  SLOTS: 3;/  SLOTS: 1;/' -e 's/^  VPNS: 1;/  VPNS: 2;/' \
	    -e 's/^  MAX_VERSION: 0;/  MAX_VERSION: 1;/' \
	    -e 's/^  OTHER_SLOTS: 0;/  OTHER_SLOTS: 2;/' -e 's/^  OTHER_BEFORE: 0;/  OTHER_BEFORE: 1;/' \
	    -e 's/^  FOREIGN_FILLS: 0;/  FOREIGN_FILLS: 1;/' -e 's/^  FATAL_FILLS: 0;/  FATAL_FILLS: 1;/' \
	    -e 's/^  CHECK_BOUNDS: 0;/  CHECK_BOUNDS: 1;/' $< > $@
	test $$(grep -c -E '^  (ENGINES: 2|TAGS: 1|SLOTS: 1|VPNS: 2|MAX_VERSION: 1|OTHER_SLOTS: 2|OTHER_BEFORE: 1|FOREIGN_FILLS: 1|FATAL_FILLS: 1|CHECK_BOUNDS: 1);' $@) -eq 10

# Liveness builds: the main build with two slots and the timing build
# with no remap, small enough for the liveness pass to end in time
$(BUILD)/pipeline_progress.m: pipeline.m | $(BUILD)
	sed -e 's/^  SLOTS: 3;/  SLOTS: 2;/' -e 's/^  CHECK_PROGRESS: 0;/  CHECK_PROGRESS: 1;/' $< > $@
	test $$(grep -c -E '^  (SLOTS: 2|CHECK_PROGRESS: 1);' $@) -eq 2

$(BUILD)/pipeline_timing_progress.m: $(BUILD)/pipeline_timing.m
	sed -e 's/^  MAX_VERSION: 1;/  MAX_VERSION: 0;/' -e 's/^  CHECK_PROGRESS: 0;/  CHECK_PROGRESS: 1;/' $< > $@
	test $$(grep -c -E '^  (MAX_VERSION: 0|CHECK_PROGRESS: 1);' $@) -eq 2

# Timing build with no cycle reserved for a waiting scan or replay read
$(BUILD)/pipeline_no_reserve.m: $(BUILD)/pipeline_timing.m
	sed 's/^  SCAN_RESERVE: 1;/  SCAN_RESERVE: 0;/' $< > $@
	grep -q '^  SCAN_RESERVE: 0;' $@

# Decide stage without the write stage's pending writes
$(BUILD)/pipeline_no_forward.m: pipeline.m | $(BUILD)
	sed 's/^  FORWARD: 1;/  FORWARD: 0;/' $< > $@
	grep -q '^  FORWARD: 0;' $@

# Port reports a credit whenever its next count is above zero
$(BUILD)/pipeline_plain_credit.m: pipeline.m | $(BUILD)
	sed 's/^  CREDIT_GUARD: 1;/  CREDIT_GUARD: 0;/' $< > $@
	grep -q '^  CREDIT_GUARD: 0;' $@

# Miss unit sends a response in its first cycle in the queue
$(BUILD)/pipeline_first_cycle.m: pipeline.m | $(BUILD)
	sed 's/^  SECOND_CYCLE: 1;/  SECOND_CYCLE: 0;/' $< > $@
	grep -q '^  SECOND_CYCLE: 0;' $@

$(BUILD)/pipeline_%.c: $(BUILD)/pipeline_%.m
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

pipeline-progress: $(BUILD)/pipeline_progress
	timeout $(TIME_LIMIT) $< > $(BUILD)/pipeline_progress.log 2>&1
	grep -q 'No error found' $(BUILD)/pipeline_progress.log
	tail -n 3 $(BUILD)/pipeline_progress.log

pipeline-timing: $(BUILD)/pipeline_timing
	timeout $(TIME_LIMIT) $< > $(BUILD)/pipeline_timing.log 2>&1
	grep -q 'No error found' $(BUILD)/pipeline_timing.log
	tail -n 3 $(BUILD)/pipeline_timing.log

pipeline-timing-progress: $(BUILD)/pipeline_timing_progress
	timeout $(TIME_LIMIT) $< > $(BUILD)/pipeline_timing_progress.log 2>&1
	grep -q 'No error found' $(BUILD)/pipeline_timing_progress.log
	tail -n 3 $(BUILD)/pipeline_timing_progress.log

# Passes only when the checker finds the scan starved by fills.
reservation-rule: $(BUILD)/pipeline_no_reserve
	! timeout $(TIME_LIMIT) $< > $(BUILD)/pipeline_no_reserve.log 2>&1
	grep -q 'scan runs past its bound' $(BUILD)/pipeline_no_reserve.log
	grep -A2 'error trace for the error' $(BUILD)/pipeline_no_reserve.log

# Passes only when the checker finds a list broken by a stale link or count.
forwarding-rule: $(BUILD)/pipeline_no_forward
	! timeout $(TIME_LIMIT) $< > $(BUILD)/pipeline_no_forward.log 2>&1
	grep -q -E 'invariant "every (list matches|faulted or queued slot)' $(BUILD)/pipeline_no_forward.log
	grep -A2 'error trace for the error' $(BUILD)/pipeline_no_forward.log

# Passes only when the checker finds a lookup and a response on one credit.
credit-rule: $(BUILD)/pipeline_plain_credit
	! timeout $(TIME_LIMIT) $< > $(BUILD)/pipeline_plain_credit.log 2>&1
	grep -q 'credit taken twice' $(BUILD)/pipeline_plain_credit.log
	grep -A2 'error trace for the error' $(BUILD)/pipeline_plain_credit.log

# Passes only when the checker finds a response sent on a credit that a
# lookup took.
second-cycle-rule: $(BUILD)/pipeline_first_cycle
	! timeout $(TIME_LIMIT) $< > $(BUILD)/pipeline_first_cycle.log 2>&1
	grep -q 'credit taken twice' $(BUILD)/pipeline_first_cycle.log
	grep -A2 'error trace for the error' $(BUILD)/pipeline_first_cycle.log

clean:
	rm -rf $(BUILD)
