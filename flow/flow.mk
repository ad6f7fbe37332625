# Flow through placement: ORFS synthesis, then the project's own stages

FLOW_DIR     := build/flow
FLOW_STAMPS  := $(FLOW_DIR)/stamps
# Each stage runs alone in the whole run, so it takes most of the machine. A
# target-specific thread count would pass to every stage that a target pulls
# in, which is how r22's stages all ran on 12 while this said 8.
FLOW_THREADS := 12
DESIGN_JSON  ?= design.json
FLOW_RTL     := $(shell jq -r '.files[]' $(DESIGN_JSON) 2>/dev/null)
FLOW_SDC     := constraints/func.sdc
FLOW_SDC_FILES := $(FLOW_SDC) constraints/interfaces.sdc constraints/crossings.sdc constraints/multicycle.sdc
FLOW_TCL     := flow/settings.tcl flow/common.tcl
FLOW_ECO_TCL := flow/eco_common.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_report.tcl

# The platform overwrites DONT_USE_CELLS in its own config, so the list goes on
# make's command line. DFFHQx4 is barred because it has no scan twin.
FLOW_SYNTH_SETTINGS := NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
FLOW_SYNTH_ARGS := DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_DIR)/orfs \
  PROJECT_ROOT=$(CURDIR) \
  RTL_FILES="$(abspath $(FLOW_RTL))" \
  $(FLOW_SYNTH_SETTINGS)
FLOW_ORFS_NETLIST := $(CURDIR)/$(FLOW_DIR)/orfs/results/asap7/tonlesap_mmu/base/1_2_yosys.v
FLOW_ORFS_REPORTS := $(FLOW_DIR)/orfs/reports/asap7/tonlesap_mmu/base

FLOW_OPENROAD = mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports && \
  $(3) FLOW_DIR=$(FLOW_DIR) SDC_FILE=$(FLOW_SDC) QT_QPA_PLATFORM=offscreen \
  /usr/bin/time -f '%e s elapsed, %M KB peak' -o $(FLOW_DIR)/reports/$(1).time \
  openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1 \
  || { tail -n 30 $(FLOW_DIR)/logs/$(1).log; echo "$(1) failed, see $(FLOW_DIR)/logs/$(1).log"; exit 1; }

.PHONY: synth floorplan pdn scan place stitch cts grt route eco floorplan-check floorplan-check-fails pdn-rail-check-fails flow-inputs

synth: $(FLOW_DIR)/synth/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
scan: $(FLOW_DIR)/4_scan.odb
place: $(FLOW_DIR)/5_place.odb
stitch: $(FLOW_DIR)/6_stitch.odb
cts: $(FLOW_DIR)/7_cts.odb
grt: $(FLOW_DIR)/8_grt.odb
route: $(FLOW_DIR)/9_route.odb
eco: $(FLOW_DIR)/10_eco.odb

# Content stamps
# Each stamp holds a hash of its stage's inputs and is rewritten only when that
# hash changes, so a stage reruns on a change of content and never on a date.
flow-inputs:
	@test -n "$(FLOW_RTL)" || { echo "no RTL files listed in $(DESIGN_JSON)"; exit 1; }

define flow_stamp
$(FLOW_STAMPS)/$(1).hash: flow-inputs $(2)
	@mkdir -p $$(@D)
	@cat $(2) > $$@.in
	@echo '$(3)' >> $$@.in
	@sha256sum < $$@.in > $$@.new
	@rm $$@.in
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# The synthesis stamp holds no absolute path, so that a finished build folder can
# be moved and a checkout elsewhere finds it current. It takes the RTL file list
# rather than the whole design file, whose bench list would otherwise rerun the flow.
$(eval $(call flow_stamp,synth,$(FLOW_RTL) flow/config.mk flow/synth_report.tcl flow/settings.tcl,$(FLOW_SYNTH_SETTINGS) $(FLOW_RTL)))
$(eval $(call flow_stamp,floorplan,$(FLOW_STAMPS)/synth.hash flow/floorplan.tcl $(FLOW_TCL),))
$(eval $(call flow_stamp,pdn,$(FLOW_STAMPS)/floorplan.hash flow/pdn.tcl $(FLOW_TCL),))
$(eval $(call flow_stamp,scan,$(FLOW_STAMPS)/pdn.hash flow/scan_swap.tcl flow/scan_common.tcl $(FLOW_TCL),))
$(eval $(call flow_stamp,place,$(FLOW_STAMPS)/scan.hash flow/place.tcl flow/libraries.tcl $(FLOW_TCL) $(FLOW_SDC_FILES),))
$(eval $(call flow_stamp,stitch,$(FLOW_STAMPS)/place.hash flow/scan_stitch.tcl flow/scan_common.tcl $(FLOW_TCL),))
$(eval $(call flow_stamp,cts,$(FLOW_STAMPS)/stitch.hash flow/cts.tcl flow/cts_port_registers.tcl flow/libraries.tcl $(FLOW_TCL) $(FLOW_SDC_FILES),))
$(eval $(call flow_stamp,grt,$(FLOW_STAMPS)/cts.hash flow/grt.tcl flow/libraries.tcl $(FLOW_TCL) $(FLOW_SDC_FILES),))
$(eval $(call flow_stamp,route,$(FLOW_STAMPS)/grt.hash flow/drt.tcl $(FLOW_TCL),))
$(eval $(call flow_stamp,eco,$(FLOW_STAMPS)/route.hash $(FLOW_ECO_TCL) flow/libraries.tcl $(FLOW_TCL) $(FLOW_SDC_FILES),))

# Synthesis
$(FLOW_DIR)/synth/1_synth.v: $(FLOW_STAMPS)/synth.hash
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/synth
	rm -f $@
	/usr/bin/time -f '%e s elapsed, %M KB peak' -o $(FLOW_DIR)/reports/1_synth.time \
	  $(MAKE) -C $(FLOW_HOME) $(FLOW_SYNTH_ARGS) clean_synth $(FLOW_ORFS_NETLIST) \
	  > $(FLOW_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/logs/1_synth.log; echo "synthesis failed, see $(FLOW_DIR)/logs/1_synth.log"; exit 1; }
	cp $(FLOW_ORFS_REPORTS)/synth_stat.txt $(FLOW_DIR)/reports/synth_stat.txt
	cp $(FLOW_ORFS_NETLIST) $@.new
	$(call FLOW_OPENROAD,1_synth_report,flow/synth_report.tcl,NETLIST=$@.new)
	mv $@.new $@

# Stages after synthesis
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.hash | $(FLOW_DIR)/synth/1_synth.v
	rm -f $@
	$(call FLOW_OPENROAD,2_floorplan,flow/floorplan.tcl)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_STAMPS)/pdn.hash | $(FLOW_DIR)/2_floorplan.odb
	rm -f $@
	$(call FLOW_OPENROAD,3_pdn,flow/pdn.tcl)

$(FLOW_DIR)/4_scan.odb: $(FLOW_STAMPS)/scan.hash | $(FLOW_DIR)/3_pdn.odb
	rm -f $@
	$(call FLOW_OPENROAD,4_scan,flow/scan_swap.tcl)

$(FLOW_DIR)/5_place.odb: $(FLOW_STAMPS)/place.hash | $(FLOW_DIR)/4_scan.odb
	rm -f $@
	$(call FLOW_OPENROAD,5_place,flow/place.tcl)

$(FLOW_DIR)/6_stitch.odb: $(FLOW_STAMPS)/stitch.hash | $(FLOW_DIR)/5_place.odb
	rm -f $@
	$(call FLOW_OPENROAD,6_stitch,flow/scan_stitch.tcl)

$(FLOW_DIR)/7_cts.odb: $(FLOW_STAMPS)/cts.hash | $(FLOW_DIR)/6_stitch.odb
	rm -f $@
	$(call FLOW_OPENROAD,7_cts,flow/cts.tcl)

$(FLOW_DIR)/8_grt.odb: $(FLOW_STAMPS)/grt.hash | $(FLOW_DIR)/7_cts.odb
	rm -f $@
	$(call FLOW_OPENROAD,8_grt,flow/grt.tcl)

# Detailed routing
# The router's input takes 1.2 GB without fill (pin access on run r15's
# database), and its memory then grows with the routed wire more than with the
# threads. Twelve threads kept the first pass of run r04, the one attempt without
# fill, within the machine's 48 GB, and the stage runs with nothing beside it.
ROUTE_THREADS := 12
$(FLOW_DIR)/9_route.odb: private FLOW_THREADS := $(ROUTE_THREADS)
$(FLOW_DIR)/9_route.odb: $(FLOW_STAMPS)/route.hash | $(FLOW_DIR)/8_grt.odb
	rm -f $@
	$(call FLOW_OPENROAD,9_route,flow/drt.tcl)

# Repair on the routed design
# Three sessions one after another: repair and global routes, detailed routing
# of the whole block again from the guides of every net, figures. The detailed
# router holds the whole block (48.9 GB in the route stage), so this stage too
# runs alone.
$(FLOW_DIR)/10_eco.odb: private FLOW_THREADS := $(ROUTE_THREADS)
$(FLOW_DIR)/10_eco.odb: $(FLOW_STAMPS)/eco.hash | $(FLOW_DIR)/9_route.odb
	rm -f $@ $(FLOW_DIR)/10_eco_placed.odb $(FLOW_DIR)/10_eco_routed.odb
	$(call FLOW_OPENROAD,10_eco,flow/eco.tcl)
	$(call FLOW_OPENROAD,10_eco_route,flow/eco_route.tcl)
	$(call FLOW_OPENROAD,10_eco_report,flow/eco_report.tcl)
	rm -f $(FLOW_DIR)/10_eco_placed.odb

# Floorplan targets
floorplan-check: $(FLOW_DIR)/5_place.odb
	CHECK_ODB=$(FLOW_DIR)/5_place.odb CHECK_CHAINS=0 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The check must reject a placed design whose way 1 of bank 2 is mirrored.
floorplan-check-fails: $(FLOW_DIR)/5_place.odb
	@mkdir -p $(FLOW_DIR)/cases
	FLOW_DIR=$(FLOW_DIR) openroad -no_init -no_splash -exit tests/cases/floorplan_mirrored_way.tcl \
	  > $(FLOW_DIR)/cases/mirrored_way.log 2>&1
	@if CHECK_ODB=$(FLOW_DIR)/cases/mirrored_way.odb CHECK_CHAINS=0 \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/cases/mirrored_way.check 2>&1; then \
	  echo "the floorplan check passed a mirrored way 1"; exit 1; \
	fi
	@grep -q 'gen_bank\[2\].*orientation' $(FLOW_DIR)/cases/mirrored_way.check \
	  || { cat $(FLOW_DIR)/cases/mirrored_way.check; echo "the floorplan check failed for another reason"; exit 1; }
	@echo "the floorplan check rejects the mirrored way, as it must"

# The grid stage's rail check must reject a rail whose vias are cut out.
pdn-rail-check-fails: $(FLOW_DIR)/3_pdn.odb
	@mkdir -p $(FLOW_DIR)/cases
	@if FLOW_DIR=$(FLOW_DIR) openroad -no_init -no_splash -exit tests/cases/pdn_rail_cut.tcl \
	    > $(FLOW_DIR)/cases/rail_cut.log 2>&1; then \
	  echo "the rail check passed a rail without vias"; exit 1; \
	fi
	@grep -q 'VSS rail at y' $(FLOW_DIR)/cases/rail_cut.log \
	  || { cat $(FLOW_DIR)/cases/rail_cut.log; echo "the rail check failed for another reason"; exit 1; }
	@echo "the rail check rejects a rail without vias, as it must"

# Cells by unit
# The same synthesis with the hierarchy kept, so that each unit's cells can be counted.
# Flat synthesis optimizes across the units, so its total is a few percent lower.
UNIT_COUNT_DIR := build/unit_count
UNIT_COUNT_STAT := $(UNIT_COUNT_DIR)/orfs/reports/asap7/tonlesap_mmu/base/synth_stat.txt

.PHONY: unit-count
unit-count: $(FLOW_STAMPS)/synth.hash
	@mkdir -p $(UNIT_COUNT_DIR)
	$(MAKE) -C $(FLOW_HOME) $(subst $(FLOW_DIR)/orfs,$(UNIT_COUNT_DIR)/orfs,$(FLOW_SYNTH_ARGS)) \
	  SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 clean_synth \
	  $(CURDIR)/$(UNIT_COUNT_DIR)/orfs/results/asap7/tonlesap_mmu/base/1_2_yosys.v \
	  > $(UNIT_COUNT_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(UNIT_COUNT_DIR)/synth.log; echo "synthesis failed, see $(UNIT_COUNT_DIR)/synth.log"; exit 1; }
	awk '/^=== /{unit = $$2; sub(/\$$.*/, "", unit)} / cells$$/{if (unit != "") {count[unit] += $$1; copies[unit]++}; unit = ""} \
	  END {for (u in count) if (u != "design") printf "%-16s %3d %8d\n", u, copies[u], count[u]}' $(UNIT_COUNT_STAT) \
	  | sort -k3 -rn > $(UNIT_COUNT_DIR)/units.txt
	@test -s $(UNIT_COUNT_DIR)/units.txt || { echo "no unit counts in $(UNIT_COUNT_STAT)"; exit 1; }
	@cat $(UNIT_COUNT_DIR)/units.txt
