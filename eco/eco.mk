ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef FINAL_DIR
include $(ROOT)/flow/backend.mk
endif

ECO_BUILD ?= $(ROOT)/build/eco
ECO_KIT_DIR = $(ECO_BUILD)/kit
ECO_ROUTE_DIR = $(ECO_BUILD)/route
ECO_FINAL_DIR = $(ECO_BUILD)/final
ECO_DEF = $(ECO_FINAL_DIR)/$(DESIGN).def
ECO_GDS = $(ECO_FINAL_DIR)/$(DESIGN).gds

# The frozen routed database that the ECO starts from
ECO_START_DB ?= $(FINAL_DIR)/$(DESIGN).odb
ECO_START_DEF ?= $(FINAL_DEF)

PDK_DIR = $(PDK_ROOT)/ihp-sg13g2
ECO_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
ECO_KIT_INPUTS = $(ECO_CORNERS:%=$(PLATFORM_DIR)/lib/sg13g2_stdcell_%.lib) \
  $(ECO_CORNERS:%=$(PDK_DIR)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_%.lib) \
  $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  $(PDK_DIR)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
ECO_KIT_VIEWS = $(ECO_KIT_DIR)/kit.tcl $(ECO_KIT_DIR)/setRC.tcl $(ECO_KIT_DIR)/rcx_patterns.rules

# Options that only the router takes, kept with the team tools
ECO_OPTIONS ?= $(ROOT)/tools/eco_options.tcl

ECO_SCRIPTS = $(ROOT)/eco/eco_setup.tcl $(BACKEND_SCRIPTS) $(wildcard $(ECO_OPTIONS))
ECO_ENV = ECO_KIT=$(ECO_KIT_DIR)/kit.tcl ECO_OPTIONS=$(ECO_OPTIONS)
ECO_FIGURES = "^Banned\|^Replaced\|^Changed\|^Rerouted\|^Antennas\|^Limits"

.PHONY: eco_kit eco eco_route eco_final banned_cells eco_check_floorplan

eco_kit: $(ECO_KIT_DIR)/kit.tcl
eco_route: $(ECO_ROUTE_DIR)/eco.odb
eco_final: $(ECO_FINAL_DIR)/$(DESIGN).odb
eco: $(ECO_GDS)

# KIT UPDATE
# From the installed kit at build time: banned cells, scaled RC and rules.
$(ECO_KIT_DIR)/kit.inputs: flow_force
	$(call flow_hash,$@,$(ROOT)/eco/kit_update.py $(ECO_KIT_INPUTS),$(DESIGN))

$(ECO_KIT_DIR)/kit.tcl: $(ECO_KIT_DIR)/kit.inputs
	python3 $(ROOT)/eco/kit_update.py --platform $(PLATFORM_DIR) --pdk $(PDK_DIR) --out $(ECO_KIT_DIR) \
	  > $(ECO_KIT_DIR)/kit_update.log 2>&1 || { tail -5 $(ECO_KIT_DIR)/kit_update.log; exit 1; }
	@grep -h "banned, \|PASS" $(ECO_KIT_DIR)/kit_update.log

# SIZING, REPAIR, PLACEMENT AND ROUTING OF THE CHANGED CELLS
$(ECO_ROUTE_DIR)/eco.inputs: $(ECO_START_DB) $(ECO_KIT_DIR)/kit.tcl flow_force
	$(call flow_hash,$@,$(ECO_START_DEF) $(ECO_KIT_VIEWS) $(FLOW_SDC) $(ROOT)/eco/eco.tcl $(ROOT)/flow/port_buffers.tcl $(ECO_SCRIPTS),$(DESIGN) $(shell $(PNR_VERSION)))

$(ECO_ROUTE_DIR)/eco.odb: $(ECO_ROUTE_DIR)/eco.inputs
	$(call run_stage,$(ECO_ROUTE_DIR),$(ECO_ENV) START_DB=$(ECO_START_DB),$(ROOT)/eco/eco.tcl,eco)
	@grep -h $(ECO_FIGURES) $(ECO_ROUTE_DIR)/eco.log
	@grep -h "DRT-0199" $(ECO_ROUTE_DIR)/eco.log | tail -1

# FILL AND FINAL VIEWS
$(ECO_FINAL_DIR)/final.inputs: $(ECO_ROUTE_DIR)/eco.odb flow_force
	$(call flow_hash,$@,$(ECO_ROUTE_DIR)/eco.def $(ECO_KIT_VIEWS) $(FLOW_SDC) $(ROOT)/eco/eco_finish.tcl $(ECO_SCRIPTS),$(DESIGN) $(shell $(PNR_VERSION)))

$(ECO_FINAL_DIR)/$(DESIGN).odb: $(ECO_FINAL_DIR)/final.inputs
	$(call run_stage,$(ECO_FINAL_DIR),$(ECO_ENV) ROUTED_DB=$(ECO_ROUTE_DIR)/eco.odb,$(ROOT)/eco/eco_finish.tcl,final)
	@grep -h $(ECO_FIGURES) $(ECO_FINAL_DIR)/final.log

# GDS
$(ECO_FINAL_DIR)/gds.inputs: $(ECO_FINAL_DIR)/$(DESIGN).odb flow_force
	$(call flow_hash,$@,$(ECO_DEF) $(ROOT)/flow/merge_gds.py $(GDS_LEFS) $(GDS_CELLS),$(DESIGN) $(shell klayout -v))

$(ECO_GDS): $(ECO_FINAL_DIR)/gds.inputs
	cd $(ECO_FINAL_DIR) && klayout -zz -r $(ROOT)/flow/merge_gds.py -rd def_file=$(ECO_DEF) -rd gds_out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs=$(subst $(space),$(comma),$(GDS_LEFS)) \
	  -rd cells=$(subst $(space),$(comma),$(GDS_CELLS)) -rd top=$(DESIGN) > $(ECO_FINAL_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(ECO_FINAL_DIR)/gds.log

# CHECKS OF THE ECO DATABASE
BANNED_CELLS_DB ?= $(ECO_DEF)

banned_cells:
	python3 $(ROOT)/scripts/count_banned_cells.py --platform $(PLATFORM_DIR) --pdk $(PDK_DIR) $(BANNED_CELLS_DB)

eco_check_floorplan: $(ECO_FINAL_DIR)/$(DESIGN).odb
	python3 $(ROOT)/flow/check_floorplan.py --settings $(ROOT)/flow/settings.tcl \
	  --floorplan $(FLOORPLAN_DIR)/floorplan.def --placed $(ECO_DEF)
