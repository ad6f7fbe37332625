# Layout checks on the stitched and final databases, and their failing cases

FLOW_DIR ?= build/flow
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 2
CHECK_SCRIPT := scripts/check_floorplan.tcl
CHECK_SCRIPT_FILES := $(CHECK_SCRIPT) scripts/net_source.tcl
CHECK_CASES := $(FLOW_DIR)/cases

.PHONY: layout-check stitch-check layout-check-fails

layout-check: $(FLOW_DIR)/final/final.odb
	CHECK_ODB=$< CHECK_REPORT=$(FLOW_DIR)/reports/layout_check.rpt $(CHECK_OPENROAD) $(CHECK_SCRIPT)

stitch-check: $(FLOW_DIR)/6_stitch.odb
	CHECK_ODB=$< CHECK_REPORT=$(FLOW_DIR)/reports/stitch_check.rpt $(CHECK_OPENROAD) $(CHECK_SCRIPT)

# Failing cases
# Each case breaks one target in a copy of a real database. The check must
# fail on the copy with the case's message, and that message must not already
# appear for the database it was copied from. Cases without scan chains start
# from the placed database and skip the chain part.
CHECK_PLACED := $(FLOW_DIR)/5_place.odb
CHECK_STITCHED := $(FLOW_DIR)/6_stitch.odb

# Checks of the two source databases, which may fail for their own reasons
$(CHECK_CASES)/source_place.check: $(CHECK_PLACED) $(CHECK_SCRIPT_FILES)
	@mkdir -p $(@D)
	@CHECK_ODB=$< CHECK_CHAINS=0 CHECK_REPORT=$(@:.check=.rpt) $(CHECK_OPENROAD) $(CHECK_SCRIPT) > $@.new 2>&1 || true
	@grep -q '^layout check: ' $@.new || { cat $@.new; echo "the layout check did not finish on $<"; exit 1; }
	@mv $@.new $@

$(CHECK_CASES)/source_stitch.check: $(CHECK_STITCHED) $(CHECK_SCRIPT_FILES)
	@mkdir -p $(@D)
	@CHECK_ODB=$< CHECK_CHAINS=1 CHECK_REPORT=$(@:.check=.rpt) $(CHECK_OPENROAD) $(CHECK_SCRIPT) > $@.new 2>&1 || true
	@grep -q '^layout check: ' $@.new || { cat $@.new; echo "the layout check did not finish on $<"; exit 1; }
	@mv $@.new $@

# Arguments: case name, source (place or stitch), chain check, expected message
define layout_case
.PHONY: layout-case-$(1)
layout-check-fails: layout-case-$(1)
layout-case-$(1): $(CHECK_CASES)/source_$(2).check tests/cases/layout_$(1).tcl
	SOURCE_ODB=$(if $(filter stitch,$(2)),$(CHECK_STITCHED),$(CHECK_PLACED)) CASE_ODB=$(CHECK_CASES)/$(1).odb \
	  $(CHECK_OPENROAD) tests/cases/layout_$(1).tcl > $(CHECK_CASES)/$(1).log 2>&1 \
	  || { tail -n 20 $(CHECK_CASES)/$(1).log; echo "the $(1) case could not be built"; exit 1; }
	@if CHECK_ODB=$(CHECK_CASES)/$(1).odb CHECK_CHAINS=$(3) CHECK_REPORT=$(CHECK_CASES)/$(1).rpt \
	    $(CHECK_OPENROAD) $(CHECK_SCRIPT) > $(CHECK_CASES)/$(1).check 2>&1; then \
	  echo "the layout check passed the $(1) case"; exit 1; \
	fi
	@grep -Eq '$(4)' $(CHECK_CASES)/$(1).check \
	  || { tail -n 30 $(CHECK_CASES)/$(1).check; echo "the layout check failed the $(1) case for another reason"; exit 1; }
	@if grep -Eq '$(4)' $(CHECK_CASES)/source_$(2).check; then \
	  echo "the $(1) message already appears for the source database"; exit 1; \
	fi
	@echo "the layout check rejects the $(1) case, as it must"
endef

$(eval $(call layout_case,keepout_cell,place,0,keep-out: cells in the keep-out 1: ))
$(eval $(call layout_case,keepout_wire,place,0,keep-out: wires with metal below M4 in the keep-out 1: .* on M2))
$(eval $(call layout_case,m8_wire,place,0,routing layers: signal wires above M7 1: .* on M8))
$(eval $(call layout_case,slvt_share,place,0,SLVT share: .* above 35 %))
$(eval $(call layout_case,utilization,place,0,utilization: utilization without fill and decap is .* above 75 %))
$(eval $(call layout_case,chain_cut,stitch,1,scan chains: scan chain [0-9]+ is broken after))
$(eval $(call layout_case,chain_hclk,stitch,1,scan chains: scan chain [0-9]+ mixes clocks))
$(eval $(call layout_case,chain_first_stage,stitch,1,scan chains: scan chain [0-9]+ ends on the synchronizer first stage))
