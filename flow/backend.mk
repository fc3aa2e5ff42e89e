# Flow stages of the ssf block, from the clock tree to the hand-off views

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
VIEWS = $(FLOW_BUILD)/views
KLAYOUT ?= klayout

.PHONY: cts route finish eco views check-clock

$(eval $(call flow_stage,4_cts,3_place,cts))
$(eval $(call flow_stage,5_1_grt,4_cts,route))
$(eval $(call flow_stage,5_2_route,5_1_grt,detail_route))
$(eval $(call flow_stage,5_3_eco,5_2_route,eco))
$(eval $(call flow_stage,6_final,5_4_eco,finish))

$(FLOW_BUILD)/6_final.odb: flow/eco_vt.tcl
$(FLOW_BUILD)/5_3_eco.odb $(FLOW_BUILD)/5_4_eco.odb: flow/eco_clock.tcl

# Second ECO round, on the first round's extraction (see flow/eco.tcl)
$(FLOW_BUILD)/5_4_eco.odb: $(FLOW_BUILD)/5_3_eco.odb flow/eco.tcl $(FLOW_SOURCES)
	mkdir -p $(FLOW_LOGS)
	SSF_ECO_FROM=5_3_eco SSF_ECO_TO=5_4_eco $(OPENROAD) flow/eco.tcl > $(FLOW_LOGS)/5_4_eco.log 2>&1 \
	  || (tail -20 $(FLOW_LOGS)/5_4_eco.log; false)

$(FLOW_BUILD)/6_final.def $(VIEWS)/ssf_slow.spef $(VIEWS)/ssf_fast.spef $(VIEWS)/ssf.v $(VIEWS)/ssf.lef: $(FLOW_BUILD)/6_final.odb

# Detailed routing is most of the run time, and it and the ECO rounds run at
# eight threads.
$(FLOW_BUILD)/5_2_route.odb: private OPENROAD_THREADS = 8
$(FLOW_BUILD)/5_3_eco.odb: private OPENROAD_THREADS = 8
$(FLOW_BUILD)/5_4_eco.odb: private OPENROAD_THREADS = 8

cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_2_route.odb
eco: $(FLOW_BUILD)/5_4_eco.odb
finish: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.png

# GDS
# KLayout reads the LEF paths of its technology file relative to the DEF, so
# each folder with a DEF gets a technology file of its own. The SRAM macros
# have no layout and stay empty cells.
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x32 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define stream_gds
$(1)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(1)
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	  --lef-files $$(STREAM_LEFS) --reference-dir $(1)

$(1)/6_final.gds: $(1)/6_final.def $(1)/klayout.lyt
	GDS_ALLOW_EMPTY='fake(ram|regfile).*' $$(KLAYOUT) -zz -rd design_name=ssf -rd in_def=$$(realpath $$<) \
	  -rd in_files="$$(STREAM_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(1)/klayout.lyt \
	  -rd out_file=$$@ -r $$(FLOW_HOME)/util/def2stream.py > $(1)/6_final_gds.log 2>&1 \
	  || (tail -20 $(1)/6_final_gds.log; rm -f $$@; false)
endef

$(eval $(call stream_gds,$(FLOW_BUILD)))

# Picture of the routed block
$(FLOW_BUILD)/6_final.png: $(FLOW_BUILD)/6_final.def flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $< $@ routed > /dev/null

# Hand-off views
STA ?= sta
VIEW_FILES = $(addprefix $(VIEWS)/,ssf.gds ssf.lef ssf.v ssf_scan_chains.txt ssf_slow.lib ssf_fast.lib \
  ssf_slow.spef ssf_fast.spef ssf_func.sdc ssf_shift.sdc ssf_clock.rpt) $(FLOW_BUILD)/6_final_floorplan.png

views: $(VIEW_FILES)
	@for file in $(VIEW_FILES); do \
	  test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	@ls -l $(VIEW_FILES)

$(VIEWS)/ssf.gds: $(FLOW_BUILD)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

# Abstract
# The rule follows the stream, because finish writes a bloated abstract to
# the same file after the database, which would otherwise keep it from being
# written again.
$(VIEWS)/ssf.lef: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds flow/views_lef.tcl
	rm -f $@
	$(OPENROAD) flow/views_lef.tcl > $(FLOW_LOGS)/views_lef.log 2>&1 || (tail -20 $(FLOW_LOGS)/views_lef.log; rm -f $@; false)

$(VIEWS)/ssf_scan_chains.txt: $(FLOW_BUILD)/6_final.odb $(FLOW_SOURCES) flow/views_scan.tcl
	rm -f $@
	$(OPENROAD) flow/views_scan.tcl > $(FLOW_LOGS)/views_scan.log 2>&1 || (tail -20 $(FLOW_LOGS)/views_scan.log; false)

# Constraints per mode, each written in its own session and read back with
# only the netlist and the Liberty files
$(VIEWS)/ssf_func.sdc $(VIEWS)/ssf_shift.sdc: $(VIEWS)/ssf_%.sdc: $(FLOW_BUILD)/6_final.odb $(VIEWS)/ssf_slow.spef \
  $(VIEWS)/ssf_fast.spef $(VIEWS)/ssf.v $(FLOW_SOURCES) flow/views_sdc.tcl flow/views_sdc_check.tcl
	rm -f $@
	SSF_MODE=$* $(OPENROAD) flow/views_sdc.tcl > $(FLOW_LOGS)/views_$*_sdc.log 2>&1 || (tail -20 $(FLOW_LOGS)/views_$*_sdc.log; rm -f $@; false)
	SSF_MODE=$* $(STA) -no_splash -exit flow/views_sdc_check.tcl > $(FLOW_LOGS)/views_$*_sdc_check.log 2>&1 \
	  || (tail -20 $(FLOW_LOGS)/views_$*_sdc_check.log; rm -f $@; false)

# Timing models, one corner per session, from the functional constraints
$(FLOW_BUILD)/ssf_func_model.sdc: $(VIEWS)/ssf_func.sdc
	sed '/^set_driving_cell/d' $< > $@

$(VIEWS)/ssf_slow.lib: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/ssf_func_model.sdc $(VIEWS)/ssf_slow.spef flow/views.tcl
	SSF_CORNER=SS $(OPENROAD) flow/views.tcl > $(FLOW_LOGS)/views_slow.log 2>&1 || (tail -20 $(FLOW_LOGS)/views_slow.log; false)

$(VIEWS)/ssf_fast.lib: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/ssf_func_model.sdc $(VIEWS)/ssf_fast.spef flow/views.tcl
	SSF_CORNER=FF $(OPENROAD) flow/views.tcl > $(FLOW_LOGS)/views_fast.log 2>&1 || (tail -20 $(FLOW_LOGS)/views_fast.log; false)

# Clock insertion and skew per sink group, by the clock check's own measurement
$(VIEWS)/ssf_clock.rpt: $(FLOW_BUILD)/6_final.odb $(VIEWS)/ssf_slow.spef $(VIEWS)/ssf_fast.spef \
  constraints/ssf_func.sdc scripts/clock_groups.tcl scripts/clock_report.sh
	OPENROAD="$(OPENROAD)" bash scripts/clock_report.sh > $(FLOW_LOGS)/clock_report.log 2>&1 \
	  || (tail -20 $(FLOW_LOGS)/clock_report.log; false)

# Floorplan picture
$(FLOW_BUILD)/6_final_floorplan.png: $(FLOW_BUILD)/6_final.def flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $< $@ floorplan > /dev/null

# Clock tree and cell mix of a stage (CHECK_STAGE), per corner
CHECK_STAGE ?= 6_final
check-clock: $(FLOW_BUILD)/$(CHECK_STAGE).odb
	status=0; \
	for corner in SS:slow FF:fast; do \
	  SSF_DB=$< SSF_CORNER=$${corner%:*} SSF_SPEF=$(if $(filter 6_final,$(CHECK_STAGE)),$(VIEWS)/ssf_$${corner#*:}.spef) \
	    $(OPENROAD) scripts/clock_groups.tcl || status=1; \
	done; \
	SSF_DB=$< $(OPENROAD) scripts/cell_mix.tcl || status=1; \
	exit $$status

# Bump feed points for the drop analysis, from the power grid
signoff/ssf_power.toml: $(FLOW_BUILD)/2_4_pdn.odb scripts/power_sources.tcl
	SSF_DB=$< $(OPENROAD) scripts/power_sources.tcl > $(FLOW_LOGS)/power_sources.log 2>&1 \
	  || (tail -20 $(FLOW_LOGS)/power_sources.log; false)
