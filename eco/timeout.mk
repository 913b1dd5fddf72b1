# LINE TIME-OUT ECO
# The revision's patches, applied in order to copies of the sources,
# synthesized for each grade on the kit update and placed and routed into the
# grade's routed database. The frozen sources and build folders are only read.
TIMEOUT_PATCHES ?= $(ROOT)/eco/line_timeout.patch $(ROOT)/eco/row_limit.patch
TIMEOUT_BUILD ?= $(ROOT)/build/line-timeout
TIMEOUT_SRC = $(TIMEOUT_BUILD)/src
TIMEOUT_TREES = rtl model tb tests
TIMEOUT_SOURCES = $(shell cd $(ROOT) && find $(TIMEOUT_TREES) -type f ! -name '*.pyc' | sort)
TIMEOUT_KIT = $(ECO_KIT_DIR)/kit.tcl
TIMEOUT_KIT_VIEWS = $(addprefix $(ECO_KIT_DIR)/,kit.tcl dont_use.txt setRC_max.tcl setRC_min.tcl rcx_patterns_max.rules rcx_patterns_min.rules)
TIMEOUT_SCRIPTS = $(ROOT)/eco/timeout_eco.tcl $(ROOT)/flow/port_buffers.tcl $(ECO_SCRIPTS) $(TIMEOUT_KIT_VIEWS)
TIMEOUT_FIGURES = "^Setup margin\|^Compared\|^Patch\|^Changed\|^Rerouted\|^Antennas\|^Limits\|^Banned\|^Slack"

.PHONY: eco-timeout eco-timeout-117m eco-timeout-133m timeout-src timeout-synth

eco-timeout: eco-timeout-117m eco-timeout-133m
timeout-src: $(TIMEOUT_SRC)/patch.log
timeout-synth: $(TIMEOUT_BUILD)/synth-117m/$(DESIGN).v $(TIMEOUT_BUILD)/synth-133m/$(DESIGN).v

# PATCHED SOURCES
$(TIMEOUT_SRC)/src.inputs: flow_force
	$(call flow_hash,$@,$(TIMEOUT_PATCHES) $(addprefix $(ROOT)/,$(TIMEOUT_SOURCES)),$(DESIGN))

$(TIMEOUT_SRC)/patch.log: $(TIMEOUT_SRC)/src.inputs
	cd $(TIMEOUT_SRC) && rm -rf $(TIMEOUT_TREES) && \
	  tar -C $(ROOT) -cf - --exclude='*.pyc' --exclude=__pycache__ $(TIMEOUT_TREES) | tar -xf - && \
	  for patch in $(TIMEOUT_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch --batch < $$patch || exit 1; \
	  done > $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# Per-grade stages: synthesis, cone patch, ECO, fill and final views, GDS.
# $(1) grade, $(2) routed database without its extension (.odb, .def),
# $(3) the synthesized netlist that the database was built from, $(4) the
# grade's floorplan, $(5) the ECO's sign-off configuration.
define timeout_grade
TIMEOUT_SYNTH_$(1) = $$(TIMEOUT_BUILD)/synth-$(1)
TIMEOUT_ECO_$(1) = $$(TIMEOUT_BUILD)/eco-$(1)
TIMEOUT_ENV_$(1) = SIGNOFF_GRADE=$(1) FLOW_KIT=$$(TIMEOUT_KIT) ECO_KIT=$$(TIMEOUT_KIT) ECO_OPTIONS=$$(ECO_OPTIONS)

eco-timeout-$(1): $$(TIMEOUT_ECO_$(1))/final/$$(DESIGN).gds

# SYNTHESIS
# The patched RTL on the kit update, its banned cells left out.
$$(TIMEOUT_SYNTH_$(1))/synth.inputs: $$(TIMEOUT_SRC)/patch.log flow_force
	$$(call flow_hash,$$@,$$(TIMEOUT_SRC)/rtl/*.v $$(FLOW_SDC) $$(ROOT)/tools/synth.tcl $$(ROOT)/tools/tools.mk $$(TIMEOUT_KIT_VIEWS),$$(DESIGN) $(1) $$(shell $$(SYNTH_VERSION)))

$$(TIMEOUT_SYNTH_$(1))/$$(DESIGN).v: FLOW_GRADE = $(1)
$$(TIMEOUT_SYNTH_$(1))/$$(DESIGN).v: $$(TIMEOUT_SYNTH_$(1))/synth.inputs
	cd $$(TIMEOUT_SYNTH_$(1)) && SIGNOFF_GRADE=$(1) SYNTH_DONT_USE="$$$$(cat $$(ECO_KIT_DIR)/dont_use.txt)" SYNTH_TOP=$$(DESIGN) \
	  SYNTH_RTL="$$$$(ls $$(TIMEOUT_SRC)/rtl/*.v)" SYNTH_SDC=$$(FLOW_SDC) SYNTH_NETLIST=$$@ SYNTH_REPORTS=$$(TIMEOUT_SYNTH_$(1)) \
	  $$(SYNTH_RUN) > $$(TIMEOUT_SYNTH_$(1))/synth.log 2>&1 \
	  || { tail -20 $$(TIMEOUT_SYNTH_$(1))/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area\|slack" $$(TIMEOUT_SYNTH_$(1))/results.rpt

# CONE PATCH
$$(TIMEOUT_ECO_$(1))/patch.inputs: $$(TIMEOUT_SYNTH_$(1))/$$(DESIGN).v $(2).odb flow_force
	$$(call flow_hash,$$@,$(3) $$(TIMEOUT_SYNTH_$(1))/$$(DESIGN).v $(2).def $$(ROOT)/eco/cone_patch.py,$$(DESIGN) $(1))

$$(TIMEOUT_ECO_$(1))/patch.tcl: $$(TIMEOUT_ECO_$(1))/patch.inputs
	python3 $$(ROOT)/eco/cone_patch.py --old $(3) --new $$(TIMEOUT_SYNTH_$(1))/$$(DESIGN).v --start-def $(2).def \
	  --liberty $$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $$(GDS_LEFS:%=--lef %) --out $$@ \
	  > $$(TIMEOUT_ECO_$(1))/patch.log 2>&1 || { tail -20 $$(TIMEOUT_ECO_$(1))/patch.log; exit 1; }
	@grep -h "^Compared\|^Patch\|^Changed by" $$(TIMEOUT_ECO_$(1))/patch.log

# PATCH, PLACEMENT, ROUTING AND REPAIR
$$(TIMEOUT_ECO_$(1))/route/eco.inputs: $$(TIMEOUT_ECO_$(1))/patch.tcl $$(TIMEOUT_KIT) flow_force
	$$(call flow_hash,$$@,$$(TIMEOUT_ECO_$(1))/patch.tcl $(2).def $$(FLOW_SDC) $$(TIMEOUT_SCRIPTS),$$(DESIGN) $(1) $$(shell $$(PNR_VERSION)))

$$(TIMEOUT_ECO_$(1))/route/eco.odb: $$(TIMEOUT_ECO_$(1))/route/eco.inputs
	$$(call run_stage,$$(TIMEOUT_ECO_$(1))/route,$$(TIMEOUT_ENV_$(1)) START_DB=$(2).odb PATCH=$$(TIMEOUT_ECO_$(1))/patch.tcl,$$(ROOT)/eco/timeout_eco.tcl,eco)
	@grep -h $$(TIMEOUT_FIGURES) $$(TIMEOUT_ECO_$(1))/route/eco.log

# FILL AND FINAL VIEWS
$$(TIMEOUT_ECO_$(1))/final/final.inputs: $$(TIMEOUT_ECO_$(1))/route/eco.odb flow_force
	$$(call flow_hash,$$@,$$(TIMEOUT_ECO_$(1))/route/eco.def $$(FLOW_SDC) $$(ROOT)/eco/timeout_finish.tcl $$(TIMEOUT_SCRIPTS),$$(DESIGN) $(1) $$(shell $$(PNR_VERSION)))

$$(TIMEOUT_ECO_$(1))/final/$$(DESIGN).odb: $$(TIMEOUT_ECO_$(1))/final/final.inputs
	$$(call run_stage,$$(TIMEOUT_ECO_$(1))/final,$$(TIMEOUT_ENV_$(1)) ROUTED_DB=$$(TIMEOUT_ECO_$(1))/route/eco.odb,$$(ROOT)/eco/timeout_finish.tcl,final)
	@grep -h "^Limits\|^Banned" $$(TIMEOUT_ECO_$(1))/final/final.log

# GDS
$$(TIMEOUT_ECO_$(1))/final/gds.inputs: $$(TIMEOUT_ECO_$(1))/final/$$(DESIGN).odb flow_force
	$$(call flow_hash,$$@,$$(TIMEOUT_ECO_$(1))/final/$$(DESIGN).def $$(ROOT)/flow/merge_gds.py $$(GDS_LEFS) $$(GDS_CELLS),$$(DESIGN) $$(shell klayout -v))

$$(TIMEOUT_ECO_$(1))/final/$$(DESIGN).gds: $$(TIMEOUT_ECO_$(1))/final/gds.inputs
	cd $$(TIMEOUT_ECO_$(1))/final && klayout -zz -r $$(ROOT)/flow/merge_gds.py -rd def_file=$$(TIMEOUT_ECO_$(1))/final/$$(DESIGN).def -rd gds_out=$$@ \
	  -rd lyt=$$(PLATFORM_DIR)/sg13g2.lyt -rd lefs=$$(subst $$(space),$$(comma),$$(GDS_LEFS)) \
	  -rd cells=$$(subst $$(space),$$(comma),$$(GDS_CELLS)) -rd top=$$(DESIGN) > $$(TIMEOUT_ECO_$(1))/final/gds.log 2>&1 \
	  || { tail -20 $$(TIMEOUT_ECO_$(1))/final/gds.log; exit 1; }
	@tail -1 $$(TIMEOUT_ECO_$(1))/final/gds.log

# OWN CHECKS OF THE ECO LAYOUT
# Outline, pins and macros against the database that the ECO starts from,
# the floorplan rules, banned cells, clock arrivals, a flush of every scan
# chain at the lengths that the ECO's log states, and the four-state reset.
TIMEOUT_FINAL_$(1) = $$(TIMEOUT_ECO_$(1))/final/$$(DESIGN)
.PHONY: timeout-$(1)-checks timeout-$(1)-check_outline timeout-$(1)-check_floorplan timeout-$(1)-banned_cells
.PHONY: timeout-$(1)-clock_report timeout-$(1)-scan_shift timeout-$(1)-reset_x timeout-$(1)-frozen_except
.PHONY: timeout-$(1)-picture

timeout-$(1)-checks: timeout-$(1)-check_outline timeout-$(1)-check_floorplan timeout-$(1)-banned_cells \
  timeout-$(1)-clock_report timeout-$(1)-scan_shift timeout-$(1)-reset_x

timeout-$(1)-check_outline: $$(TIMEOUT_FINAL_$(1)).odb
	python3 $$(ROOT)/flow/check_outline.py --reference $(2).def $$(TIMEOUT_FINAL_$(1)).def

timeout-$(1)-check_floorplan: $$(TIMEOUT_FINAL_$(1)).odb
	python3 $$(ROOT)/flow/check_floorplan.py --settings $$(ROOT)/flow/settings.tcl \
	  --floorplan $(4) --placed $$(TIMEOUT_FINAL_$(1)).def

timeout-$(1)-banned_cells: $$(TIMEOUT_FINAL_$(1)).odb
	python3 $$(ROOT)/scripts/count_banned_cells.py --platform $$(PLATFORM_DIR) --pdk $$(PDK_DIR) $$(TIMEOUT_FINAL_$(1)).def

timeout-$(1)-clock_report: $$(TIMEOUT_FINAL_$(1)).odb
	$$(BACKEND_ENV) $$(TIMEOUT_ENV_$(1)) CLOCK_REPORT_DB=$$(TIMEOUT_FINAL_$(1)).odb $$(PNR_RUN) $$(ROOT)/flow/clock_report.tcl

timeout-$(1)-scan_shift: $$(TIMEOUT_FINAL_$(1)).odb
	python3 $$(ROOT)/scripts/scan_shift.py $$(TIMEOUT_FINAL_$(1)).v --build $$(TIMEOUT_BUILD)/scan-shift-$(1) \
	  --log $$(TIMEOUT_ECO_$(1))/route/eco.log

timeout-$(1)-reset_x: $$(TIMEOUT_FINAL_$(1)).odb
	bash $$(ROOT)/tools/reset_x.sh $$(TIMEOUT_FINAL_$(1)).v $$(realpath $$(TIMEOUT_BUILD))/reset-x-$(1)

# Picture of the cells that the ECO added and their wires
timeout-$(1)-picture: $$(TIMEOUT_FINAL_$(1)).odb
	@mkdir -p $$(ROOT)/doc/images/timeout-$(1)
	cd $$(TIMEOUT_ECO_$(1))/final && DEF=$$(TIMEOUT_FINAL_$(1)).def START_DEF=$(2).def \
	  PICTURE=$$(ROOT)/doc/images/timeout-$(1)/added.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $$(ROOT)/eco/timeout_picture.tcl > $$(TIMEOUT_ECO_$(1))/final/picture.log 2>&1 \
	  || { tail -20 $$(TIMEOUT_ECO_$(1))/final/picture.log; exit 1; }
	@grep -h "^Picture" $$(TIMEOUT_ECO_$(1))/final/picture.log

# The sign-off configuration's frozen exceptions: the cells that the ECO
# removed and the registers that it added, from its log.
timeout-$(1)-frozen_except: $$(TIMEOUT_ECO_$(1))/route/eco.odb
	python3 $$(ROOT)/eco/frozen_except.py --log $$(TIMEOUT_ECO_$(1))/route/eco.log --config $(5)
endef

$(eval $(call timeout_grade,117m,$(ECO_ROUTE_DIR)/eco,$(ROOT)/build/flow/synth/$(DESIGN).v,$(ROOT)/build/flow/floorplan/floorplan.def,$(ROOT)/signoff/rule_check_engine_timeout.toml))
$(eval $(call timeout_grade,133m,$(ROOT)/build/flow-133m/route/route,$(ROOT)/build/flow-133m/synth/$(DESIGN).v,$(ROOT)/build/flow-133m/floorplan/floorplan.def,$(ROOT)/signoff/rule_check_engine_133m_timeout.toml))

.PHONY: timeout-checks timeout-frozen-except
timeout-checks: timeout-117m-checks timeout-133m-checks
timeout-frozen-except: timeout-117m-frozen_except timeout-133m-frozen_except
