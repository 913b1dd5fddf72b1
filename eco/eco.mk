ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef FINAL_DIR
include $(ROOT)/flow/backend.mk
endif

ECO_BUILD ?= $(ROOT)/build/eco
ECO_KIT_DIR = $(ECO_BUILD)/kit

PDK_DIR = $(PDK_ROOT)/ihp-sg13g2
ECO_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
ECO_KIT_INPUTS = $(ECO_CORNERS:%=$(PLATFORM_DIR)/lib/sg13g2_stdcell_%.lib) \
  $(ECO_CORNERS:%=$(PDK_DIR)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_%.lib) \
  $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  $(PDK_DIR)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

.PHONY: eco_kit

eco_kit: $(ECO_KIT_DIR)/kit.tcl

# KIT UPDATE
# From the installed kit at build time: banned cells, scaled RC and rules.
$(ECO_KIT_DIR)/kit.inputs: flow_force
	$(call flow_hash,$@,$(ROOT)/eco/kit_update.py $(ECO_KIT_INPUTS),$(DESIGN))

$(ECO_KIT_DIR)/kit.tcl: $(ECO_KIT_DIR)/kit.inputs
	python3 $(ROOT)/eco/kit_update.py --platform $(PLATFORM_DIR) --pdk $(PDK_DIR) --out $(ECO_KIT_DIR) \
	  > $(ECO_KIT_DIR)/kit_update.log 2>&1 || { tail -5 $(ECO_KIT_DIR)/kit_update.log; exit 1; }
	@grep -h "banned, \|PASS" $(ECO_KIT_DIR)/kit_update.log
