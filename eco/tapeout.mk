# TAPE-OUT DATABASES
# Spare cells and fill on the routed database of each line time-out ECO.
# The ECO's own stages and every earlier layout are only read.
TAPEOUT_SCRIPTS = $(ROOT)/eco/spares.tcl $(TIMEOUT_SCRIPTS)

.PHONY: tapeout tapeout-117m tapeout-133m

tapeout: tapeout-117m tapeout-133m

# $(1) grade, $(2) the database that the line time-out ECO started from
define tapeout_grade
TAPEOUT_$(1) = $$(TIMEOUT_BUILD)/tapeout-$(1)

tapeout-$(1): $$(TAPEOUT_$(1))/spares/spares.odb

# SPARE CELLS
$$(TAPEOUT_$(1))/spares/spares.inputs: $$(TIMEOUT_ECO_$(1))/route/eco.odb flow_force
	$$(call flow_hash,$$@,$$(TIMEOUT_ECO_$(1))/route/eco.def $$(FLOW_SDC) $$(TAPEOUT_SCRIPTS),$$(DESIGN) $(1) $$(shell $$(PNR_VERSION)))

$$(TAPEOUT_$(1))/spares/spares.odb: $$(TAPEOUT_$(1))/spares/spares.inputs
	$$(call run_stage,$$(TAPEOUT_$(1))/spares,$$(TIMEOUT_ENV_$(1)) START_DB=$$(TIMEOUT_ECO_$(1))/route/eco.odb,$$(ROOT)/eco/spares.tcl,spares)
	@grep -h "^Spares\|^Added\|^Rerouted\|^Antennas\|^Limits\|^Banned\|^Slack" $$(TAPEOUT_$(1))/spares/spares.log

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
endef

$(eval $(call tapeout_grade,117m,$(ECO_ROUTE_DIR)/eco))
$(eval $(call tapeout_grade,133m,$(ROOT)/build/flow-133m/route/route))
