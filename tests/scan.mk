# Scan shift simulation of a gate netlist with Verilator

# NETLIST may already be defined empty by another fragment, where that means
# the RTL, so an empty value takes the final netlist here.
NETLIST ?= build/flow/final/final.v
CHAINS  ?= build/flow/scan_chains.csv
SCAN_NETLIST := $(or $(NETLIST),build/flow/final/final.v)

SCAN_DIR     := build/scan_sim
SCAN_BENCH   := python3 tests/scan/scan_bench.py
SCAN_JOBS    := 4
SCAN_TIMEOUT := 900
SCAN_SOURCES := tests/scan/scan_shift_tb.sv tests/scan/kit_models.v tb/models/fakeram_256x128.sv

# Chains broken on purpose by scan-shift-fails
SCAN_CUT_TO_D        ?= 2
SCAN_CUT_TO_CONSTANT ?= 3
SCAN_WRONG_LENGTH    ?= 1

SCAN_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY   := $(foreach kind,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,\
  $(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_TT_nldm_2*.lib*)))

.PHONY: scan-shift scan-shift-fails

# Cell models
# Without -lib, read_liberty turns each cell's functions into a model. It cannot
# read the clock gates' state tables, so those are skipped here and modelled in
# kit_models.v with the physical cells.
$(SCAN_DIR)/cells.v: $(SCAN_LIBERTY)
	@test $(words $(SCAN_LIBERTY)) -eq 15 \
	  || { echo "expected 15 ASAP7 TT Liberty files under $(SCAN_LIB_DIR), found $(words $(SCAN_LIBERTY))"; exit 1; }
	@mkdir -p $(@D)
	yosys -q -l $(SCAN_DIR)/cells.log \
	  -p '$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) opt_clean; write_verilog -noattr $@.new'
	mv $@.new $@

# Bench build: $(1) folder, $(2) netlist
# The netlist's path goes into a stamp, so that another NETLIST rebuilds the bench.
# The C++ is compiled without optimization and in small functions, because at
# this size compiling takes minutes and the run about two seconds.
define scan_bench_build
$(SCAN_DIR)/$(1)/netlist.path: FORCE_SCAN
	@mkdir -p $$(@D)
	@echo '$(2)' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(SCAN_DIR)/$(1)/scan_shift: $(SCAN_DIR)/$(1)/netlist.path $(2) $(SCAN_DIR)/cells.v $(SCAN_SOURCES) tests/scan/scan_bench.py
	@test -f $(2) || { echo "no netlist $(2)"; exit 1; }
	rm -rf $(SCAN_DIR)/$(1)/obj $$@
	$(SCAN_BENCH) ports $(2) $(SCAN_DIR)/$(1)/scan_shift_dut.svh
	/usr/bin/time -f '%e s elapsed, %M KB peak' -o $(SCAN_DIR)/$(1)/build.time \
	  verilator --binary -j $(SCAN_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps \
	    --top-module scan_shift_tb -I$(SCAN_DIR)/$(1) -Mdir $(SCAN_DIR)/$(1)/obj -o scan_shift \
	    --output-split-cfuncs 2000 -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' \
	    $(SCAN_SOURCES) $(SCAN_DIR)/cells.v $(2) > $(SCAN_DIR)/$(1)/build.log 2>&1 \
	  || { tail -n 30 $(SCAN_DIR)/$(1)/build.log; echo "bench build failed, see $(SCAN_DIR)/$(1)/build.log"; exit 1; }
	cp $(SCAN_DIR)/$(1)/obj/scan_shift $$@
	@cat $(SCAN_DIR)/$(1)/build.time
endef

.PHONY: FORCE_SCAN
FORCE_SCAN:

$(eval $(call scan_bench_build,shift,$(SCAN_NETLIST)))
$(eval $(call scan_bench_build,cut,$(SCAN_DIR)/cut/netlist.v))

# The default inputs come from the flow's stitch and final stages
build/flow/final/final.v: | build/flow/final/final.odb
build/flow/scan_chains.csv: | build/flow/6_stitch.odb

# Bench run: $(1) bench folder, $(2) chain table, $(3) log
scan_bench_run = timeout $(SCAN_TIMEOUT) $(SCAN_DIR)/$(1)/scan_shift +chains=$(2) > $(3) 2>&1

scan-shift: $(SCAN_DIR)/shift/scan_shift $(CHAINS)
	$(SCAN_BENCH) table $(CHAINS) $(SCAN_DIR)/shift/chains.txt
	@/usr/bin/time -f '%e s elapsed, %M KB peak' -o $(SCAN_DIR)/shift/run.time \
	  $(call scan_bench_run,shift,$(SCAN_DIR)/shift/chains.txt,$(SCAN_DIR)/shift/run.log); \
	  status=$$?; cat $(SCAN_DIR)/shift/run.log; cat $(SCAN_DIR)/shift/run.time; \
	  if [ $$status -ne 0 ]; then echo "SCAN SHIFT FAIL: the bench exited with status $$status"; exit 1; fi
	@grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/shift/run.log && ! grep -q 'FAIL' $(SCAN_DIR)/shift/run.log \
	  || { echo "SCAN SHIFT FAIL: no pass line in the log"; exit 1; }

# Failing cases
# A netlist with one chain's SI moved to the previous flop's D net and another
# chain's SI tied low, and a chain list with one length off by one. Each must
# fail with exactly those chains named.
$(SCAN_DIR)/cut/netlist.v: $(SCAN_NETLIST) $(CHAINS) tests/scan/scan_bench.py
	@mkdir -p $(@D)
	$(SCAN_BENCH) cut $(SCAN_NETLIST) $(CHAINS) $@.new --to-d $(SCAN_CUT_TO_D) --to-constant $(SCAN_CUT_TO_CONSTANT)
	mv $@.new $@

scan-shift-fails: $(SCAN_DIR)/shift/scan_shift $(SCAN_DIR)/cut/scan_shift
	$(SCAN_BENCH) table $(CHAINS) $(SCAN_DIR)/cut/chains.txt
	@if $(call scan_bench_run,cut,$(SCAN_DIR)/cut/chains.txt,$(SCAN_DIR)/cut/run.log); then \
	  cat $(SCAN_DIR)/cut/run.log; echo "the scan shift bench passed a netlist with two cut chains"; exit 1; fi
	@grep 'FAIL' $(SCAN_DIR)/cut/run.log
	$(SCAN_BENCH) expect $(SCAN_DIR)/cut/run.log $(CHAINS) --failing $(SCAN_CUT_TO_D) $(SCAN_CUT_TO_CONSTANT)
	$(SCAN_BENCH) relength $(CHAINS) $(SCAN_DIR)/shift/wrong_length.csv --chain $(SCAN_WRONG_LENGTH)
	$(SCAN_BENCH) table $(SCAN_DIR)/shift/wrong_length.csv $(SCAN_DIR)/shift/wrong_length.txt
	@if $(call scan_bench_run,shift,$(SCAN_DIR)/shift/wrong_length.txt,$(SCAN_DIR)/shift/wrong_length.log); then \
	  cat $(SCAN_DIR)/shift/wrong_length.log; echo "the scan shift bench passed a wrong chain length"; exit 1; fi
	@grep 'FAIL' $(SCAN_DIR)/shift/wrong_length.log
	$(SCAN_BENCH) expect $(SCAN_DIR)/shift/wrong_length.log $(SCAN_DIR)/shift/wrong_length.csv --failing $(SCAN_WRONG_LENGTH)
	@echo "the scan shift bench rejects both broken cases, as it must"
