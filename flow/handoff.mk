HANDOFF_DIR ?= $(ROOT)/build/handoff
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# A command that reads another file, or a path from the root or home folder
HANDOFF_SDC_FORBIDDEN = (^|[;[])[[:space:]]*(source|read_sdc)[[:space:]]|(^|[[:space:]{"])[/~]

# ECO set inputs, by default the ECO stage's results under build/eco
ECO_DB ?= $(ROOT)/build/eco/final/$(DESIGN).odb
ECO_DEF ?= $(ROOT)/build/eco/final/$(DESIGN).def
ECO_NETLIST ?= $(ROOT)/build/eco/final/$(DESIGN).v
ECO_GDS ?= $(ROOT)/build/eco/final/$(DESIGN).gds
ECO_RCX_RULES ?= $(ROOT)/build/eco/kit/rcx_patterns.rules

# CAPACITANCE BY CORNER
# The extraction rules hold one RC model. Sign-off times the slow corner with
# its capacitance 12% higher and the fast corner 12% lower, resistance as
# extracted, so each corner's SPEF is the one extraction with that factor in
# its C_UNIT.
HANDOFF_CAP_slow_1p08V_125C = 1.12
HANDOFF_CAP_typ_1p20V_25C = 1
HANDOFF_CAP_fast_1p32V_m40C = 0.88

.PHONY: handoff handoff-frozen handoff-eco

# The two tape-out databases. The frozen design, the kit-update ECO and the
# 133.3 MHz grade give ymax 4094 to components that end past row 4095, so
# their sets are left out.
handoff: handoff-timeout-117m handoff-timeout-133m

# A failed run removes its view, which would otherwise look newer than its inputs.
define run_handoff
	cd $(1) && start=$$(date +%s) && $(2) $(PNR_RUN) $(3) > $(1)/$(4).log 2>&1 \
	  || { tail -20 $(1)/$(4).log; rm -f $@; exit 1; }; \
	echo "Runtime $(4): $$(($$(date +%s) - start)) s" | tee -a $(1)/$(4).log
endef

# VIEWS OF ONE ROUTED DATABASE
# Arguments: set name, database, its DEF, netlist, GDS, extraction rules,
# speed grade, and the project's constraints where they differ from
# $(FLOW_SDC).
define handoff_views
handoff-$(1): $(HANDOFF_DIR)/$(1)/$(DESIGN).gds $(HANDOFF_DIR)/$(1)/$(DESIGN).v $(HANDOFF_DIR)/$(1)/$(DESIGN).lef \
  $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(1)/$(DESIGN)_%.spef) \
  $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(1)/$(DESIGN)_%.lib) \
  $(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(1)/$(DESIGN)_%.sdc)

# GDS AND NETLIST
$(HANDOFF_DIR)/$(1)/gds.inputs: $(5) flow_force
	$$(call flow_hash,$$@,$(5),$(DESIGN))

$(HANDOFF_DIR)/$(1)/$(DESIGN).gds: $(HANDOFF_DIR)/$(1)/gds.inputs
	cp $(5) $$@

$(HANDOFF_DIR)/$(1)/netlist.inputs: $(2) flow_force
	$$(call flow_hash,$$@,$(4),$(DESIGN))

$(HANDOFF_DIR)/$(1)/$(DESIGN).v: $(HANDOFF_DIR)/$(1)/netlist.inputs
	cp $(4) $$@

# PARASITICS BY CORNER
# Rules hashed, not a prerequisite: the ECO stage writes them with its
# database and gives them no target.
$(HANDOFF_DIR)/$(1)/spef.inputs: $(2) flow_force
	$$(call flow_hash,$$@,$(3) $(6) $(ROOT)/flow/handoff_spef.tcl,$(DESIGN) $$(shell $$(PNR_VERSION)))

$(HANDOFF_DIR)/$(1)/extraction.spef: $(HANDOFF_DIR)/$(1)/spef.inputs
	$$(call run_handoff,$(HANDOFF_DIR)/$(1),DB=$(2) RCX_RULES=$(6) SPEF=$$@,$(ROOT)/flow/handoff_spef.tcl,spef)

$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(1)/$(DESIGN)_%.spef): $(HANDOFF_DIR)/$(1)/$(DESIGN)_%.spef: $(HANDOFF_DIR)/$(1)/extraction.spef
	sed '1,20s/^\*C_UNIT 1 PF$$$$/*C_UNIT $$(HANDOFF_CAP_$$*) PF/' $$< > $$@
	@grep -qx '\*C_UNIT $$(HANDOFF_CAP_$$*) PF' $$@ || { echo "$$@: no C_UNIT of 1 PF to scale"; rm -f $$@; exit 1; }

# CONSTRAINTS BY MODE
# Written out by the timer from the project's constraints, read on the routed
# database with the slow corner's parasitics. Each port budget keeps the
# reference register that the budget procedure picks at that corner.
$(HANDOFF_DIR)/$(1)/sdc.inputs: $(2) $(HANDOFF_DIR)/$(1)/$(DESIGN)_slow_1p08V_125C.spef flow_force
	$$(call flow_hash,$$@,$(3) $(HANDOFF_DIR)/$(1)/$(DESIGN)_slow_1p08V_125C.spef $(or $(8),$(FLOW_SDC)) $(ROOT)/flow/handoff_sdc.tcl,$(DESIGN) $(7) $(HANDOFF_MODES) $$(shell $$(PNR_VERSION)))

$(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(1)/$(DESIGN)_%.sdc): $(HANDOFF_DIR)/$(1)/$(DESIGN)_%.sdc: $(HANDOFF_DIR)/$(1)/sdc.inputs
	$$(call run_handoff,$(HANDOFF_DIR)/$(1),DB=$(2) SPEF=$(HANDOFF_DIR)/$(1)/$(DESIGN)_slow_1p08V_125C.spef MODE=$$* SIGNOFF_GRADE=$(7) PROJECT_SDC=$(or $(8),$(FLOW_SDC)) SDC=$$@,$(ROOT)/flow/handoff_sdc.tcl,sdc_$$*)
	@if grep -nE '$(HANDOFF_SDC_FORBIDDEN)' $$@; then echo "$$@: sources a file or names an absolute path"; rm -f $$@; exit 1; fi
	@grep -h "^Constraints" $(HANDOFF_DIR)/$(1)/sdc_$$*.log

# The timing model would add the input driver's delay to every arc, clock
# ports included, so its constraints leave set_driving_cell out.
$(HANDOFF_DIR)/$(1)/timing_model.sdc: $(HANDOFF_DIR)/$(1)/$(DESIGN)_func.sdc
	grep -v '^ *set_driving_cell ' $$< > $$@

# ABSTRACT
$(HANDOFF_DIR)/$(1)/lef.inputs: $(2) flow_force
	$$(call flow_hash,$$@,$(3) $(ROOT)/flow/handoff_lef.tcl,$(DESIGN) $$(shell $$(PNR_VERSION)))

$(HANDOFF_DIR)/$(1)/$(DESIGN).lef: $(HANDOFF_DIR)/$(1)/lef.inputs
	$$(call run_handoff,$(HANDOFF_DIR)/$(1),DB=$(2) LEF=$$@,$(ROOT)/flow/handoff_lef.tcl,lef)
	@grep -h "^Abstract" $(HANDOFF_DIR)/$(1)/lef.log

# TIMING MODELS
# One session for each corner, with that corner's SPEF: with several corners
# loaded, every model takes the slow corner's clock-to-output delays.
$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(1)/lib_%.inputs): $(HANDOFF_DIR)/$(1)/lib_%.inputs: \
  $(2) $(HANDOFF_DIR)/$(1)/timing_model.sdc $(HANDOFF_DIR)/$(1)/$(DESIGN)_%.spef flow_force
	$$(call flow_hash,$$@,$(3) $(HANDOFF_DIR)/$(1)/$(DESIGN)_$$*.spef $(HANDOFF_DIR)/$(1)/timing_model.sdc $(ROOT)/flow/handoff_lib.tcl,$(DESIGN) $$* $$(shell $$(PNR_VERSION)))

$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(1)/$(DESIGN)_%.lib): $(HANDOFF_DIR)/$(1)/$(DESIGN)_%.lib: $(HANDOFF_DIR)/$(1)/lib_%.inputs
	$$(call run_handoff,$(HANDOFF_DIR)/$(1),DB=$(2) SDC=$(HANDOFF_DIR)/$(1)/timing_model.sdc SPEF=$(HANDOFF_DIR)/$(1)/$(DESIGN)_$$*.spef CORNER=$$* LIBERTY=$$@,$(ROOT)/flow/handoff_lib.tcl,lib_$$*)
	@grep -h "^Timing model" $(HANDOFF_DIR)/$(1)/lib_$$*.log
endef

# VIEW SETS
# The frozen design from the final stage with the kit's rules, and the ECO
# with its scaled rules.
$(eval $(call handoff_views,frozen,$(FINAL_DIR)/$(DESIGN).odb,$(FINAL_DEF),$(FINAL_DIR)/$(DESIGN).v,$(FINAL_GDS),$(PLATFORM_DIR)/rcx_patterns.rules,117m))
$(eval $(call handoff_views,eco,$(ECO_DB),$(ECO_DEF),$(ECO_NETLIST),$(ECO_GDS),$(ECO_RCX_RULES),117m))

# The 133.3 MHz grade, built on the kit update, takes the update's rules as
# the ECO does.
GRADE_133M_FINAL ?= $(ROOT)/build/flow-133m/final/$(DESIGN)
$(eval $(call handoff_views,grade-133m,$(GRADE_133M_FINAL).odb,$(GRADE_133M_FINAL).def,$(GRADE_133M_FINAL).v,$(GRADE_133M_FINAL).gds,$(ECO_RCX_RULES),133m))

# The tape-out databases of the line time-out ECO of both kit-update
# layouts, with spares and fill, and the update's rules. Their databases come
# from the tape-out stages under build/line-timeout.
TIMEOUT_117M_FINAL ?= $(ROOT)/build/line-timeout/tapeout-117m/final/$(DESIGN)
TIMEOUT_133M_FINAL ?= $(ROOT)/build/line-timeout/tapeout-133m/final/$(DESIGN)
TIMEOUT_SDC ?=
$(eval $(call handoff_views,timeout-117m,$(TIMEOUT_117M_FINAL).odb,$(TIMEOUT_117M_FINAL).def,$(TIMEOUT_117M_FINAL).v,$(TIMEOUT_117M_FINAL).gds,$(ECO_RCX_RULES),117m,$(TIMEOUT_SDC)))
$(eval $(call handoff_views,timeout-133m,$(TIMEOUT_133M_FINAL).odb,$(TIMEOUT_133M_FINAL).def,$(TIMEOUT_133M_FINAL).v,$(TIMEOUT_133M_FINAL).gds,$(ECO_RCX_RULES),133m,$(TIMEOUT_SDC)))
