# Liberty models of the hand-off against flat timing of the final layout

# The views stage's own settings, should this file be read first
VIEWS_DIR ?= build/views
VIEWS_CORNERS ?= ss tt ff

VIEWS_CHECK_DIR := build/views_check
VIEWS_CHECK_THREADS := 2
# Largest difference between model and flat slack at any port, in ps. With the
# derates off on both sides, run r18's input constraints matched flat timing to
# 0.01 ps, and the output tables are close to linear around the 4 fF load, so
# 3 ps leaves room for rounding and interpolation only.
VIEWS_CHECK_TOLERANCE := 3.0
# 0 drops the derates on both sides, to measure the model's own error.
VIEWS_CHECK_DERATES := 1
# The shifted-arc case reuses one corner's flat timing.
VIEWS_CHECK_CASE_CORNER := tt
VIEWS_CHECK_CASE_PORT := eng5_req_valid
VIEWS_CHECK_CASE_DIR := $(VIEWS_CHECK_DIR)/cases/shifted_arc

# $(1) corner, $(2) step, $(3) folder, $(4) model
VIEWS_CHECK_RUN = mkdir -p $(3) && \
  FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$(1) VIEWS_CHECK_STEP=$(2) VIEWS_CHECK_DIR=$(3) \
  VIEWS_CHECK_LIB=$(4) VIEWS_CHECK_TOLERANCE=$(VIEWS_CHECK_TOLERANCE) VIEWS_CHECK_DERATES=$(VIEWS_CHECK_DERATES) \
  /usr/bin/time -f '%e s elapsed, %M KB peak' -o $(3)/$(2).time \
  $(if $(filter flat,$(2)),openroad -no_init -no_splash,sta -no_init -no_splash) -exit -threads $(VIEWS_CHECK_THREADS) \
  scripts/views_model_check.tcl > $(3)/$(2).log 2>&1

VIEWS_CHECK_TCL := scripts/views_model_check.tcl scripts/views_model_check.py flow/settings.tcl flow/libraries.tcl

.PHONY: views-check views-check-fails $(addprefix views-check-,$(VIEWS_CORNERS))

views-check: $(addprefix views-check-,$(VIEWS_CORNERS))

# Flat timing of one corner, with the wrapper and the model's constraints
$(VIEWS_CHECK_DIR)/%/flat.slacks: $(VIEWS_DIR)/tonlesap_mmu.%.spef $(VIEWS_DIR)/tonlesap_mmu.%.lib \
    $(VIEWS_CHECK_TCL) $(FLOW_SDC_FILES)
	rm -f $@
	$(call VIEWS_CHECK_RUN,$*,flat,$(@D),) \
	  || { tail -n 30 $(@D)/flat.log; echo "flat timing at $* failed, see $(@D)/flat.log"; exit 1; }

# The model of one corner against its flat timing
$(addprefix views-check-,$(VIEWS_CORNERS)): views-check-%: $(VIEWS_CHECK_DIR)/%/flat.slacks $(VIEWS_DIR)/tonlesap_mmu.%.lib
	rm -f $(addprefix $(VIEWS_CHECK_DIR)/$*/,model.slacks compare.txt summary.txt faults.txt)
	$(call VIEWS_CHECK_RUN,$*,model,$(VIEWS_CHECK_DIR)/$*,$(VIEWS_DIR)/tonlesap_mmu.$*.lib) \
	  || { tail -n 40 $(VIEWS_CHECK_DIR)/$*/model.log; echo "the model check failed at $*, see $(VIEWS_CHECK_DIR)/$*/compare.txt"; exit 1; }
	@cat $(VIEWS_CHECK_DIR)/$*/summary.txt
	@grep -q '^PASS $*:' $(VIEWS_CHECK_DIR)/$*/model.log \
	  || { echo "the model check at $* ended without a verdict"; exit 1; }

# The check must reject a model whose setup of one input is 50 ps later, and
# the port's slack must move by exactly that against the same model unshifted.
# The unshifted model runs beside it, so the case holds whatever its verdict.
views-check-fails: $(VIEWS_CHECK_DIR)/$(VIEWS_CHECK_CASE_CORNER)/flat.slacks $(VIEWS_DIR)/tonlesap_mmu.$(VIEWS_CHECK_CASE_CORNER).lib
	rm -rf $(VIEWS_CHECK_CASE_DIR)
	@mkdir -p $(VIEWS_CHECK_CASE_DIR)/base $(VIEWS_CHECK_CASE_DIR)/shifted
	for folder in base shifted; do \
	  cp $(addprefix $(VIEWS_CHECK_DIR)/$(VIEWS_CHECK_CASE_CORNER)/,flat.slacks flat.source wrapper.v model.sdc) $(VIEWS_CHECK_CASE_DIR)/$$folder/ || exit 1; \
	done
	$(PYTHON_EXE) tests/cases/views_model_shifted_arc.py shift --port $(VIEWS_CHECK_CASE_PORT) \
	  --lib $(VIEWS_DIR)/tonlesap_mmu.$(VIEWS_CHECK_CASE_CORNER).lib --out $(VIEWS_CHECK_CASE_DIR)/shifted.lib
	-$(call VIEWS_CHECK_RUN,$(VIEWS_CHECK_CASE_CORNER),model,$(VIEWS_CHECK_CASE_DIR)/base,$(VIEWS_DIR)/tonlesap_mmu.$(VIEWS_CHECK_CASE_CORNER).lib)
	@test -s $(VIEWS_CHECK_CASE_DIR)/base/model.slacks \
	  || { tail -n 30 $(VIEWS_CHECK_CASE_DIR)/base/model.log; echo "the unshifted model could not be timed"; exit 1; }
	@if $(call VIEWS_CHECK_RUN,$(VIEWS_CHECK_CASE_CORNER),model,$(VIEWS_CHECK_CASE_DIR)/shifted,$(VIEWS_CHECK_CASE_DIR)/shifted.lib); then \
	  echo "the model check passed a model with a shifted setup arc"; exit 1; \
	fi
	@grep -q '^FAIL $(VIEWS_CHECK_CASE_CORNER): $(VIEWS_CHECK_CASE_PORT) (in, [a-z]* setup) differs' $(VIEWS_CHECK_CASE_DIR)/shifted/faults.txt \
	  || { tail -n 30 $(VIEWS_CHECK_CASE_DIR)/shifted/model.log; echo "the model check failed for another reason"; exit 1; }
	$(PYTHON_EXE) tests/cases/views_model_shifted_arc.py verify --port $(VIEWS_CHECK_CASE_PORT) \
	  --base $(VIEWS_CHECK_CASE_DIR)/base/model.slacks --case $(VIEWS_CHECK_CASE_DIR)/shifted/model.slacks
	@echo "the model check rejects the model with a shifted setup arc, as it must"
