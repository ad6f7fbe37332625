# Memory BIST through the TAP on a gate netlist, with the testbench's own run

# An empty NETLIST means the final one here, as in tests/scan.mk
BIST_NETLIST := $(or $(NETLIST),build/flow/final/final.v)
BIST_DIR     := build/bist_sim
BIST_JOBS    := 3
BIST_TIMEOUT := 3600
BIST_START   ?= +verilator+rand+reset+2 +verilator+seed+11
BIST_SOURCES := rtl/tonlesap_pkg.sv tb/ref_model.sv tb/tonlesap_mmu_tb.sv tb/models/fakeram_256x128.sv \
  tests/scan/kit_models.v

# The failing case
BIST_FAULT_SRAM ?= gen_bank[2].u_bank.u_way1.u_macro
BIST_FAULT_WORD ?= 93
BIST_FAULT_BIT  ?= 42

.PHONY: bist-netlist bist-netlist-fails FORCE_BIST

FORCE_BIST:

# The netlist's path goes into a stamp, so that another NETLIST rebuilds the bench
$(BIST_DIR)/netlist.path: FORCE_BIST
	@mkdir -p $(@D)
	@echo '$(BIST_NETLIST)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Same cell models and compile settings as the scan shift bench
$(BIST_DIR)/bench: $(BIST_DIR)/netlist.path $(BIST_NETLIST) $(SCAN_DIR)/cells.v $(BIST_SOURCES)
	@test -f $(BIST_NETLIST) || { echo "no netlist $(BIST_NETLIST)"; exit 1; }
	rm -rf $(BIST_DIR)/obj $@
	/usr/bin/time -f '%e s elapsed, %M KB peak' -o $(BIST_DIR)/build.time \
	  verilator --binary --timing -j $(BIST_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	    --timescale 1ns/1ps --top-module tonlesap_mmu_tb -Mdir $(BIST_DIR)/obj -o bench \
	    --output-split-cfuncs 2000 -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' \
	    $(BIST_SOURCES) $(SCAN_DIR)/cells.v $(BIST_NETLIST) > $(BIST_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(BIST_DIR)/build.log; echo "bench build failed, see $(BIST_DIR)/build.log"; exit 1; }
	cp $(BIST_DIR)/obj/bench $@
	@cat $(BIST_DIR)/build.time

# Bench run: $(1) log, $(2) extra plusargs
bist_run = /usr/bin/time -f '%e s elapsed, %M KB peak' -o $(1:.log=.time) \
  timeout $(BIST_TIMEOUT) $(BIST_DIR)/bench +test=bist $(BIST_START) $(2) +period_ns=1.0 > $(1) 2>&1

bist-netlist: $(BIST_DIR)/bench
	@$(call bist_run,$(BIST_DIR)/bist.log,); status=$$?; \
	  grep -E '^(ERROR|INFO|BENCH)' $(BIST_DIR)/bist.log | head -n 30; cat $(BIST_DIR)/bist.time; \
	  if [ $$status -ne 0 ]; then echo "BIST NETLIST FAIL: the bench exited with status $$status"; exit 1; fi
	@test "$$(grep -v '^- ' $(BIST_DIR)/bist.log | grep -v '^ *$$' | tail -n 1)" = "BENCH PASS" \
	  && ! grep -q 'BENCH FAIL' $(BIST_DIR)/bist.log \
	  || { echo "BIST NETLIST FAIL on $(BIST_NETLIST), see $(BIST_DIR)/bist.log"; exit 1; }
	@echo "BIST NETLIST PASS on $(BIST_NETLIST)"

# A stuck bit in one SRAM's model must fail the run, and BIST_STATUS must name
# that SRAM and no other
bist-netlist-fails: $(BIST_DIR)/bench
	@$(call bist_run,$(BIST_DIR)/fault.log,+fakeram_stuck=$(BIST_FAULT_SRAM) \
	  +fakeram_stuck_word=$(BIST_FAULT_WORD) +fakeram_stuck_bit=$(BIST_FAULT_BIT)); \
	  grep -E '^(ERROR|INFO|BENCH)' $(BIST_DIR)/fault.log | head -n 12; cat $(BIST_DIR)/fault.time
	@grep -q '^INFO .*$(subst [,\[,$(subst ],\],$(BIST_FAULT_SRAM))): bit ' $(BIST_DIR)/fault.log \
	  || { echo "BIST FAULT CASE FAIL: the model of $(BIST_FAULT_SRAM) took no fault"; exit 1; }
	python3 tests/bist/bist_status.py $(BIST_DIR)/fault.log --expect '$(BIST_FAULT_SRAM)'
