# Final stage, GDS and hand-off views, after the stages of flow/flow.mk

FINAL_INPUT ?= $(FLOW_DIR)/10_eco.odb
# The stamp of the stage that wrote FINAL_INPUT, named after it (10_eco.odb: eco)
FINAL_INPUT_STAMP = $(FLOW_STAMPS)/$(lastword $(subst _, ,$(basename $(notdir $(FINAL_INPUT))))).hash
# FINAL_TRIAL=1 runs the stage and the views on a placed database, such as
# 5_place.odb, with ideal clocks and parasitics estimated from placement.
FINAL_TRIAL ?= 0
FINAL_DIR := $(FLOW_DIR)/final
FINAL_TCL := flow/final.tcl flow/libraries.tcl $(FLOW_TCL)

VIEWS_DIR     := build/views
VIEWS_CORNERS := ss tt ff
VIEWS_MODES   := func shift bist
VIEWS_SDC_FILES := $(foreach mode,$(VIEWS_MODES),constraints/$(mode).sdc) \
  constraints/interfaces.sdc constraints/crossings.sdc
VIEWS_LAYOUT := $(addprefix $(VIEWS_DIR)/tonlesap_mmu.,lef $(addsuffix .spef,$(VIEWS_CORNERS)))
VIEWS := $(addprefix $(VIEWS_DIR)/tonlesap_mmu.,lef v bumps.csv power_sources.toml \
  $(addsuffix .sdc,$(VIEWS_MODES)) $(addsuffix .spef,$(VIEWS_CORNERS)) $(addsuffix .lib,$(VIEWS_CORNERS)))

# Streaming
# KLayout finds the .lyt's LEF files relative to the DEF's folder. Streamed
# from any other folder, the GDS loses the LEF vias with warnings only, so the
# .lyt is written for the DEF's own folder and the result is checked.
FINAL_PLATFORM := $(FLOW_HOME)/platforms/asap7
FINAL_LEFS := $(FINAL_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(FINAL_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(FINAL_PLATFORM)/lef/fakeram_256x128.lef
FINAL_GDS_FILES := $(foreach flavour,L R SL,$(FINAL_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
# The platform has no layout for fakeram_256x128, so its cell stays empty,
# as the platform's own GDS_ALLOW_EMPTY does for fakeram.*. No other cell may.
FINAL_GDS_ALLOW_EMPTY := ^fakeram_256x128$$

# $(1) folder that the LEF paths count from, $(2) DEF, $(3) GDS, $(4) log name
FINAL_STREAM = mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports && \
  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $(FINAL_PLATFORM)/KLayout/asap7.lyt --output $(dir $(3))klayout.lyt \
    --lef-files $(FINAL_LEFS) --reference-dir $(1) && \
  GDS_ALLOW_EMPTY='$(FINAL_GDS_ALLOW_EMPTY)' QT_QPA_PLATFORM=offscreen \
  /usr/bin/time -f '%e s elapsed, %M KB peak' -o $(FLOW_DIR)/reports/$(4).time \
  klayout -zz -rd design_name=tonlesap_mmu -rd in_def=$(2) -rd in_files="$(FINAL_GDS_FILES)" \
    -rd seal_file= -rd layer_map= -rd out_file=$(3) -rd tech_file=$(dir $(3))klayout.lyt \
    -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/logs/$(4).log 2>&1 \
  || { tail -n 30 $(FLOW_DIR)/logs/$(4).log; echo "$(4) failed, see $(FLOW_DIR)/logs/$(4).log"; exit 1; }

FINAL_GDS_CHECK = $(PYTHON_EXE) flow/final_gds_check.py --gds $(2) --def $(1) \
  --log $(FLOW_DIR)/logs/$(3).log > $(FLOW_DIR)/reports/$(3).rpt

.PHONY: final views final-gds-check-fails views-model-check-fails

final: $(FINAL_DIR)/final.odb $(FINAL_DIR)/final.gds
views: $(VIEWS)

$(eval $(call flow_stamp,final,$(FINAL_INPUT_STAMP) $(FINAL_TCL) $(FLOW_SDC_FILES),$(FINAL_INPUT) $(FINAL_TRIAL)))
$(eval $(call flow_stamp,final_gds,$(FLOW_STAMPS)/final.hash flow/final_gds_check.py flow/final.mk,))
$(eval $(call flow_stamp,views,$(FLOW_STAMPS)/final.hash flow/views_layout.tcl flow/views_sdc.tcl flow/views_timing.tcl flow/libraries.tcl $(FLOW_TCL) $(VIEWS_SDC_FILES),))

# Final stage
$(FINAL_DIR)/final.odb: $(FLOW_STAMPS)/final.hash | $(FINAL_INPUT)
	rm -f $@
	$(call FLOW_OPENROAD,final,flow/final.tcl,FINAL_INPUT=$(FINAL_INPUT) FINAL_TRIAL=$(FINAL_TRIAL))

# KLayout picks the format from the file's extension, so the scratch name ends in .gds.
$(FINAL_DIR)/final.gds: $(FLOW_STAMPS)/final_gds.hash | $(FINAL_DIR)/final.odb
	rm -f $@ $(FINAL_DIR)/final.new.gds
	$(call FINAL_STREAM,$(FINAL_DIR),$(FINAL_DIR)/final.def,$(FINAL_DIR)/final.new.gds,final_gds)
	$(call FINAL_GDS_CHECK,$(FINAL_DIR)/final.def,$(FINAL_DIR)/final.new.gds,final_gds) \
	  || { cat $(FLOW_DIR)/reports/final_gds.rpt; rm -f $(FINAL_DIR)/final.new.gds; exit 1; }
	tail -n 1 $(FLOW_DIR)/reports/final_gds.rpt
	mv $(FINAL_DIR)/final.new.gds $@

# The check must reject a GDS streamed with LEF paths that count from another
# folder than the DEF's.
final-gds-check-fails: $(FINAL_DIR)/final.odb
	@mkdir -p $(FLOW_DIR)/cases/lyt_elsewhere
	$(call FINAL_STREAM,$(FLOW_DIR),$(FINAL_DIR)/final.def,$(FLOW_DIR)/cases/lyt_elsewhere/final.gds,lyt_elsewhere)
	@if $(call FINAL_GDS_CHECK,$(FINAL_DIR)/final.def,$(FLOW_DIR)/cases/lyt_elsewhere/final.gds,lyt_elsewhere); then \
	  echo "the GDS check passed a GDS streamed without its LEF files"; exit 1; \
	fi
	@grep -Eq "^log: Warning: (Invalid via name|Macro not found in LEF|Cannot determine routing layers)" $(FLOW_DIR)/reports/lyt_elsewhere.rpt \
	  || { cat $(FLOW_DIR)/reports/lyt_elsewhere.rpt; echo "the GDS check failed for another reason"; exit 1; }
	@echo "the GDS check rejects the GDS streamed without its LEF files, as it must"

# Hand-off views
$(VIEWS_LAYOUT) &: $(FLOW_STAMPS)/views.hash | $(FINAL_DIR)/final.odb
	rm -f $(VIEWS_LAYOUT)
	$(call FLOW_OPENROAD,views_layout,flow/views_layout.tcl,VIEWS_DIR=$(VIEWS_DIR) FINAL_TRIAL=$(FINAL_TRIAL))

$(VIEWS_DIR)/tonlesap_mmu.%.sdc: $(FLOW_STAMPS)/views.hash $(VIEWS_LAYOUT)
	rm -f $@
	$(call FLOW_OPENROAD,views_sdc_$*,flow/views_sdc.tcl,VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=$* FINAL_TRIAL=$(FINAL_TRIAL))

# A model written from an SDC with a driving cell carries that cell's delay in
# every input arc, so the SDC that each model rests on is checked.
VIEWS_MODEL_CHECK = { test -s $(1) || { echo "$(1) is missing"; false; }; } \
  && { ! grep -Eq '(^|[[:space:]])set_driv(ing_cell|e)[[:space:]]' $(1) \
  || { echo "$(1) sets an input driver"; false; }; }

$(VIEWS_DIR)/tonlesap_mmu.%.lib: $(FLOW_STAMPS)/views.hash $(VIEWS_DIR)/tonlesap_mmu.%.spef
	rm -f $@
	$(call FLOW_OPENROAD,views_timing_$*,flow/views_timing.tcl,VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$* FINAL_TRIAL=$(FINAL_TRIAL) \
	  VIEWS_MODEL_SDC=$(FLOW_DIR)/reports/views_timing_$*.sdc)
	$(call VIEWS_MODEL_CHECK,$(FLOW_DIR)/reports/views_timing_$*.sdc) || { rm -f $@; exit 1; }

# The model check must reject the func view, which keeps its driving cells.
views-model-check-fails: $(VIEWS_DIR)/tonlesap_mmu.func.sdc
	@if $(call VIEWS_MODEL_CHECK,$<); then \
	  echo "the model check passed an SDC with driving cells"; exit 1; \
	fi
	@echo "the model check rejects an SDC with driving cells, as it must"

$(VIEWS_DIR)/tonlesap_mmu.v: $(FLOW_STAMPS)/views.hash | $(FINAL_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/final.v $@

$(VIEWS_DIR)/tonlesap_mmu.bumps.csv: $(FLOW_STAMPS)/views.hash | $(FINAL_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/bumps.csv $@

$(VIEWS_DIR)/tonlesap_mmu.power_sources.toml: $(FLOW_STAMPS)/views.hash | $(FINAL_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/power_sources.toml $@
