HANDOFF_DIR ?= $(ROOT)/build/handoff
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

FINAL_DB = $(FINAL_DIR)/$(DESIGN).odb
FINAL_NETLIST = $(FINAL_DIR)/$(DESIGN).v
FINAL_SPEF = $(FINAL_DIR)/$(DESIGN).spef

HANDOFF_SDCS = $(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(DESIGN)_%.sdc)
HANDOFF_LIBS = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib)
HANDOFF_LIB_INPUTS = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/lib_%.inputs)
TIMING_MODEL_SDC = $(HANDOFF_DIR)/timing_model.sdc

.PHONY: handoff handoff-gds handoff-netlist handoff-spef handoff-sdc handoff-lef handoff-lib

handoff: handoff-gds handoff-netlist handoff-spef handoff-sdc handoff-lef handoff-lib
handoff-gds: $(HANDOFF_DIR)/$(DESIGN).gds
handoff-netlist: $(HANDOFF_DIR)/$(DESIGN).v
handoff-spef: $(HANDOFF_DIR)/$(DESIGN).spef
handoff-sdc: $(HANDOFF_SDCS)
handoff-lef: $(HANDOFF_DIR)/$(DESIGN).lef
handoff-lib: $(HANDOFF_LIBS)

# A failed run removes its view, which would otherwise look newer than its inputs.
define run_handoff
	cd $(HANDOFF_DIR) && start=$$(date +%s) && $(1) $(PNR_RUN) $(2) > $(HANDOFF_DIR)/$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/$(3).log; rm -f $@; exit 1; }; \
	echo "Runtime $(3): $$(($$(date +%s) - start)) s" | tee -a $(HANDOFF_DIR)/$(3).log
endef

# GDS AND NETLIST
$(HANDOFF_DIR)/gds.inputs: $(FINAL_GDS) flow_force
	$(call flow_hash,$@,$(FINAL_GDS),$(DESIGN))

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_DIR)/gds.inputs
	cp $(FINAL_GDS) $@

$(HANDOFF_DIR)/netlist.inputs: $(FINAL_DB) flow_force
	$(call flow_hash,$@,$(FINAL_NETLIST),$(DESIGN))

$(HANDOFF_DIR)/$(DESIGN).v: $(HANDOFF_DIR)/netlist.inputs
	cp $(FINAL_NETLIST) $@

# PARASITICS
# The flow's extraction rules hold one nominal RC model, so the one SPEF of
# the final stage serves every corner.
$(HANDOFF_DIR)/spef.inputs: $(FINAL_DB) flow_force
	$(call flow_hash,$@,$(FINAL_SPEF),$(DESIGN))

$(HANDOFF_DIR)/$(DESIGN).spef: $(HANDOFF_DIR)/spef.inputs
	cp $(FINAL_SPEF) $@

# CONSTRAINTS BY MODE
# Sign-off reads the committed file with SIGNOFF_MODE set to the mode's name.
$(HANDOFF_DIR)/sdc.inputs: flow_force
	$(call flow_hash,$@,$(FLOW_SDC),$(HANDOFF_MODES))

$(HANDOFF_SDCS): $(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_DIR)/sdc.inputs
	{ echo 'set ::SIGNOFF_MODE $*'; cat $(FLOW_SDC); } > $@

# The timing model would add the input driver's delay to every arc, clock
# ports included, so its constraints leave set_driving_cell out.
$(TIMING_MODEL_SDC): $(HANDOFF_DIR)/$(DESIGN)_func.sdc
	grep -v '^ *set_driving_cell ' $< > $@

# ABSTRACT
$(HANDOFF_DIR)/lef.inputs: $(FINAL_DB) flow_force
	$(call flow_hash,$@,$(FINAL_DEF) $(ROOT)/flow/handoff_lef.tcl,$(DESIGN) $(shell $(PNR_VERSION)))

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_DIR)/lef.inputs
	$(call run_handoff,FINAL_DB=$(FINAL_DB) LEF=$@,$(ROOT)/flow/handoff_lef.tcl,lef)
	@grep -h "^Abstract" $(HANDOFF_DIR)/lef.log

# TIMING MODELS
# One session for each corner: with several corners loaded, every model
# takes the slow corner's clock-to-output delays.
$(HANDOFF_LIB_INPUTS): $(HANDOFF_DIR)/lib_%.inputs: $(FINAL_DB) $(TIMING_MODEL_SDC) flow_force
	$(call flow_hash,$@,$(FINAL_DEF) $(FINAL_SPEF) $(TIMING_MODEL_SDC) $(ROOT)/flow/handoff_lib.tcl,$(DESIGN) $* $(shell $(PNR_VERSION)))

$(HANDOFF_LIBS): $(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DIR)/lib_%.inputs
	$(call run_handoff,FINAL_DB=$(FINAL_DB) SDC=$(TIMING_MODEL_SDC) SPEF=$(FINAL_SPEF) CORNER=$* LIBERTY=$@,$(ROOT)/flow/handoff_lib.tcl,lib_$*)
	@grep -h "^Timing model" $(HANDOFF_DIR)/lib_$*.log
