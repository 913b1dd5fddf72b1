ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef SYNTH_RUN
include $(ROOT)/tools/tools.mk
endif

DESIGN ?= rule_check_engine
FLOW_BUILD ?= $(ROOT)/build/flow
FLOW_RTL ?= $(wildcard $(ROOT)/rtl/*.v)
FLOW_SDC ?= $(ROOT)/constraints/rule_check_engine.sdc
FLOW_PICTURE ?= $(ROOT)/doc/images/placed.png

# SPEED GRADE AND KIT
# 117m: 8.50 ns on the kit as installed. A grade built on the kit update sets
# FLOW_KIT to the update's kit.tcl; its views then join every stage's inputs.
FLOW_GRADE ?= 117m
FLOW_KIT ?=
FLOW_KIT_VIEWS = $(if $(FLOW_KIT),$(addprefix $(dir $(FLOW_KIT)),kit.tcl dont_use.txt setRC_max.tcl setRC_min.tcl rcx_patterns_max.rules rcx_patterns_min.rules))
FLOW_PIN_REFERENCE ?=
FLOW_ENV = SIGNOFF_GRADE=$(FLOW_GRADE) FLOW_KIT=$(FLOW_KIT) PIN_REFERENCE=$(FLOW_PIN_REFERENCE)
FLOW_WORDS = $(DESIGN) $(FLOW_GRADE)

SYNTH_DIR = $(FLOW_BUILD)/synth
FLOORPLAN_DIR = $(FLOW_BUILD)/floorplan
PLACE_DIR = $(FLOW_BUILD)/place
NETLIST = $(SYNTH_DIR)/$(DESIGN).v

FLOW_SCRIPTS = $(ROOT)/flow/settings.tcl $(ROOT)/flow/parasitics.tcl $(ROOT)/flow/libraries.tcl $(FLOW_KIT_VIEWS)
FLOORPLAN_SCRIPTS = $(FLOW_SCRIPTS) $(ROOT)/flow/floorplan.tcl $(ROOT)/flow/scan_swap.tcl $(ROOT)/flow/pdn.tcl
PLACE_SCRIPTS = $(FLOW_SCRIPTS) $(ROOT)/flow/place.tcl $(ROOT)/flow/scan_stitch.tcl

# A stage is redone only when the content of its inputs changes, not their
# dates: its .inputs file holds the sha256 of each input and the words $(3),
# and is rewritten only when one of them differs.
define flow_hash
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2) | sed 's|  $(ROOT)/|  |'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)) changed"; fi
endef

.PHONY: synth floorplan place picture check_floorplan flow_force

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DIR)/floorplan.odb
place: $(PLACE_DIR)/placed.odb

# SYNTHESIS
$(SYNTH_DIR)/synth.inputs: flow_force
	$(call flow_hash,$@,$(FLOW_RTL) $(FLOW_SDC) $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk $(FLOW_KIT_VIEWS),$(FLOW_WORDS) $(notdir $(FLOW_RTL)) $(shell $(SYNTH_VERSION)))

$(NETLIST): $(SYNTH_DIR)/synth.inputs
	cd $(SYNTH_DIR) && $(FLOW_ENV) SYNTH_DONT_USE="$(if $(FLOW_KIT),$$(cat $(dir $(FLOW_KIT))dont_use.txt))" SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(FLOW_RTL)" SYNTH_SDC=$(FLOW_SDC) \
	  SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SYNTH_DIR) $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area\|slack" $(SYNTH_DIR)/results.rpt

# FLOORPLAN, SCAN SWAP, POWER GRID AND PINS
$(FLOORPLAN_DIR)/floorplan.inputs: $(NETLIST) flow_force
	$(call flow_hash,$@,$(NETLIST) $(FLOW_SDC) $(FLOORPLAN_SCRIPTS) $(FLOW_PIN_REFERENCE),$(FLOW_WORDS) $(shell $(PNR_VERSION)))

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/floorplan.inputs
	cd $(FLOORPLAN_DIR) && $(FLOW_ENV) DESIGN=$(DESIGN) NETLIST=$(NETLIST) SDC=$(FLOW_SDC) RESULTS=$(FLOORPLAN_DIR) \
	  $(PNR_RUN) $(ROOT)/flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
	  || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep -h "^Floorplan:\|^Scan:" $(FLOORPLAN_DIR)/floorplan.log

# PLACEMENT AND SCAN STITCHING
$(PLACE_DIR)/place.inputs: $(FLOORPLAN_DIR)/floorplan.odb flow_force
	$(call flow_hash,$@,$(FLOORPLAN_DIR)/floorplan.def $(FLOW_SDC) $(PLACE_SCRIPTS),$(FLOW_WORDS) $(shell $(PNR_VERSION)))

$(PLACE_DIR)/placed.odb: $(PLACE_DIR)/place.inputs
	cd $(PLACE_DIR) && $(FLOW_ENV) DESIGN=$(DESIGN) SDC=$(FLOW_SDC) FLOORPLAN_DB=$(FLOORPLAN_DIR)/floorplan.odb \
	  RESULTS=$(PLACE_DIR) $(PNR_RUN) $(ROOT)/flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@grep -h "^Scan:\|^Placed:" $(PLACE_DIR)/place.log

# PICTURE AND CHECKS
picture: $(PLACE_DIR)/placed.odb
	@mkdir -p $(dir $(FLOW_PICTURE))
	cd $(PLACE_DIR) && DEF=$(PLACE_DIR)/placed.def PICTURE=$(FLOW_PICTURE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(ROOT)/flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }

check_floorplan: $(PLACE_DIR)/placed.odb
	python3 $(ROOT)/flow/check_floorplan.py --settings $(ROOT)/flow/settings.tcl \
	  --floorplan $(FLOORPLAN_DIR)/floorplan.def --placed $(PLACE_DIR)/placed.def

flow_force:
