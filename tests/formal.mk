# Formal proof of the engine port's clock gate, in SymbiYosys

FORMAL_DIR     ?= build/formal
FORMAL_SBY     := tests/formal/clock_gate.sby
FORMAL_SOURCES := $(FORMAL_SBY) tests/formal/eng_port_gate.sv tests/formal/formal_clock.v \
  tests/xcheck/ICGx1_ASAP7_75t_R.v rtl/tonlesap_pkg.sv rtl/clock_gate.sv rtl/eng_port.sv
FORMAL_TIMEOUT := 1800

.PHONY: prove-clock-gate prove-clock-gate-fails prove-block-space prove-block-space-fails \
  prove-done-space prove-done-space-fails prove-sweep-frame prove-sweep-frame-fails

# Run one .sby into a folder; the verdict is left to the caller.
# sby exits 0 on a proof, 2 on a counterexample and 4 when induction is undecided.
define formal_run
	@mkdir -p $(dir $(2))
	/usr/bin/time -f '%e s elapsed, %M KB peak' -o $(2).time \
	  timeout $(FORMAL_TIMEOUT) sby -f -d $(2) $(1) > $(2).log 2>&1; echo $$? > $(2).exit_code
	@grep -E 'summary: .*(returned|failed assertion)' $(2).log || tail -n 20 $(2).log
	@echo "proof: $$(tail -n 1 $(2).time)"
endef

prove-clock-gate: $(FORMAL_SOURCES)
	$(call formal_run,$(FORMAL_SBY),$(FORMAL_DIR)/clock_gate)
	@test "$$(cat $(FORMAL_DIR)/clock_gate.exit_code)" = 0 \
	  && grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/clock_gate.log \
	  && grep -q 'returned pass for induction' $(FORMAL_DIR)/clock_gate.log \
	  || { echo "PROOF FAIL: eng_port clock gate, see $(FORMAL_DIR)/clock_gate.log"; exit 1; }
	@echo "PROOF PASS: eng_port clock gate, unbounded (k-induction)"

# Failing case
# A copy of the port whose clock enable leaves out the miss unit's write must give a
# counterexample from reset, because that write then lands only in the open port.
$(FORMAL_DIR)/bad/eng_port.sv: rtl/eng_port.sv
	@mkdir -p $(@D)
	sed '/^ *|| miss_rsp_valid$$/d' $< > $@
	! cmp -s $< $@ || { echo "the miss write term was not found in the clock enable of $<"; exit 1; }

$(FORMAL_DIR)/bad/clock_gate.sby: $(FORMAL_SBY) $(FORMAL_DIR)/bad/eng_port.sv
	sed 's|^rtl/eng_port.sv$$|$(FORMAL_DIR)/bad/eng_port.sv|' $< > $@
	! cmp -s $< $@ || { echo "rtl/eng_port.sv is not listed in $<"; exit 1; }

prove-clock-gate-fails: $(FORMAL_DIR)/bad/clock_gate.sby $(FORMAL_SOURCES)
	$(call formal_run,$<,$(FORMAL_DIR)/bad/clock_gate)
	@test "$$(cat $(FORMAL_DIR)/bad/clock_gate.exit_code)" = 2 \
	  && grep -q 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/bad/clock_gate.log \
	  && grep -q 'returned FAIL for basecase' $(FORMAL_DIR)/bad/clock_gate.log \
	  || { echo "prove-clock-gate-fails: the proof did not fail without the miss write in the clock enable"; exit 1; }
	@echo "prove-clock-gate-fails: the proof failed without the miss write in the clock enable, as expected"

# Shootdown space register, two-cycle path into the replay queue and the fault buffer
BLOCK_SPACE_SBY     := tests/formal/block_space.sby
BLOCK_PATHS_SBY     := tests/formal/block_space_paths.sby
BLOCK_SPACE_SOURCES := $(BLOCK_SPACE_SBY) $(BLOCK_PATHS_SBY) tests/formal/block_space_capture.sv \
  tests/formal/sram_256x128_free.v rtl/tonlesap_pkg.sv rtl/shootdown_seq.sv rtl/replay_queue.sv \
  rtl/fault_buffer.sv
BLOCK_SPACE_RUNS    := block_space block_space_queue block_space_faults

prove-block-space: $(BLOCK_SPACE_SOURCES)
	$(call formal_run,$(BLOCK_SPACE_SBY),$(FORMAL_DIR)/block_space)
	$(call formal_run,$(BLOCK_PATHS_SBY) queue,$(FORMAL_DIR)/block_space_queue)
	$(call formal_run,$(BLOCK_PATHS_SBY) faults,$(FORMAL_DIR)/block_space_faults)
	@for run in $(BLOCK_SPACE_RUNS); do \
	  test "$$(cat $(FORMAL_DIR)/$$run.exit_code)" = 0 \
	    && grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/$$run.log \
	    && grep -q 'returned pass for induction' $(FORMAL_DIR)/$$run.log \
	    || { echo "PROOF FAIL: block_space, see $(FORMAL_DIR)/$$run.log"; exit 1; }; \
	done
	@echo "PROOF PASS: block_space two-cycle path, unbounded (k-induction), paths gated in both scanners"

# Failing cases
# A sequencer that loads the space on every start, busy or not, must give a counterexample
# from reset, because the load can then land while a scan decides. A replay queue whose
# stale check leaves out decide_scan must fail the path check.
$(FORMAL_DIR)/bad/shootdown_seq.sv: rtl/shootdown_seq.sv
	@mkdir -p $(@D)
	sed 's/^    if (step == STEP_IDLE && shootdown_start) begin$$/    if (shootdown_start) begin/' $< > $@
	! cmp -s $< $@ || { echo "the idle condition of the block_space load was not found in $<"; exit 1; }

$(FORMAL_DIR)/bad/block_space.sby: $(BLOCK_SPACE_SBY) $(FORMAL_DIR)/bad/shootdown_seq.sv
	sed 's|^rtl/shootdown_seq.sv$$|$(FORMAL_DIR)/bad/shootdown_seq.sv|' $< > $@
	! cmp -s $< $@ || { echo "rtl/shootdown_seq.sv is not listed in $<"; exit 1; }

$(FORMAL_DIR)/bad/replay_queue.sv: rtl/replay_queue.sv
	@mkdir -p $(@D)
	sed 's/^  assign scan_stale = decide_scan && in_space /  assign scan_stale = in_space /' $< > $@
	! cmp -s $< $@ || { echo "the gated stale check was not found in $<"; exit 1; }

$(FORMAL_DIR)/bad/block_space_paths.sby: $(BLOCK_PATHS_SBY) $(FORMAL_DIR)/bad/replay_queue.sv
	sed 's|^rtl/replay_queue.sv$$|$(FORMAL_DIR)/bad/replay_queue.sv|' $< > $@
	! cmp -s $< $@ || { echo "rtl/replay_queue.sv is not listed in $<"; exit 1; }

prove-block-space-fails: $(FORMAL_DIR)/bad/block_space.sby $(FORMAL_DIR)/bad/block_space_paths.sby $(BLOCK_SPACE_SOURCES)
	$(call formal_run,$(FORMAL_DIR)/bad/block_space.sby,$(FORMAL_DIR)/bad/block_space)
	$(call formal_run,$(FORMAL_DIR)/bad/block_space_paths.sby queue,$(FORMAL_DIR)/bad/block_space_queue)
	@for run in block_space block_space_queue; do \
	  test "$$(cat $(FORMAL_DIR)/bad/$$run.exit_code)" = 2 \
	    && grep -q 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/bad/$$run.log \
	    && grep -q 'returned FAIL for basecase' $(FORMAL_DIR)/bad/$$run.log \
	    || { echo "prove-block-space-fails: $$run did not fail on the broken copy, see $(FORMAL_DIR)/bad/$$run.log"; exit 1; }; \
	done
	@echo "prove-block-space-fails: both proofs failed on the broken copies, as expected"

# Done space of the shootdown sequencer, against the copy with the inverted load condition
DONE_SPACE_SBY     := tests/formal/done_space.sby
DONE_SPACE_SOURCES := $(DONE_SPACE_SBY) tests/formal/done_space_check.sv rtl/tonlesap_pkg.sv \
  rtl/shootdown_seq.sv
DONE_SPACE_COPY    := $(FORMAL_DIR)/mutant/shootdown_seq_inverted.sv

$(FORMAL_DIR)/mutant/shootdown_seq_renamed.sv: rtl/shootdown_seq.sv
	@mkdir -p $(@D)
	sed 's/^module shootdown_seq$$/module shootdown_seq_inverted/' $< > $@
	! cmp -s $< $@ || { echo "the module line was not found in $<"; exit 1; }

$(DONE_SPACE_COPY): $(FORMAL_DIR)/mutant/shootdown_seq_renamed.sv
	sed "/^    if (step == STEP_COLLECT && (acked | accepted) == '1) begin\$$/s/== '1/!= '1/" $< > $@
	! cmp -s $< $@ || { echo "the load condition of shootdown_done_space was not found in $<"; exit 1; }

prove-done-space: $(DONE_SPACE_SOURCES) $(DONE_SPACE_COPY)
	$(call formal_run,$(DONE_SPACE_SBY),$(FORMAL_DIR)/done_space)
	@test "$$(cat $(FORMAL_DIR)/done_space.exit_code)" = 0 \
	  && grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/done_space.log \
	  && grep -q 'returned pass for induction' $(FORMAL_DIR)/done_space.log \
	  || { echo "PROOF FAIL: shootdown_done_space, see $(FORMAL_DIR)/done_space.log"; exit 1; }
	@echo "PROOF PASS: shootdown_done_space with the inverted load condition, unbounded (k-induction)"

# Failing case
# A copy that loads the bridge's shootdown_space in the wait instead of block_space must
# give a counterexample from reset, because the bridge input is free during the sequence.
$(FORMAL_DIR)/bad/shootdown_seq_inverted.sv: $(DONE_SPACE_COPY)
	@mkdir -p $(@D)
	sed 's/^      shootdown_done_space <= block_space;$$/      shootdown_done_space <= shootdown_space;/' $< > $@
	! cmp -s $< $@ || { echo "the load of shootdown_done_space was not found in $<"; exit 1; }

$(FORMAL_DIR)/bad/done_space.sby: $(DONE_SPACE_SBY) $(FORMAL_DIR)/bad/shootdown_seq_inverted.sv
	sed 's|^$(DONE_SPACE_COPY)$$|$(FORMAL_DIR)/bad/shootdown_seq_inverted.sv|' $< > $@
	! cmp -s $< $@ || { echo "$(DONE_SPACE_COPY) is not listed in $<"; exit 1; }

prove-done-space-fails: $(FORMAL_DIR)/bad/done_space.sby $(DONE_SPACE_SOURCES)
	$(call formal_run,$<,$(FORMAL_DIR)/bad/done_space)
	@test "$$(cat $(FORMAL_DIR)/bad/done_space.exit_code)" = 2 \
	  && grep -q 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/bad/done_space.log \
	  && grep -q 'returned FAIL for basecase' $(FORMAL_DIR)/bad/done_space.log \
	  || { echo "prove-done-space-fails: the proof did not fail with shootdown_space loaded as the done space"; exit 1; }
	@echo "prove-done-space-fails: the proof failed with shootdown_space loaded as the done space, as expected"

# Bank sweep frame behind its clock gate, against the miss unit's copy on the free clock
SWEEP_FRAME_SBY     := tests/formal/sweep_frame.sby
SWEEP_FRAME_SOURCES := $(SWEEP_FRAME_SBY) tests/formal/sweep_frame_gate.sv tests/formal/formal_clock.v \
  tests/xcheck/ICGx1_ASAP7_75t_R.v rtl/tonlesap_pkg.sv rtl/clock_gate.sv rtl/sweep_frame.sv

prove-sweep-frame: $(SWEEP_FRAME_SOURCES)
	$(call formal_run,$(SWEEP_FRAME_SBY),$(FORMAL_DIR)/sweep_frame)
	@test "$$(cat $(FORMAL_DIR)/sweep_frame.exit_code)" = 0 \
	  && grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/sweep_frame.log \
	  && grep -q 'returned pass for induction' $(FORMAL_DIR)/sweep_frame.log \
	  || { echo "PROOF FAIL: sweep frame clock gate, see $(FORMAL_DIR)/sweep_frame.log"; exit 1; }
	@echo "PROOF PASS: sweep frame clock gate, unbounded (k-induction)"

# Failing case
# An enable that leaves out the frame's own sweep_active must give a counterexample from
# reset, because the gated frame then stops one edge after the start.
$(FORMAL_DIR)/bad/sweep_frame_gate.sv: tests/formal/sweep_frame_gate.sv
	@mkdir -p $(@D)
	sed '/^ *|| gated_sweep_active$$/d' $< > $@
	! cmp -s $< $@ || { echo "the sweep_active term was not found in the clock enable of $<"; exit 1; }

$(FORMAL_DIR)/bad/sweep_frame.sby: $(SWEEP_FRAME_SBY) $(FORMAL_DIR)/bad/sweep_frame_gate.sv
	sed 's|^tests/formal/sweep_frame_gate.sv$$|$(FORMAL_DIR)/bad/sweep_frame_gate.sv|' $< > $@
	! cmp -s $< $@ || { echo "tests/formal/sweep_frame_gate.sv is not listed in $<"; exit 1; }

prove-sweep-frame-fails: $(FORMAL_DIR)/bad/sweep_frame.sby $(SWEEP_FRAME_SOURCES)
	$(call formal_run,$<,$(FORMAL_DIR)/bad/sweep_frame)
	@test "$$(cat $(FORMAL_DIR)/bad/sweep_frame.exit_code)" = 2 \
	  && grep -q 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/bad/sweep_frame.log \
	  && grep -q 'returned FAIL for basecase' $(FORMAL_DIR)/bad/sweep_frame.log \
	  || { echo "prove-sweep-frame-fails: the proof did not fail without sweep_active in the clock enable"; exit 1; }
	@echo "prove-sweep-frame-fails: the proof failed without sweep_active in the clock enable, as expected"
