ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef PLACE_DIR
include $(ROOT)/flow/flow.mk
endif

CTS_DIR = $(FLOW_BUILD)/cts
ROUTE_DIR = $(FLOW_BUILD)/route
FINAL_DIR = $(FLOW_BUILD)/final
FINAL_DEF = $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS = $(FINAL_DIR)/$(DESIGN).gds
ROUTED_PICTURE ?= $(ROOT)/doc/images/routed.png

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_CELLS:%=$(SRAM_DIR)/lef/%.lef)
GDS_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_CELLS:%=$(SRAM_DIR)/gds/%.gds)

# Options that only the router takes, kept with the team tools
PNR_OPTIONS ?= $(ROOT)/tools/pnr_options.tcl

BACKEND_SCRIPTS = $(ROOT)/flow/settings.tcl $(ROOT)/flow/parasitics.tcl $(FLOW_KIT_VIEWS) $(ROOT)/flow/backend_settings.tcl $(ROOT)/flow/timing_setup.tcl \
  $(ROOT)/flow/clock_report.tcl $(wildcard $(PNR_OPTIONS))
BACKEND_ENV = $(FLOW_ENV) DESIGN=$(DESIGN) SDC=$(FLOW_SDC) PNR_OPTIONS=$(PNR_OPTIONS)

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: cts route final gds routed_picture clock_report

cts: $(CTS_DIR)/cts.odb
route: $(ROUTE_DIR)/route.odb
final: $(FINAL_DIR)/$(DESIGN).odb
gds: $(FINAL_GDS)

# A stage's log ends with its figures; the recipe prints them and the run time.
define run_stage
	cd $(1) && start=$$(date +%s) && $(BACKEND_ENV) $(2) RESULTS=$(1) $(PNR_RUN) $(3) > $(1)/$(4).log 2>&1 \
	  || { tail -20 $(1)/$(4).log; exit 1; }; \
	echo "Runtime $(4): $$(($$(date +%s) - start)) s" | tee -a $(1)/$(4).log
	@grep -h "^Trim\|^Clock\|^Crossing\|^SRAM [a-z]* [a-z]*:\|^Slack\|^Cells" $(1)/$(4).log
endef

# CLOCK TREES AND TIMING REPAIR
$(CTS_DIR)/cts.inputs: $(PLACE_DIR)/placed.odb flow_force
	$(call flow_hash,$@,$(PLACE_DIR)/placed.def $(FLOW_SDC) $(ROOT)/flow/cts.tcl $(ROOT)/flow/scan_enable_tree.tcl $(ROOT)/flow/port_buffers.tcl $(BACKEND_SCRIPTS),$(FLOW_WORDS) $(shell $(PNR_VERSION)))

$(CTS_DIR)/cts.odb: $(CTS_DIR)/cts.inputs
	$(call run_stage,$(CTS_DIR),PLACED_DB=$(PLACE_DIR)/placed.odb,$(ROOT)/flow/cts.tcl,cts)

# GLOBAL ROUTING, ANTENNAS AND DETAILED ROUTING
$(ROUTE_DIR)/route.inputs: $(CTS_DIR)/cts.odb flow_force
	$(call flow_hash,$@,$(CTS_DIR)/cts.def $(FLOW_SDC) $(ROOT)/flow/route.tcl $(ROOT)/flow/port_buffers.tcl $(BACKEND_SCRIPTS),$(FLOW_WORDS) $(shell $(PNR_VERSION)))

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/route.inputs
	$(call run_stage,$(ROUTE_DIR),CTS_DB=$(CTS_DIR)/cts.odb,$(ROOT)/flow/route.tcl,route)
	@grep -h "^Total  " $(ROUTE_DIR)/route.log | head -1
	@grep -h "DRT-0199" $(ROUTE_DIR)/route.log | tail -1

# FILL AND FINAL VIEWS
$(FINAL_DIR)/final.inputs: $(ROUTE_DIR)/route.odb flow_force
	$(call flow_hash,$@,$(ROUTE_DIR)/route.def $(FLOW_SDC) $(ROOT)/flow/finish.tcl $(BACKEND_SCRIPTS),$(FLOW_WORDS) $(shell $(PNR_VERSION)))

$(FINAL_DIR)/$(DESIGN).odb: $(FINAL_DIR)/final.inputs
	$(call run_stage,$(FINAL_DIR),ROUTED_DB=$(ROUTE_DIR)/route.odb,$(ROOT)/flow/finish.tcl,final)

# GDS
$(FINAL_DIR)/gds.inputs: $(FINAL_DIR)/$(DESIGN).odb flow_force
	$(call flow_hash,$@,$(FINAL_DEF) $(ROOT)/flow/merge_gds.py $(GDS_LEFS) $(GDS_CELLS),$(DESIGN) $(shell klayout -v))

$(FINAL_GDS): $(FINAL_DIR)/gds.inputs
	cd $(FINAL_DIR) && klayout -zz -r $(ROOT)/flow/merge_gds.py -rd def_file=$(FINAL_DEF) -rd gds_out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs=$(subst $(space),$(comma),$(GDS_LEFS)) \
	  -rd cells=$(subst $(space),$(comma),$(GDS_CELLS)) -rd top=$(DESIGN) > $(FINAL_DIR)/gds.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(FINAL_DIR)/gds.log

# PICTURE
routed_picture: $(FINAL_DIR)/$(DESIGN).odb
	@mkdir -p $(dir $(ROUTED_PICTURE))
	cd $(FINAL_DIR) && DEF=$(FINAL_DEF) PICTURE=$(ROUTED_PICTURE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(ROOT)/flow/routed_picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }

# CLOCK REPORT OF A SAVED DATABASE
CLOCK_REPORT_DB ?= $(FINAL_DIR)/$(DESIGN).odb

clock_report:
	$(BACKEND_ENV) CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) $(PNR_RUN) $(ROOT)/flow/clock_report.tcl

# SRAM CLOCK WINDOWS
# Each SRAM clock pin's advance against the window that the grade's
# specification derives. Any database with its SPEF beside it can be given.
SRAM_WINDOW_DB ?= $(FINAL_DIR)/$(DESIGN).odb
SRAM_WINDOWS ?= $(ROOT)/flow/sram_windows_$(FLOW_GRADE).txt

.PHONY: sram_window
sram_window:
	$(BACKEND_ENV) SRAM_WINDOW_DB=$(SRAM_WINDOW_DB) SRAM_WINDOWS=$(SRAM_WINDOWS) $(PNR_RUN) $(ROOT)/flow/sram_window.tcl

# CONGESTION PICTURE
CONGESTION_PICTURE ?= $(ROOT)/doc/images/congestion.png

.PHONY: congestion_picture
congestion_picture: $(CTS_DIR)/cts.odb
	@mkdir -p $(dir $(CONGESTION_PICTURE))
	cd $(CTS_DIR) && DEF=$(CTS_DIR)/cts.def PICTURE=$(CONGESTION_PICTURE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(ROOT)/flow/congestion_picture.tcl > $(CTS_DIR)/congestion_picture.log 2>&1 \
	  || { tail -20 $(CTS_DIR)/congestion_picture.log; exit 1; }

# OUTLINE HELD TO THE 117.6 MHZ GRADE
OUTLINE_REFERENCE ?= $(ROOT)/build/flow/final/$(DESIGN).def

.PHONY: check_outline
check_outline: $(FINAL_DIR)/$(DESIGN).odb
	python3 $(ROOT)/flow/check_outline.py --reference $(OUTLINE_REFERENCE) $(FINAL_DEF)
