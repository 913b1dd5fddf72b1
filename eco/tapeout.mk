# TAPE-OUT DATABASES
# Spare cells and fill on the routed database of each line time-out ECO.
# The ECO's own stages and every earlier layout are only read.
TAPEOUT_SCRIPTS = $(ROOT)/eco/spares.tcl $(TIMEOUT_SCRIPTS)

include $(ROOT)/eco/fill.mk

.PHONY: tapeout tapeout-117m tapeout-133m tapeout-checks tapeout-frozen-except

tapeout: tapeout-117m tapeout-133m
tapeout-checks: tapeout-117m-checks tapeout-133m-checks
tapeout-frozen-except: tapeout-117m-frozen_except tapeout-133m-frozen_except

# Extraction and timing sessions of the fill's timing side by side, one
# thread each
FILL_TIMING_JOBS ?= 6

# $(1) grade, $(2) the database that the line time-out ECO started from,
# $(3) the grade's floorplan, $(4) the grade's sign-off configuration
define tapeout_grade
TAPEOUT_$(1) = $$(TIMEOUT_BUILD)/tapeout-$(1)

tapeout-$(1): $$(TAPEOUT_$(1))/final/$$(DESIGN).gds $$(TAPEOUT_$(1))/final/$$(DESIGN).v

# SPARE CELLS
$$(TAPEOUT_$(1))/spares/spares.inputs: $$(TIMEOUT_ECO_$(1))/route/eco.odb flow_force
	$$(call flow_hash,$$@,$$(TIMEOUT_ECO_$(1))/route/eco.def $$(FLOW_SDC) $$(TAPEOUT_SCRIPTS),$$(DESIGN) $(1) $$(shell $$(PNR_VERSION)))

$$(TAPEOUT_$(1))/spares/spares.odb: $$(TAPEOUT_$(1))/spares/spares.inputs
	$$(call run_stage,$$(TAPEOUT_$(1))/spares,$$(TIMEOUT_ENV_$(1)) START_DB=$$(TIMEOUT_ECO_$(1))/route/eco.odb,$$(ROOT)/eco/spares.tcl,spares)
	@grep -h "^Spares\|^Added\|^Rerouted\|^Antennas\|^Limits\|^Banned\|^Slack" $$(TAPEOUT_$(1))/spares/spares.log

# WIRES AS THE SIGN-OFF READS THEM
# The sign-off's extractor, on the spares' DEF, names the nets that it reads
# as open; those are routed again, and the check must then find none.
$$(TAPEOUT_$(1))/spares/opens.inputs: $$(TAPEOUT_$(1))/spares/spares.odb flow_force
	$$(call flow_hash,$$@,$$(TAPEOUT_$(1))/spares/spares.def $$(ROOT)/eco/fill_extract.tcl $$(ROOT)/eco/spef_connected.py,$$(DESIGN) $(1) $$(shell openroad -version))

$$(TAPEOUT_$(1))/spares/opens.txt: $$(TAPEOUT_$(1))/spares/opens.inputs
	cd $$(TAPEOUT_$(1))/spares && DEF=$$(TAPEOUT_$(1))/spares/spares.def RULES=$$(ECO_KIT_DIR)/rcx_patterns_max.rules \
	  SPEF=$$(TAPEOUT_$(1))/spares/opens.spef GROUND_FILL=0 openroad -no_splash -exit $$(ROOT)/eco/fill_extract.tcl \
	  > $$(TAPEOUT_$(1))/spares/opens.log 2>&1 || { tail -20 $$(TAPEOUT_$(1))/spares/opens.log; exit 1; }
	python3 $$(ROOT)/eco/spef_connected.py $$(TAPEOUT_$(1))/spares/opens.spef > $$@.new || true; \
	  grep -q "^Connected:" $$@.new || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@

$$(TAPEOUT_$(1))/wires/wires.inputs: $$(TAPEOUT_$(1))/spares/opens.txt flow_force
	$$(call flow_hash,$$@,$$(TAPEOUT_$(1))/spares/spares.def $$(TAPEOUT_$(1))/spares/opens.txt $$(ROOT)/eco/reroute.tcl $$(TIMEOUT_SCRIPTS),$$(DESIGN) $(1) $$(shell $$(PNR_VERSION)))

$$(TAPEOUT_$(1))/wires/wires.odb: $$(TAPEOUT_$(1))/wires/wires.inputs
	$$(call run_stage,$$(TAPEOUT_$(1))/wires,$$(TIMEOUT_ENV_$(1)) START_DB=$$(TAPEOUT_$(1))/spares/spares.odb OPENS=$$(TAPEOUT_$(1))/spares/opens.txt,$$(ROOT)/eco/reroute.tcl,reroute)
	@grep -h "^Reroute\|^Antennas" $$(TAPEOUT_$(1))/wires/reroute.log

$$(TAPEOUT_$(1))/wires/connected.txt: $$(TAPEOUT_$(1))/wires/wires.odb
	cd $$(TAPEOUT_$(1))/wires && DEF=$$(TAPEOUT_$(1))/wires/wires.def RULES=$$(ECO_KIT_DIR)/rcx_patterns_max.rules \
	  SPEF=$$(TAPEOUT_$(1))/wires/opens.spef GROUND_FILL=0 openroad -no_splash -exit $$(ROOT)/eco/fill_extract.tcl \
	  > $$(TAPEOUT_$(1))/wires/opens.log 2>&1 || { tail -20 $$(TAPEOUT_$(1))/wires/opens.log; exit 1; }
	python3 $$(ROOT)/eco/spef_connected.py $$(TAPEOUT_$(1))/wires/opens.spef > $$@.new || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@

# FILLER CELLS
# The line time-out ECO's finishing script on the spares' database: filler
# cells, the netlist and the flow's extracted timing.
$$(TAPEOUT_$(1))/cells/cells.inputs: $$(TAPEOUT_$(1))/wires/connected.txt flow_force
	$$(call flow_hash,$$@,$$(TAPEOUT_$(1))/wires/wires.def $$(FLOW_SDC) $$(ROOT)/eco/timeout_finish.tcl $$(TIMEOUT_SCRIPTS),$$(DESIGN) $(1) $$(shell $$(PNR_VERSION)))

$$(TAPEOUT_$(1))/cells/$$(DESIGN).odb: $$(TAPEOUT_$(1))/cells/cells.inputs
	$$(call run_stage,$$(TAPEOUT_$(1))/cells,$$(TIMEOUT_ENV_$(1)) ROUTED_DB=$$(TAPEOUT_$(1))/wires/wires.odb,$$(ROOT)/eco/timeout_finish.tcl,final)
	@grep -h "^Limits\|^Banned" $$(TAPEOUT_$(1))/cells/final.log

# METAL AND ACTIV FILL
# Fill changes no connection, so the netlist is the filler stage's, and so
# are the flow's parasitics, whose extraction leaves fill out as the
# sign-off's does (the fill's timing is measured on its own below).
$$(TAPEOUT_$(1))/final/$$(DESIGN).v: $$(TAPEOUT_$(1))/final/$$(DESIGN).odb
	cp $$(TAPEOUT_$(1))/cells/$$(DESIGN).v $$@
	cp $$(TAPEOUT_$(1))/cells/$$(DESIGN)_slow.spef $$(TAPEOUT_$(1))/cells/$$(DESIGN)_fast.spef $$(TAPEOUT_$(1))/final/

# Spares added by kind, their area and leakage, and the spares of each kind
# that the line time-out patch used within 100 um of its cells of that kind
.PHONY: tapeout-$(1)-spare_report tapeout-$(1)-spares_picture
tapeout-$(1)-spare_report: $$(TAPEOUT_$(1))/spares/spares.odb
	python3 $$(ROOT)/eco/spare_report.py --before-patch $(2).def --patched $$(TIMEOUT_ECO_$(1))/route/eco.def \
	  --spares $$(TAPEOUT_$(1))/spares/spares.def --liberty $$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --core-area $$(shell grep -h "^Cells start" $$(TAPEOUT_$(1))/spares/spares.log | sed -n 's/.*core \([0-9]*\) um2.*/\1/p' | head -1)

tapeout-$(1)-spares_picture: $$(TAPEOUT_$(1))/spares/spares.odb
	@mkdir -p $$(ROOT)/doc/images/tapeout-$(1)
	cd $$(TAPEOUT_$(1))/spares && DEF=$$(TAPEOUT_$(1))/spares/spares.def PICTURE=$$(ROOT)/doc/images/tapeout-$(1)/spares.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $$(ROOT)/eco/spares_picture.tcl > $$(TAPEOUT_$(1))/spares/picture.log 2>&1 \
	  || { tail -20 $$(TAPEOUT_$(1))/spares/picture.log; exit 1; }
	@grep -h "^Picture" $$(TAPEOUT_$(1))/spares/picture.log

# Density of drawn shapes and fill in 20 um tiles: Activ, Metal1 to Metal5
# and TopMetal1, left to right and top to bottom
.PHONY: tapeout-$(1)-density_picture
tapeout-$(1)-density_picture: $$(TAPEOUT_$(1))/final/$$(DESIGN).gds
	@mkdir -p $$(ROOT)/doc/images/tapeout-$(1)
	$$(PYTHON_EXE) $$(ROOT)/eco/density_picture.py $$< --top $$(DESIGN) --png $$(ROOT)/doc/images/tapeout-$(1)/density.png

# TIMING OF THE FILL
# Every mode at every corner, extracted with the fill left out and with the
# fill as grounded metal; fails on any negative slack or limit miss.
.PHONY: tapeout-$(1)-fill_timing
tapeout-$(1)-fill_timing: $$(TAPEOUT_$(1))/final/$$(DESIGN).odb
	PNR_COMMAND="$$(subst -threads $$(FLOW_THREADS),-threads 1,$$(PNR_RUN))" python3 $$(ROOT)/eco/fill_timing.py \
	  --def $$(TAPEOUT_$(1))/final/$$(DESIGN).def --sdc $$(FLOW_SDC) --grade $(1) \
	  --rules $$(ECO_KIT_DIR)/rcx_patterns_max.rules $$(ECO_KIT_DIR)/rcx_patterns.rules $$(ECO_KIT_DIR)/rcx_patterns_min.rules \
	  --build $$(TAPEOUT_$(1))/fill-timing --jobs $$(FILL_TIMING_JOBS)

# OWN CHECKS OF THE TAPE-OUT DATABASE
# As for the line time-out ECO: outline, pins and macros against the
# database that the ECO started from, the floorplan rules, banned cells,
# clock arrivals, every scan chain at the ECO's lengths, and the four-state
# reset.
TAPEOUT_FINAL_$(1) = $$(TAPEOUT_$(1))/final/$$(DESIGN)
.PHONY: tapeout-$(1)-checks tapeout-$(1)-check_outline tapeout-$(1)-check_floorplan tapeout-$(1)-banned_cells
.PHONY: tapeout-$(1)-clock_report tapeout-$(1)-scan_shift tapeout-$(1)-reset_x tapeout-$(1)-frozen_except

tapeout-$(1)-checks: tapeout-$(1)-check_outline tapeout-$(1)-check_floorplan tapeout-$(1)-banned_cells \
  tapeout-$(1)-clock_report tapeout-$(1)-scan_shift tapeout-$(1)-reset_x

tapeout-$(1)-check_outline: $$(TAPEOUT_FINAL_$(1)).odb
	python3 $$(ROOT)/flow/check_outline.py --reference $(2).def $$(TAPEOUT_FINAL_$(1)).def

tapeout-$(1)-check_floorplan: $$(TAPEOUT_FINAL_$(1)).odb
	python3 $$(ROOT)/flow/check_floorplan.py --settings $$(ROOT)/flow/settings.tcl \
	  --floorplan $(3) --placed $$(TAPEOUT_FINAL_$(1)).def --spares spare_

tapeout-$(1)-banned_cells: $$(TAPEOUT_FINAL_$(1)).odb
	python3 $$(ROOT)/scripts/count_banned_cells.py --platform $$(PLATFORM_DIR) --pdk $$(PDK_DIR) $$(TAPEOUT_FINAL_$(1)).def

tapeout-$(1)-clock_report: $$(TAPEOUT_FINAL_$(1)).odb
	$$(BACKEND_ENV) $$(TIMEOUT_ENV_$(1)) CLOCK_REPORT_DB=$$(TAPEOUT_FINAL_$(1)).odb $$(PNR_RUN) $$(ROOT)/flow/clock_report.tcl

tapeout-$(1)-scan_shift: $$(TAPEOUT_FINAL_$(1)).v
	python3 $$(ROOT)/scripts/scan_shift.py $$(TAPEOUT_FINAL_$(1)).v --build $$(TIMEOUT_BUILD)/scan-shift-tapeout-$(1) \
	  --log $$(TIMEOUT_ECO_$(1))/route/eco.log --spares spare_

tapeout-$(1)-reset_x: $$(TAPEOUT_FINAL_$(1)).v
	bash $$(ROOT)/tools/reset_x.sh $$(TAPEOUT_FINAL_$(1)).v $$(realpath $$(TIMEOUT_BUILD))/reset-x-tapeout-$(1)

# The sign-off configuration's frozen exceptions: those of the line time-out
# ECO, and every cell that the spare stage added, by its prefix.
tapeout-$(1)-frozen_except: $$(TIMEOUT_ECO_$(1))/route/eco.odb
	python3 $$(ROOT)/eco/frozen_except.py --log $$(TIMEOUT_ECO_$(1))/route/eco.log --pattern "spare*" --config $(4)
endef

$(eval $(call tapeout_grade,117m,$(ECO_ROUTE_DIR)/eco,$(ROOT)/build/flow/floorplan/floorplan.def,$(ROOT)/signoff/rule_check_engine_timeout.toml))
$(eval $(call tapeout_grade,133m,$(ROOT)/build/flow-133m/route/route,$(ROOT)/build/flow-133m/floorplan/floorplan.def,$(ROOT)/signoff/rule_check_engine_133m_timeout.toml))
$(eval $(call fill_layout,tapeout-117m,$(TAPEOUT_117m)/cells/$(DESIGN),$(TAPEOUT_117m)/final))
$(eval $(call fill_layout,tapeout-133m,$(TAPEOUT_133m)/cells/$(DESIGN),$(TAPEOUT_133m)/final))
