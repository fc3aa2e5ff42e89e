# Flow stages of the ssf block, from synthesis through placement

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_LOGS = $(FLOW_BUILD)/logs

export FLOW_HOME FLOW_BUILD
export PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_HOME)/flow/config.mk WORK_HOME=$(abspath $(FLOW_BUILD))
# Each stage runs at a fixed thread count so that its results repeat.
OPENROAD_THREADS = 4
OPENROAD = openroad -threads $(OPENROAD_THREADS) -no_init -exit

FLOW_SOURCES = flow/load.tcl $(wildcard constraints/*.sdc)

.PHONY: synth floorplan place check-floorplan check-constraints check-constraints-func check-constraints-shift

# Synthesis
$(FLOW_BUILD)/1_synth.odb: $(wildcard rtl/*.v) flow/config.mk constraints/ssf_func.sdc
	$(ORFS) synth
	cp $(FLOW_BUILD)/results/asap7/ssf/base/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(FLOW_BUILD)/results/asap7/ssf/base/1_synth.odb $@

synth: $(FLOW_BUILD)/1_synth.odb

# Own stages, each from the database of the one before
define flow_stage
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(2).odb flow/$(3).tcl $(FLOW_SOURCES)
	mkdir -p $(FLOW_LOGS)
	$$(OPENROAD) flow/$(3).tcl > $(FLOW_LOGS)/$(1).log 2>&1 || (tail -20 $(FLOW_LOGS)/$(1).log; false)
endef

$(eval $(call flow_stage,2_1_floorplan,1_synth,floorplan))
$(eval $(call flow_stage,2_2_macros,2_1_floorplan,macros))
$(eval $(call flow_stage,2_3_tapcell,2_2_macros,tapcell))
$(eval $(call flow_stage,2_4_pdn,2_3_tapcell,pdn))
$(eval $(call flow_stage,2_5_scan,2_4_pdn,scan))
$(eval $(call flow_stage,3_1_global_place,2_5_scan,global_place))
$(eval $(call flow_stage,3_2_scan_stitch,3_1_global_place,scan_stitch))
$(eval $(call flow_stage,3_place,3_2_scan_stitch,place))

$(FLOW_BUILD)/3_place.odb: flow/layout_image.py

# Global placement gives the same database at four and eight threads.
$(FLOW_BUILD)/3_1_global_place.odb: private OPENROAD_THREADS = 8

floorplan: $(FLOW_BUILD)/2_5_scan.odb
place: $(FLOW_BUILD)/3_place.odb

# Checks of the placed block
check-floorplan: $(FLOW_BUILD)/3_place.odb
	CHECK_DB=$(FLOW_BUILD)/3_place.odb CHECK_CHAINS=$(FLOW_BUILD)/scan_chains.txt $(OPENROAD) scripts/check_floorplan.tcl

check-constraints: check-constraints-func check-constraints-shift

check-constraints-func check-constraints-shift: check-constraints-%: $(FLOW_BUILD)/3_place.odb
	CHECK_DB=$(FLOW_BUILD)/3_place.odb CHECK_MODE=$* $(OPENROAD) scripts/check_constraints.tcl
